#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "common.hpp"

namespace reference {

struct TriggerEntry {
  int64_t crossing = 0;
  uint32_t event = 0;
  uint32_t bunch = 0;
};

struct BroadcastRecord {
  int64_t crossing = 0;
  int command = 0;
  bool valid = false;
};

// crossings in which the mach domain is held in reset, with the uncertain edges of that span
struct MachineReset {
  int64_t start_low = 0;
  int64_t start_high = 0;
  int64_t end_low = 0;
  int64_t end_high = 0;
  // first crossing after the reset whose trigger the trigger FIFO takes, when the testbench saw it
  int64_t writes_from = -1;
};

struct TriggerDecoder {
  void run(const CommandBits& commands, const std::vector<MachineReset>& resets = {});

  std::vector<TriggerEntry> entries;
  std::vector<BroadcastRecord> broadcasts;
  std::vector<std::string> problems;
  uint64_t bad_commands = 0;
  uint64_t refused_after_reset = 0;
};

}
