#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdint>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "common.hpp"
#include "trigger.hpp"

using namespace reference;

namespace {

class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed * 0x9e3779b97f4a7c15ull + 1) {}

  uint64_t next() {
    state_ ^= state_ << 13;
    state_ ^= state_ >> 7;
    state_ ^= state_ << 17;
    return state_;
  }

  double uniform() { return double(next() >> 11) / 9007199254740992.0; }

  int range(int low, int high) { return low + int(next() % uint64_t(high - low + 1)); }

  double gauss() {
    double first = std::max(uniform(), 1e-12);
    double second = uniform();
    return std::sqrt(-2.0 * std::log(first)) * std::cos(6.283185307179586 * second);
  }

 private:
  uint64_t state_;
};

struct Fault {
  std::string kind;
  int event = 0;
  int word = 0;
  int byte = 0;
  int bit = 0;
  int second_bit = -1;
  double value = 0.0;
};

struct LinkSpec {
  int words_min = 2;
  int words_max = 6;
  double latency_min = 1.0;
  double latency_max = 2.0;
  double ppm = 0.0;
  double ppm_within = 0.0;
  double jitter = 0.0;
  int gap = 0;
  double pause_share = 0.0;
  int pause_min = 0;
  int pause_max = 0;
  double step_share = 0.0;
  int step_samples = 0;
  bool zero_byte = false;
  double fe_error = 0.0;
  bool silent = false;
  double silent_until = -1.0;
  int drop_every = 0;
  std::vector<std::pair<double, double>> stalls;
  std::vector<std::pair<double, int>> steps;
  std::vector<std::pair<double, double>> placements;
  std::map<int, int> sizes;
  std::vector<Fault> faults;
};

struct Frame {
  long slot = 0;
  uint16_t bits = 0;
  std::vector<std::pair<int, int>> flips;
};

struct Garbage {
  double start = 0.0;
  double end = 0.0;
};

struct Scenario {
  uint64_t seed = 1;
  double tail = 200.0;
  bool intact = false;
  std::vector<std::pair<std::string, uint32_t>> registers;
  std::vector<std::pair<std::string, double>> timing;
  CommandBits commands;
  std::vector<HostAction> actions;
  LinkSpec specs[links];
};

std::vector<int> selection(const std::string& text) {
  std::vector<int> chosen;
  if (text == "all") {
    for (int link = 0; link < links; ++link) chosen.push_back(link);
    return chosen;
  }
  size_t dash = text.find('-');
  int first = std::stoi(text.substr(0, dash));
  int last = dash == std::string::npos ? first : std::stoi(text.substr(dash + 1));
  if (first < 0 || last >= links || first > last) fail("bad link selection " + text);
  for (int link = first; link <= last; ++link) chosen.push_back(link);
  return chosen;
}

std::pair<double, double> span(const std::string& text) {
  size_t dash = text.find('-', 1);
  double low = std::stod(text.substr(0, dash));
  double high = dash == std::string::npos ? low : std::stod(text.substr(dash + 1));
  return {low, high};
}

void put_trigger(CommandBits& commands, long crossing) {
  if (size_t(crossing) >= commands.accept.size()) {
    commands.accept.resize(size_t(crossing) + 1, 0);
    commands.broadcast.resize(size_t(crossing) + 1, 1);
  }
  commands.accept[size_t(crossing)] = 1;
}

void put_broadcast(CommandBits& commands, long crossing, int command, bool corrupt) {
  if (commands.accept.size() < size_t(crossing) + 7) {
    commands.accept.resize(size_t(crossing) + 7, 0);
    commands.broadcast.resize(size_t(crossing) + 7, 1);
  }
  int ones = 0;
  for (int k = 0; k < 4; ++k) ones += (command >> k) & 1;
  int parity = (ones & 1) ? 0 : 1;
  if (corrupt) parity ^= 1;
  int bits[7] = {0, command & 1, (command >> 1) & 1, (command >> 2) & 1, (command >> 3) & 1, parity, 1};
  for (int k = 0; k < 7; ++k) commands.broadcast[size_t(crossing + k)] = uint8_t(bits[k]);
}

Scenario parse(const std::string& path) {
  std::ifstream input(path);
  if (!input) fail("cannot read " + path);
  Scenario scenario;
  long cursor = 0;
  std::string line;
  int number = 0;
  std::vector<std::string> trigger_lines;
  std::vector<int> trigger_numbers;
  while (std::getline(input, line)) {
    ++number;
    line = line.substr(0, line.find('#'));
    std::istringstream fields(line);
    std::vector<std::string> words;
    std::string word;
    while (fields >> word) words.push_back(word);
    if (words.empty()) continue;
    auto where = [&]() { return path + ":" + std::to_string(number) + ": "; };
    auto need = [&](size_t count) {
      if (words.size() < count) fail(where() + "too few fields");
    };
    const std::string& key = words[0];

    if (key == "seed") {
      need(2);
      scenario.seed = std::stoull(words[1]);
    } else if (key == "room") {
      need(2);
      scenario.timing.push_back({"room", std::stod(words[1])});
    } else if (key == "drain") {
      need(2);
      scenario.timing.push_back({"drain", std::stod(words[1])});
    } else if (key == "sdram_ready") {
      need(2);
      scenario.timing.push_back({"sdram_ready", std::stod(words[1])});
    } else if (key == "reply_wait") {
      need(2);
      scenario.timing.push_back({"reply_wait", std::stod(words[1]) * 1000.0});
    } else if (key == "tail") {
      need(2);
      scenario.tail = std::stod(words[1]);
    } else if (key == "intact") {
      scenario.intact = true;
    } else if (key == "register") {
      need(3);
      Registers check;
      uint32_t value = uint32_t(std::stoul(words[2], nullptr, 0));
      if (!check.set(words[1], value)) fail(where() + "unknown register " + words[1]);
      scenario.registers.push_back({words[1], value});
    } else if (key == "idle") {
      need(2);
      cursor += long(std::llround(std::stod(words[1]) * 1000.0 / crossing_ns));
    } else if (key == "broadcast") {
      need(2);
      std::map<std::string, int> names = {{"bunch_reset", 1}, {"event_reset", 2}, {"resync", 3}, {"bad", 2}};
      if (!names.count(words[1])) fail(where() + "unknown broadcast " + words[1]);
      put_broadcast(scenario.commands, cursor, names[words[1]], words[1] == "bad");
      cursor += 8;
    } else if (key == "periodic" || key == "burst") {
      need(3);
      int count = std::stoi(words[1]);
      long spacing = key == "burst" ? std::stol(words[2])
                                    : long(std::llround(std::stod(words[2]) * 1000.0 / crossing_ns));
      for (int k = 0; k < count; ++k) {
        put_trigger(scenario.commands, cursor);
        cursor += spacing;
      }
    } else if (key == "poisson") {
      need(3);
      int count = std::stoi(words[1]);
      double mean = 1e6 / (std::stod(words[2]) * crossing_ns);
      long minimum = words.size() > 3 ? std::stol(words[3]) : 3;
      Random random(scenario.seed * 7919 + uint64_t(number));
      for (int k = 0; k < count; ++k) {
        put_trigger(scenario.commands, cursor);
        double gap = -mean * std::log(std::max(random.uniform(), 1e-12));
        cursor += std::max(minimum, long(std::llround(gap)));
      }
    } else if (key == "write" || key == "read" || key == "second_read") {
      need(key == "write" ? 3 : 2);
      HostAction action;
      action.crossing = cursor;
      action.kind = key;
      action.name = words[1];
      if (!address_of(words[1], action.address)) {
        if (words[1].rfind("0x", 0) != 0) fail(where() + "unknown register " + words[1]);
        action.address = uint32_t(std::stoul(words[1], nullptr, 16));
      }
      if (key == "write") action.value = uint32_t(std::stoul(words[2], nullptr, 0));
      scenario.actions.push_back(action);
    } else if (key == "spy_read") {
      need(3);
      HostAction action;
      action.crossing = cursor;
      action.kind = "spy_read";
      action.address = uint32_t(std::stoul(words[1], nullptr, 16)) & 0x7fffff;
      action.value = uint32_t(std::stoul(words[2], nullptr, 0));
      if (action.value == 0) fail(where() + "spy_read of no words");
      scenario.actions.push_back(action);
    } else if (key == "reset") {
      need(2);
      if (domain_bit(words[1]) < 0) fail(where() + "unknown domain " + words[1]);
      HostAction action;
      action.crossing = cursor;
      action.kind = "reset";
      action.name = words[1];
      for (size_t k = 2; k < words.size(); ++k) {
        if (words[k] == "inflight") action.inflight = true;
        else if (words[k] == "first") action.first = true;
        else fail(where() + "unknown reset flag " + words[k]);
      }
      scenario.actions.push_back(action);
    } else if (key == "ack_stall") {
      need(2);
      HostAction action;
      action.crossing = cursor;
      action.kind = "stall";
      action.length = long(std::llround(std::stod(words[1]) * 1000.0 / crossing_ns));
      scenario.actions.push_back(action);
    } else if (key == "host_restart") {
      need(2);
      HostAction action;
      action.crossing = cursor;
      action.kind = "join";
      action.length = long(std::llround(std::stod(words[1]) * 1000.0 / crossing_ns));
      scenario.actions.push_back(action);
    } else if (key == "clock_stop") {
      need(2);
      HostAction action;
      action.crossing = cursor;
      action.kind = "stop";
      action.length = long(std::llround(std::stod(words[1]) * 1000.0 / crossing_ns));
      if (action.length < 1) fail(where() + "clock stop shorter than a crossing");
      scenario.actions.push_back(action);
    } else if (key == "link") {
      need(3);
      for (int link : selection(words[1])) {
        LinkSpec& spec = scenario.specs[link];
        size_t k = 2;
        while (k < words.size()) {
          const std::string& name = words[k];
          auto argument = [&](size_t offset) -> const std::string& {
            if (k + offset >= words.size()) fail(where() + name + " needs more values");
            return words[k + offset];
          };
          auto fault = [&](int values) {
            Fault item;
            item.kind = name;
            item.event = std::stoi(argument(1));
            if (values > 1) item.word = std::stoi(argument(2));
            if (values > 2) item.byte = std::stoi(argument(3));
            if (values > 3) item.bit = std::stoi(argument(4));
            if (values > 4) item.second_bit = std::stoi(argument(5));
            spec.faults.push_back(item);
            return item;
          };
          if (name == "words") {
            auto range = span(argument(1));
            spec.words_min = int(range.first);
            spec.words_max = int(range.second);
            k += 2;
          } else if (name == "latency") {
            auto range = span(argument(1));
            spec.latency_min = range.first;
            spec.latency_max = range.second;
            k += 2;
          } else if (name == "ppm") {
            spec.ppm = std::stod(argument(1));
            k += 2;
          } else if (name == "ppm_within") {
            spec.ppm_within = std::stod(argument(1));
            k += 2;
          } else if (name == "jitter") {
            spec.jitter = std::stod(argument(1));
            k += 2;
          } else if (name == "gap") {
            spec.gap = std::stoi(argument(1));
            k += 2;
          } else if (name == "pause") {
            spec.pause_share = std::stod(argument(1));
            auto range = span(argument(2));
            spec.pause_min = int(range.first);
            spec.pause_max = int(range.second);
            if (spec.pause_min < 1 || spec.pause_max < spec.pause_min) fail(where() + "bad pause length");
            k += 3;
          } else if (name == "step_frames") {
            spec.step_share = std::stod(argument(1));
            spec.step_samples = std::stoi(argument(2));
            k += 3;
          } else if (name == "zero_byte") {
            spec.zero_byte = true;
            k += 1;
          } else if (name == "fe_error") {
            spec.fe_error = std::stod(argument(1));
            k += 2;
          } else if (name == "silent") {
            spec.silent = true;
            k += 1;
          } else if (name == "silent_until") {
            spec.silent_until = std::stod(argument(1));
            k += 2;
          } else if (name == "drop_every") {
            spec.drop_every = std::stoi(argument(1));
            k += 2;
          } else if (name == "stall") {
            spec.stalls.push_back({std::stod(argument(1)), std::stod(argument(2))});
            k += 3;
          } else if (name == "step") {
            spec.steps.push_back({std::stod(argument(1)), std::stoi(argument(2))});
            k += 3;
          } else if (name == "size") {
            spec.sizes[std::stoi(argument(1))] = std::stoi(argument(2));
            k += 3;
          } else if (name == "weak" || name == "wrong" || name == "flip") {
            fault(4);
            k += 5;
          } else if (name == "wrong_weak") {
            fault(5);
            k += 6;
          } else if (name == "unlock") {
            Fault item = fault(2);
            spec.faults.back().value = std::stod(argument(3));
            (void)item;
            k += 4;
          } else if (name == "runaway") {
            fault(2);
            k += 3;
          } else if (name == "no_trailer" || name == "bad_count" || name == "drop") {
            fault(1);
            k += 2;
          } else if (name == "event_bits") {
            fault(1);
            spec.faults.back().value = double(std::stoul(argument(2), nullptr, 0));
            k += 3;
          } else if (name == "bad_type") {
            fault(2);
            k += 3;
          } else if (name == "bad_flag") {
            fault(3);
            k += 4;
          } else {
            fail(where() + "unknown link property " + name);
          }
        }
      }
    } else {
      fail(where() + "unknown keyword " + key);
    }
  }
  for (auto& action : scenario.actions) cursor = std::max(cursor, long(action.crossing + action.length));
  if (scenario.commands.accept.size() < size_t(cursor)) {
    scenario.commands.accept.resize(size_t(cursor), 0);
    scenario.commands.broadcast.resize(size_t(cursor), 1);
  }
  return scenario;
}

uint16_t frame_bits(uint8_t byte, bool flag) {
  int ones = __builtin_popcount(byte) + int(flag);
  int parity = (ones & 1) ? 0 : 1;
  return uint16_t((uint32_t(byte) << 1) | (uint32_t(flag) << 9) | (uint32_t(parity) << 10) | (1u << 11));
}

class FrontEnd {
 public:
  FrontEnd(int link, const LinkSpec& spec, uint64_t seed)
      : link_(link), spec_(spec), random_(seed * 1000003 + uint64_t(link) * 7 + 11) {
    ppm_ = spec_.ppm;
    if (spec_.ppm_within > 0.0) ppm_ += spec_.ppm_within * (2.0 * random_.uniform() - 1.0);
    period_ = 12.5 / (1.0 + ppm_ * 1e-6);
    applied_.assign(spec_.faults.size(), false);
    placed_.assign(spec_.placements.size(), false);
    phase_ = random_.uniform() * period_;
  }

  double nominal(long slot) const { return phase_ + double(slot) * period_; }

  double slot_time(long slot) const {
    double time = nominal(slot);
    double shift = 0.0;
    for (auto& step : spec_.steps)
      if (time >= step.first * 1000.0) shift += step.second * sample_ns;
    for (auto& move : moves_)
      if (slot >= move.first) shift += move.second;
    return time + shift;
  }

  // The first frame due from BEGIN on starts at END instead, its start bit edge half a sample before the sample
  // taken at END, and every later frame moves with it.
  bool place(long& slot) {
    for (size_t k = 0; k < spec_.placements.size(); ++k) {
      double begin = spec_.placements[k].first, end = spec_.placements[k].second;
      if (placed_[k] || slot_time(slot) < begin) continue;
      placed_[k] = true;
      if (slot_time(slot) > end + 2000.0) return false;
      slot = std::max(slot, slot_at(begin));
      while (slot_time(slot) < end - 0.5 * sample_ns - period_) ++slot;
      moves_.push_back({slot, end - 0.5 * sample_ns - slot_time(slot)});
      placed_at.push_back(end);
      return true;
    }
    return true;
  }

  std::vector<double> placed_at;

  long slot_at(double time) const { return long(std::ceil((time - phase_) / period_)); }

  const Fault* find(const std::string& kind, int event) {
    for (size_t k = 0; k < spec_.faults.size(); ++k)
      if (spec_.faults[k].kind == kind && spec_.faults[k].event == event) {
        applied_[k] = true;
        return &spec_.faults[k];
      }
    return nullptr;
  }

  std::vector<std::string> unapplied() const {
    std::vector<std::string> list;
    for (size_t k = 0; k < spec_.faults.size(); ++k)
      if (!applied_[k])
        list.push_back("link " + std::to_string(link_) + " " + spec_.faults[k].kind + " event " +
                       std::to_string(spec_.faults[k].event));
    return list;
  }

  void build(const std::vector<TriggerEntry>& triggers, std::ostream& intent, std::ostream* sent) {
    long cursor = 0;
    if (spec_.ppm_within > 0.0) intent << "link " << link_ << " ppm " << ppm_ << "\n";
    for (size_t index = 0; index < triggers.size(); ++index) {
      int ordinal = int(index) + 1;
      double trigger_time = double(triggers[index].crossing) * crossing_ns;
      double latency = spec_.latency_min + random_.uniform() * (spec_.latency_max - spec_.latency_min);
      double ready = trigger_time + latency * 1000.0;
      int data_words = random_.range(spec_.words_min, spec_.words_max);
      if (spec_.sizes.count(ordinal)) data_words = spec_.sizes.at(ordinal);

      if (spec_.silent) continue;
      if (spec_.silent_until >= 0 && ready < spec_.silent_until * 1000.0) continue;
      if (find("drop", ordinal)) continue;
      if (spec_.drop_every > 1 && ordinal % spec_.drop_every == 0) continue;

      // event words
      uint32_t event = triggers[index].event & 0xfff;
      std::vector<uint32_t> words;
      uint32_t header_event = event;
      if (const Fault* fault = find("event_bits", ordinal)) header_event ^= uint32_t(fault->value) & 0xfff;
      words.push_back((type_header << 29) | (header_event << 12) | (triggers[index].bunch & 0xfff));
      const Fault* runaway = find("runaway", ordinal);
      if (runaway) data_words = runaway->word;
      for (int k = 0; k < data_words; ++k) {
        uint32_t type = random_.uniform() < spec_.fe_error ? type_fe_error : type_measurement;
        uint32_t data = uint32_t(random_.next() & 0x0fffffff);
        // 0x40rr00rr, whose third byte is a run of ten low bits from the start bit to the flag
        if (spec_.zero_byte && type == type_measurement) data = ((data & 0xff) << 16) | (data & 0xff);
        words.push_back((type << 29) | data);
      }
      if (const Fault* fault = find("bad_type", ordinal))
        if (fault->word >= 0 && fault->word < int(words.size())) words[size_t(fault->word)] = (words[size_t(fault->word)] & 0x1fffffffu) | (6u << 29);
      if (!runaway && !find("no_trailer", ordinal)) {
        uint32_t count = uint32_t(words.size() + 1);
        if (find("bad_count", ordinal)) ++count;
        words.push_back((type_trailer << 29) | (event << 12) | (count & 0xfff));
      }

      // frames
      long slot = std::max(cursor, slot_at(ready));
      intent << "link " << link_ << " trigger " << ordinal << " event " << event << " words " << words.size()
             << " start " << nominal(slot) << "\n";
      if (sent) {
        char text[16];
        *sent << link_ << " " << ordinal;
        for (uint32_t word : words) {
          std::snprintf(text, sizeof text, " %08x", word);
          *sent << text;
        }
        *sent << "\n";
      }
      for (size_t w = 0; w < words.size(); ++w) {
        for (int b = 0; b < 4; ++b) {
          for (auto& stall : spec_.stalls) {
            double begin = stall.first * 1000.0, end = begin + stall.second * 1000.0;
            if (nominal(slot) >= begin && nominal(slot) < end) slot = slot_at(end);
          }
          if (!place(slot)) unplaced = true;
          uint8_t byte = uint8_t(words[w] >> (24 - 8 * b));
          bool flag = b == 0;
          for (size_t k = 0; k < spec_.faults.size(); ++k) {
            const Fault& fault = spec_.faults[k];
            if (fault.kind == "bad_flag" && fault.event == ordinal && fault.word == int(w) && fault.byte == b) {
              flag = !flag;
              applied_[k] = true;
            }
          }
          Frame frame;
          frame.slot = slot;
          frame.bits = frame_bits(byte, flag);
          for (size_t k = 0; k < spec_.faults.size(); ++k) {
            const Fault& fault = spec_.faults[k];
            if (fault.event != ordinal || fault.word != int(w) || fault.byte != b) continue;
            if (fault.kind == "weak" || fault.kind == "wrong" || fault.kind == "flip" || fault.kind == "wrong_weak")
              applied_[k] = true;
            if (fault.kind == "weak") frame.flips.push_back({fault.bit, 2});
            if (fault.kind == "wrong") frame.flips.push_back({fault.bit, 3});
            if (fault.kind == "flip") frame.flips.push_back({fault.bit, 5});
            if (fault.kind == "wrong_weak") {
              frame.flips.push_back({fault.bit, 3});
              frame.flips.push_back({fault.second_bit, 2});
            }
          }
          frames.push_back(frame);

          // phase step at the leading edge of a random bit of the frame
          if (spec_.step_share > 0.0 && random_.uniform() < spec_.step_share) {
            int bit = random_.range(0, 11);
            double shift = (random_.next() & 1 ? 1.0 : -1.0) * spec_.step_samples * sample_ns;
            moves_.push_back({slot + bit, shift});
          }
          slot += 12 + spec_.gap;
          if (spec_.pause_share > 0.0 && random_.uniform() < spec_.pause_share)
            slot += random_.range(spec_.pause_min, spec_.pause_max);
        }
        for (size_t k = 0; k < spec_.faults.size(); ++k) {
          const Fault& fault = spec_.faults[k];
          if (fault.kind != "unlock" || fault.event != ordinal || fault.word != int(w)) continue;
          applied_[k] = true;
          Garbage garbage;
          garbage.start = slot_time(slot);
          garbage.end = garbage.start + fault.value * 1000.0;
          garbages.push_back(garbage);
          slot = slot_at(garbage.end) + 2;
        }
      }
      cursor = slot + 2;
    }
    end_time = slot_time(cursor) + 100.0;
  }

  void render(std::vector<uint8_t>& samples) {
    std::fill(samples.begin(), samples.end(), 1);
    const long count = long(samples.size());
    auto first_sample = [](double time) { return long(std::ceil(time / sample_ns)); };
    double limit = period_ * 0.4;
    for (auto& frame : frames) {
      double bounds[13];
      for (int j = 0; j <= 12; ++j) {
        double jitter = std::clamp(spec_.jitter * random_.gauss(), -limit, limit);
        bounds[j] = slot_time(frame.slot + j) + jitter;
      }
      for (int j = 0; j < 12; ++j) {
        long from = std::max(0L, first_sample(bounds[j]));
        long to = std::min(count, first_sample(bounds[j + 1]));
        uint8_t value = uint8_t((frame.bits >> j) & 1);
        for (long n = from; n < to; ++n) samples[size_t(n)] = value;
      }
      for (auto& flip : frame.flips) {
        long from = std::max(0L, first_sample(bounds[flip.first]));
        long to = std::min(count, first_sample(bounds[flip.first + 1]));
        long middle = from + (to - from - 1) / 2;
        long low = flip.second == 2 ? middle : flip.second == 3 ? middle - 1 : from;
        long high = flip.second == 5 ? to - 1 : middle + 1;
        for (long n = std::max(from, low); n <= std::min(to - 1, high); ++n) samples[size_t(n)] ^= 1;
      }
    }
    for (auto& garbage : garbages) {
      long n = std::max(0L, first_sample(garbage.start));
      long end = std::min(count, first_sample(garbage.end));
      uint8_t value = 0;
      while (n < end) {
        long run = random_.range(1, 7);
        for (long k = 0; k < run && n < end; ++k) samples[size_t(n++)] = value;
        value ^= 1;
      }
      if (end > 0 && end <= count) samples[size_t(end - 1)] = 1;
    }
  }

  std::vector<Frame> frames;
  std::vector<Garbage> garbages;
  double end_time = 0.0;
  bool unplaced = false;

 private:
  int link_;
  const LinkSpec& spec_;
  Random random_;
  std::vector<bool> applied_;
  std::vector<bool> placed_;
  std::vector<std::pair<long, double>> moves_;
  double ppm_;
  double period_;
  double phase_;
};

bool pin_domain(const std::string& name) {
  return name == "sclk_l" || name == "sclk_r" || name == "trk_l" || name == "trk_r" || name == "mach";
}

}

int main(int argc, char** argv) {
  if (argc != 3 && !(argc == 5 && std::string(argv[3]) == "--resets")) {
    std::cerr << "usage: stimulus SCENARIO OUTPUT_DIRECTORY [--resets OBSERVED_RESETS]\n";
    return 2;
  }
  Scenario scenario = parse(argv[1]);
  std::string directory = argv[2];

  // Transfers in the first cycle after a reset of a pin-driven domain need its release, which an earlier run
  // of the same stimulus observed. A trigger goes into the crossing that starts at the release, and on each
  // link of the side the first frame due from the assertion on starts at the release. Nothing changes before
  // the assertion except a broadcast frame that the mach reset cuts.
  bool placing = argc == 5;
  std::vector<ObservedReset> observed;
  if (placing) observed = read_observed_resets(argv[4]);
  std::vector<int> matched = match_observed_resets(scenario.actions, observed);
  std::vector<std::pair<std::string, double>> placed;
  for (size_t index = 0; index < scenario.actions.size(); ++index) {
    const HostAction& action = scenario.actions[index];
    if (action.kind != "reset" || !action.first || !pin_domain(action.name) || !placing) continue;
    if (matched[index] < 0) {
      std::cerr << "stimulus: no observed release for the " << action.name << " reset at crossing "
                << action.crossing << "\n";
      return 1;
    }
    const ObservedReset* match = &observed[size_t(matched[index])];
    placed.push_back({action.name, match->released});
    if (action.name == "mach") {
      put_trigger(scenario.commands, long(std::llround(match->released / match->period)));

      // a bunch counter reset whose frame the reset cuts after its third bit;
      // the reset asserts on a machine clock edge, where the decoder has not
      // yet taken that crossing's bit
      if (action.inflight) {
        long start = long(std::floor(match->asserted / match->period)) - 3;
        for (long crossing = start - 1; crossing < start + 8; ++crossing)
          if (crossing < 0 || (size_t(crossing) < scenario.commands.broadcast.size() &&
                               !scenario.commands.broadcast[size_t(crossing)])) {
            std::cerr << "stimulus: the broadcast channel is busy at the mach reset of crossing " << action.crossing << "\n";
            return 1;
          }
        put_broadcast(scenario.commands, start, 1, false);
      }
      continue;
    }
    int first = action.name.back() == 'l' ? 0 : links / 2;
    for (int link = first; link < first + links / 2; ++link)
      scenario.specs[link].placements.push_back({match->asserted, match->released});
  }

  TriggerDecoder decoder;
  decoder.run(scenario.commands);

  std::ofstream intent(directory + "/intent.txt");
  // the words of every event as sent, for the check that each reaches its fragment unchanged
  std::ofstream sent;
  if (scenario.intact) sent.open(directory + "/sent.txt");
  std::vector<FrontEnd> front_ends;
  front_ends.reserve(links);
  double end_time = double(scenario.commands.accept.size()) * crossing_ns;
  for (int link = 0; link < links; ++link) {
    front_ends.emplace_back(link, scenario.specs[link], scenario.seed);
    front_ends.back().build(decoder.entries, intent, scenario.intact ? &sent : nullptr);
    end_time = std::max(end_time, front_ends.back().end_time);
    if (front_ends.back().unplaced)
      std::cerr << "stimulus: link " << link << " has no frame due near its placed start\n";
    for (const auto& text : front_ends.back().unapplied()) {
      std::cerr << "stimulus: fault not applied, " << text << "\n";
      return 1;
    }
  }
  end_time += scenario.tail * 1000.0;

  // common length, a whole number of crossings and of 32-sample words
  long total = long(std::ceil(end_time / sample_ns));
  total = (total + 159) / 160 * 160;
  long crossings = total / samples_per_crossing;
  scenario.commands.accept.resize(size_t(crossings), 0);
  scenario.commands.broadcast.resize(size_t(crossings), 1);
  write_commands(directory + "/trigger.txt", scenario.commands);

  std::vector<uint8_t> samples(static_cast<size_t>(total));
  for (int link = 0; link < links; ++link) {
    front_ends[size_t(link)].render(samples);
    write_samples(link_file(directory, link), samples);
  }

  std::ofstream timing(directory + "/timing.txt");
  for (auto& entry : scenario.timing) timing << entry.first << " " << entry.second << "\n";

  // no command can be sent while the machine clock is stopped
  for (auto& action : scenario.actions) {
    if (action.kind != "stop") continue;
    for (int64_t crossing = action.crossing; crossing < action.crossing + action.length; ++crossing)
      if (size_t(crossing) < scenario.commands.accept.size() &&
          (scenario.commands.accept[size_t(crossing)] || !scenario.commands.broadcast[size_t(crossing)])) {
        std::cerr << "stimulus: crossing " << crossing << " carries a command while the machine clock is stopped\n";
        return 1;
      }
  }
  std::ofstream actions(directory + "/actions.txt");
  for (auto& action : scenario.actions) {
    char text[96];
    if (action.kind == "write")
      std::snprintf(text, sizeof text, "%lld write %04x %08x %s\n", (long long)action.crossing, action.address,
                    action.value, action.name.c_str());
    else if (action.kind == "read" || action.kind == "second_read")
      std::snprintf(text, sizeof text, "%lld %s %04x %s\n", (long long)action.crossing, action.kind.c_str(),
                    action.address, action.name.c_str());
    else if (action.kind == "reset")
      std::snprintf(text, sizeof text, "%lld reset %s%s%s\n", (long long)action.crossing, action.name.c_str(),
                    action.inflight ? " inflight" : "", action.first ? " first" : "");
    else if (action.kind == "spy_read")
      std::snprintf(text, sizeof text, "%lld spy_read %06x %u\n", (long long)action.crossing, action.address,
                    action.value);
    else
      std::snprintf(text, sizeof text, "%lld %s %lld\n", (long long)action.crossing, action.kind.c_str(),
                    (long long)action.length);
    actions << text;
  }

  std::ofstream host(directory + "/host.txt");
  for (auto& entry : scenario.registers) {
    uint32_t address = 0;
    for (auto& known : register_addresses())
      if (known.first == entry.first) address = known.second;
    char text[64];
    std::snprintf(text, sizeof text, "write %04x %08x %s\n", address, entry.second, entry.first.c_str());
    host << text;
  }

  for (auto& entry : placed) {
    int count = 0;
    for (auto& front_end : front_ends)
      for (double time : front_end.placed_at)
        if (time == entry.second) ++count;
    char at[32];
    std::snprintf(at, sizeof at, "%.3f", entry.second);
    std::cout << "stimulus: first transfer after the " << entry.first << " release at " << at << " ns";
    if (entry.first != "mach") std::cout << ", a frame start on " << count << " links";
    std::cout << "\n";
  }
  std::cout << "stimulus: " << decoder.entries.size() << " triggers, " << total << " samples per link ("
            << double(total) * sample_ns / 1000.0 << " us)\n";
  return 0;
}
