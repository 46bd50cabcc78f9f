#pragma once

#include <cstdint>
#include <map>
#include <ostream>
#include <set>
#include <string>
#include <vector>

#include "builder.hpp"
#include "common.hpp"
#include "spy.hpp"
#include "stream.hpp"
#include "trigger.hpp"

namespace reference {

// One operation of a register reply or one block read reply in the testbench's register log, with the times at
// which the request left the host and the reply came back, in ns from t0.
struct LoggedAccess {
  int line = 0;
  bool block = false;
  int opcode = 0;
  uint32_t address = 0;
  uint32_t data = 0;
  std::vector<uint32_t> words;
  double request = 0.0;
  double reply = 0.0;
};

std::vector<LoggedAccess> read_register_log(const std::string& path);

// error counts of one link made before a cut in the sample stream
struct LinkCounts {
  Counters low;
  Counters high;
};

struct RegisterFacts {
  const StreamPlan* plan = nullptr;
  const TriggerDecoder* decoder = nullptr;
  const Builder* builder = nullptr;
  // triggers that found the trigger fifo full
  std::vector<bool> full;
  const Spy* spy = nullptr;
  const Timing* timing = nullptr;
  // the end-of-run prediction, as written to counters.txt
  std::string counters_path;
  bool bench_clock_stop = false;
  std::vector<std::pair<int64_t, bool>> lock_changes[links];
  // receiver and checker counts at the times that count_times asks for, with the totals
  std::map<double, LinkCounts> link_counts[links];
  Counters link_totals[links];
  // per fragment, whether its trailer was written: 1 yes, 0 no, -1 either
  std::vector<int> trailer_written;
};

// times at which the receiver and checker counts of every link are needed
std::set<double> count_times(const std::vector<LoggedAccess>& log);

// Visible error counts lag their samples by at most this, a drain pass of the side counters and the merger.
constexpr double count_latency = 10000.0;

// one line per read operation and per block read word, with the rule that its value must meet
void predict_registers(const RegisterFacts& facts, const std::vector<LoggedAccess>& log, std::ostream& output);

}
