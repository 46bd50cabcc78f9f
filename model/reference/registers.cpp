#include "registers.hpp"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>

namespace reference {

namespace {

constexpr int operation_read = 1;
constexpr int operation_write = 2;
constexpr int operation_block = 3;

// a clear pass ends within this of its request, as the model takes it for the end-of-run counters
constexpr double clear_pass = 9900.0;

// margin for a flag or a count to cross to the register port
constexpr double status_margin = 1000.0;

// A fragment being played or captured when its enable is cleared is finished within this.
constexpr double enable_settle = 50000.0;

// The spy has written a fragment to the SDRAM within this of its trailer.
constexpr double spy_drain = 20000.0;

// the machine clock restarts this long before a relock ends, as the stream plan takes it
constexpr double relock_low = 164000.0;

struct Setting {
  uint32_t address;
  uint32_t mask;
  uint32_t reset;
  uint32_t limit = 0xffffffffu;
};

// read-write settings with their field and power-on value, from the interface specification's register map
const std::vector<Setting>& settings() {
  static const std::vector<Setting> table = {
      {0x06, 0xffffffffu, 0xffffffffu}, {0x10, 0xfffff, 780}, {0x11, 0xfff, 256},
      {0x12, 0x7ff, 768}, {0x13, 0xf, 4}, {0x14, 0xfffff, 331},
      {0x15, 0xfffff, 12000}, {0x16, 0xfff, 8}, {0x17, 0x1ff, 48},
      {0x18, 0x1, 0}, {0x20, 0xffff, 0}, {0x21, 0xffffffffu, 0},
      {0x22, 0xffffffffu, 0}, {0x23, 0xffff, 0}, {0x24, 0xffffffffu, 0x0a000002},
      {0x25, 0xffff, 0x0248}, {0x26, 0xffffffffu, 0x44415100}, {0x27, 0xffff, 50000},
      {0x28, 0xffffffffu, 62500}, {0x2c, 0xffffffffu, 0}, {0x30, 0x1ff, 49}, {0x31, 0x1ff, 32},
      {0x32, 0x1ff, 72}, {0x33, 0x1ff, 56}, {0x34, 0x3f, 1},
      {0x35, 0x3f, 0}, {0x36, 0xff, 0}, {0x40, 0x7fffff, 0},
      {0x41, 0xffffff, 0x800000}, {0x42, 0x3, 0}, {0x43, 0xffffff, 1024},
      {0x48, 0x7fffff, 0}, {0x49, 0xffffff, 0}, {0x4a, 0xffffff, 1000},
      {0x4b, 0xffff, 0}};
  return table;
}

std::string name_of(uint32_t address) {
  for (auto* table : {&register_addresses(), &host_addresses()})
    for (const auto& entry : *table)
      if (entry.second == address) return entry.first;
  char text[32];
  if (address >= 0x1000 && address < 0x1200)
    std::snprintf(text, sizeof text, "ERROR_COUNT_%u_%u", (address >> 4) & 31, address & 15);
  else if (address >= 0x0220 && address < 0x0240) std::snprintf(text, sizeof text, "OCCUPANCY_PEAK_%u", address - 0x220);
  else if (address >= 0x0200 && address < 0x0220) std::snprintf(text, sizeof text, "OCCUPANCY_%u", address - 0x200);
  else if (address >= 0x0100 && address < 0x0200) std::snprintf(text, sizeof text, "SDRAM_APERTURE");
  else if (address == 0x20) std::snprintf(text, sizeof text, "HOST_MAC_HIGH");
  else if (address == 0x21) std::snprintf(text, sizeof text, "HOST_MAC_LOW");
  else if (address == 0x22) std::snprintf(text, sizeof text, "HOST_IP");
  else if (address == 0x23) std::snprintf(text, sizeof text, "HOST_PORT");
  else if (address == 0x24) std::snprintf(text, sizeof text, "DEVICE_IP");
  else if (address == 0x25) std::snprintf(text, sizeof text, "DEVICE_MAC_HIGH");
  else if (address == 0x26) std::snprintf(text, sizeof text, "DEVICE_MAC_LOW");
  else if (address == 0x27) std::snprintf(text, sizeof text, "UDP_PORT");
  else if (address == 0x28) std::snprintf(text, sizeof text, "RESEND_TIMEOUT");
  else std::snprintf(text, sizeof text, "0x%04x", address);
  return text;
}

std::string hex(uint32_t value) { return hex8(value); }

std::string field(int lsb, int width, uint64_t low, uint64_t high) {
  return "field " + std::to_string(lsb) + " " + std::to_string(width) + " " + std::to_string(low) + " " +
         std::to_string(high);
}

struct Span {
  uint64_t low = 0;
  uint64_t high = 0;
};

// the end-of-run ranges of counters.txt
std::map<std::string, Span> read_final(const std::string& path) {
  std::ifstream input(path);
  if (!input) fail("cannot read " + path);
  std::map<std::string, Span> table;
  std::string first, second, value;
  while (input >> first >> second >> value) {
    Span span;
    size_t dash = value.find('-');
    span.low = std::stoull(value.substr(0, dash));
    span.high = dash == std::string::npos ? span.low : std::stoull(value.substr(dash + 1));
    table[first + " " + second] = span;
  }
  return table;
}

// A flag that changes between low and high of each transition. Outside every transition its value is known.
class Timeline {
 public:
  explicit Timeline(int initial) : initial_(initial) {}
  void change(double low, double high, int value) { changes_.push_back({low, high, value}); }

  // the value over [from, to], or -1 when a change may fall inside or an unknown one came last
  int value(double from, double to) const {
    int known = initial_;
    double last = -1e30;
    for (const auto& change : changes_) {
      if (change.high >= from - status_margin && change.low <= to + status_margin) return -1;
      if (change.high < from && change.high >= last) {
        last = change.high;
        known = change.value;
      }
    }
    return known;
  }

 private:
  struct Change {
    double low, high;
    int value;
  };
  int initial_;
  std::vector<Change> changes_;
};

class Predictor {
 public:
  Predictor(const RegisterFacts& facts, const std::vector<LoggedAccess>& log) : facts_(facts), log_(log) {
    final_ = read_final(facts.counters_path);
    build_timelines();
    build_occupancy();
  }

  void run(std::ostream& output) {
    for (size_t index = 0; index < log_.size(); ++index) {
      const LoggedAccess& access = log_[index];
      if (access.block) {
        for (size_t word = 0; word < access.words.size(); ++word) {
          uint32_t address = access.address >= 0x100 && access.address < 0x200 ? access.address : access.address + uint32_t(word);
          output << access.line << " " << word << " " << name_of(address) << " " << rule(index, address, true) << "\n";
        }
        continue;
      }
      output << access.line << " - " << name_of(access.address) << " ";
      if (access.opcode == operation_write) output << "written\n";
      else if (access.opcode == operation_block) output << "block\n";
      else if (access.opcode == operation_read) output << rule(index, access.address, false) << "\n";
      else fail("register log line " + std::to_string(access.line) + " has opcode " + std::to_string(access.opcode));
    }
  }

 private:
  const RegisterFacts& facts_;
  const std::vector<LoggedAccess>& log_;
  std::map<std::string, Span> final_;
  Timeline resync_needed_{0};
  Timeline count_reset_needed_{1};
  std::vector<std::pair<double, double>> flushes_;
  std::vector<std::pair<double, double>> machine_stops_;
  std::vector<std::pair<double, double>> machine_dark_;
  // trigger fifo occupancy bounds as steps (time, value from then on), followed up to occupancy_until_
  std::vector<std::pair<double, int>> occupancy_low_, occupancy_high_;
  double occupancy_until_ = -1.0;

  // The register flags that the resyncs, event counter resets, resets and clock stops of the stream move. A mach
  // reset or a clock stop holds both flags set to its end, and a sys reset sets them at its start, so a clear
  // that may fall inside such a span leaves the flag unknown.
  void build_timelines() {
    const StreamPlan& plan = *facts_.plan;
    std::vector<const Window*> holds;
    for (const auto& window : plan.windows) {
      if (window.kind == "flush") flushes_.push_back({window.start_low, window.end_high});
      if (window.kind == "mach" && window.origin == "machine clock stop") {
        machine_stops_.push_back({window.start_low - 1000.0, window.end_high});
        machine_dark_.push_back({window.start_high, window.end_low - relock_low});
      }
      if (window.kind != "mach" && window.kind != "sys") continue;
      holds.push_back(&window);
      resync_needed_.change(window.start_low, window.start_high, 1);
      count_reset_needed_.change(window.start_low, window.start_high, 1);
    }
    auto clear = [&](Timeline& timeline, double low, double high) {
      for (const Window* hold : holds) {
        if (high < hold->start_low || low > hold->end_high) continue;
        timeline.change(std::min(low, hold->start_low), std::max(high, hold->end_high), -1);
        return;
      }
      timeline.change(low, high, 0);
    };
    // a trigger lost at a full trigger fifo sets resync needed when it arrives
    const auto& entries = facts_.decoder->entries;
    for (size_t index = 0; index < entries.size() && index < facts_.full.size(); ++index)
      if (facts_.full[index])
        resync_needed_.change(arrival(entries[index]) + facts_.timing->trigger_latency_min,
                              arrival(entries[index]) + facts_.timing->trigger_latency_max, 1);
    for (const auto& window : plan.windows)
      if (window.kind == "flush") clear(resync_needed_, window.start_low, window.end_high);
    for (const auto& broadcast : facts_.decoder->broadcasts) {
      if (!broadcast.valid || broadcast.command != 2) continue;
      double time = double(broadcast.crossing + 1) * facts_.timing->machine_period;
      clear(count_reset_needed_, time, time + facts_.timing->trigger_latency_max);
    }
  }

  // The occupancy is followed from the triggers written and the builder's pops until the first flush, sys or
  // mach reset, clock stop or counter clear after the first trigger, and only with the model's own clock. An
  // entry counts from the trigger latency and leaves at the pop, which comes up to pop_cycles_max before the
  // fragment header.
  void build_occupancy() {
    const auto& entries = facts_.decoder->entries;
    const Builder& builder = *facts_.builder;
    const Timing& timing = *facts_.timing;
    if (entries.empty() || facts_.bench_clock_stop) return;
    double first = arrival(entries.front());
    double until = 1e30;
    for (const auto& window : facts_.plan->windows)
      if ((window.kind == "flush" || window.kind == "sys" || window.kind == "mach") && window.end_high >= first)
        until = std::min(until, window.start_low);
    for (const auto& clear : facts_.plan->clears)
      if (clear.end_high >= first) until = std::min(until, clear.start_low);
    occupancy_until_ = until;

    std::vector<std::pair<double, int>> low, high;
    for (size_t index : builder.fragment_trigger) {
      double at = arrival(entries[index]);
      if (at >= until) continue;
      const Corners& pop = builder.pops[index];
      low.push_back({at + timing.trigger_latency_max, 1});
      high.push_back({at + timing.trigger_latency_min, 1});
      low.push_back({std::min(pop[0], pop[1]) - timing.pop_cycles_max * sys_ns, -1});
      high.push_back({std::max(pop[0], pop[1]), -1});
    }
    auto steps = [](std::vector<std::pair<double, int>>& changes, std::vector<std::pair<double, int>>& result) {
      std::sort(changes.begin(), changes.end());
      int value = 0;
      result.push_back({-1e30, 0});
      for (size_t index = 0; index < changes.size(); ++index) {
        value += changes[index].second;
        if (index + 1 < changes.size() && changes[index + 1].first == changes[index].first) continue;
        result.push_back({changes[index].first, std::max(0, value)});
      }
    };
    steps(low, occupancy_low_);
    steps(high, occupancy_high_);
  }

  bool occupancy_followed(double to) const { return to < occupancy_until_; }

  // smallest and largest value of a step function over [from, to]
  static std::pair<int, int> step_range(const std::vector<std::pair<double, int>>& steps, double from, double to) {
    auto at = std::upper_bound(steps.begin(), steps.end(), std::make_pair(from, 1 << 30));
    int low = std::prev(at)->second, high = low;
    for (; at != steps.end() && at->first <= to; ++at) {
      low = std::min(low, at->second);
      high = std::max(high, at->second);
    }
    return {low, high};
  }

  // a value that reaches the register port up to status_margin late is taken from that much before the request
  std::string occupancy_rule(int lsb, double from, double to) const {
    if (from < 0.0 || !occupancy_followed(to)) return field(lsb, 9, 0, trigger_fifo_entries);
    return field(lsb, 9, uint64_t(step_range(occupancy_low_, from - status_margin, to).first),
                 uint64_t(step_range(occupancy_high_, from - status_margin, to).second));
  }

  // the peak holds the largest occupancy since the start of the stream
  std::string peak_rule(double from, double to) const {
    if (from < 0.0 || !occupancy_followed(to)) return field(0, 32, 0, trigger_fifo_entries);
    return field(0, 32, uint64_t(step_range(occupancy_low_, -1e30, from - status_margin).second),
                 uint64_t(step_range(occupancy_high_, -1e30, to).second));
  }

  bool inside(const std::vector<std::pair<double, double>>& spans, double from, double to) const {
    for (const auto& span : spans)
      if (span.first <= to + status_margin && span.second >= from - status_margin) return true;
    return false;
  }

  // the last write of an address executed before this access, in the order of the log
  bool last_write(size_t before, uint32_t address, uint32_t& value, size_t* at = nullptr) const {
    for (size_t index = before; index-- > 0;) {
      const LoggedAccess& access = log_[index];
      if (!access.block && access.opcode == operation_write && access.address == address) {
        value = access.data;
        if (at) *at = index;
        return true;
      }
    }
    return false;
  }

  // the enable was cleared by a CONTROL write answered more than enable_settle before the time
  bool disabled_before(size_t before, int bit, double time) const {
    for (size_t index = before; index-- > 0;) {
      const LoggedAccess& access = log_[index];
      if (access.block || access.opcode != operation_write || access.address != 0x02) continue;
      return !((access.data >> bit) & 1) && access.reply + enable_settle < time;
    }
    return false;
  }

  bool control_bit_written(size_t before, int bit) const {
    for (size_t index = 0; index < before; ++index) {
      const LoggedAccess& access = log_[index];
      if (!access.block && access.opcode == operation_write && access.address == 0x02 && ((access.data >> bit) & 1))
        return true;
    }
    return false;
  }

  // the last counter clear before this access, as the span from its request to the end of its pass
  bool last_clear(size_t before, double& start, double& end) const {
    for (size_t index = before; index-- > 0;) {
      const LoggedAccess& access = log_[index];
      if (!access.block && access.opcode == operation_write && access.address == 0x02 && (access.data & 2)) {
        start = access.request;
        end = access.reply + clear_pass;
        return true;
      }
    }
    return false;
  }

  bool clear_after(size_t index) const {
    for (size_t later = index + 1; later < log_.size(); ++later) {
      const LoggedAccess& access = log_[later];
      if (!access.block && access.opcode == operation_write && access.address == 0x02 && (access.data & 2)) return true;
    }
    return false;
  }

  double arrival(const TriggerEntry& entry) const { return double(entry.crossing) * facts_.timing->machine_period; }

  bool refused(double time, bool certainly) const {
    for (const auto& window : facts_.plan->windows)
      if ((window.kind == "flush" || window.kind == "sys") && (certainly ? window.certainly_inside(time) : window.touches(time)))
        return true;
    return false;
  }

  // counts certainly visible by a time and counts that may be visible by it
  Span count_at(uint32_t address, double time) const {
    const Timing& timing = *facts_.timing;
    Span span;
    if (address == 0x50 || address == 0x51) {
      const auto& entries = facts_.decoder->entries;
      for (size_t index = 0; index < entries.size(); ++index) {
        double at = arrival(entries[index]);
        bool full = index < facts_.full.size() && facts_.full[index];
        bool lost_low = full || refused(at, true), lost_high = full || refused(at, false);
        bool counted_low = address == 0x50 ? !lost_high : lost_low;
        bool counted_high = address == 0x50 ? !lost_low : lost_high;
        if (counted_low && at + timing.trigger_latency_max <= time) ++span.low;
        if (counted_high && at + timing.trigger_latency_min <= time) ++span.high;
      }
      if (address == 0x51) span.high += facts_.decoder->refused_after_reset;
      return span;
    }
    if (address == 0x53) {
      const Builder& builder = *facts_.builder;
      for (size_t fragment = 0; fragment < builder.fragment_ends.size(); ++fragment) {
        const Corners& end = builder.fragment_ends[fragment];
        int written = fragment < facts_.trailer_written.size() ? facts_.trailer_written[fragment] : (builder.kept[fragment] ? 1 : -1);
        if (written == 1 && std::max(end[0], end[1]) + timing.guard <= time) ++span.low;
        if (written != 0 && std::min(end[0], end[1]) <= time) ++span.high;
      }
      return span;
    }
    if (address >= 0x1000 && address < 0x1200) return error_count_at((address >> 4) & 31, address & 15, time);
    fail("no count in time for " + name_of(address));
  }

  Span error_count_at(int link, int kind, double time) const {
    Span span;

    // builder kinds, from the counts before each fragment
    if (kind >= 9 && kind <= 12) {
      static const char* names[] = {"timeout", "misaligned", "beyond", "slow"};
      const Builder& builder = *facts_.builder;
      size_t low_fragment = 0, high_fragment = builder.fragments.size();
      for (size_t fragment = 0; fragment < builder.fragments.size(); ++fragment) {
        const Corners& pop = builder.pops[builder.fragment_trigger[fragment]];
        if (std::max(pop[0], pop[1]) + count_latency <= time) low_fragment = fragment;
        if (std::min(pop[0], pop[1]) > time) {
          high_fragment = fragment;
          break;
        }
      }
      auto before = [&](size_t fragment) {
        return fragment < builder.fragment_counts.size() ? builder.fragment_counts[fragment][size_t(link)] : builder.counters[link];
      };
      Counters low = before(low_fragment), high = before(high_fragment);
      span.low = counter_field(low, names[kind - 9]);
      span.high = counter_field(high, names[kind - 9]);
      return span;
    }

    auto found = facts_.link_counts[link].find(time);
    if (found == facts_.link_counts[link].end()) fail("no link counts at " + std::to_string(time) + " ns");
    const LinkCounts& counts = found->second;

    // the erratic count is split over kinds 3, 13 and 14 in a way that the model does not follow
    if (kind == 3 || kind == 13 || kind == 14) {
      span.high = counts.high.erratic;
      return span;
    }
    static const char* names[] = {"repaired", "parity", "framing", "erratic", "unlock", "format", "max_words", "fifo_full",
                                  "unlock_in_event"};
    const char* name = kind == 15 ? "resync_cut" : names[kind];
    Counters low = counts.low, high = counts.high;
    span.low = counter_field(low, name);
    span.high = counter_field(high, name);
    return span;
  }

  // a counter read between request and reply, counted from the last clear before it
  std::string counter_rule(size_t index, uint32_t address, int width) const {
    const LoggedAccess& access = log_[index];
    Span now_low = count_at(address, access.request), now_high = count_at(address, access.reply);
    uint64_t low = now_low.low, high = now_high.high;
    double start, end;
    if (last_clear(index, start, end)) {
      if (access.request < end) {
        low = 0;
      } else {
        Span at_start = count_at(address, start), at_end = count_at(address, end);
        low = low > at_end.high ? low - at_end.high : 0;
        high = high > at_start.low ? high - at_start.low : 0;
      }
    }
    return field(0, width, low, std::max(low, high));
  }

  // a counter of the host side, which the model bounds only by its end-of-run range
  std::string host_counter_rule(size_t index, const std::string& name) const {
    auto found = final_.find("global " + name);
    if (found == final_.end()) fail("counters prediction has no global " + name);
    (void)index;
    return field(0, 32, 0, found->second.high);
  }

  std::string status_rule(size_t index) const {
    const LoggedAccess& access = log_[index];
    double from = access.request, to = access.reply;

    // reserved bits and the trigger fifo occupancy hold at any time
    std::string rule = occupancy_rule(20, from, to);
    uint32_t mask = 0xe0080000u, value = 0;
    if (from < 0.0) return "bits " + hex(mask) + " " + hex(value) + " " + rule;
    rule += " onehot 0 4";

    // local PLLs, and the machine clock outside its stops
    mask |= 0x1c0;
    value |= 0x1c0;
    bool stopped = inside(machine_stops_, from, to) || facts_.bench_clock_stop;
    if (!stopped) {
      mask |= 0x30;
      value |= 0x30;
    }
    for (const auto& dark : machine_dark_)
      if (from > dark.first + status_margin && to < dark.second - status_margin) mask |= 0x10;

    // numbering flags, and Out of Sync from them
    int resync = facts_.bench_clock_stop ? -1 : resync_needed_.value(from, to);
    int count_reset = facts_.bench_clock_stop ? -1 : count_reset_needed_.value(from, to);
    bool flushing = inside(flushes_, from, to);
    if (resync >= 0) {
      mask |= 1u << 9;
      value |= uint32_t(resync) << 9;
    }
    if (count_reset >= 0) {
      mask |= 1u << 10;
      value |= uint32_t(count_reset) << 10;
    }
    if (!flushing) mask |= 1u << 11;
    if (resync == 1 || count_reset == 1) {
      mask |= 1u << 3;
      value |= 1u << 3;
    } else if (resync == 0 && count_reset == 0 && !flushing && !stopped) {
      bool machine_reset = false;
      for (const auto& window : facts_.plan->windows)
        if (window.kind == "mach" && window.start_low <= to + status_margin && window.end_high >= from - status_margin)
          machine_reset = true;
      if (!machine_reset) mask |= 1u << 3;
    }

    // counter clear pass
    double start, end;
    if (!last_clear(index, start, end) || from > end + status_margin) mask |= 1u << 12;

    // spy and playback flags stay clear until their enable is first written
    if (!control_bit_written(index, 16)) mask |= 0x7u << 14;
    if (!control_bit_written(index, 17)) mask |= 1u << 17;
    return "bits " + hex(mask) + " " + hex(value) + " " + rule;
  }

  std::string lock_rule(size_t index) const {
    const LoggedAccess& access = log_[index];
    uint32_t mask = 0, value = 0;
    for (int link = 0; link < links; ++link) {
      bool locked = false, known = true;
      for (const auto& change : facts_.lock_changes[link]) {
        double at = double(change.first) * sample_ns;
        if (at < access.request - status_margin) locked = change.second;
        else if (at <= access.reply + status_margin) known = false;
      }
      if (!known) continue;
      mask |= 1u << link;
      value |= uint32_t(locked) << link;
    }
    return "bits " + hex(mask) + " " + hex(value);
  }

  std::string blocked_rule(size_t index) const {
    const LoggedAccess& access = log_[index];
    uint32_t mask = 0;
    for (int link = 0; link < links; ++link) {
      bool early = false;
      for (const auto& time : facts_.builder->block_times[link])
        if (std::min(time[0], time[1]) <= access.reply + status_margin) early = true;
      if (!early) mask |= 1u << link;
    }
    return "bits " + hex(mask) + " 00000000";
  }

  // event number of the newest fragment header 0 written between request and reply
  std::string event_rule(size_t index) const {
    const LoggedAccess& access = log_[index];
    const Builder& builder = *facts_.builder;
    std::set<uint32_t> values;
    bool before = false;
    for (size_t fragment = builder.fragments.size(); fragment-- > 0;) {
      if (builder.fragments[fragment].empty()) continue;
      const Corners& pop = builder.pops[builder.fragment_trigger[fragment]];
      double early = std::min(pop[0], pop[1]), late = std::max(pop[0], pop[1]);
      if (early > access.reply + status_margin) continue;
      values.insert(builder.fragments[fragment].front().value & 0xffffff);
      if (late + status_margin < access.request) {
        before = true;
        break;
      }
    }
    for (const auto& window : facts_.plan->windows)
      if (window.kind == "sys" && window.start_low <= access.reply) values.insert(0);
    if (!before) values.insert(0);
    std::string list;
    for (uint32_t value : values) list += (list.empty() ? "" : ",") + hex(value);
    return "oneof ffffffff " + list;
  }

  std::string spy_rule(size_t index, uint32_t address) const {
    const LoggedAccess& access = log_[index];
    const Spy& spy = *facts_.spy;
    auto reset_between = [&](double from, double to) {
      for (const auto& window : facts_.plan->windows)
        if (window.kind == "sdr" && window.end_high >= from && window.start_low <= to) return true;
      return false;
    };

    if (address == 0x4c) {
      const Session* last = nullptr;
      for (const auto& session : spy.sessions)
        if (session.start_low <= access.reply) last = &session;
      if (!last) return control_bit_written(index, 17) ? "free the playback enable has no modelled session" : "exact 00000000";
      uint64_t played = last->count + last->lost;
      if (reset_between(last->start_low, access.reply)) return "free an sdr reset meets the playback";
      if (access.request > last->end_high + status_margin || disabled_before(index, 17, access.request))
        return "exact " + hex(uint32_t(played));
      return field(0, 32, 0, played);
    }

    const Capture* last = nullptr;
    for (const auto& capture : spy.captures)
      if (capture.enable_low <= access.reply) last = &capture;
    if (!last) return control_bit_written(index, 16) ? "free the spy enable has no modelled capture" : "exact 00000000";
    if (reset_between(last->enable_low, access.reply)) return "free an sdr reset meets the capture";
    size_t ring = last->end > last->start ? last->end - last->start : 1;
    bool stopped = disabled_before(index, 16, access.request);

    // the model times a stop by a reset, a playback or a clear, and a stop by the mode after the last trailer
    if (last->stop == "sys" || last->stop == "sdr" || last->stop == "playback" || last->stop == "clear")
      stopped = stopped || access.request > last->stop_high + status_margin;
    size_t final_fragment = last->first + last->trailers - 1;
    if (last->stop == "rule" && last->trailers > 0 && final_fragment < facts_.builder->fragment_ends.size()) {
      const Corners& end = facts_.builder->fragment_ends[final_fragment];
      stopped = stopped || access.request > std::max(end[0], end[1]) + spy_drain;
    }
    if (address == 0x44) {
      if (stopped) return "exact " + hex(uint32_t(last->start + last->written % ring));
      return field(0, 32, 0, std::max<uint64_t>(last->end, 1) - 1);
    }
    if (stopped) return "exact " + hex(uint32_t(last->trailers));
    return field(0, 32, 0, last->trailers);
  }

  std::string rule(size_t index, uint32_t address, bool in_block) const {
    const LoggedAccess& access = log_[index];
    if (address >= 0x100 && address < 0x200)
      return in_block ? "elsewhere SDRAM words, compared with the spy prediction or the SDRAM model"
                      : "free an SDRAM word read alone";

    // identification
    if (address == 0x00) return "exact 48444151";
    if (address == 0x01) return "exact 00010003";

    // settings read back as last written, within their field
    uint32_t written = 0;
    for (const auto& setting : settings()) {
      if (setting.address != address) continue;
      if (!last_write(index, address, written)) return "exact " + hex(setting.reset);
      return "exact " + hex(written > setting.limit ? setting.limit : written & setting.mask);
    }
    if (address == 0x02) return "exact " + hex(last_write(index, address, written) ? written & 0x30000 : 0);

    // FULL_EVENTS in force, bounded by the room that ALMOST_FULL leaves
    if (address == 0x37) {
      int events = last_write(index, 0x36, written) ? int(written & 0xff) : 0;
      int almost_full = last_write(index, 0x12, written) ? int(written & 0x7ff) : 768;
      int bound = almost_full > 1007 ? 0 : std::max(0, (1007 - almost_full) / 13 - 4);
      return "exact " + hex(uint32_t(std::min({events, 14, bound})));
    }

    // SDRAM_ADDRESS steps once for every aperture word
    if (address == 0x46) {
      size_t at = 0;
      uint32_t value = last_write(index, address, written, &at) ? written & 0x7fffff : 0;
      for (size_t later = last_write(index, address, written, &at) ? at + 1 : 0; later < index; ++later) {
        const LoggedAccess& other = log_[later];
        if (other.block && other.address >= 0x100 && other.address < 0x200) value += uint32_t(other.words.size());
        if (!other.block && other.opcode != operation_block && other.address >= 0x100 && other.address < 0x200) ++value;
      }
      return "exact " + hex(value & 0x7fffff);
    }

    // SESSION counts the eth resets, and the window moves with the host's acknowledgements
    if (address == 0x29) {
      uint32_t before = 0, by_reply = 0;
      for (const auto& window : facts_.plan->windows) {
        if (window.kind != "eth") continue;
        if (window.start_high < access.request) ++before;
        if (window.start_low <= access.reply) ++by_reply;
      }
      return field(0, 32, before, by_reply);
    }
    if (address == 0x2a || address == 0x2b) return "free the window follows the acknowledgements";

    if (address == 0x03) return status_rule(index);
    if (address == 0x04) return lock_rule(index);
    if (address == 0x05) return blocked_rule(index);
    if (address == 0x38) return event_rule(index);
    if (address == 0x39) return peak_rule(log_[index].request, log_[index].reply);
    if (address == 0x44 || address == 0x45 || address == 0x4c) return spy_rule(index, address);

    // counters
    if (address == 0x50 || address == 0x51 || address == 0x53) return counter_rule(index, address, 32);
    if (address == 0x52) return field(0, 32, 0, final_.at("global command_errors").high);
    if (address == 0x54) return host_counter_rule(index, "frames_bad");
    if (address == 0x55) return host_counter_rule(index, "requests_dropped");
    if (address == 0x56) return host_counter_rule(index, "messages_ignored");
    if (address == 0x57) return host_counter_rule(index, "retransmits");
    if (address >= 0x1000 && address < 0x1200) return counter_rule(index, address, 32);

    // input fifo levels
    if (address >= 0x200 && address < 0x220) return field(0, 32, 0, fifo_entries);
    if (address >= 0x220 && address < 0x240) {
      auto found = final_.find("peak " + std::to_string(address - 0x220));
      if (found == final_.end()) fail("counters prediction has no peak of link " + std::to_string(address - 0x220));
      return field(0, 32, 0, clear_after(index) ? fifo_entries : found->second.high);
    }
    fail("register log line " + std::to_string(access.line) + " reads " + name_of(address) + ", which has no rule");
  }
};

}

std::vector<LoggedAccess> read_register_log(const std::string& path) {
  std::ifstream input(path);
  if (!input) fail("cannot read " + path);
  std::vector<LoggedAccess> log;
  std::string line;
  double origin = 0.0;
  bool have_origin = false;
  for (int number = 1; std::getline(input, line); ++number) {
    std::istringstream fields(line);
    std::string kind, rest;
    if (!(fields >> kind)) continue;
    LoggedAccess access;
    access.line = number;
    bool parsed = false;
    if (kind == "origin") {
      parsed = bool(fields >> origin) && !(fields >> rest);
      have_origin = parsed;
      if (!parsed) fail(path + ":" + std::to_string(number) + ": cannot read '" + line + "'");
      continue;
    }
    int tag = 0;
    size_t count = 0;
    if (kind == "reply") {
      parsed = bool(fields >> tag >> access.opcode >> std::hex >> access.address >> access.data >> std::dec >> access.request >>
                    access.reply) && !(fields >> rest);
    } else if (kind == "block") {
      access.block = true;
      parsed = bool(fields >> tag >> std::hex >> access.address >> std::dec >> count >> access.request >> access.reply);
      uint32_t word;
      while (parsed && access.words.size() < count && fields >> std::hex >> word) access.words.push_back(word);
      parsed = parsed && access.words.size() == count && !(fields >> rest);
    }
    if (!parsed) fail(path + ":" + std::to_string(number) + ": cannot read '" + line + "'");
    log.push_back(access);
  }
  if (!have_origin) fail(path + " gives no stream origin");
  for (auto& access : log) {
    access.request -= origin;
    access.reply -= origin;
  }
  return log;
}

std::set<double> count_times(const std::vector<LoggedAccess>& log) {
  std::set<double> times;
  auto counted = [](uint32_t address) { return address >= 0x1000 && address < 0x1200; };
  for (const auto& access : log) {
    bool needed = access.block ? counted(access.address) : access.opcode == operation_read && counted(access.address);
    if (needed) {
      times.insert(access.request);
      times.insert(access.reply);
    }
    if (!access.block && access.opcode == operation_write && access.address == 0x02 && (access.data & 2)) {
      times.insert(access.request);
      times.insert(access.reply + clear_pass);
    }
  }
  return times;
}

void predict_registers(const RegisterFacts& facts, const std::vector<LoggedAccess>& log, std::ostream& output) {
  Predictor predictor(facts, log);
  predictor.run(output);
}

}
