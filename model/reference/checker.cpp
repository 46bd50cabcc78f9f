#include "checker.hpp"

#include <algorithm>
#include <sstream>

namespace reference {

void Checker::note(int64_t sample, const std::string& text) { actions.push_back({sample, text}); }

void Checker::begin_window(const CheckerWindow& window, int64_t sample) {
  if (in_event_) {
    if (window.resync) {
      ++counters.resync_cut;
      if (!resync_pending_) resync_event_ = current_.number;
      resync_pending_ = true;
      note(sample, "resync cut event " + std::to_string(current_.number));
    } else {
      note(sample, "event " + std::to_string(current_.number) + " abandoned by a reset");
    }
    in_event_ = false;
  }
  note(sample, "input fifo closed by " + window.origin);
  discarding_ = true;
  assembly_bytes_ = 0;
  stray_ = false;
  pending_cause_ = 0;
}

void Checker::run(const std::vector<ReceiverOutput>& outputs) {
  size_t next = 0;
  bool begun = false;
  for (const ReceiverOutput& output : outputs) {
    // words that meet a closed input fifo are dropped, headers included
    double time = double(output.sample) * sample_ns;
    bool dropped = false;
    while (next < windows.size() && time >= windows[next].start_low) {
      const CheckerWindow& window = windows[next];
      if ((time < window.start_high || (time >= window.end_low && time < window.end_high)) && !window.flushed_after)
        problems.push_back("link " + std::to_string(link_) + " frame at sample " + std::to_string(output.sample) +
                           " meets an edge of the " + window.origin);
      if (!begun) begin_window(window, output.sample);
      begun = true;
      if (time < window.end_high) {
        dropped = true;
        break;
      }
      ++next;
      begun = false;
    }
    if (dropped) continue;
    if (output.kind == ReceiverOutput::unlock) unlock(output.sample);
    else byte(output);
  }
}

void Checker::format_error(int cause, int64_t sample) {
  ++counters.format;
  std::ostringstream text;
  text << "format cause " << cause << (in_event_ ? " in event" : " outside event");
  note(sample, text.str());
  if (!in_event_ && pending_cause_ == 0) pending_cause_ = cause;
}

void Checker::format_word(int cause) {
  if (format_written_) return;
  current_.words.push_back(error_word(link_, error_format, cause, current_.number));
  current_.error = true;
  format_written_ = true;
}

void Checker::parity_word() {
  if (marked_words_ == 0) return;
  current_.words.push_back(error_word(link_, error_parity, std::min(marked_words_, 255), current_.number));
  current_.error = true;
}

void Checker::assembly_error(int64_t sample) {
  if (discarding_) return;
  format_error(format_assembly, sample);
  if (in_event_) format_word(format_assembly);
}

void Checker::byte(const ReceiverOutput& output) {
  if (output.flag) {
    if (assembly_bytes_ > 0) assembly_error(output.sample);
    stray_ = false;
    assembly_ = output.byte;
    assembly_bytes_ = 1;
    assembly_parity_ = output.parity_error;
    return;
  }

  // only the first byte of a run of stray bytes counts
  if (assembly_bytes_ == 0) {
    if (!stray_) assembly_error(output.sample);
    stray_ = true;
    return;
  }

  assembly_ = (assembly_ << 8) | output.byte;
  assembly_parity_ = assembly_parity_ || output.parity_error;
  ++assembly_bytes_;
  if (assembly_bytes_ == 4) {
    assembly_bytes_ = 0;
    word(assembly_, assembly_parity_, output.sample);
  }
}

void Checker::unlock(int64_t sample) {
  assembly_bytes_ = 0;
  if (!in_event_) {
    note(sample, "unlock outside event");
    return;
  }
  note(sample, "unlock in event");
  ++counters.unlock_in_event;
  cut(error_unlock, sample);
}

void Checker::word(uint32_t value, bool parity_error, int64_t sample) {
  words.push_back({sample, value});
  int type = word_type(value);
  bool known = type == int(type_header) || type == int(type_measurement) ||
               type == int(type_fe_error) || type == int(type_trailer);

  // outside an event
  if (!in_event_) {
    if (type == int(type_header)) {
      open(value, parity_error, sample);
      return;
    }
    if (!discarding_) format_error(known ? format_order : format_type, sample);
    return;
  }

  // header in event
  if (type == int(type_header)) {
    format_error(format_header, sample);
    cut(error_format, sample);
    open(value, parity_error, sample);
    return;
  }

  // runaway
  unsigned other = 0;
  int maximum = std::max(int(limit_at(registers_.max_words, max_words_changes, sample, other)), 2);
  if (type != int(type_trailer) && (received_words_ + 1 >= maximum) != (received_words_ + 1 >= std::max(int(other), 2)))
    problems.push_back("link " + std::to_string(link_) + ": a MAX_WORDS write may meet the word at sample " +
                       std::to_string(sample));
  if (type != int(type_trailer) && received_words_ + 1 >= maximum) {
    note(sample, "maximum words");
    ++counters.max_words;
    cut(error_max_words, sample);
    return;
  }

  if (!known) {
    ++received_words_;
    if (parity_error) ++marked_words_;
    format_error(format_type, sample);
    format_word(format_type);
    return;
  }
  if (type == int(type_trailer)) {
    close(value, parity_error, sample);
    return;
  }

  // the checker assumes that the event starts in an empty input fifo
  int free_entries = fifo_entries - int(current_.words.size());
  if (free_entries <= closing_entries) {
    note(sample, "input fifo full");
    ++counters.fifo_full;
    cut(error_fifo_full, sample);
    return;
  }
  store(value, parity_error);
}

void Checker::open(uint32_t header, bool parity_error, int64_t sample) {
  in_event_ = true;
  discarding_ = false;
  current_ = LinkEvent();
  current_.number = (header >> 12) & 0xfff;
  current_.header_sample = sample;
  format_written_ = false;
  received_words_ = 1;
  marked_words_ = parity_error ? 1 : 0;
  current_.words.push_back((header & ~(0x1fu << 24)) | (uint32_t(link_) << 24));
  note(sample, "header " + std::to_string(current_.number));

  if (resync_pending_) {
    current_.words.push_back(error_word(link_, error_resync_cut, 0, resync_event_));
    current_.error = true;
    resync_pending_ = false;
  }

  if (pending_cause_) {
    format_word(pending_cause_);
    pending_cause_ = 0;
  }
}

void Checker::store(uint32_t value, bool parity_error) {
  ++received_words_;
  if (parity_error) ++marked_words_;
  value &= ~(1u << 28);
  if (parity_error) value |= 1u << 28;
  current_.words.push_back(value);
}

void Checker::close(uint32_t trailer, bool parity_error, int64_t sample) {
  ++received_words_;
  if (parity_error) ++marked_words_;

  // an event number mismatch hides a count mismatch
  int cause = 0;
  if (((trailer >> 12) & 0xfff) != current_.number) cause = format_event;
  else if (int(trailer & 0xfff) != received_words_) cause = format_count;
  if (cause) {
    format_error(cause, sample);
    format_word(cause);
  }

  parity_word();
  uint32_t rewritten = trailer & ~(0x1fu << 24);
  if (marked_words_ > 0) rewritten |= 1u << 28;
  current_.words.push_back(rewritten);
  note(sample, "trailer " + std::to_string(current_.number));
  finish(sample);
}

void Checker::cut(int code, int64_t sample) {
  if (code == error_format) format_word(format_header);
  parity_word();
  if (code == error_fifo_full || code == error_max_words || code == error_unlock)
    current_.words.push_back(error_word(link_, code, 0, current_.number));

  uint32_t count = uint32_t(current_.words.size() + 1);
  uint32_t trailer = (type_trailer << 29) | (1u << 27) | (current_.number << 12) | (count & 0xfff);
  if (marked_words_ > 0) trailer |= 1u << 28;
  current_.words.push_back(trailer);
  current_.error = true;
  current_.truncated = true;
  current_.block = code != error_format;
  note(sample, "cut code " + std::to_string(code) + " event " + std::to_string(current_.number));
  finish(sample);
  discarding_ = true;
}

void Checker::finish(int64_t sample) {
  current_.last_sample = sample;
  events.push_back(current_);
  in_event_ = false;
}

}
