#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "common.hpp"

namespace reference {

struct FrameRecord {
  int64_t sample = 0;
  uint16_t bits = 0;
  uint16_t suspect = 0;
  uint16_t erratic = 0;
  uint8_t byte = 0;
  bool flag = false;
  bool framing = false;
  bool repaired = false;
  bool parity_error = false;
  bool delivered = false;
};

struct ReceiverOutput {
  enum Kind { frame, unlock } kind = frame;
  int64_t sample = 0;
  uint8_t byte = 0;
  bool flag = false;
  bool parity_error = false;
};

// A reset of the receiver seen by the testbench: the frames handed to the checker before it, the sample at
// which it rose, and the first sample of the first word taken after it, of which the first `idle` samples
// and every earlier one count as idle.
struct ReceiverCut {
  int64_t frames = 0;
  int64_t asserted = 0;
  int64_t restart = 0;
  int64_t idle = 0;
  bool checker_sees_unlock = false;
};

class Receiver {
 public:
  explicit Receiver(unsigned lock_limit) : lock_limit_(lock_limit) {}

  void run(const std::vector<uint8_t>& samples);

  std::vector<FrameRecord> frames;
  std::vector<ReceiverOutput> outputs;
  // vote centre of every decided bit, ahead of its nominal centre after an early edge
  std::vector<int64_t> bit_centres;
  std::vector<int64_t> nominal_centres;
  std::vector<int64_t> resets;
  std::vector<ReceiverCut> cuts;
  std::vector<LimitChange> limit_changes;
  // sample of every change of the lock flag, with its new value
  std::vector<std::pair<int64_t, bool>> lock_changes;
  std::vector<std::string> problems;
  int64_t frames_cut = 0;
  int64_t longest_cut = 0;
  Counters counters;
  bool locked = false;

 private:
  void count_lock_error(int64_t sample);
  void finish_frame(FrameRecord& frame);

  bool cut_due(int64_t decision);
  void cut_now(int64_t& search, int64_t& floor);

  unsigned lock_limit_;
  unsigned lock_counter_ = 0;
  size_t next_cut_ = 0;
  int64_t delivered_ = 0;
};

}
