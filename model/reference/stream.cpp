#include "stream.hpp"

#include <algorithm>
#include <cmath>
#include <cstring>

namespace reference {

namespace {

// assumed host and control timing, in ns
constexpr double write_low = 600.0;
constexpr double write_high = 3000.0;
constexpr double reply_low = 500.0;
constexpr double reply_high = 2000.0;
constexpr double reset_length = 2560.0;
constexpr double reset_spread = 200.0;
constexpr double broadcast_low = 25.0;
constexpr double broadcast_high = 500.0;
constexpr double flush_low = 100.0;
constexpr double flush_high = 2000.0;
constexpr double played_frame = 12000.0;
constexpr double stop_detect_low = 200.0;
constexpr double stop_detect_high = 1000.0;
constexpr double relock_low = 164000.0;
constexpr double relock_high = 172000.0;

// MAX_WORDS and LOCK_LIMIT reach trk within 1 us of their execution on sys
constexpr double link_setting_delay = 1000.0;

// the host takes its actions one after the other, and the next one starts 1.2 to 10 us after a register access
constexpr double next_low = 1200.0;
constexpr double next_high = 10000.0;
constexpr double reset_busy_low = 5000.0;
constexpr double reset_busy_high = 60000.0;
constexpr double never = 1.0e18;

Window span(const std::string& kind, double low, double high, double length_low, double length_high,
            const std::string& origin) {
  Window window;
  window.kind = kind;
  window.start_low = low;
  window.start_high = high;
  window.end_low = low + length_low;
  window.end_high = high + length_high;
  window.origin = origin;
  return window;
}

}

bool affects_link(const Window& window, int link) {
  if (window.kind == "trk_l" || window.kind == "sclk_l") return link < 16;
  if (window.kind == "trk_r" || window.kind == "sclk_r") return link >= 16;
  return window.kind == "flush" || window.kind == "sys";
}

StreamPlan plan_machine(const std::vector<HostAction>& actions, const std::vector<ObservedReset>& observed,
                        const std::vector<int>& matched, double machine_period) {
  StreamPlan plan;
  plan.machine_period = machine_period;
  for (size_t index = 0; index < actions.size(); ++index) {
    const HostAction& action = actions[index];
    double due = double(action.crossing) * crossing_ns;
    Window window;

    // A reset the testbench saw ignores the crossings from the one whose bits the first edge after its rise
    // would take to the one before its release edge. A register reset rises on an edge, after the edge has
    // taken the crossing before.
    if (action.kind == "reset" && action.name == "mach" && index < matched.size() && matched[index] >= 0) {
      const ObservedReset& seen = observed[size_t(matched[index])];
      window = span("mach", seen.asserted, seen.asserted, seen.released - seen.asserted, seen.released - seen.asserted,
                    "mach reset at crossing " + std::to_string(action.crossing));
      window.observed = matched[index];
      plan.windows.push_back(window);
      MachineReset reset;
      double rise = seen.asserted / machine_period + 1e-6;
      reset.start_high = int64_t(std::floor(rise));
      reset.start_low = reset.start_high;
      int64_t release = std::llround(seen.released / machine_period);
      reset.end_low = release;
      reset.end_high = release - 1;
      reset.writes_from = seen.trigger_ready < 0.0 ? release
                                                   : int64_t(std::ceil(seen.trigger_ready / machine_period - 1e-6)) - 2;
      plan.machine.push_back(reset);
      continue;
    }
    if (action.kind == "stop") {
      double stop = double(action.crossing) * machine_period;
      double restart = double(action.crossing + action.length) * machine_period;
      window = span("mach", stop + stop_detect_low, stop + stop_detect_high, 0.0, 0.0, "machine clock stop");
      window.end_low = restart + relock_low;
      window.end_high = restart + relock_high;
    } else if (action.kind == "reset" && action.name == "mach") {
      window = span("mach", due + write_low, due + write_high, reset_length, reset_length + reset_spread, "mach reset");
    } else {
      continue;
    }
    plan.windows.push_back(window);
    MachineReset reset;
    reset.start_low = int64_t(window.start_low / machine_period);
    reset.start_high = int64_t(window.start_high / machine_period) + 1;
    reset.end_low = int64_t(window.end_low / machine_period);
    reset.end_high = int64_t(window.end_high / machine_period) + 1;
    plan.machine.push_back(reset);
  }
  std::sort(plan.machine.begin(), plan.machine.end(),
            [](const MachineReset& a, const MachineReset& b) { return a.start_low < b.start_low; });
  return plan;
}

void plan_windows(const std::vector<HostAction>& actions, const TriggerDecoder& decoder, const Registers& registers,
                  StreamPlan& plan, const std::vector<ObservedReset>& observed, const std::vector<int>& matched) {
  std::vector<Window> flushes;

  // during a playback the testbench sends a sys reset write after the end of a played frame, and the reply
  // to it can wait behind the next one
  bool playing = false;
  double playback_period = 10000.0;

  // resync broadcasts that the decoder took
  for (const auto& broadcast : decoder.broadcasts) {
    if (!broadcast.valid || broadcast.command != 3) continue;
    bool in_reset = false;
    for (const auto& reset : plan.machine)
      if (broadcast.crossing >= reset.start_low && broadcast.crossing <= reset.end_high) in_reset = true;
    if (in_reset) continue;
    double time = double(broadcast.crossing + 1) * plan.machine_period;
    flushes.push_back(span("flush", time + broadcast_low, time + broadcast_high, flush_low, flush_high,
                           "resync broadcast at crossing " + std::to_string(broadcast.crossing)));
  }

  Registers current = registers;
  uint32_t sequence_start = 0;
  double free_low = 0.0, free_high = 0.0;
  for (size_t index = 0; index < actions.size(); ++index) {
    const HostAction& action = actions[index];
    double due = double(action.crossing) * crossing_ns;
    std::string origin = action.kind + " " + action.name + " at crossing " + std::to_string(action.crossing);
    if (action.kind == "write" && action.address == 0x02) playing = (action.value >> 17) & 1;
    if (action.kind == "write" && action.address == 0x4a) playback_period = double(action.value & 0xffffff) * 10.0;
    if (action.kind == "write" && action.address == 0x2c) sequence_start = action.value;

    // when the host can start the action, after the ones before it
    double start_low = std::max(due, free_low);
    double start_high = std::max(due, free_high);
    if (action.kind == "write" || action.kind == "read") {
      free_low = start_low + next_low;
      free_high = start_high + next_high;
    } else if (action.kind == "reset") {
      free_low = start_low + reset_busy_low;
      free_high = start_high + reset_busy_high;
    } else if (action.kind == "spy_read") {
      free_low = start_low + next_low;
      free_high = never;
    }

    if (action.kind == "reset") {
      if (action.name == "mach") continue;

      // A sclk or trk reset that the testbench saw reaches the input fifos within two trk cycles of its rise,
      // and their write port takes words within 8 trk cycles of its release.
      bool link_side = action.name == "sclk_l" || action.name == "sclk_r" || action.name == "trk_l" || action.name == "trk_r";
      if (link_side && index < matched.size() && matched[index] >= 0) {
        const ObservedReset& seen = observed[size_t(matched[index])];
        Window window = span(action.name, seen.asserted, seen.asserted + 40.0, 0.0, 0.0, origin);
        window.end_low = seen.released + 160.0;
        window.end_high = seen.released + 160.0;
        window.observed = matched[index];
        plan.windows.push_back(window);
        continue;
      }
      // A sys, eth, rx or sdr reset that the testbench saw starts at its observed rise, and the FIFOs behind it
      // take transfers again within 8 cycles of their slower side after the release.
      bool local = action.name == "sys" || action.name == "eth" || action.name == "rx" || action.name == "sdr";
      if (local && index < matched.size() && matched[index] >= 0) {
        const ObservedReset& seen = observed[size_t(matched[index])];
        Window window = span(action.name, seen.asserted, seen.asserted + 1.0, 0.0, 0.0, origin);
        window.end_low = seen.released;
        window.end_high = seen.released + 500.0;
        window.observed = matched[index];
        window.sequence_start = sequence_start;
        plan.windows.push_back(window);
        continue;
      }
      bool after_reply = action.name == "sys" || action.name == "eth" || action.name == "rx";
      double low = due + write_low + (after_reply ? reply_low : 0.0);
      double high = due + write_high + (after_reply ? reply_high + plan.reply_wait : 0.0);
      if (action.name == "sys" && playing) high += std::max(playback_period, played_frame) + played_frame;
      plan.windows.push_back(span(action.name, low, high, reset_length, reset_length + reset_spread, origin));
      plan.windows.back().inflight = action.inflight;
      plan.windows.back().sequence_start = sequence_start;
      continue;
    }
    if (action.kind != "write") continue;
    if (action.address == 0x02) {
      if (action.value & 1) flushes.push_back(span("flush", due + write_low, due + write_high, flush_low, flush_high, origin));
      if (action.value & 2) plan.clears.push_back(span("clear", due + write_low, due + write_high, 0.0, 0.0, origin));
      if (action.value & 0x7fc) plan.problems.push_back("write reset bits with a reset line, not a CONTROL write (" + origin + ")");
      continue;
    }
    for (const auto& known : register_addresses()) {
      if (known.second != action.address) continue;
      Registers changed = current;
      changed.set(known.first, action.value);
      if (std::memcmp(&changed, &current, sizeof changed) == 0) continue;
      current = changed;
      if (known.first == "COMMAND_PHASE") {
        plan.problems.push_back("a command phase changed during the stream is not modelled (" + origin + ")");
        continue;
      }
      Setting setting;
      setting.low = start_low + write_low;
      setting.high = start_high + write_high;
      setting.name = known.first;
      setting.value = action.value;
      setting.origin = origin;
      if (known.first == "MAX_WORDS" || known.first == "LOCK_LIMIT") {
        setting.high += link_setting_delay;
        plan.link_settings.push_back(setting);
        continue;
      }
      plan.settings.push_back(setting);
    }
  }

  // a resync that arrives during a flush joins it
  std::sort(flushes.begin(), flushes.end(), [](const Window& a, const Window& b) { return a.start_low < b.start_low; });
  std::vector<Window> joined_flushes;
  for (const auto& flush : flushes) {
    if (!joined_flushes.empty() && flush.start_low <= joined_flushes.back().end_high) {
      Window& joined = joined_flushes.back();
      if (flush.start_high > joined.end_low)
        plan.problems.push_back("a resync may or may not join the flush before it (" + flush.origin + ")");
      joined.end_high = std::max(joined.end_high, flush.end_high);
      continue;
    }
    joined_flushes.push_back(flush);
  }
  for (const auto& flush : joined_flushes) plan.windows.push_back(flush);
  std::stable_sort(plan.windows.begin(), plan.windows.end(),
                   [](const Window& a, const Window& b) { return a.start_low < b.start_low; });
}

}
