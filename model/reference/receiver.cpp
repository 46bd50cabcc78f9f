#include "receiver.hpp"

#include <algorithm>

namespace reference {

constexpr unsigned lock_counter_limit = 15;

void Receiver::count_lock_error(int64_t sample) {
  lock_counter_ = std::min(lock_counter_ + 1, lock_counter_limit);
  unsigned other = 0;
  unsigned limit = std::max(limit_at(lock_limit_, limit_changes, sample, other), 1u);
  if (locked && (lock_counter_ >= limit) != (lock_counter_ >= std::max(other, 1u)))
    problems.push_back("a LOCK_LIMIT write may meet the lock counter at sample " + std::to_string(sample));
  if (locked && lock_counter_ >= limit) {
    locked = false;
    lock_changes.push_back({sample, false});
    ++counters.unlock;
    ReceiverOutput output;
    output.kind = ReceiverOutput::unlock;
    output.sample = sample;
    outputs.push_back(output);
  }
}

void Receiver::finish_frame(FrameRecord& frame) {
  if (!((frame.bits >> 11) & 1)) {
    frame.framing = true;
    ++counters.framing;
    count_lock_error(frame.sample);
    frames.push_back(frame);
    return;
  }

  int ones = 0;
  int suspects = 0;
  int suspect_bit = -1;
  for (int bit = 1; bit <= 10; ++bit) {
    ones += (frame.bits >> bit) & 1;
    if ((frame.suspect >> bit) & 1) {
      ++suspects;
      suspect_bit = bit;
    }
  }
  if ((ones & 1) == 0) {
    if (suspects == 1) {
      frame.bits ^= uint16_t(1u << suspect_bit);
      frame.repaired = true;
      ++counters.repaired;
    } else {
      frame.parity_error = true;
      ++counters.parity;
    }
  }
  frame.byte = uint8_t((frame.bits >> 1) & 0xff);
  frame.flag = (frame.bits >> 9) & 1;

  bool clean = !frame.parity_error && frame.erratic == 0;
  if (clean) {
    lock_counter_ = 0;
    if (!locked) lock_changes.push_back({frame.sample, true});
    locked = true;
  }
  if (locked) {
    ++delivered_;
    frame.delivered = true;
    ReceiverOutput output;
    output.sample = frame.sample;
    output.byte = frame.byte;
    output.flag = frame.flag;
    output.parity_error = frame.parity_error;
    outputs.push_back(output);
  }
  frames.push_back(frame);
}

// A frame decided this long before the reset rose can still be on its way to the checker and be lost.
constexpr int64_t cut_window = 160;

// the next cut falls before a decision at this sample, or before a frame that would exceed the frames the
// checker received
bool Receiver::cut_due(int64_t decision) {
  if (next_cut_ >= cuts.size()) return false;
  const ReceiverCut& cut = cuts[next_cut_];
  if (decision >= cut.asserted) {
    if (delivered_ < cut.frames)
      problems.push_back("the checker received " + std::to_string(cut.frames) + " frames before the reset at sample " +
                         std::to_string(cut.asserted) + ", the receiver delivers " + std::to_string(delivered_));
    return true;
  }
  return false;
}

// the frame in progress is dropped, and the receiver hunts from the restart, unlocked, without an unlock count
void Receiver::cut_now(int64_t& search, int64_t& floor) {
  const ReceiverCut& cut = cuts[next_cut_++];
  if (locked && cut.checker_sees_unlock) {
    ReceiverOutput output;
    output.kind = ReceiverOutput::unlock;
    output.sample = cut.asserted;
    outputs.push_back(output);
  }
  if (locked) lock_changes.push_back({cut.asserted, false});
  locked = false;
  lock_counter_ = 0;
  search = cut.restart;
  floor = cut.restart + cut.idle;
}

void Receiver::run(const std::vector<uint8_t>& samples) {
  const int64_t count = int64_t(samples.size());
  int64_t floor = 0;
  auto sample = [&](int64_t n) -> int { return n < floor ? 1 : samples[size_t(n)]; };

  int64_t search = 0;
  size_t next_reset = 0;
  while (true) {
    // hunt for a start edge
    int64_t edge = search;
    while (edge < count && !(sample(edge - 1) == 1 && sample(edge) == 0)) ++edge;
    if (edge >= count) break;
    if (cut_due(edge + 2)) {
      cut_now(search, floor);
      continue;
    }

    // a trk reset leaves the receiver hunting and unlocked, and only falls on an idle line
    while (next_reset < resets.size() && resets[next_reset] <= edge) {
      if (locked) lock_changes.push_back({resets[next_reset], false});
      locked = false;
      lock_counter_ = 0;
      ++next_reset;
    }
    int64_t centre = edge + 2;

    // track one frame
    FrameRecord frame;
    int index = 0;
    bool ended = false;
    while (centre < count) {
      int edges = 0;
      int first = 0;
      int last = 0;
      for (int d = -2; d <= 2; ++d) {
        if (sample(centre - 3 + d) != sample(centre - 2 + d)) {
          if (edges == 0) first = d;
          last = d;
          ++edges;
        }
      }

      // two edges three or more apart bound a shortened bit, which starts at the earlier one
      bool bounded = edges == 2 && last - first >= 3;
      int offset = edges == 1 || bounded ? first : 0;
      bool erratic = edges >= 2 && !bounded;
      int64_t vote = centre + std::min(offset, 0);
      if (vote + 2 >= count) break;

      int ones = 0;
      for (int k = -2; k <= 2; ++k) ones += sample(vote + k);
      int value = ones >= 3;
      bool suspect = ones == 2 || ones == 3;

      if (cut_due(vote + 2)) {
        cut_now(search, floor);
        ended = true;
        break;
      }

      bit_centres.push_back(vote);
      nominal_centres.push_back(centre);
      frame.sample = vote + 2;
      if (erratic) {
        ++counters.erratic;
        frame.erratic |= uint16_t(1u << index);
        count_lock_error(vote + 2);
      }

      if (index == 0 && value == 1) {
        search = vote + 1;
        ended = true;
        break;
      }

      frame.bits |= uint16_t(value << index);
      if (suspect) frame.suspect |= uint16_t(1u << index);
      ++index;
      if (index == 12) {
        finish_frame(frame);

        // a frame beyond those the checker received before the reset was lost on its way
        if (next_cut_ < cuts.size() && frame.delivered && delivered_ > cuts[next_cut_].frames) {
          if (vote + 2 < cuts[next_cut_].asserted - cut_window)
            problems.push_back("a frame decided at sample " + std::to_string(vote + 2) +
                               " did not reach the checker before the reset at sample " +
                               std::to_string(cuts[next_cut_].asserted));
          ++frames_cut;
          longest_cut = std::max(longest_cut, cuts[next_cut_].asserted - (vote + 2));
          frames.back().delivered = false;
          outputs.pop_back();
          --delivered_;
          cut_now(search, floor);
          ended = true;
          break;
        }
        search = vote + 1;
        ended = true;
        break;
      }
      centre += samples_per_bit + offset;
    }
    if (!ended) break;
  }
}

}
