#pragma once

#include <cstdint>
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
  Counters counters;
  bool locked = false;

 private:
  void count_lock_error(int64_t sample);
  void finish_frame(FrameRecord& frame);

  unsigned lock_limit_;
  unsigned lock_counter_ = 0;
};

}
