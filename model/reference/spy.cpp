#include "spy.hpp"

#include <algorithm>
#include <cstdlib>
#include <fstream>
#include <set>
#include <sstream>

namespace reference {

namespace {

// The host takes its actions one after the other. A register access is executed 0.6 to 3.0 us after it starts
// and the next one starts 1.2 to 10 us after it, because the reply can wait behind a data frame.
constexpr double write_low = 600.0;
constexpr double write_high = 3000.0;
constexpr double reply_low = 1200.0;
constexpr double reply_high = 10000.0;
constexpr double reset_busy_low = 5000.0;
constexpr double reset_busy_high = 60000.0;
constexpr double never = 1.0e18;

// the spy enable and the playback enable reach sys and sdr through synchronizers
constexpr double enable_slack = 2000.0;

// a spy word still in the spy fifo or the block buffer at an sdr reset is lost
constexpr double reset_reach = 10000.0;

// Words that a stalled writer holds when the spy fifo overflows: its first block, which leaves after 15 quiet sdr
// cycles with 1 to 8 words, its entry register and the 512 entries of the fifo with its output register, less a
// word that the tap can write into a full fifo.
constexpr size_t overflow_low = 513;
constexpr size_t overflow_high = 521;

// A sys reset during a playback gives up the played datagram on the line, the one pending and the one shown to the
// sender, with the rest of their fragments.
constexpr size_t lost_limit = 3;

bool is_header0(uint32_t word) { return (word >> 24) == 0xe0; }
bool is_trailer(uint32_t word) { return (word >> 28) == 0xf; }
bool is_error(uint32_t word) { return (word >> 29) == 5; }

std::string format_word(const PredictedWord& word) {
  std::string text = hex8(word.value);
  if (word.field == 1) text += ":occupancy=" + std::to_string(word.low) + "-" + std::to_string(word.high);
  if (word.field == 2) text += ":value=" + std::to_string(word.low) + "-" + std::to_string(word.high);
  return text;
}

std::string hex6(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%06x", value & 0x7fffff);
  return text;
}

}

bool matches_word(const PredictedWord& word, uint32_t observed) {
  uint32_t field = 0;
  int shift = 0;
  if (word.field == 1) {
    field = 0x1ff;
    shift = 12;
  } else if (word.field == 2) {
    field = 0x1ff;
  }
  uint32_t mask = ~(field << shift);
  if ((observed & mask) != (word.value & mask)) return false;
  if (!field) return true;
  int value = int((observed >> shift) & field);
  return value >= word.low && value <= word.high;
}

Spy::Spy(const std::vector<HostAction>& actions, const std::vector<Window>& windows) {
  uint32_t spy_start = 0, spy_end = 0x800000, spy_mode = 0, spy_count = 1024;
  uint32_t play_start = 0, play_end = 0, play_period = 1000, play_repeat = 0;
  bool spy = false, play = false;
  int capture = -1, session = -1;
  size_t offset = 0;

  double free_low = 0.0, free_high = 0.0;
  for (const auto& action : actions) {
    std::string origin = action.kind + " " + action.name + " at crossing " + std::to_string(action.crossing);
    double due = double(action.crossing) * crossing_ns;
    double start_low = std::max(due, free_low);
    double start_high = std::max(due, free_high);
    double done_low = start_low + write_low;
    double done_high = start_high + write_high;
    if (action.kind == "write" || action.kind == "read" || action.kind == "second_read") {
      free_low = start_low + reply_low;
      free_high = start_high + reply_high;
    } else if (action.kind == "reset") {
      free_low = start_low + reset_busy_low;
      free_high = start_high + reset_busy_high;
    } else if (action.kind == "spy_read") {
      free_low = start_low + reply_low;
      free_high = never;
    }
    if (action.kind == "spy_read") {
      // A readback after a capture with the enable still set waits for it to stop, so the capture ends by its
      // mode. A mode 0 capture has no such end, and the bench reads it while it runs (+readback_in_capture).
      if (capture >= 0 && captures[size_t(capture)].mode != 0) capture = -1;
      Readback read;
      read.crossing = action.crossing;
      read.address = action.address & 0x7fffff;
      read.words = action.value;
      read.offset = offset;
      offset += read.words;
      readbacks.push_back(read);
      continue;
    }
    if (action.kind == "reset" && (action.name == "sdr" || action.name == "sys")) {
      Window reset;
      for (const auto& window : windows)
        if (window.kind == action.name &&
            window.origin.find("crossing " + std::to_string(action.crossing)) != std::string::npos)
          reset = window;
      if (action.name == "sdr") sdr_resets_.push_back(action.crossing);
      else sys_resets_.push_back(action.crossing);

      // a sys reset cuts the capture as an sdr reset does, but the reader and the playback enable are kept
      if (action.name == "sys") {
        if (session >= 0) ++sessions[size_t(session)].sys_resets;
        if (capture >= 0) {
          captures[size_t(capture)].stop = "sys";
          captures[size_t(capture)].stop_crossing = action.crossing;
          captures[size_t(capture)].reset = reset;
          captures[size_t(capture)].stop_low = reset.start_low;
          captures[size_t(capture)].stop_high = reset.start_high;
          capture = -1;
        }
        continue;
      }
      if (capture >= 0) {
        captures[size_t(capture)].stop = "sdr";
        captures[size_t(capture)].stop_crossing = action.crossing;
        captures[size_t(capture)].reset = reset;
        captures[size_t(capture)].stop_low = reset.start_low;
        captures[size_t(capture)].stop_high = reset.start_high;
        capture = -1;
      }
      if (session >= 0) {
        sessions[size_t(session)].end = "sdr";
        sessions[size_t(session)].end_crossing = action.crossing;
        sessions[size_t(session)].end_low = reset.start_low;
        sessions[size_t(session)].end_high = reset.end_high;
        session = -1;
      }
      continue;
    }
    if (action.kind != "write") continue;

    // settings
    switch (action.address) {
      case 0x40: spy_start = action.value & 0x7fffff; break;
      case 0x41: spy_end = action.value & 0xffffff; break;
      case 0x42: spy_mode = action.value & 3; break;
      case 0x43: spy_count = action.value & 0xffffff; break;
      case 0x48: play_start = action.value & 0x7fffff; break;
      case 0x49: play_end = action.value & 0xffffff; break;
      case 0x4a: play_period = action.value & 0xffffff; break;
      case 0x4b: play_repeat = action.value & 0xffff; break;
      default: break;
    }
    if ((action.address >= 0x40 && action.address <= 0x43 && capture >= 0) ||
        (action.address >= 0x48 && action.address <= 0x4b && session >= 0))
      problems.push_back("a spy or playback setting changed while it is in use is not modelled (" + origin + ")");
    if (action.address != 0x02) continue;

    // enables
    bool next_spy = (action.value >> 16) & 1;
    bool next_play = (action.value >> 17) & 1;
    if (next_play && !play) {
      if (capture >= 0) {
        captures[size_t(capture)].stop = "playback";
        captures[size_t(capture)].stop_crossing = action.crossing;
        captures[size_t(capture)].stop_low = done_low;
        captures[size_t(capture)].stop_high = done_high;
        capture = -1;
      }
      Session started;
      started.crossing = action.crossing;
      started.start_low = done_low;
      started.start_high = done_high;
      started.start = play_start;
      started.stop = play_end;
      started.period = play_period;
      started.repeat = play_repeat;
      if (play_end <= play_start) problems.push_back("a playback region that does not start below its end (" + origin + ")");
      sessions.push_back(started);
      session = int(sessions.size()) - 1;
    }
    if (!next_play && play && session >= 0) {
      sessions[size_t(session)].end = "clear";
      sessions[size_t(session)].end_crossing = action.crossing;
      sessions[size_t(session)].end_low = done_low;
      sessions[size_t(session)].end_high = done_high;
      session = -1;
    }
    if (!next_spy && spy && capture >= 0) {
      captures[size_t(capture)].stop = "clear";
      captures[size_t(capture)].stop_crossing = action.crossing;
      captures[size_t(capture)].stop_low = done_low;
      captures[size_t(capture)].stop_high = done_high;
      capture = -1;
    }
    if (next_spy && spy && play && !next_play)
      problems.push_back("a spy enable held across the end of a playback is not modelled (" + origin + ")");
    if (next_spy && !spy && !next_play) {
      Capture started;
      started.crossing = action.crossing;
      started.enable_low = done_low;
      started.enable_high = done_high;
      started.start = spy_start;
      started.end = spy_end;
      started.mode = spy_mode;
      started.count = spy_count;
      if (spy_end <= spy_start) problems.push_back("a spy ring that does not start below its end (" + origin + ")");
      captures.push_back(started);
      capture = int(captures.size()) - 1;
    }
    spy = next_spy;
    play = next_play;
  }

  // the first readback that covers the start of a capture settles it
  for (auto& capture : captures)
    for (size_t index = 0; index < readbacks.size(); ++index) {
      const Readback& read = readbacks[index];
      if (read.crossing <= capture.crossing || read.crossing <= capture.stop_crossing) continue;
      if (capture.start >= read.address && capture.start < read.address + read.words) {
        capture.read = index;
        break;
      }
    }
}

std::vector<std::pair<double, double>> Spy::drain_stops() const {
  std::vector<std::pair<double, double>> stops;
  for (const auto& session : sessions) {
    double from = session.start_low;
    double to = session.end_crossing >= 0 ? session.end_high : from + 1.0e6;
    stops.push_back({from, to});
  }
  return stops;
}

std::vector<Datagram> Spy::separate(const std::vector<Datagram>& log) {
  if (sessions.empty()) return log;
  std::vector<Datagram> live;
  std::set<std::string> seen;
  size_t live_fragments = 0;
  bool last_played = false;
  observed_groups_ = true;
  for (size_t index = 0; index < log.size();) {
    size_t end = index;
    std::string key;
    while (end < log.size()) {
      for (const auto& token : log[end].tokens) key += token + " ";
      bool last = log[end].flags & 2;
      ++end;
      if (last) break;
      if (end < log.size() && (log[end].flags & 1)) break;
    }
    bool played = !seen.insert(key).second;
    if (played) {
      if (!last_played) groups_.push_back({live_fragments, 0, {}});
      ++groups_.back().count;
      std::vector<uint32_t> words;
      for (size_t k = index; k < end; ++k)
        for (const auto& token : log[k].tokens) words.push_back(uint32_t(std::strtoul(token.c_str(), nullptr, 16)));
      groups_.back().played.push_back(words);
    } else {
      for (size_t k = index; k < end; ++k) live.push_back(log[k]);
      ++live_fragments;
    }
    last_played = played;
    index = end;
  }
  return live;
}

size_t Spy::mode_last(const Capture& capture, const Builder& builder, size_t first) const {
  size_t count = builder.fragments.size();
  if (capture.mode == 2) return first + std::max<uint32_t>(1, capture.count) - 1;
  if (capture.mode == 3) {
    for (size_t fragment = first; fragment < count; ++fragment)
      for (const auto& word : builder.fragments[fragment])
        if (is_error(word.value)) return fragment + capture.count;
  } else if (capture.mode == 1) {
    size_t ring = capture.end > capture.start ? capture.end - capture.start : 0;
    size_t written = 0;
    for (size_t fragment = first; fragment < count; ++fragment) {
      written += builder.fragments[fragment].size();
      if (written >= ring) return fragment;
    }
  }
  return SIZE_MAX;
}

Spy::Filled Spy::fill(const Capture& capture, const Builder& builder, Image& image,
                      std::vector<PredictedWord>* stream) const {
  uint32_t address = capture.start;
  size_t written = 0;
  size_t trailers = 0;
  size_t ring = capture.end > capture.start ? capture.end - capture.start : 0;
  bool external = capture.stop == "clear" || capture.stop == "playback";
  int64_t error_fragment = -1;
  for (size_t fragment = capture.first; fragment < builder.fragments.size(); ++fragment) {
    if (external && fragment > capture.last) return {written, trailers};
    for (const auto& word : builder.fragments[fragment]) {
      if (cut_at_word(capture) && written >= capture.words) return {written, trailers};
      if (capture.mode == 1 && written >= ring) return {written, trailers};
      image[address] = word;
      if (stream) stream->push_back(word);
      ++written;
      if (is_trailer(word.value)) ++trailers;
      if (++address == capture.end) address = capture.start;
      if (capture.mode == 3 && error_fragment < 0 && is_error(word.value)) error_fragment = int64_t(fragment);
    }
    size_t captured = fragment - capture.first + 1;
    if (capture.mode == 2 && captured >= std::max<uint32_t>(1, capture.count)) return {written, trailers};
    if (capture.mode == 3 && error_fragment >= 0 && fragment - size_t(error_fragment) >= capture.count)
      return {written, trailers};
  }
  return {written, trailers};
}

// The capture's word count at each pointer read is taken from the steps of the pointer, which holds while
// the capture writes less than a ring between two reads and the first read comes in the first lap. A wrong
// lap gives words that differ from the readback, so neither assumption can hide a stale word.
void Spy::ring_expect(Readback& read, const Capture& capture, const Builder& builder, const Image& before) {
  std::vector<PredictedWord> stream;
  Image scratch = before;
  fill(capture, builder, scratch, &stream);
  uint32_t ring = capture.end > capture.start ? capture.end - capture.start : 1;
  std::vector<uint64_t> counts;
  uint64_t count = 0;
  for (size_t index = 0; index < pointers_.size(); ++index) {
    uint32_t offset = (pointers_[index] - capture.start) % ring;
    uint32_t last = index ? (pointers_[index - 1] - capture.start) % ring : 0;
    count += offset >= last ? offset - last : offset + ring - last;
    counts.push_back(count);
  }

  if (read.address != capture.start)
    problems.push_back("a ring readback starts at " + hex6(read.address) + ", not at SPY_START " + hex6(capture.start));
  read.expected.assign(read.words, PredictedWord{});
  read.other.assign(read.words, PredictedWord{});
  read.either.assign(read.words, false);
  read.written.assign(read.words, true);
  bool reported = false;
  for (uint32_t k = 0; k < read.words; ++k) {
    uint32_t offset = (read.address - capture.start + k) % ring;
    int64_t pointer = read.offset + k < observed_pointer_.size() ? observed_pointer_[read.offset + k] : -1;
    if (pointer < 0) {
      if (!reported) problems.push_back("ring readback word " + std::to_string(k) + " has no SPY_POINTER read before it");
      reported = true;
      continue;
    }
    uint64_t words = counts[size_t(pointer)];
    if (words > stream.size()) {
      if (!reported)
        problems.push_back("SPY_POINTER " + hex6(pointers_[size_t(pointer)]) + " gives " + std::to_string(words) +
                           " captured words, more than the " + std::to_string(stream.size()) + " of the capture");
      reported = true;
      continue;
    }
    // the host reads the ring in order from SPY_START, so word k is the k-th word that the capture writes
    if (k < words) {
      read.expected[k] = stream[k + (words - 1 - k) / ring * ring];
      continue;
    }
    int64_t previous = int64_t(k) - int64_t((k - words) / ring + 1) * ring;
    auto found = before.find(capture.start + offset);
    read.expected[k] = previous >= 0 ? stream[size_t(previous)] : found == before.end() ? PredictedWord{} : found->second;
    if (size_t(previous + ring) < stream.size()) {
      read.other[k] = stream[size_t(previous + ring)];
      read.either[k] = true;
    }
  }
}

size_t Spy::ring_agreement(const Readback& read, const Capture& capture, const Builder& builder, const Image& before) {
  Readback trial = read;
  size_t problems_before = problems.size();
  ring_expect(trial, capture, builder, before);
  problems.resize(problems_before);
  for (size_t k = 0; k < trial.words; ++k) {
    if (read.offset + k >= observed_.size()) return k;
    uint32_t value = observed_[read.offset + k];
    if (!matches_word(trial.expected[k], value) && !(trial.either[k] && matches_word(trial.other[k], value))) return k;
  }
  return trial.words;
}

size_t Spy::agreement(const Readback& read, const Image& image) const {
  for (size_t k = 0; k < read.words; ++k) {
    auto found = image.find((read.address + uint32_t(k)) & 0x7fffff);
    PredictedWord expected = found == image.end() ? PredictedWord{} : found->second;
    if (read.offset + k >= observed_.size() || !matches_word(expected, observed_[read.offset + k])) return k;
  }
  return read.words;
}

void Spy::decide_capture(size_t index, const Builder& builder, Image& image) {
  Capture& capture = captures[index];
  size_t count = builder.fragments.size();
  auto pop_min = [&](size_t fragment) {
    const Corners& pop = builder.pops[builder.fragment_trigger[fragment]];
    return std::min(pop[0], pop[1]);
  };
  auto pop_max = [&](size_t fragment) {
    const Corners& pop = builder.pops[builder.fragment_trigger[fragment]];
    return std::max(pop[0], pop[1]);
  };
  std::string label = "capture " + std::to_string(index) + " at crossing " + std::to_string(capture.crossing);
  if (count == 0) {
    problems.push_back(label + " has no fragment to capture");
    return;
  }

  // first fragment, the next header 0 after the enable reaches sys
  std::vector<size_t> firsts;
  for (size_t fragment = 0; fragment < count; ++fragment)
    if (pop_max(fragment) >= capture.enable_low &&
        (fragment == 0 || pop_min(fragment - 1) <= capture.enable_high + enable_slack))
      firsts.push_back(fragment);
  if (firsts.empty()) {
    problems.push_back(label + " starts after the last fragment");
    return;
  }

  // before the SDRAM is ready at power-on the writer holds its first block, and the spy fifo fills up
  if (sdram_ready > 0.0 && capture.enable_low < sdram_ready) {
    size_t held_low = 0, held_high = 0;
    for (size_t fragment = firsts.back(); fragment + 1 < count && pop_max(fragment + 1) < sdram_ready; ++fragment)
      held_low += builder.fragments[fragment].size();
    for (size_t fragment = firsts.front(); fragment < count && pop_min(fragment) < sdram_ready; ++fragment)
      held_high += builder.fragments[fragment].size();
    if (held_low >= overflow_high) {
      capture.stop = "overflow";
    } else if (held_high >= overflow_low) {
      problems.push_back(label + " may or may not fill the spy fifo before the SDRAM is ready");
      return;
    }
  }

  // stop, after the fragment in progress, or at a word that an sdr reset cuts
  std::vector<size_t> stops = {0};
  bool external = capture.stop == "clear" || capture.stop == "playback";
  if (external) {
    stops.clear();
    for (size_t fragment = firsts.front(); fragment < count; ++fragment)
      if (pop_min(fragment) <= capture.stop_high + enable_slack &&
          (fragment + 1 == count || pop_max(fragment + 1) >= capture.stop_low))
        stops.push_back(fragment);
    if (stops.empty()) stops.push_back(count - 1);
  } else if (capture.stop == "overflow") {
    stops.clear();
    for (size_t words = overflow_low; words <= overflow_high; ++words) stops.push_back(words);
  } else if (cut_at_word(capture)) {
    stops.clear();
    size_t word = 0, before_reset = 0;
    for (size_t fragment = firsts.front(); fragment < count; ++fragment) {
      // a sys reset is placed by its fragment's trailer, an sdr reset by the next pop
      const Corners& end = builder.fragment_ends[fragment];
      bool near = pop_min(fragment) <= capture.reset.start_high &&
                  (capture.stop == "sys" ? std::max(end[0], end[1]) >= capture.reset.start_low - reset_reach
                                         : fragment + 1 == count || pop_max(fragment + 1) >= capture.reset.start_low - reset_reach);
      for (size_t k = 0; k < builder.fragments[fragment].size(); ++k, ++word)
        if (near) stops.push_back(word);
      if (near) stops.push_back(word);
      if (pop_min(fragment) <= capture.reset.start_high) before_reset = word;
    }

    // with no fragment near the reset, every fragment before it is whole
    if (stops.empty()) stops.push_back(before_reset);
  }

  // a stop that comes after the mode has ended the capture changes nothing
  std::set<std::pair<size_t, size_t>> distinct;
  for (size_t first : firsts)
    for (size_t stop : stops)
      if (!external) distinct.insert({first, stop});
      else if (stop >= first) distinct.insert({first, std::min(stop, mode_last(capture, builder, first))});

  // the readback settles what the timing leaves open
  bool open = distinct.size() > 1;
  const Readback* read = capture.read < readbacks.size() ? &readbacks[capture.read] : nullptr;
  size_t best = 0, best_first = firsts.front(), best_stop = stops.front();
  bool settled = false;
  if (read && have_log_) {
    for (size_t first : firsts) {
      for (size_t stop : stops) {
        Capture trial = capture;
        trial.first = first;
        trial.last = stop;
        trial.words = stop;
        if (cut_at_word(capture) && capture.stop != "overflow" && first != firsts.front()) {
          // the word count runs from the first fragment in the candidates
          size_t before = 0;
          for (size_t fragment = firsts.front(); fragment < first; ++fragment) before += builder.fragments[fragment].size();
          if (stop < before) continue;
          trial.words = stop - before;
        }
        if ((capture.stop == "clear" || capture.stop == "playback") && stop < first) continue;
        Image candidate = image;
        fill(trial, builder, candidate);
        size_t agreed = read->ring ? ring_agreement(*read, trial, builder, image) : agreement(*read, candidate);
        if (agreed > best || !settled) {
          best = agreed;
          best_first = first;
          best_stop = cut_at_word(capture) ? trial.words : stop;
          settled = true;
        }
        if (agreed == read->words) break;
      }
      if (best == read->words) break;
    }
  }
  capture.first = best_first;
  capture.last = best_stop;
  capture.words = best_stop;
  Filled filled = fill(capture, builder, image);
  capture.written = filled.words;
  capture.trailers = filled.trailers;

  std::string choice = "first fragment " + std::to_string(capture.first) + " of " + std::to_string(firsts.front()) +
                       "-" + std::to_string(firsts.back());
  size_t ended = mode_last(capture, builder, capture.first);
  if (external && ended < capture.last)
    choice += ", ended by mode " + std::to_string(capture.mode) + " after fragment " + std::to_string(ended) +
              " before the " + capture.stop;
  else if (external)
    choice += ", last fragment " + std::to_string(capture.last) + " of " + std::to_string(stops.front()) + "-" +
              std::to_string(stops.back()) + " (" + capture.stop + ")";
  if (cut_at_word(capture)) {
    size_t before = 0;
    for (size_t fragment = firsts.front(); fragment < capture.first && capture.stop != "overflow"; ++fragment)
      before += builder.fragments[fragment].size();
    choice += ", " + std::to_string(capture.words) + " words before the " + capture.stop + ", of " +
              std::to_string(stops.front() > before ? stops.front() - before : 0) + "-" + std::to_string(stops.back() - before);
  }
  if (open && settled) {
    decisions.push_back(label + " " + choice + " observed");
    ++resolved;
  } else if (open) {
    decisions.push_back(label + " " + choice + " unresolved");
    ++unresolved;
  }
}

std::vector<Fragment> Spy::play(const Session& session, const Image& image) const {
  auto word_at = [&](uint32_t address) {
    auto found = image.find(address);
    return found == image.end() ? PredictedWord{} : found->second;
  };
  std::vector<Fragment> pass;
  if (session.stop <= session.start) return pass;

  // each pass ends after the last trailer of the region
  int64_t last = -1;
  for (int64_t address = int64_t(session.stop) - 1; address >= int64_t(session.start); --address)
    if (is_trailer(word_at(uint32_t(address)).value)) {
      last = address;
      break;
    }
  Fragment current;
  bool inside = false;
  for (int64_t address = session.start; address <= last; ++address) {
    PredictedWord word = word_at(uint32_t(address));
    if (!inside) {
      if (!is_header0(word.value)) continue;
      inside = true;
      current.clear();
    }
    current.push_back(word);
    if (is_trailer(word.value)) {
      pass.push_back(current);
      inside = false;
    }
  }
  return pass;
}

void Spy::run(const Builder& builder, const std::string& readback_log) {
  {
    std::ifstream input(readback_log);
    std::string address, word;
    while (input >> address >> word) {
      if (address == "pointer") {
        pointers_.push_back(uint32_t(std::strtoul(word.c_str(), nullptr, 16)));
        continue;
      }
      observed_.push_back(uint32_t(std::strtoul(word.c_str(), nullptr, 16)));
      observed_pointer_.push_back(int64_t(pointers_.size()) - 1);
    }
    have_log_ = !readback_log.empty() && !observed_.empty();
  }
  for (auto& read : readbacks) read.ring = read.offset < observed_pointer_.size() && observed_pointer_[read.offset] >= 0;
  size_t expected_words = 0;
  for (const auto& read : readbacks) expected_words += read.words;
  if (have_log_ && observed_.size() != expected_words)
    problems.push_back("the readback log holds " + std::to_string(observed_.size()) + " words for " +
                       std::to_string(expected_words) + " read");

  // captures in order, each on the image the earlier ones left
  std::vector<Image> after(captures.size());
  Image image;
  for (size_t index = 0; index < captures.size(); ++index) {
    decide_capture(index, builder, image);
    after[index] = image;
  }
  auto image_before = [&](int64_t crossing) {
    Image none;
    for (size_t index = captures.size(); index-- > 0;)
      if (captures[index].crossing < crossing) return after[index];
    return none;
  };

  for (auto& read : readbacks) {
    if (read.ring) {
      size_t index = captures.size();
      while (index > 0 && captures[index - 1].crossing >= read.crossing) --index;
      if (index == 0) {
        problems.push_back("a ring readback at crossing " + std::to_string(read.crossing) + " comes before any capture");
        continue;
      }
      ring_expect(read, captures[index - 1], builder, index > 1 ? after[index - 2] : Image{});
      continue;
    }
    Image seen = image_before(read.crossing);
    for (uint32_t k = 0; k < read.words; ++k) {
      auto found = seen.find((read.address + k) & 0x7fffff);
      read.expected.push_back(found == seen.end() ? PredictedWord{} : found->second);
      read.written.push_back(found != seen.end());
    }
  }

  // playback of the image each playback starts on
  for (size_t index = 0; index < sessions.size(); ++index) {
    Session& session = sessions[index];
    session.pass = play(session, image_before(session.crossing + 1));
    std::string label = "playback " + std::to_string(index) + " at crossing " + std::to_string(session.crossing);
    if (session.pass.empty()) problems.push_back(label + " finds no whole fragment in its region");
    size_t limit = session.repeat ? session.pass.size() * session.repeat : SIZE_MAX;

    // a limited playback that certainly ends before its clear is predicted whole
    double duration = double(std::max<size_t>(1, session.pass.size() * std::max<uint32_t>(1, session.repeat))) *
                      std::max(double(session.period) * 10.0, 8000.0) + 100000.0;
    bool whole = session.repeat && (session.end_crossing < 0 || session.end_low - session.start_high > duration);
    const Group* group = observed_groups_ && index < groups_.size() ? &groups_[index] : nullptr;
    if (whole) {
      session.count = limit;
    } else if (group) {
      session.count = std::min(limit, group->count);
      decisions.push_back(label + " played " + std::to_string(session.count) + " fragments before its " +
                          session.end + " observed");
      ++resolved;
    } else {
      double span = session.end_crossing >= 0 ? session.end_low - session.start_low : 1.0e5;
      session.count = std::min(limit, size_t(std::max(1.0, span / std::max(double(session.period) * 10.0, 8000.0))));
      decisions.push_back(label + " played " + std::to_string(session.count) + " fragments before its " +
                          session.end + " unresolved");
      ++unresolved;
    }
    // the fragments given up at a sys reset are missing from the run of repeats, one gap of up to three
    if (session.sys_resets && group && !session.pass.empty()) {
      auto same = [&](const Fragment& fragment, const std::vector<uint32_t>& words) {
        if (fragment.size() != words.size()) return false;
        for (size_t k = 0; k < words.size(); ++k)
          if (!matches_word(fragment[k], words[k])) return false;
        return true;
      };
      size_t next = 0;
      for (size_t k = 0; k < group->played.size(); ++k) {
        size_t step = 0;
        while (step <= lost_limit && !same(session.pass[(next + step) % session.pass.size()], group->played[k])) ++step;
        if (step > lost_limit || (step > 0 && session.lost > 0)) break;
        if (step > 0) {
          session.lost = step;
          session.lost_at = k;
        }
        next += step + 1;
      }
      decisions.push_back(label + " lost " + std::to_string(session.lost) + " fragments to the sys reset after " +
                          std::to_string(session.lost_at) + " observed");
      ++resolved;
    }

    if (group) {
      session.position = group->position;
      decisions.push_back(label + " starts after live fragment " + std::to_string(session.position) + " observed");
      ++resolved;
    } else {
      double due = session.start_high;
      size_t position = 0;
      while (position < builder.fragments.size() && position < builder.fragment_trigger.size() &&
             builder.pops[builder.fragment_trigger[position]][1] < due)
        ++position;
      session.position = position;
      decisions.push_back(label + " starts after live fragment " + std::to_string(session.position) + " unresolved");
      ++unresolved;
    }
  }
  if (observed_groups_ && groups_.size() > sessions.size())
    problems.push_back("the log repeats fragments in " + std::to_string(groups_.size()) + " runs for " +
                       std::to_string(sessions.size()) + " playbacks");
}

size_t Spy::write_prediction(std::ostream& output, const Builder& builder) const {
  uint32_t sequence = 0;
  int session = 0, written_session = 0;
  size_t count = 0;
  first_sequence_.assign(sessions.size(), {});
  last_sequence_.assign(sessions.size(), {});
  auto put = [&](const Fragment& fragment, size_t sent = 0) {
    size_t parts = (fragment.size() + datagram_words - 1) / datagram_words;
    for (size_t part = 0; part < (sent > 0 ? std::min(sent, parts) : parts); ++part) {
      int flags = (part == 0 ? 1 : 0) | (part + 1 == parts ? 2 : 0);
      if (session != written_session) output << "session " << session << "\n";
      written_session = session;
      output << sequence++ << " " << flags;
      ++count;
      size_t end = std::min(fragment.size(), (part + 1) * datagram_words);
      for (size_t index = part * datagram_words; index < end; ++index) output << " " << format_word(fragment[index]);
      output << "\n";
    }
  };
  auto put_session = [&](size_t index) {
    const Session& session = sessions[index];
    for (size_t k = 0; k < session.count && !session.pass.empty(); ++k) {
      first_sequence_[index].push_back(sequence);
      put(session.pass[(k + (k >= session.lost_at ? session.lost : 0)) % session.pass.size()]);
      last_sequence_[index].push_back(sequence - 1);
    }
  };
  // fragments that a reset took away leave no datagram, and a restart waits for the next fragment sent
  size_t next = 0;
  bool restart = false;
  for (size_t index = 0; index < builder.fragments.size(); ++index) {
    while (next < sessions.size() && sessions[next].position <= index) put_session(next++);
    restart = restart || builder.restart_before[index];
    if (!builder.kept[index]) continue;
    // a new session for every eth reset, also one that no fragment followed
    if (restart) {
      int resets = index < builder.eth_resets.size() ? builder.eth_resets[index] : 0;
      session = std::max(session + 1, resets);
      sequence = size_t(session) <= builder.eth_starts.size() ? builder.eth_starts[size_t(session) - 1] : 0;
    }
    restart = false;
    put(builder.fragments[index], builder.kept_datagrams[index]);
  }
  while (next < sessions.size()) put_session(next++);
  return count;
}

void Spy::write_readbacks(std::ostream& output) const {
  for (const auto& read : readbacks) {
    const Capture* capture = nullptr;
    for (const auto& candidate : captures)
      if (candidate.crossing < read.crossing) capture = &candidate;
    uint32_t ring = capture && capture->end > capture->start ? capture->end - capture->start : 1;
    for (size_t k = 0; k < read.words; ++k) {
      uint32_t address = read.address + uint32_t(k);
      if (read.ring && capture) address = capture->start + (read.address - capture->start + uint32_t(k)) % ring;
      output << hex6(address) << " " << format_word(read.expected[k]);
      if (read.ring && k < read.either.size() && read.either[k]) output << "|" << format_word(read.other[k]);
      output << "\n";
    }
  }
}

void Spy::write_spacing(std::ostream& output) const {
  for (size_t index = 0; index < sessions.size() && index < first_sequence_.size(); ++index)
    for (size_t k = 0; k + 1 < first_sequence_[index].size(); ++k)
      if (!sessions[index].lost || k + 1 != sessions[index].lost_at)
        output << first_sequence_[index][k] << " " << first_sequence_[index][k + 1] << " " << last_sequence_[index][k]
             << " " << double(sessions[index].period) * 10.0 << "\n";
}

// SPY_POINTER, SPY_FRAGMENTS, PLAYBACK_FRAGMENTS and SPY_OVERFLOW after the run
void Spy::write_registers(std::ostream& output) const {
  auto later = [](const std::vector<int64_t>& resets, int64_t crossing) {
    for (int64_t reset : resets)
      if (reset > crossing) return true;
    return false;
  };
  uint64_t pointer = 0, fragments = 0, played = 0, overflow = 0;
  if (!captures.empty() && !later(sdr_resets_, captures.back().crossing)) {
    const Capture& last = captures.back();
    size_t ring = last.end > last.start ? last.end - last.start : 1;
    pointer = last.start + last.written % ring;
    fragments = last.trailers;
    overflow = last.stop == "overflow" && !later(sys_resets_, last.crossing);
  }
  if (!sessions.empty() && !later(sdr_resets_, sessions.back().crossing))
    played = sessions.back().count + sessions.back().lost;
  output << "register spy_pointer " << pointer << "\n"
         << "register spy_fragments " << fragments << "\n"
         << "register playback_fragments " << played << "\n"
         << "register spy_overflow " << overflow << "\n";
}

}
