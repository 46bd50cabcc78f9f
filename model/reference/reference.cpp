#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <limits>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "builder.hpp"
#include "checker.hpp"
#include "common.hpp"
#include "observation.hpp"
#include "receiver.hpp"
#include "registers.hpp"
#include "spy.hpp"
#include "stream.hpp"
#include "trigger.hpp"

using namespace reference;

namespace {

// RESEND_TIMEOUT at its default of 62,500 eth cycles
constexpr double resend_timeout_us = 500.0;

// A counter clear drops a strobe made before the clearing visit of its slot. A side strobe follows its sample by
// less than strobe_latency, and the clear pass ends within clear_pass of the request.
constexpr double strobe_latency = 1000.0;
constexpr double clear_pass = 9900.0;

// a decision on trk follows its last sample by less than link_path_ns
constexpr double link_path_ns = 500.0;

// a run of high samples longer than a frame lies between two events
constexpr int64_t idle_run = 80;

int64_t idle_point(const std::vector<uint8_t>& samples, double time, int direction) {
  int64_t size = int64_t(samples.size());
  int64_t n = std::clamp<int64_t>(int64_t(time / sample_ns), 0, size);
  while (n > idle_run && n < size) {
    bool idle = true;
    for (int64_t k = n - idle_run; k < n && idle; ++k) idle = samples[size_t(k)] != 0;
    if (idle) return n;
    n += direction;
  }
  return n;
}

std::string token(const PredictedWord& word) {
  std::string text = hex8(word.value);
  if (word.field == 1) text += ":occupancy=" + std::to_string(word.low) + "-" + std::to_string(word.high);
  if (word.field == 2) text += ":value=" + std::to_string(word.low) + "-" + std::to_string(word.high);
  return text;
}

std::string span(uint64_t low, uint64_t high) {
  return low == high ? std::to_string(low) : std::to_string(low) + "-" + std::to_string(high);
}

void write_link_trace(const std::string& path, const Receiver& receiver, const Checker& checker) {
  std::ofstream output(path);
  for (const auto& frame : receiver.frames) {
    output << "frame " << frame.sample << " ";
    if (frame.framing) {
      output << "framing\n";
      continue;
    }
    char text[64];
    std::snprintf(text, sizeof text, "%02x flag %d", frame.byte, int(frame.flag));
    output << text;
    if (frame.repaired) output << " repaired";
    if (frame.parity_error) output << " parity";
    if (frame.erratic) output << " erratic";
    if (!frame.delivered) output << " discarded";
    output << "\n";
  }
  for (const auto& word : checker.words) output << "word " << word.first << " " << hex8(word.second) << "\n";
  for (const auto& action : checker.actions) output << "action " << action.sample << " " << action.text << "\n";
  for (const auto& event : checker.events) {
    output << "event " << event.number << " header " << event.header_sample << " last " << event.last_sample
           << (event.error ? " error" : "") << (event.block ? " block" : "") << ":";
    for (uint32_t word : event.words) output << " " << hex8(word);
    output << "\n";
  }
}

// A sys reset delivers a prefix of the fragments that it may meet and loses the rest. An eth reset delivers a
// prefix, loses what follows up to the first fragment after it, and restarts the sequence numbers there.
void settle_overlaps(const Builder& trial, const std::vector<ObservedFragment>* observed, OverlapOutcome& outcome,
                     std::vector<std::string>& decisions, int& unresolved) {
  auto header = [&](size_t fragment) { return trial.fragments[fragment].front().value; };
  size_t dropped_before = 0;
  size_t done = 0;
  size_t restart_position = size_t(-1);
  for (const auto& overlap : trial.overlaps) {
    std::vector<size_t> run;
    for (size_t fragment : overlap.fragments)
      if (fragment >= done && !trial.fragments[fragment].empty()) run.push_back(fragment);
    if (run.empty()) continue;
    for (size_t fragment = done; fragment < run.front(); ++fragment)
      if (outcome.dropped[trial.fragment_trigger[fragment]]) ++dropped_before;
    done = run.back() + 1;
    size_t position = run.front() - dropped_before;
    auto seen = [&](size_t at) -> const ObservedFragment* {
      if (!observed || at >= observed->size()) return nullptr;
      return &(*observed)[at];
    };

    // the fragments that left before the reset
    size_t index = 0;
    size_t cut = 0;
    while (index < run.size() && seen(position) && seen(position)->words.size() > 0 &&
           seen(position)->words[0] == header(run[index]) &&
           !(overlap.kind == "eth" && position > 0 && position != restart_position &&
             (seen(position)->sequence == 0 || seen(position)->session != seen(position - 1)->session))) {
      size_t words = seen(position)->words.size();
      ++index;
      ++position;

      // a sys reset can take the later datagrams of a fragment, which ends the run
      if (overlap.kind == "sys" && words < trial.fragments[run[index - 1]].size()) {
        cut = (words + datagram_words - 1) / datagram_words;
        outcome.datagrams[trial.fragment_trigger[run[index - 1]]] = cut;
        break;
      }
    }
    size_t kept_before = index;

    // an eth reset keeps the fragments from the first one that the log shows after the restart
    size_t resumed = run.size();
    if (overlap.kind == "eth" && seen(position) && !seen(position)->words.empty())
      for (size_t later = index; later < run.size(); ++later)
        if (header(run[later]) == seen(position)->words[0]) {
          resumed = later;
          break;
        }
    for (size_t later = kept_before; later < resumed; ++later) outcome.dropped[trial.fragment_trigger[run[later]]] = true;
    dropped_before += resumed - kept_before;
    if (overlap.kind == "eth") {
      restart_position = position;
      size_t first = resumed < run.size() ? run[resumed] : run.back() + 1;
      if (first < trial.fragments.size()) outcome.restart[trial.fragment_trigger[first]] = true;
    }
    std::string text = "overlap of the " + overlap.origin + ": fragments " + std::to_string(run.front()) + " to " +
                       std::to_string(run.back()) + ", " + std::to_string(kept_before) + " sent before it, " +
                       std::to_string(resumed - kept_before) + " lost";
    if (overlap.kind == "eth") text += ", " + std::to_string(run.size() - resumed) + " sent after it";
    if (cut > 0) text += ", the last one sent cut after " + std::to_string(cut) + " datagrams";
    if (!observed) {
      text += ", unresolved";
      ++unresolved;
    } else {
      text += ", observed";
    }
    decisions.push_back(text);
  }
}

}

int main(int argc, char** argv) {
  std::string input, output, observe, bench, readback, resets_path, register_log;
  Timing timing;
  for (int k = 1; k < argc; ++k) {
    std::string argument = argv[k];
    auto value = [&]() -> std::string {
      if (k + 1 >= argc) fail("missing value for " + argument);
      return argv[++k];
    };
    if (argument == "--input") input = value();
    else if (argument == "--output") output = value();
    else if (argument == "--observe") observe = value();
    else if (argument == "--bench") bench = value();
    else if (argument == "--spy") readback = value();
    else if (argument == "--resets") resets_path = value();
    else if (argument == "--registers") register_log = value();
    else if (argument == "--link-latency") {
      std::istringstream range(value());
      char dash;
      range >> timing.link_latency_min >> dash >> timing.link_latency_max;
    } else if (argument == "--drain") timing.drain_words_per_us = std::stod(value());
    else fail("unknown argument " + argument);
  }
  if (input.empty() || output.empty())
    fail("usage: reference --input DIR --output DIR [--observe LOG] [--bench PLUSARGS] [--spy READBACK] "
         "[--resets OBSERVED_RESETS] [--registers REGISTER_LOG] [--link-latency MIN-MAX] [--drain WORDS]");

  // host behaviour of the case, from the plusargs the testbench is given
  std::map<std::string, std::string> host;
  if (!bench.empty()) {
    std::ifstream file(bench);
    if (!file) fail("cannot read " + bench);
    std::string line, word;
    while (std::getline(file, line)) {
      std::istringstream words(line.substr(0, line.find('#')));
      while (words >> word) {
        if (word[0] != '+') fail(bench + ": " + word + " is not a plusarg");
        size_t equals = word.find('=');
        host[word.substr(1, equals == std::string::npos ? std::string::npos : equals - 1)] =
            equals == std::string::npos ? "" : word.substr(equals + 1);
      }
    }
  }
  auto host_value = [&](const std::string& name, double otherwise) {
    auto found = host.find(name);
    return found == host.end() ? otherwise : std::stod(found->second);
  };

  // the command driver rounds the offset machine clock to a whole picosecond period
  if (host.count("machine_ppm"))
    timing.machine_period = std::floor(25000.0 / (1.0 + std::stod(host["machine_ppm"]) * 1.0e-6) + 0.5) / 1000.0;

  Registers registers = read_host_actions(input + "/host.txt");
  double sdram_ready = 0.0;
  double reply_wait = 0.0;
  {
    std::ifstream settings(input + "/timing.txt");
    std::string name;
    double value;
    while (settings >> name >> value) {
      if (name == "drain") timing.drain_words_per_us = value;
      else if (name == "room") timing.room_words = value;
      else if (name == "link_latency_min") timing.link_latency_min = value;
      else if (name == "link_latency_max") timing.link_latency_max = value;
      else if (name == "sdram_ready") sdram_ready = value * 1000.0;
      else if (name == "reply_wait") reply_wait = value;
      else fail("unknown timing setting " + name);
    }
  }
  CommandBits commands = read_commands(input + "/trigger.txt");
  std::vector<HostAction> actions = read_stream_actions(input + "/actions.txt");
  std::vector<ObservedReset> observed_resets;
  std::vector<std::string> problems_before;
  if (!resets_path.empty()) observed_resets = read_observed_resets(resets_path);
  std::vector<int> observed_match = match_observed_resets(actions, observed_resets);
  for (const auto& seen : observed_resets)
    if (seen.domain == "mach" && std::fabs(seen.period - timing.machine_period) > 1.0e-6)
      problems_before.push_back("the testbench drove the machine clock at " + std::to_string(seen.period) +
                                " ns, the case's plusargs give " + std::to_string(timing.machine_period) + " ns");
  StreamPlan plan = plan_machine(actions, observed_resets, observed_match, timing.machine_period);
  plan.reply_wait = reply_wait;
  for (const auto& action : actions)
    if (action.kind == "stall")
      timing.drain_stops.push_back({double(action.crossing) * crossing_ns, double(action.crossing + action.length) * crossing_ns});
  TriggerDecoder decoder;
  decoder.run(commands, plan.machine);
  plan_windows(actions, decoder, registers, plan, observed_resets, observed_match);
  Spy spy(actions, plan.windows);
  spy.sdram_ready = sdram_ready;
  for (const auto& stop : spy.drain_stops()) timing.drain_stops.push_back(stop);

  std::vector<std::string> problems = decoder.problems;
  for (const auto& problem : problems_before) problems.push_back(problem);
  for (const auto& problem : plan.problems) problems.push_back(problem);

  // the newest trigger is taken as the last trigger fifo entry, which holds while the numbering is consecutive,
  // so an event counter reset needs an empty trigger fifo, which a flush or a reset after the last trigger gives
  for (const auto& broadcast : decoder.broadcasts) {
    if (!broadcast.valid || broadcast.command != 2) continue;
    int64_t previous = -1;
    for (const auto& entry : decoder.entries)
      if (entry.crossing < broadcast.crossing) previous = entry.crossing;
    if (previous < 0) continue;
    bool emptied = false;
    for (const auto& window : plan.windows)
      if ((window.kind == "flush" || window.kind == "sys" || window.kind == "mach") &&
          window.start_low > double(previous) * timing.machine_period &&
          window.end_high < double(broadcast.crossing) * timing.machine_period)
        emptied = true;
    if (!emptied) problems.push_back("event counter reset at crossing " + std::to_string(broadcast.crossing) +
                                     " with triggers that may still be queued is not modelled");
  }
  // A sclk or trk reset in flight is predicted only from the testbench's resets.txt, because no assumed span can
  // place what it cuts. Without it the prediction leaves the reset out, for reading only, and fails.
  for (auto& window : plan.windows) {
    bool link_side = window.kind == "sclk_l" || window.kind == "sclk_r" || window.kind == "trk_l" || window.kind == "trk_r";
    if (!link_side || !window.inflight || window.observed >= 0) continue;
    if (!resets_path.empty()) problems.push_back("the " + window.origin + " is in flight but " + resets_path + " has no such reset");
    else problems.push_back("the " + window.origin + " is in flight and is predicted only with --resets");
  }
  auto left_out = [&](const Window& window) {
    return window.inflight && window.observed < 0 && resets_path.empty() &&
           (window.kind == "sclk_l" || window.kind == "sclk_r" || window.kind == "trk_l" || window.kind == "trk_r");
  };
  plan.windows.erase(std::remove_if(plan.windows.begin(), plan.windows.end(), left_out), plan.windows.end());

  std::vector<Window> builder_windows;
  for (const auto& window : plan.windows)
    if (window.kind != "mach" && window.kind != "sclk_l" && window.kind != "sclk_r" && window.kind != "rx" &&
        window.kind != "sdr")
      builder_windows.push_back(window);

  // MAX_WORDS and LOCK_LIMIT as the links see them, allowing for the path from the pin to the compare on trk
  std::vector<LimitChange> max_words_changes, lock_limit_changes;
  for (const auto& setting : plan.link_settings) {
    LimitChange change;
    change.low = int64_t(std::floor((setting.low - link_path_ns) / sample_ns));
    change.high = int64_t(std::ceil(setting.high / sample_ns));
    change.origin = setting.origin;
    Registers changed;
    changed.set(setting.name, setting.value);
    change.value = setting.name == "MAX_WORDS" ? changed.max_words : changed.lock_limit;
    (setting.name == "MAX_WORDS" ? max_words_changes : lock_limit_changes).push_back(change);
  }

  // register reads of the run, and the times at which they need the link counts
  RegisterFacts register_facts;
  std::vector<LoggedAccess> register_accesses;
  std::set<double> register_times;
  if (!register_log.empty()) {
    register_accesses = read_register_log(register_log);
    register_times = count_times(register_accesses);
  }

  // links
  int64_t frames_cut = 0;
  int64_t longest_cut = 0;
  std::vector<std::vector<LinkEvent>> events(links);
  Counters counters[links];
  Counters cleared_early[links], cleared_late[links];
  for (int link = 0; link < links; ++link) {
    std::vector<uint8_t> samples = read_samples(link_file(input, link));
    if (samples.size() != commands.accept.size() * samples_per_crossing)
      fail("link " + std::to_string(link) + " sample count does not match the trigger stream");
    Receiver receiver(registers.lock_limit);
    receiver.limit_changes = lock_limit_changes;
    Checker checker(link, registers);
    checker.max_words_changes = max_words_changes;
    for (const auto& window : plan.windows) {
      if (!affects_link(window, link)) continue;
      CheckerWindow closed;
      closed.start_low = window.start_low;
      closed.start_high = window.start_high;
      closed.end_low = window.end_low;
      closed.end_high = window.end_high;
      closed.resync = window.kind == "flush";
      closed.origin = window.origin;

      // Words at an uncertain edge of a sys reset only decide which events of lost triggers are abandoned, when a
      // resync that follows before the next trigger empties the input fifos of them.
      if (window.kind == "sys")
        for (const auto& flush : plan.windows) {
          if (flush.kind != "flush" || flush.start_low < window.end_high) continue;
          bool trigger_between = false;
          for (const auto& entry : decoder.entries) {
            double arrival = double(entry.crossing) * timing.machine_period;
            if (arrival >= window.start_low && arrival < flush.end_high) trigger_between = true;
          }
          closed.flushed_after = !trigger_between;
          break;
        }
      // The restarted receiver hands its first frame on a frame or more after the restart, when the checker has
      // left the reset, so the checker takes every frame that it decodes.
      bool observed_trk = window.observed >= 0 && (window.kind == "trk_l" || window.kind == "trk_r");
      if (observed_trk) {
        const ObservedReset& seen = observed_resets[size_t(window.observed)];
        if (seen.restart.count(link) && seen.restart.at(link) >= 0) {
          closed.end_low = double(seen.restart.at(link)) * sample_ns;
          closed.end_high = closed.end_low;
        }
      }
      if (window.kind != "sclk_l" && window.kind != "sclk_r") checker.windows.push_back(closed);

      // A reset the testbench saw cuts the receiver after the frames the checker had taken, and it restarts at
      // the first word it took. The first word after a sclk reset holds idle samples in its older half. A sclk
      // reset leaves the checker running, so it sees the lock fall.
      bool link_side = window.kind == "sclk_l" || window.kind == "sclk_r" || window.kind == "trk_l" || window.kind == "trk_r";
      if (window.observed >= 0 && link_side) {
        const ObservedReset& seen = observed_resets[size_t(window.observed)];
        bool sample_domain = window.kind == "sclk_l" || window.kind == "sclk_r";
        if (!seen.cut.count(link) || !seen.restart.count(link) || seen.restart.at(link) < 0) {
          problems.push_back("the " + window.origin + " has no cut or restart of link " + std::to_string(link));
          continue;
        }
        ReceiverCut cut;
        cut.frames = seen.cut.at(link);
        cut.asserted = int64_t(std::floor(seen.asserted / sample_ns));
        cut.restart = seen.restart.at(link);

        // the restart lies where the specification puts it for the clock phases of the testbench
        int64_t release = std::llround(seen.released / sample_ns);
        int64_t offset = sample_domain ? -8 : -24;
        if (cut.restart != release + offset)
          problems.push_back("the receiver of link " + std::to_string(link) + " restarts " +
                             std::to_string(cut.restart - release) + " samples from the release of the " + window.origin +
                             ", not " + std::to_string(offset));
        cut.idle = sample_domain ? 4 : 0;
        cut.checker_sees_unlock = sample_domain;
        receiver.cuts.push_back(cut);
        continue;
      }
      if (window.kind == "trk_l" || window.kind == "trk_r") receiver.resets.push_back(int64_t(window.end_high / sample_ns));

      // the receiver side of a sclk or trk reset is modelled on an idle line only
      if (window.kind == "flush" || window.kind == "sys") continue;
      int64_t from = std::max<int64_t>(0, int64_t((window.start_low - 400.0) / sample_ns));
      int64_t to = std::min<int64_t>(int64_t(samples.size()), int64_t((window.end_high + 100.0) / sample_ns));
      for (int64_t n = from; n < to; ++n)
        if (!samples[size_t(n)]) {
          problems.push_back("the " + window.origin + " meets traffic on link " + std::to_string(link));
          break;
        }
    }

    // counts made before a counter clear, from the same link run cut at an idle point before and after its span
    if (!plan.clears.empty()) {
      const Window& clear = plan.clears.back();
      auto counts_before = [&](int64_t cut) {
        std::vector<uint8_t> prefix(samples.begin(), samples.begin() + cut);
        prefix.resize(samples.size(), 1);
        Receiver early(registers.lock_limit);
        early.resets = receiver.resets;
        early.limit_changes = receiver.limit_changes;
        Checker early_checker(link, registers);
        early_checker.windows = checker.windows;
        early_checker.max_words_changes = checker.max_words_changes;
        early.run(prefix);
        early_checker.run(early.outputs);
        Counters counts = early.counters;
        counts.format = early_checker.counters.format;
        counts.max_words = early_checker.counters.max_words;
        counts.fifo_full = early_checker.counters.fifo_full;
        counts.unlock_in_event = early_checker.counters.unlock_in_event;
        counts.resync_cut = early_checker.counters.resync_cut;
        return counts;
      };
      cleared_early[link] = counts_before(idle_point(samples, clear.start_low - strobe_latency, -1));
      cleared_late[link] = counts_before(idle_point(samples, clear.start_high + clear_pass, 1));
    }

    receiver.run(samples);
    for (const auto& problem : receiver.problems) problems.push_back("link " + std::to_string(link) + ": " + problem);
    frames_cut += receiver.frames_cut;
    longest_cut = std::max(longest_cut, receiver.longest_cut);
    checker.run(receiver.outputs);
    for (const auto& problem : checker.problems) problems.push_back(problem);

    // counts made before the idle points around each register read, from the same link run cut there
    register_facts.lock_changes[link] = receiver.lock_changes;
    std::map<int64_t, Counters> prefix_counts;
    auto counts_at = [&](int64_t cut) {
      if (cut >= int64_t(samples.size())) {
        Counters counts = receiver.counters;
        counts.format = checker.counters.format;
        counts.max_words = checker.counters.max_words;
        counts.fifo_full = checker.counters.fifo_full;
        counts.unlock_in_event = checker.counters.unlock_in_event;
        counts.resync_cut = checker.counters.resync_cut;
        return counts;
      }
      auto found = prefix_counts.find(cut);
      if (found != prefix_counts.end()) return found->second;
      std::vector<uint8_t> prefix(samples.begin(), samples.begin() + std::max<int64_t>(cut, 0));
      prefix.resize(samples.size(), 1);
      Receiver early(registers.lock_limit);
      early.resets = receiver.resets;
      early.cuts = receiver.cuts;
      early.limit_changes = receiver.limit_changes;
      Checker early_checker(link, registers);
      early_checker.windows = checker.windows;
      early_checker.max_words_changes = checker.max_words_changes;
      early.run(prefix);
      early_checker.run(early.outputs);
      Counters counts = early.counters;
      counts.format = early_checker.counters.format;
      counts.max_words = early_checker.counters.max_words;
      counts.fifo_full = early_checker.counters.fifo_full;
      counts.unlock_in_event = early_checker.counters.unlock_in_event;
      counts.resync_cut = early_checker.counters.resync_cut;
      prefix_counts[cut] = counts;
      return counts;
    };
    for (double time : register_times) {
      LinkCounts counts;
      counts.low = counts_at(idle_point(samples, time - count_latency, -1));
      counts.high = counts_at(idle_point(samples, time, 1));
      register_facts.link_counts[link][time] = counts;
    }
    char name[32];
    std::snprintf(name, sizeof name, "/link%02d.trace", link);
    write_link_trace(output + name, receiver, checker);
    events[link] = checker.events;
    counters[link] = receiver.counters;
    counters[link].format = checker.counters.format;
    counters[link].max_words = checker.counters.max_words;
    counters[link].fifo_full = checker.counters.fifo_full;
    counters[link].unlock_in_event = checker.counters.unlock_in_event;
    counters[link].resync_cut = checker.counters.resync_cut;
  }

  // builder
  std::vector<Datagram> datagrams;
  std::vector<ObservedFragment> observed;
  if (!observe.empty()) observed = observe_fragments(spy.separate(read_datagrams(observe)));
  // triggers still queued when a flush or a reset starts are lost, which the pop times of the builder show
  std::vector<bool> lost(decoder.entries.size(), false);
  std::vector<bool> full(decoder.entries.size(), false);
  std::vector<std::string> lost_problems;
  for (int pass = 0; pass < 8; ++pass) {
    Builder trial(registers, timing, decoder.entries, events, nullptr, builder_windows, lost, plan.settings);
    trial.run();
    std::vector<bool> next(decoder.entries.size(), false);
    lost_problems.clear();
    auto refused_at = [&](double arrival) {
      for (const auto& window : plan.windows)
        if ((window.kind == "flush" || window.kind == "sys" || window.kind == "mach") && window.certainly_inside(arrival))
          return true;
      return false;
    };

    // A trigger that finds the trigger fifo full is not written. An entry leaves at its pop, at the earliest
    // pop_cycles_max before the fragment header, and the write side may see that up to the trigger latency late.
    // An entry that is never popped leaves at the next flush or reset, or stays. The builder pops in trigger
    // order, so the search stops at the first popped entry certainly gone.
    const double never = std::numeric_limits<double>::infinity();
    full.assign(decoder.entries.size(), false);
    for (size_t index = 0; index < decoder.entries.size(); ++index) {
      double arrival = double(decoder.entries[index].crossing) * timing.machine_period;
      if (refused_at(arrival)) continue;
      int certain = 0, possible = 0;
      for (size_t earlier = index; earlier-- > 0 && certain < trigger_fifo_entries;) {
        double written = double(decoder.entries[earlier].crossing) * timing.machine_period;
        if (full[earlier] || refused_at(written)) continue;
        const Corners& pop = trial.pops[earlier];
        double early = never, late = never;
        if (std::max(pop[0], pop[1]) < never) {
          early = std::min(pop[0], pop[1]) - timing.pop_cycles_max * sys_ns;
          late = std::max(pop[0], pop[1]) + timing.trigger_latency_max;
          if (late <= arrival) break;
        } else {
          for (const auto& window : plan.windows)
            if ((window.kind == "flush" || window.kind == "sys" || window.kind == "mach") && window.end_high >= written) {
              early = std::min(early, window.start_low);
              late = std::min(late, window.end_high + timing.trigger_latency_max);
            }
          if (late <= arrival) continue;
        }
        ++possible;
        if (early > arrival) ++certain;
      }
      if (certain >= trigger_fifo_entries) {
        next[index] = true;
        full[index] = true;
      } else if (possible >= trigger_fifo_entries) {
        lost_problems.push_back("trigger " + std::to_string(index + 1) + " may find the trigger fifo full");
      }
    }

    for (size_t index = 0; index < decoder.entries.size(); ++index) {
      if (full[index]) continue;
      double arrival = double(decoder.entries[index].crossing) * timing.machine_period;
      for (const auto& window : plan.windows) {
        if (window.kind != "flush" && window.kind != "sys" && window.kind != "mach") continue;
        if (window.touches(arrival)) {
          if (window.certainly_inside(arrival)) next[index] = true;
          else lost_problems.push_back("trigger " + std::to_string(index + 1) + " arrives at an edge of the " + window.origin);
          continue;
        }
        if (arrival > window.start_low) continue;
        double early = std::min(trial.pops[index][0], trial.pops[index][1]);
        double late = std::max(trial.pops[index][0], trial.pops[index][1]);
        // a flush cuts the fragment in progress at its own start in each corner, and the next pop of that
        // corner comes after it, so each corner is compared with its own start
        bool after_flush = window.kind == "flush" && trial.pops[index][0] > window.start_low &&
                           trial.pops[index][1] > window.start_high;
        if (early > window.start_high || after_flush) next[index] = true;
        else if (late >= window.start_low && window.kind == "mach")
          lost_problems.push_back("trigger " + std::to_string(index + 1) + " may be taken before or after the " + window.origin);
      }
    }
    for (size_t index = 0; index < decoder.entries.size(); ++index)
      if (trial.cleared[index]) next[index] = true;
    if (next == lost) break;
    lost = next;
  }
  for (auto& problem : lost_problems) problems.push_back(problem);

  // the builder takes a trigger lost at a full fifo as never queued, which a later sys reset would not see
  for (size_t index = 0; index < full.size(); ++index) {
    if (!full[index]) continue;
    double arrival = double(decoder.entries[index].crossing) * timing.machine_period;
    for (const auto& window : plan.windows)
      if (window.kind == "sys" && window.start_high > arrival) {
        problems.push_back("trigger " + std::to_string(index + 1) + " found the trigger fifo full before the " +
                           window.origin);
        break;
      }
  }

  // fragments that a sys or eth reset may meet before they leave, settled from the log
  OverlapOutcome outcome;
  std::vector<std::string> overlap_decisions;
  int overlap_unresolved = 0;
  {
    Builder trial(registers, timing, decoder.entries, events, nullptr, builder_windows, lost, plan.settings);
    trial.run();
    outcome.dropped.assign(decoder.entries.size(), false);
    outcome.restart.assign(decoder.entries.size(), false);
    outcome.datagrams.assign(decoder.entries.size(), 0);
    settle_overlaps(trial, observe.empty() ? nullptr : &observed, outcome, overlap_decisions, overlap_unresolved);
  }

  Builder builder(registers, timing, decoder.entries, events, observe.empty() ? nullptr : &observed, builder_windows, lost,
                  plan.settings, &outcome);
  builder.run();
  for (auto& problem : builder.problems) problems.push_back(problem);
  spy.run(builder, readback);
  for (auto& problem : spy.problems) problems.push_back(problem);

  // input fifo occupancy assumed by the checker
  long slow_full = 0;
  for (int link = 0; link < links; ++link) {
    const auto& queue = events[link];
    for (size_t index = 0; index < queue.size(); ++index) {
      double header = double(queue[index].header_sample) * sample_ns;
      long earlier = 0, earlier_fast = 0;
      for (size_t before = 0; before < index; ++before) {
        if (std::max(builder.removal[link][before][0], builder.removal[link][before][1]) > header) earlier += long(queue[before].words.size());
        if (builder.removal[link][before][0] > header) earlier_fast += long(queue[before].words.size());
      }
      long needed = long(queue[index].words.size()) + closing_entries;

      // a full fifo that only the slow corner reaches would still show as code 3 words in the compare
      if (earlier_fast > 0 && earlier_fast + needed > fifo_entries)
        problems.push_back("link " + std::to_string(link) + " event " + std::to_string(queue[index].number) +
                           " may meet a full input fifo");
      else if (earlier > 0 && earlier + needed > fifo_entries)
        ++slow_full;
    }
  }

  // prediction
  std::ofstream prediction(output + "/prediction.txt");
  size_t datagram_count = spy.write_prediction(prediction, builder);
  std::ofstream readback_file(output + "/spy_prediction.txt");
  spy.write_readbacks(readback_file);
  std::ofstream spacing_file(output + "/spacing.txt");
  spy.write_spacing(spacing_file);

  // A fragment that a sys reset took away may have been cut before its builder words were counted and before
  // its trailer was written, so its share of the builder counters and of FRAGMENTS is a range. The builder
  // writes trailers in fragment order, so the testbench's count of trailers written before the reset tells
  // which lost fragments were finished, which one was in progress and which never started.
  enum { finished, in_progress, never_started, unknown };
  std::vector<int> lost_state(builder.fragments.size(), finished);
  std::vector<bool> counted(builder.fragments.size(), false);
  uint64_t uncertain_fragments = 0;
  for (const auto& overlap : builder.overlaps) {
    if (overlap.kind != "sys") continue;
    std::vector<size_t> lost_run;
    for (size_t fragment : overlap.fragments)
      if ((!builder.kept[fragment] || builder.kept_datagrams[fragment] > 0) && !counted[fragment]) {
        counted[fragment] = true;
        lost_run.push_back(fragment);
      }
    if (lost_run.empty()) continue;
    int64_t trailers = overlap.observed >= 0 ? observed_resets[size_t(overlap.observed)].trailers : -1;
    int64_t before = 0;
    for (size_t fragment = 0; fragment < lost_run.front() && trailers >= 0; ++fragment) {
      if (lost_state[fragment] == unknown) trailers = -1;
      if (lost_state[fragment] == finished) ++before;
    }
    int64_t finished_count = trailers - before;
    if (trailers >= 0 && (finished_count < 0 || finished_count > int64_t(lost_run.size()))) {
      problems.push_back("the " + overlap.origin + " came after " + std::to_string(trailers) + " fragment trailers, " +
                         "outside the " + std::to_string(before) + " to " + std::to_string(before + int64_t(lost_run.size())) +
                         " that the fragments it may meet allow");
      trailers = -1;
    }
    for (size_t index = 0; index < lost_run.size(); ++index) {
      size_t fragment = lost_run[index];
      if (trailers < 0) {
        lost_state[fragment] = unknown;
        if (builder.trailer_times[fragment] < overlap.latest_start) ++uncertain_fragments;
      } else {
        lost_state[fragment] = int64_t(index) < finished_count ? finished
                             : int64_t(index) == finished_count ? in_progress : never_started;
      }
    }
    overlap_decisions.push_back("trailers before the " + overlap.origin + ": " +
                                (trailers < 0 ? std::string("not recorded, FRAGMENTS taken as a range")
                                              : std::to_string(finished_count) + " of " + std::to_string(lost_run.size()) +
                                                    " lost fragments finished, observed"));
  }

  // FRAGMENTS counts trailers written, so a fragment cut before its trailer never counts
  register_facts.trailer_written.assign(builder.fragments.size(), 1);
  for (size_t fragment = 0; fragment < builder.fragments.size(); ++fragment) {
    int state = lost_state[fragment];
    if (state == in_progress || state == never_started)
      register_facts.trailer_written[fragment] = 0;
    else if (state == unknown || (state == finished && !builder.kept[fragment] && !counted[fragment]))
      register_facts.trailer_written[fragment] = -1;
  }

  // builder counts of a fragment never started are left out, those of the one in progress are a range
  Counters uncertain[links], excluded[links];
  uint64_t sys_lost = 0;
  for (size_t fragment = 0; fragment < builder.fragments.size(); ++fragment) {
    int state = lost_state[fragment];
    if (state == finished) continue;
    ++sys_lost;
    for (int link = 0; link < links; ++link) {
      Counters before = builder.fragment_counts[fragment][size_t(link)];
      Counters after = fragment + 1 < builder.fragment_counts.size() ? builder.fragment_counts[fragment + 1][size_t(link)]
                                                                     : builder.counters[link];
      for (const char* name : {"timeout", "misaligned", "beyond", "slow"})
        if (counter_field(after, name) > counter_field(before, name))
          counter_field(state == never_started ? excluded[link] : uncertain[link], name) +=
              counter_field(after, name) - counter_field(before, name);
    }
  }

  std::ofstream counter_file(output + "/counters.txt");
  for (int link = 0; link < links; ++link) {
    Counters total = counters[link];
    total.timeout = builder.counters[link].timeout;
    total.misaligned = builder.counters[link].misaligned;
    total.beyond = builder.counters[link].beyond;
    total.slow = builder.counters[link].slow;
    total.resync_cut = counters[link].resync_cut;
    for (const auto& name : counter_names()) {
      uint64_t value = counter_field(total, name) - std::min(counter_field(total, name), counter_field(excluded[link], name));
      if (plan.clears.empty()) {
        uint64_t low = value - std::min(value, counter_field(uncertain[link], name));
        counter_file << link << " " << name << " " << span(low, value) << "\n";
        continue;
      }

      // the builder kinds are not placed in time, so any count up to the total can remain after a clear
      bool builder_kind = name == "timeout" || name == "misaligned" || name == "beyond" || name == "slow";
      uint64_t low = builder_kind ? 0 : value - counter_field(cleared_late[link], name);
      uint64_t high = builder_kind ? value : value - counter_field(cleared_early[link], name);
      counter_file << link << " " << name << " " << span(low, high) << "\n";
    }
  }

  // a trigger that meets the write port of the trigger fifo in a flush or a sys reset is counted as lost
  // and so is one that finds it full
  uint64_t refused = 0;
  for (size_t index = 0; index < decoder.entries.size(); ++index) {
    bool inside = full[index];
    for (const auto& window : plan.windows)
      if ((window.kind == "flush" || window.kind == "sys") &&
          window.certainly_inside(double(decoder.entries[index].crossing) * timing.machine_period))
        inside = true;
    if (inside) ++refused;
  }

  // The retransmit timer can fire only where the host holds an acknowledgement near RESEND_TIMEOUT, and
  // then at most once per timeout. The margin of four messages for a sys, eth or rx reset is assumed.
  uint64_t bad_frames = uint64_t(host_value("bad_frames", 0));
  uint64_t bad_requests = uint64_t(host_value("bad_requests", 0));
  uint64_t losses = (host.count("drop_data") ? uint64_t(host_value("drop_count", 1)) : 0) + host.count("duplicate");
  double hold_us = host.count("slow_host") ? 380.0 : host_value("ack_delay_us", 10.0);
  uint64_t resets = 0;
  uint64_t joins = 0;
  for (const auto& action : actions) {
    if (action.kind == "join") ++joins;
    if (action.kind == "stall") hold_us = std::max(hold_us, double(action.length) * crossing_ns / 1000.0);
    if (action.kind == "reset" && (action.name == "sys" || action.name == "eth" || action.name == "rx")) ++resets;
  }
  double run_us = double(commands.accept.size()) * crossing_ns / 1000.0 + 3000.0;
  // a lost acknowledgement with no datagram after it within RESEND_TIMEOUT leaves the timer to fire as well
  bool timer_can_fire = hold_us > 0.8 * resend_timeout_us || host.count("drop_ack");
  uint64_t timer = timer_can_fire ? uint64_t(std::ceil(run_us / resend_timeout_us)) : 0;
  // A host that joins asks again for what the device sent while it was away and what it had not acknowledged,
  // taken as at most join_margin datagrams each time. The figure is assumed.
  constexpr uint64_t join_margin = 64;
  // a loss is asked for again every resend_wait_us until its copy arrives, taken as within 25 us (assumed)
  uint64_t asks = 1 + uint64_t(std::ceil(25.0 / std::max(1.0, host_value("resend_wait_us", 30.0))));

  // The host can hold back every datagram that arrives from a sys reset write to the reset, that is within
  // 3.0 us of execution, the reply's wait and 2.0 us more, at one frame of 12.3 us each.
  uint64_t held = 0;
  if (host.count("resend_in_sys_reset"))
    for (const auto& action : actions)
      if (action.kind == "reset" && action.name == "sys") held += uint64_t(std::ceil((5000.0 + reply_wait) / 12300.0)) + 1;
  uint64_t retransmits_high = asks * (losses + held) + timer + 4 * resets + 2 * join_margin * joins;
  uint64_t repeats = losses + held + timer + host.count("drop_ack") + join_margin * joins;
  uint64_t ignored_high = (repeats ? asks * (losses + held) + timer + repeats : 0) + 4 * resets + 2 * join_margin * joins;

  if (plan.clears.empty()) {
    counter_file << "global triggers " << decoder.entries.size() - refused << "\n"
                 << "global triggers_lost " << refused + decoder.refused_after_reset << "\n"
                 << "global command_errors " << decoder.bad_commands << "\n"
                 << "global fragments " << span(builder.fragments.size() - sys_lost, builder.fragments.size() - sys_lost + uncertain_fragments) << "\n"
                 << "global frames_bad " << span(bad_frames, bad_frames + resets) << "\n"
                 << "global requests_dropped " << span(bad_requests, bad_requests + resets) << "\n"
                 << "global messages_ignored " << span(0, ignored_high) << "\n"
                 << "global retransmits " << span(losses, retransmits_high) << "\n";
  } else {
    // The global counters start again at the clear request, which a trigger reaches 25 to 500 ns after its
    // crossing and a fragment with its trailer.
    const Window& clear = plan.clears.back();
    uint64_t triggers_low = 0, triggers_high = 0, lost_low = 0, lost_high = 0;
    for (size_t index = 0; index < decoder.entries.size(); ++index) {
      double arrival = double(decoder.entries[index].crossing) * timing.machine_period;
      bool was_refused = full[index];
      for (const auto& window : plan.windows)
        if ((window.kind == "flush" || window.kind == "sys") && window.certainly_inside(arrival)) was_refused = true;
      uint64_t& low = was_refused ? lost_low : triggers_low;
      uint64_t& high = was_refused ? lost_high : triggers_high;
      if (arrival + timing.trigger_latency_min > clear.start_high) ++low;
      if (arrival + timing.trigger_latency_max > clear.start_low) ++high;
    }
    if (decoder.bad_commands && !decoder.broadcasts.empty() &&
        double(decoder.broadcasts.front().crossing) * timing.machine_period < clear.start_high)
      problems.push_back("a broadcast error before a counter clear is not modelled");
    uint64_t fragments_low = 0, fragments_high = 0;
    for (const auto& end : builder.fragment_ends) {
      if (std::min(end[0], end[1]) > clear.start_high) ++fragments_low;
      if (std::max(end[0], end[1]) > clear.start_low) ++fragments_high;
    }
    counter_file << "global triggers " << span(triggers_low, triggers_high) << "\n"
                 << "global triggers_lost " << span(lost_low, lost_high + decoder.refused_after_reset) << "\n"
                 << "global command_errors " << span(0, decoder.bad_commands) << "\n"
                 << "global fragments " << span(fragments_low, fragments_high) << "\n"
                 << "global frames_bad " << span(0, bad_frames + resets) << "\n"
                 << "global requests_dropped " << span(0, bad_requests + resets) << "\n"
                 << "global messages_ignored " << span(0, ignored_high) << "\n"
                 << "global retransmits " << span(0, retransmits_high) << "\n";
  }

  // Every event is whole in its input fifo before it can be read, so the largest one sets the low end of the
  // peak. The high end adds every earlier event that the later corner has not removed by the pin time of its header.
  for (int link = 0; link < links; ++link) {
    const auto& queue = events[link];
    uint64_t low = 0, high = 0;

    // a clear starts the peaks again from the events still held
    double clear_low = plan.clears.empty() ? -1.0 : plan.clears.back().start_low;
    double clear_high = plan.clears.empty() ? -1.0 : plan.clears.back().start_high;
    for (size_t index = 0; index < queue.size(); ++index) {
      double header = double(queue[index].header_sample) * sample_ns;
      double removed = std::max(builder.removal[link][index][0], builder.removal[link][index][1]) + timing.guard;
      uint64_t held = queue[index].words.size();
      for (size_t before = 0; before < index; ++before)
        if (std::max(builder.removal[link][before][0], builder.removal[link][before][1]) + timing.guard > header)
          held += queue[before].words.size();
      if (header > clear_high) low = std::max<uint64_t>(low, queue[index].words.size());
      if (removed > clear_low) high = std::max<uint64_t>(high, std::min<uint64_t>(held, fifo_entries));
    }
    counter_file << "peak " << link << " " << span(low, high) << "\n";
  }
  spy.write_registers(counter_file);
  counter_file.close();

  // every register read of the run with the rule its value must meet
  if (!register_log.empty()) {
    register_facts.plan = &plan;
    register_facts.decoder = &decoder;
    register_facts.builder = &builder;
    register_facts.full = full;
    register_facts.spy = &spy;
    register_facts.timing = &timing;
    register_facts.counters_path = output + "/counters.txt";
    register_facts.bench_clock_stop = host.count("machine_stop_us") > 0;
    std::ofstream register_file(output + "/register_prediction.txt");
    predict_registers(register_facts, register_accesses, register_file);
  }

  std::ofstream trigger_file(output + "/triggers.txt");
  for (const auto& entry : decoder.entries)
    trigger_file << entry.crossing << " " << hex8((entry.event << 12) | entry.bunch) << " event " << entry.event
                 << " bunch " << entry.bunch << "\n";
  for (const auto& broadcast : decoder.broadcasts)
    trigger_file << "# broadcast " << broadcast.crossing << " command " << broadcast.command
                 << (broadcast.valid ? "" : " ignored") << "\n";

  std::ofstream trace(output + "/builder.trace");
  for (const auto& line : builder.trace) trace << line << "\n";

  std::ofstream decision_file(output + "/decisions.txt");
  int unresolved = 0, resolved = 0;
  for (const auto& decision : builder.decisions) {
    decision_file << "fragment " << decision.fragment << " link " << decision.link << " " << decision.kind << " "
                  << decision.choice << (decision.resolved ? " observed" : " unresolved")
                  << (decision.detail.empty() ? "" : ", " + decision.detail) << "\n";
    if (decision.resolved) ++resolved;
    else ++unresolved;
  }
  for (const auto& decision : spy.decisions) decision_file << decision << "\n";
  for (const auto& decision : overlap_decisions) decision_file << decision << "\n";
  unresolved += overlap_unresolved;
  resolved += int(overlap_decisions.size()) - overlap_unresolved;
  resolved += spy.resolved;
  unresolved += spy.unresolved;

  size_t lost_count = size_t(std::count(lost.begin(), lost.end(), true));
  std::cout << "reference: " << decoder.entries.size() << " triggers, " << lost_count << " lost, "
            << builder.fragments.size() << " fragments, " << datagram_count << " datagrams, "
            << resolved << " decisions observed, " << unresolved << " decisions unresolved\n";
  if (slow_full)
    std::cout << "note: " << slow_full << " events meet a full input fifo in the slow corner only\n";
  if (frames_cut)
    std::cout << "note: " << frames_cut << " frames decided before a link reset never reached the checker, the earliest "
              << longest_cut << " samples before the reset\n";
  for (size_t k = 0; k < problems.size() && k < 10; ++k) std::cout << "problem: " << problems[k] << "\n";
  if (problems.size() > 10) std::cout << "problem: " << problems.size() - 10 << " more\n";
  if (!problems.empty()) return 1;
  if (unresolved && !observe.empty()) return 1;
  return 0;
}
