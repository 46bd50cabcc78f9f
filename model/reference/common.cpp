#include "common.hpp"

#include <array>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>

namespace reference {

void fail(const std::string& message) {
  std::cerr << "error: " << message << "\n";
  std::exit(2);
}

const std::vector<std::pair<std::string, uint32_t>>& register_addresses() {
  static const std::vector<std::pair<std::string, uint32_t>> table = {
      {"LINK_ENABLE", 0x06},  {"LINK_TIMEOUT", 0x10},  {"MAX_WORDS", 0x11},
      {"ALMOST_FULL", 0x12},  {"LOCK_LIMIT", 0x13},    {"WAIT_CREDIT", 0x14},
      {"WAIT_BURST", 0x15},   {"REJOIN_MARGIN", 0x16}, {"TRIGGER_WARN", 0x17},
      {"COMMAND_PHASE", 0x18}};
  return table;
}

const std::vector<std::pair<std::string, uint32_t>>& host_addresses() {
  static const std::vector<std::pair<std::string, uint32_t>> table = {
      {"ID", 0x00},           {"VERSION", 0x01},          {"CONTROL", 0x02},       {"STATUS", 0x03},
      {"LINK_LOCKED", 0x04},  {"LINK_BLOCKED", 0x05},     {"WARNING_SET", 0x30},   {"WARNING_CLEAR", 0x31},
      {"BUSY_SET", 0x32},     {"BUSY_CLEAR", 0x33},       {"FULL_LINKS_SET", 0x34}, {"FULL_LINKS_CLEAR", 0x35},
      {"FULL_EVENTS", 0x36},  {"FULL_EVENTS_ACTIVE", 0x37}, {"EVENT_NUMBER", 0x38}, {"TRIGGER_PEAK", 0x39},
      {"TRIGGERS", 0x50},
      {"TRIGGERS_LOST", 0x51}, {"COMMAND_ERRORS", 0x52},  {"FRAGMENTS", 0x53},     {"FRAMES_BAD", 0x54},
      {"REQUESTS_DROPPED", 0x55}, {"MESSAGES_IGNORED", 0x56}, {"RETRANSMITS", 0x57},
      {"SPY_START", 0x40},    {"SPY_END", 0x41},          {"SPY_MODE", 0x42},      {"SPY_COUNT", 0x43},
      {"SPY_POINTER", 0x44},  {"SPY_FRAGMENTS", 0x45},    {"SDRAM_ADDRESS", 0x46}, {"PLAYBACK_START", 0x48},
      {"PLAYBACK_END", 0x49}, {"PLAYBACK_PERIOD", 0x4a},  {"PLAYBACK_REPEAT", 0x4b}, {"PLAYBACK_FRAGMENTS", 0x4c},
      {"SESSION", 0x29},      {"WINDOW_BASE", 0x2a},      {"WINDOW_NEXT", 0x2b},   {"SEQUENCE_START", 0x2c}};
  return table;
}

bool address_of(const std::string& name, uint32_t& address) {
  for (auto* table : {&register_addresses(), &host_addresses()})
    for (auto& entry : *table)
      if (entry.first == name) {
        address = entry.second;
        return true;
      }
  return false;
}

const std::vector<std::string>& domain_names() {
  static const std::vector<std::string> names = {"sclk_l", "sclk_r", "trk_l", "trk_r", "sys",
                                                 "mach",   "eth",    "rx",    "sdr"};
  return names;
}

int domain_bit(const std::string& name) {
  const auto& names = domain_names();
  for (size_t k = 0; k < names.size(); ++k)
    if (names[k] == name) return int(k) + 2;
  return -1;
}

std::vector<HostAction> read_stream_actions(const std::string& path) {
  std::vector<HostAction> actions;
  std::ifstream input(path);
  if (!input) return actions;
  std::string line;
  while (std::getline(input, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    HostAction action;
    fields >> action.crossing >> action.kind;
    if (action.kind == "second_read") fields >> std::hex >> action.address >> action.name;
    else if (action.kind == "write") fields >> std::hex >> action.address >> action.value >> action.name;
    else if (action.kind == "read") fields >> std::hex >> action.address >> action.name;
    else if (action.kind == "reset") {
      fields >> action.name;
      std::string flag;
      while (fields >> flag) {
        if (flag == "inflight") action.inflight = true;
        else if (flag == "first") action.first = true;
        else fail(path + ": unknown reset flag " + flag);
      }
      if (action.name.empty()) fail(path + ": bad action " + line);
      fields.clear();
    } else if (action.kind == "spy_read") fields >> std::hex >> action.address >> std::dec >> action.value;
    else if (action.kind == "stop" || action.kind == "stall" || action.kind == "join") fields >> action.length;
    else fail(path + ": unknown action " + line);
    if (fields.fail()) fail(path + ": bad action " + line);
    actions.push_back(action);
  }
  return actions;
}

std::vector<ObservedReset> read_observed_resets(const std::string& path) {
  std::ifstream input(path);
  if (!input) fail("cannot read " + path);
  std::vector<ObservedReset> resets;
  std::string line;
  while (std::getline(input, line)) {
    std::istringstream fields(line);
    std::string key, domain;
    if (!(fields >> key)) continue;
    if (key == "reset") {
      ObservedReset reset;
      fields >> reset.domain >> reset.asserted >> reset.released;
      if (fields.fail()) fail(path + ": bad line " + line);
      resets.push_back(reset);
      continue;
    }
    fields >> domain;
    ObservedReset* owner = nullptr;
    for (auto it = resets.rbegin(); it != resets.rend() && !owner; ++it)
      if (it->domain == domain) owner = &*it;
    if (!owner) fail(path + ": line before its reset " + line);
    if (key == "inflight") {
      std::string item;
      int64_t count = 0;
      fields >> item >> count;
      owner->inflight[item] = count;
    } else if (key == "cut" || key == "restart") {
      int link = 0;
      int64_t value = 0;
      fields >> link >> value;
      (key == "cut" ? owner->cut : owner->restart)[link] = value;
    } else if (key == "ready") {
      fields >> owner->trigger_ready;
    } else if (key == "trailers") {
      fields >> owner->trailers;
    } else if (key == "period") {
      fields >> owner->period;
    } else if (key == "first") {
      fields >> owner->first >> owner->first_time;
    } else {
      owner->other.push_back(line);
    }
    if (fields.fail()) fail(path + ": bad line " + line);
  }
  return resets;
}

std::vector<int> match_observed_resets(const std::vector<HostAction>& actions, const std::vector<ObservedReset>& resets) {
  std::vector<int> matched(actions.size(), -1);
  std::vector<bool> used(resets.size(), false);
  for (size_t k = 0; k < actions.size(); ++k) {
    if (actions[k].kind != "reset") continue;
    for (size_t r = 0; r < resets.size(); ++r)
      if (!used[r] && resets[r].domain == actions[k].name && resets[r].asserted >= double(actions[k].crossing) * crossing_ns) {
        used[r] = true;
        matched[k] = int(r);
        break;
      }
  }
  return matched;
}

unsigned limit_at(unsigned initial, const std::vector<LimitChange>& changes, int64_t sample, unsigned& other) {
  unsigned value = initial;
  other = initial;
  for (const auto& change : changes) {
    if (sample < change.low) break;
    other = change.value;
    if (sample < change.high) break;
    value = change.value;
  }
  return value;
}

bool Registers::set(const std::string& name, uint32_t value) {
  if (name == "LINK_TIMEOUT") link_timeout = value & 0xfffff;
  else if (name == "MAX_WORDS") max_words = value & 0xfff;
  else if (name == "ALMOST_FULL") almost_full = value & 0x7ff;
  else if (name == "LOCK_LIMIT") lock_limit = value & 0xf;
  else if (name == "WAIT_CREDIT") wait_credit = value & 0xfffff;
  else if (name == "WAIT_BURST") wait_burst = value & 0xfffff;
  else if (name == "REJOIN_MARGIN") rejoin_margin = value & 0xfff;
  else if (name == "TRIGGER_WARN") trigger_warn = value & 0x1ff;
  else if (name == "LINK_ENABLE") link_enable = value;
  else if (name == "COMMAND_PHASE") command_phase = value & 1;
  else return false;
  return true;
}

const std::vector<std::string>& counter_names() {
  static const std::vector<std::string> names = {
      "repaired",  "parity",          "framing", "erratic",    "unlock", "format", "max_words",
      "fifo_full", "unlock_in_event", "timeout", "misaligned", "beyond", "slow", "resync_cut"};
  return names;
}

uint64_t& counter_field(Counters& counters, const std::string& name) {
  if (name == "repaired") return counters.repaired;
  if (name == "parity") return counters.parity;
  if (name == "framing") return counters.framing;
  if (name == "erratic") return counters.erratic;
  if (name == "unlock") return counters.unlock;
  if (name == "format") return counters.format;
  if (name == "max_words") return counters.max_words;
  if (name == "fifo_full") return counters.fifo_full;
  if (name == "unlock_in_event") return counters.unlock_in_event;
  if (name == "timeout") return counters.timeout;
  if (name == "misaligned") return counters.misaligned;
  if (name == "beyond") return counters.beyond;
  if (name == "slow") return counters.slow;
  if (name == "resync_cut") return counters.resync_cut;
  fail("unknown counter " + name);
}

std::string hex8(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%08x", value);
  return text;
}

std::string link_file(const std::string& directory, int link) {
  char name[32];
  std::snprintf(name, sizeof name, "/link%02d.samples", link);
  return directory + name;
}

std::vector<uint8_t> read_samples(const std::string& path) {
  std::ifstream input(path);
  if (!input) fail("cannot read " + path);
  std::vector<uint8_t> samples;
  std::string line;
  while (std::getline(input, line)) {
    if (line.empty() || line[0] == '#') continue;
    if (line[0] == 'i') {
      long count = std::strtol(line.c_str() + 1, nullptr, 10);
      samples.insert(samples.end(), size_t(count) * 32, 1);
      continue;
    }
    uint32_t word = uint32_t(std::strtoul(line.c_str(), nullptr, 16));
    for (int bit = 0; bit < 32; ++bit) samples.push_back((word >> bit) & 1);
  }
  return samples;
}

void write_samples(const std::string& path, const std::vector<uint8_t>& samples) {
  std::ofstream output(path);
  if (!output) fail("cannot write " + path);
  long idle = 0;
  for (size_t base = 0; base + 32 <= samples.size(); base += 32) {
    uint32_t word = 0;
    for (int bit = 0; bit < 32; ++bit) word |= uint32_t(samples[base + bit] & 1) << bit;
    if (word == 0xffffffffu) {
      ++idle;
      continue;
    }
    if (idle) output << "i " << idle << "\n";
    idle = 0;
    output << hex8(word) << "\n";
  }
  if (idle) output << "i " << idle << "\n";
}

CommandBits read_commands(const std::string& path) {
  std::ifstream input(path);
  if (!input) fail("cannot read " + path);
  CommandBits commands;
  std::string line;
  long total = -1;
  std::vector<std::array<long, 3>> entries;
  while (std::getline(input, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string first;
    fields >> first;
    if (first == "end") {
      fields >> total;
      continue;
    }
    long accept = 0, broadcast = 1;
    fields >> accept >> broadcast;
    entries.push_back({std::stol(first), accept, broadcast});
  }
  if (total < 0) fail(path + " has no end line");
  commands.accept.assign(size_t(total), 0);
  commands.broadcast.assign(size_t(total), 1);
  for (auto& entry : entries) {
    if (entry[0] < 0 || entry[0] >= total) fail(path + " crossing out of range");
    commands.accept[size_t(entry[0])] = uint8_t(entry[1]);
    commands.broadcast[size_t(entry[0])] = uint8_t(entry[2]);
  }
  return commands;
}

void write_commands(const std::string& path, const CommandBits& commands) {
  std::ofstream output(path);
  if (!output) fail("cannot write " + path);
  for (size_t crossing = 0; crossing < commands.accept.size(); ++crossing) {
    if (commands.accept[crossing] == 0 && commands.broadcast[crossing] == 1) continue;
    output << crossing << " " << int(commands.accept[crossing]) << " "
           << int(commands.broadcast[crossing]) << "\n";
  }
  output << "end " << commands.accept.size() << "\n";
}

Registers read_host_actions(const std::string& path) {
  std::ifstream input(path);
  if (!input) fail("cannot read " + path);
  Registers registers;
  std::string line;
  while (std::getline(input, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string action;
    uint32_t address = 0, value = 0;
    fields >> action >> std::hex >> address >> value;
    if (action != "write") fail(path + ": only register writes are supported, got " + action);
    std::string name;
    for (auto& entry : register_addresses())
      if (entry.second == address) name = entry.first;
    if (name.empty() || !registers.set(name, value)) fail(path + ": register not modelled " + line);
  }
  return registers;
}

}
