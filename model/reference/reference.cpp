#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "builder.hpp"
#include "checker.hpp"
#include "common.hpp"
#include "observation.hpp"
#include "receiver.hpp"
#include "spy.hpp"
#include "stream.hpp"
#include "trigger.hpp"

using namespace reference;

namespace {

// RESEND_TIMEOUT at its default of 62,500 eth cycles
constexpr double resend_timeout_us = 500.0;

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

}

int main(int argc, char** argv) {
  std::string input, output, observe, bench, readback, resets_path;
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
    else if (argument == "--link-latency") {
      std::istringstream range(value());
      char dash;
      range >> timing.link_latency_min >> dash >> timing.link_latency_max;
    } else if (argument == "--drain") timing.drain_words_per_us = std::stod(value());
    else fail("unknown argument " + argument);
  }
  if (input.empty() || output.empty())
    fail("usage: reference --input DIR --output DIR [--observe LOG] [--bench PLUSARGS] [--spy READBACK] "
         "[--resets OBSERVED_RESETS] [--link-latency MIN-MAX] [--drain WORDS]");

  Registers registers = read_host_actions(input + "/host.txt");
  {
    std::ifstream settings(input + "/timing.txt");
    std::string name;
    double value;
    while (settings >> name >> value) {
      if (name == "drain") timing.drain_words_per_us = value;
      else if (name == "room") timing.room_words = value;
      else if (name == "link_latency_min") timing.link_latency_min = value;
      else if (name == "link_latency_max") timing.link_latency_max = value;
      else fail("unknown timing setting " + name);
    }
  }
  CommandBits commands = read_commands(input + "/trigger.txt");
  std::vector<HostAction> actions = read_stream_actions(input + "/actions.txt");
  std::vector<ObservedReset> observed_resets;
  if (!resets_path.empty()) observed_resets = read_observed_resets(resets_path);
  std::vector<int> observed_match = match_observed_resets(actions, observed_resets);
  StreamPlan plan = plan_machine(actions, observed_resets, observed_match);
  for (const auto& action : actions)
    if (action.kind == "stall")
      timing.drain_stops.push_back({double(action.crossing) * crossing_ns, double(action.crossing + action.length) * crossing_ns});
  TriggerDecoder decoder;
  decoder.run(commands, plan.machine);
  plan_windows(actions, decoder, registers, plan, observed_resets, observed_match);
  Spy spy(actions, plan.windows);
  for (const auto& stop : spy.drain_stops()) timing.drain_stops.push_back(stop);

  std::vector<std::string> problems = decoder.problems;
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
          window.start_low > double(previous) * crossing_ns && window.end_high < double(broadcast.crossing) * crossing_ns)
        emptied = true;
    if (!emptied) problems.push_back("event counter reset at crossing " + std::to_string(broadcast.crossing) +
                                     " with triggers that may still be queued is not modelled");
  }
  // A sclk or trk reset in flight is predicted only from the testbench's resets.txt. Without it the
  // prediction leaves the reset out and says so, because no assumed span can place what it cuts.
  for (auto& window : plan.windows) {
    bool link_side = window.kind == "sclk_l" || window.kind == "sclk_r" || window.kind == "trk_l" || window.kind == "trk_r";
    if (!link_side || !window.inflight || window.observed >= 0) continue;
    if (!resets_path.empty()) problems.push_back("the " + window.origin + " is in flight but " + resets_path + " has no such reset");
    else std::cout << "note: the " << window.origin << " is in flight and left out without --resets\n";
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

  // links
  int64_t frames_cut = 0;
  int64_t longest_cut = 0;
  std::vector<std::vector<LinkEvent>> events(links);
  Counters counters[links];
  for (int link = 0; link < links; ++link) {
    std::vector<uint8_t> samples = read_samples(link_file(input, link));
    if (samples.size() != commands.accept.size() * samples_per_crossing)
      fail("link " + std::to_string(link) + " sample count does not match the trigger stream");
    Receiver receiver(registers.lock_limit);
    Checker checker(link, registers);
    for (const auto& window : plan.windows) {
      if (!affects_link(window, link)) continue;
      CheckerWindow closed;
      closed.start_low = window.start_low;
      closed.start_high = window.start_high;
      closed.end_low = window.end_low;
      closed.end_high = window.end_high;
      closed.resync = window.kind == "flush";
      closed.origin = window.origin;
      if (window.kind != "sclk_l" && window.kind != "sclk_r") checker.windows.push_back(closed);

      // A reset the testbench saw cuts the receiver after the frames the checker had taken, and it restarts at
      // the first word it took. The first word after a sclk reset holds idle samples in its older half. A sclk
      // reset leaves the checker running, so it sees the lock fall.
      if (window.observed >= 0) {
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
    receiver.run(samples);
    for (const auto& problem : receiver.problems) problems.push_back("link " + std::to_string(link) + ": " + problem);
    frames_cut += receiver.frames_cut;
    longest_cut = std::max(longest_cut, receiver.longest_cut);
    checker.run(receiver.outputs);
    for (const auto& problem : checker.problems) problems.push_back(problem);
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
  std::vector<std::string> lost_problems;
  for (int pass = 0; pass < 8; ++pass) {
    Builder trial(registers, timing, decoder.entries, events, nullptr, builder_windows, lost);
    trial.run();
    std::vector<bool> next(decoder.entries.size(), false);
    lost_problems.clear();
    for (size_t index = 0; index < decoder.entries.size(); ++index) {
      double arrival = double(decoder.entries[index].crossing) * crossing_ns;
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
        if (early > window.start_high) next[index] = true;
        else if (late >= window.start_low && window.kind != "flush")
          lost_problems.push_back("trigger " + std::to_string(index + 1) + " may be taken before or after the " + window.origin);
      }
    }
    if (next == lost) break;
    lost = next;
  }
  for (auto& problem : lost_problems) problems.push_back(problem);

  Builder builder(registers, timing, decoder.entries, events, observe.empty() ? nullptr : &observed, builder_windows, lost);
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

  std::ofstream counter_file(output + "/counters.txt");
  for (int link = 0; link < links; ++link) {
    Counters total = counters[link];
    total.timeout = builder.counters[link].timeout;
    total.misaligned = builder.counters[link].misaligned;
    total.beyond = builder.counters[link].beyond;
    total.slow = builder.counters[link].slow;
    total.resync_cut = counters[link].resync_cut;
    for (const auto& name : counter_names())
      counter_file << link << " " << name << " " << counter_field(total, name) << "\n";
  }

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

  // a trigger that meets the write port of the trigger fifo in a flush or a sys reset is counted as lost
  uint64_t refused = 0;
  for (const auto& entry : decoder.entries)
    for (const auto& window : plan.windows)
      if ((window.kind == "flush" || window.kind == "sys") && window.certainly_inside(double(entry.crossing) * crossing_ns)) {
        ++refused;
        break;
      }

  // The retransmit timer can fire only where the host holds an acknowledgement near RESEND_TIMEOUT, and
  // then at most once per timeout. The margin of four messages for a sys, eth or rx reset is assumed.
  uint64_t bad_frames = uint64_t(host_value("bad_frames", 0));
  uint64_t bad_requests = uint64_t(host_value("bad_requests", 0));
  uint64_t losses = host.count("drop_data") + host.count("duplicate");
  double hold_us = host.count("slow_host") ? 380.0 : host_value("ack_delay_us", 10.0);
  uint64_t resets = 0;
  for (const auto& action : actions) {
    if (action.kind == "stall") hold_us = std::max(hold_us, double(action.length) * crossing_ns / 1000.0);
    if (action.kind == "reset" && (action.name == "sys" || action.name == "eth" || action.name == "rx")) ++resets;
  }
  double run_us = double(commands.accept.size()) * crossing_ns / 1000.0 + 3000.0;
  uint64_t timer = hold_us > 0.8 * resend_timeout_us ? uint64_t(std::ceil(run_us / resend_timeout_us)) : 0;
  uint64_t retransmits_high = 2 * losses + timer + 4 * resets;
  uint64_t repeats = losses + timer + host.count("drop_ack");
  uint64_t ignored_high = (repeats ? 2 * losses + timer + repeats : 0) + 4 * resets;

  counter_file << "global triggers " << decoder.entries.size() - refused << "\n"
               << "global triggers_lost " << refused + decoder.refused_after_reset << "\n"
               << "global command_errors " << decoder.bad_commands << "\n"
               << "global fragments " << builder.fragments.size() << "\n"
               << "global frames_bad " << span(bad_frames, bad_frames + resets) << "\n"
               << "global requests_dropped " << span(bad_requests, bad_requests + resets) << "\n"
               << "global messages_ignored " << span(0, ignored_high) << "\n"
               << "global retransmits " << span(losses, retransmits_high) << "\n";

  // Every event is whole in its input fifo before it can be read, so the largest one sets the low end of the
  // peak. The high end adds every earlier event that the later corner has not removed by the pin time of its header.
  for (int link = 0; link < links; ++link) {
    const auto& queue = events[link];
    uint64_t low = 0, high = 0;
    for (size_t index = 0; index < queue.size(); ++index) {
      double header = double(queue[index].header_sample) * sample_ns;
      uint64_t held = queue[index].words.size();
      for (size_t before = 0; before < index; ++before)
        if (std::max(builder.removal[link][before][0], builder.removal[link][before][1]) + timing.guard > header)
          held += queue[before].words.size();
      low = std::max<uint64_t>(low, queue[index].words.size());
      high = std::max<uint64_t>(high, std::min<uint64_t>(held, fifo_entries));
    }
    counter_file << "peak " << link << " " << span(low, high) << "\n";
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
