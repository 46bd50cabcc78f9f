#pragma once

#include <string>
#include <vector>

#include "common.hpp"
#include "trigger.hpp"

namespace reference {

// A flush or the reset of one domain during the stream, in ns from t0. It starts between start_low and
// start_high and ends between end_low and end_high.
struct Window {
  std::string kind;
  double start_low = 0.0;
  double start_high = 0.0;
  double end_low = 0.0;
  double end_high = 0.0;
  std::string origin;
  // the testbench saw this reset, so its span is exact
  int observed = -1;
  // the scenario marks the reset as meeting work in flight, which only an observed span can place
  bool inflight = false;
  // SEQUENCE_START in force at an eth reset
  uint32_t sequence_start = 0;

  bool certainly_inside(double time) const { return time >= start_high && time < end_low; }
  bool touches(double time) const { return time >= start_low && time < end_high; }
};

// a builder setting written during the stream, executed on sys between low and high
struct Setting {
  double low = 0.0;
  double high = 0.0;
  std::string name;
  uint32_t value = 0;
  std::string origin;
  bool refused = false;
};

struct StreamPlan {
  double reply_wait = 0.0;
  double machine_period = crossing_ns;
  std::vector<MachineReset> machine;
  std::vector<Window> windows;
  // counter clears, as the span in which the clear request reaches sys
  std::vector<Window> clears;
  std::vector<Setting> settings;
  // MAX_WORDS and LOCK_LIMIT, from execution on sys to the latest arrival on trk
  std::vector<Setting> link_settings;
  std::vector<std::string> problems;
};

StreamPlan plan_machine(const std::vector<HostAction>& actions, const std::vector<ObservedReset>& observed = {},
                        const std::vector<int>& matched = {}, double machine_period = crossing_ns);
void plan_windows(const std::vector<HostAction>& actions, const TriggerDecoder& decoder, const Registers& registers,
                  StreamPlan& plan, const std::vector<ObservedReset>& observed = {}, const std::vector<int>& matched = {});

bool affects_link(const Window& window, int link);

}
