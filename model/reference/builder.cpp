#include "builder.hpp"

#include <algorithm>
#include <limits>
#include <sstream>

namespace reference {

namespace {

constexpr double never = std::numeric_limits<double>::infinity();

// the read sides see a new LINK_ENABLE four cycles after the pop
constexpr double enable_cycles = 4.0;

// a datagram handed over can still be on the wire for one frame of 366 words and its gap
constexpr double frame_margin = 13000.0;

// the builder sees the fragment buffer ready a few cycles after an eth reset ends
constexpr double eth_hold_margin = 300.0;

// the read side of an input fifo shows it empty within a few sys cycles of the trk side's reset, and the builder
// emits a copied word up to ten sys cycles after the read side took it
constexpr double read_side_margin = 50.0;
constexpr double copy_pipeline = 10 * sys_ns;

bool side_reset(const Window& window) { return window.kind == "trk_l" || window.kind == "trk_r"; }

bool stale(uint32_t distance) { return distance > uint32_t(stale_limit); }

Corners both(double first, double second) {
  Corners corners;
  corners[0] = first;
  corners[1] = second;
  return corners;
}

}

Builder::Builder(const Registers& registers, const Timing& timing,
                 const std::vector<TriggerEntry>& triggers,
                 const std::vector<std::vector<LinkEvent>>& events,
                 const std::vector<ObservedFragment>* observed,
                 const std::vector<Window>& windows, const std::vector<bool>& lost,
                 const std::vector<Setting>& settings, const OverlapOutcome* outcome)
    : registers_(registers), timing_(timing), triggers_(triggers), events_(events), observed_(observed),
      windows_(windows), lost_(lost), settings_(settings), outcome_(outcome) {
  for (auto& state : state_) state.credit = both(registers_.wait_burst, registers_.wait_burst);
  for (int link = 0; link < links; ++link) removal[link].resize(events_[link].size(), both(never, never));

  // triggers that a flush or a reset removes from the trigger fifo never reach the builder
  lost_.resize(triggers_.size(), false);
  kept_before_.assign(triggers_.size() + 1, 0);
  last_kept_.assign(triggers_.size() + 1, -1);
  for (size_t index = 0; index < triggers_.size(); ++index) {
    kept_before_[index + 1] = kept_before_[index] + (lost_[index] ? 0 : 1);
    last_kept_[index + 1] = lost_[index] ? last_kept_[index] : int(index);
  }
  resume_ = both(0.0, 0.0);

  first_pop_ = trigger_visible(next_kept(size_t(-1)));
  first_pop_[0] += timing_.pop_cycles_min * sys_ns;
  first_pop_[1] += timing_.pop_cycles_max * sys_ns;
  for (auto& at : disabled_at_) at = both(0.0, 0.0);
}

Corners Builder::disabled_drop(int link, const LinkEvent& event) const {
  Corners shown = visible(event);
  Corners taken;
  for (int corner = 0; corner < 2; ++corner)
    taken[corner] = std::max({shown[corner], disabled_at_[link][corner], first_pop_[corner]});
  return taken;
}

// the read side of a disabled link drops every event at its head once a trigger has been taken
void Builder::drop_disabled(int link, Corners until) {
  LinkState& state = state_[link];
  const auto& queue = events_[link];
  while (state.head < queue.size()) {
    Corners taken = disabled_drop(link, queue[state.head]);
    if (taken[0] >= until[0] && taken[1] >= until[1]) break;
    note_dropped(link, queue[state.head], taken);
    remove(link, taken);
  }
}

void Builder::apply_setting(const Setting& setting, Corners pop) {
  std::ostringstream text;
  text.precision(0);
  text << std::fixed << "setting " << setting.name << " " << hex8(setting.value) << " from " << setting.low << " to "
       << setting.high << " taken at " << pop[0] << "/" << pop[1] << " (" << setting.origin << ")";
  trace.push_back(text.str());
  Registers next = registers_;
  next.set(setting.name, setting.value);

  // events that arrived before the pop were compared against the old margin, which is not followed here
  if (next.rejoin_margin != registers_.rejoin_margin)
    for (int link = 0; link < links; ++link)
      if (enabled(link) && state_[link].blocked)
        problems.push_back("the " + setting.origin + " may meet the rejoin of blocked link " + std::to_string(link));

  for (int link = 0; link < links; ++link) {
    bool before = enabled(link);
    bool after = (next.link_enable >> link) & 1;
    if (before && !after) {
      state_[link].blocked = false;
      disabled_at_[link] = pop;
    }
    if (!before && after) {
      // events that certainly showed before the pop are dropped, and one that shows close to it is not modelled
      double low = pop[0];
      double high = pop[1];
      const auto& queue = events_[link];
      while (state_[link].head < queue.size()) {
        const LinkEvent& event = queue[state_[link].head];
        Corners shown = visible(event);
        if (std::min(shown[0], shown[1]) - timing_.guard < high && std::max(shown[0], shown[1]) + timing_.guard >= low)
          problems.push_back("the " + setting.origin + " may meet event " + std::to_string(event.number) +
                             " of link " + std::to_string(link));
        if (std::max(shown[0], shown[1]) + timing_.guard >= low) break;
        Corners taken = disabled_drop(link, event);
        note_dropped(link, event, taken);
        remove(link, taken);
      }
    }
  }
  registers_ = next;
}

Corners Builder::visible(const LinkEvent& event) const {
  double time = double(event.last_sample) * sample_ns;
  return both(time + timing_.link_latency_max, time + timing_.link_latency_min);
}

Corners Builder::trigger_visible(size_t index) const {
  if (index >= triggers_.size()) return both(never, never);
  double time = double(triggers_[index].crossing) * timing_.machine_period;
  return both(time + timing_.trigger_latency_min, time + timing_.trigger_latency_max);
}

int Builder::newest_count(double time, int corner) const {
  double latency = corner == 0 ? timing_.trigger_latency_min : timing_.trigger_latency_max;
  double limit = (time - latency) / timing_.machine_period;
  auto position = std::upper_bound(triggers_.begin(), triggers_.end(), limit,
                                   [](double value, const TriggerEntry& entry) {
                                     return value < double(entry.crossing);
                                   });
  return int(position - triggers_.begin());
}

bool Builder::newest_event(double time, int corner, uint32_t& event) const {
  int count = newest_count(time, corner);
  int index = last_kept_[size_t(count)];
  if (index < 0) return false;
  event = triggers_[size_t(index)].event & 0xfff;
  return true;
}

int Builder::occupancy(double time, int corner, size_t trigger) const {
  int count = newest_count(time, corner);
  int present = kept_before_[size_t(count)] - kept_before_[std::min(trigger + 1, triggers_.size())];

  // a trigger that a later sys reset removes is still queued before it starts
  for (size_t index = trigger + 1; index < size_t(count); ++index) {
    if (!lost_[index]) continue;
    double arrival = double(triggers_[index].crossing) * timing_.machine_period;
    for (const auto& window : windows_)
      if (window.kind == "sys" && window.start_low > time && arrival < window.start_low) {
        ++present;
        break;
      }
  }
  return std::max(0, present);
}

size_t Builder::next_kept(size_t trigger) const {
  size_t index = trigger + 1;
  while (index < triggers_.size() && lost_[index]) ++index;
  return index;
}

void Builder::note_dropped(int link, const LinkEvent& event, Corners when) {
  if (!event.error) return;
  Dropped dropped;
  dropped.when = when;
  dropped.event = event.number;
  for (uint32_t word : event.words)
    if (word_type(word) == 5) {
      dropped.code = int((word >> 20) & 15);
      break;
    }
  dropped_[link].push_back(dropped);
}

// the read side removes a stale head as soon as it shows, so one that shows before the builder reaches the
// link is removed before the visit and counts for this fragment's code 11 word
void Builder::drop_stale_before(size_t fragment, int link, Corners reach) {
  LinkState& state = state_[link];
  const auto& queue = events_[link];
  uint32_t trigger = triggers_[trigger_].event & 0xfff;
  while (state.head < queue.size() && stale((queue[state.head].number - trigger) & 0xfff)) {
    const LinkEvent& event = queue[state.head];
    Corners shown = visible(event);
    bool early = true, late = true;
    for (int variant = 0; variant < 4; ++variant) {
      int corner = variant / 2;
      double when = shown[corner] + (variant % 2 ? timing_.guard : -timing_.guard);
      if (when < reach[corner]) late = false;
      else early = false;
    }
    if (late || event.block) break;
    if (!early && event.error) {
      const ObservedFragment* observed = observation(fragment);
      int observed_choice = -1;
      if (observed && dropped_[link].empty()) observed_choice = observed->sections[link].dropped ? 1 : 0;
      else if (!dropped_[link].empty())
        problems.push_back("the count of the code 11 word of link " + std::to_string(link) + " in fragment " +
                           std::to_string(fragment) + " depends on timing");
      int choice = decide(fragment, link, "stale error event before the visit", {"after", "before"}, false, 1,
                          observed_choice);
      if (choice == 0) break;
    }
    Corners taken = both(std::min(shown[0], reach[0] - 1.0), std::min(shown[1], reach[1] - 1.0));
    ++stale_dropped[link];
    trace.push_back("fragment " + std::to_string(fragment) + " link " + std::to_string(link) + ": stale " +
                    std::to_string(event.number) + " before the visit");
    note_dropped(link, event, taken);

    // a stale event stays in the input fifo until a trigger has been taken since the last flush or reset,
    // which only the peak sees
    Corners held = taken;
    for (int corner = 0; corner < 2; ++corner) {
      double previous = 0.0;
      for (size_t before = trigger_; before-- > 0;)
        if (pops[before][corner] < never) {
          previous = pops[before][corner];
          break;
        }
      if (resume_[corner] > previous) held[corner] = std::max(held[corner], std::min(pops[trigger_][corner], reach[corner] - 1.0));
    }
    remove(link, held);
  }
}

// events removed before the trigger was taken, or for a visited link before the builder reaches it, are
// reported in this fragment, later ones in the next
void Builder::report_dropped(size_t fragment, int link, Corners pop) {
  auto& list = dropped_[link];
  if (list.empty()) return;
  size_t before = 0;
  bool unsure = false;
  for (const auto& dropped : list) {
    bool early = dropped.when[0] < pop[0] && dropped.when[1] < pop[1];
    bool late = dropped.when[0] >= pop[0] && dropped.when[1] >= pop[1];
    if (early && !unsure) ++before;
    if (!early && !late) unsure = true;
    if (!early) break;
  }
  if (unsure) {
    const ObservedFragment* observed = observation(fragment);
    int observed_choice = observed ? int(observed->sections[link].dropped) : -1;
    int choice = decide(fragment, link, "dropped error word", {"absent", "present"}, before > 0, 1, observed_choice);
    if (before == 0 && choice == 1) before = 1;
    if (before > 0 && before < list.size() && !(list[before].when[0] >= pop[0] && list[before].when[1] >= pop[1]))
      problems.push_back("the count of the code 11 word of link " + std::to_string(link) + " in fragment " +
                         std::to_string(fragment) + " depends on timing");
  }
  if (before == 0) return;
  int count = int(std::min<size_t>(before, 15));
  current_->push_back({error_word(link, error_dropped, (list.front().code << 4) | count, list.front().event)});
  list.erase(list.begin(), list.begin() + long(before));
}

// fragments that a reset took away before they left are missing from the log, and those after them move up
const ObservedFragment* Builder::observation(size_t fragment) const {
  if (!observed_ || current_dropped_ || fragment < dropped_so_far_) return nullptr;
  size_t position = fragment - dropped_so_far_;
  if (position >= observed_->size()) return nullptr;
  return &(*observed_)[position];
}

void Builder::record_overlap(const Window& window) {
  Overlap overlap;
  overlap.kind = window.kind;
  overlap.origin = window.origin;
  overlap.latest_start = window.start_high;
  overlap.observed = window.observed;
  for (size_t fragment = 0; fragment < drained_.size(); ++fragment)
    if (drained_[fragment] + frame_margin >= window.start_low) overlap.fragments.push_back(fragment);
  overlaps.push_back(overlap);
  if (window.kind == "eth") {
    eth_overlap_ = int(overlaps.size()) - 1;
    eth_overlap_end_ = window.end_high + eth_hold_margin;
  }
}

int Builder::decide(size_t fragment, int link, const std::string& kind,
                    const std::vector<std::string>& choices, bool certain, int certain_choice,
                    int observed_choice) {
  if (certain || fragment == size_t(-1)) return certain_choice;
  Decision decision;
  decision.fragment = fragment;
  decision.link = link;
  decision.kind = kind;
  int choice = certain_choice;
  if (observed_choice >= 0) {
    choice = observed_choice;
    decision.observed = true;
    decision.resolved = true;
  } else if (current_dropped_) {
    // the fragment never reaches the log, and a sys reset clears the state that the choice would leave
    decision.resolved = true;
    decision.detail = "fragment lost at a reset";
  }
  decision.choice = choices[size_t(choice)];
  decisions.push_back(decision);
  return choice;
}

void Builder::remove(int link, Corners time) {
  removal[link][state_[link].head] = time;
  ++state_[link].head;
}

// the slow corner stalls when a slow drain would have filled the fragment buffer, and the drain waits out a host stall
double Builder::room_stall(double time) const {
  double per_word = 1000.0 / timing_.drain_words_per_us;
  auto draining = [&](double from, double to) {
    double span = std::max(0.0, to - from);
    for (const auto& stop : timing_.drain_stops)
      span -= std::max(0.0, std::min(to, stop.second) - std::max(from, stop.first));
    return span;
  };
  double room = timing_.room_words;
  if (draining(time, drain_end_) / per_word < room) return time;
  double work = room * per_word;
  double start = drain_end_;
  while (work > 0.0) {
    double step = std::min(work, 1000.0);
    double from = start - step;
    work -= draining(from, start);
    start = from;
  }
  return start;
}

void Builder::emit(std::vector<PredictedWord>& words, PredictedWord word, Corners& time) {
  words.push_back(word);
  time[0] += sys_ns;
  time[1] += sys_ns;
  emitted_.push_back(time);

  // the fragment buffer holds the builder while an eth reset clears it
  for (const auto& window : windows_)
    if (window.kind == "eth" && time[1] >= window.start_low && time[1] < window.end_high + eth_hold_margin)
      time[1] = window.end_high + eth_hold_margin;
  time[1] = room_stall(time[1]);
  double per_word = 1000.0 / timing_.drain_words_per_us;
  drain_end_ = std::max(drain_end_, time[1]) + per_word;
  for (const auto& stop : timing_.drain_stops)
    if (drain_end_ > stop.first && drain_end_ - per_word < stop.second) drain_end_ = stop.second + per_word;
}

void Builder::block(int link, Corners time) {
  block_times[link].push_back(time);
  state_[link].blocked = true;
  state_[link].blocked_at = time;
}

void Builder::advance_blocked(size_t fragment, int link, Corners time, int observed_unblocked) {
  LinkState& state = state_[link];
  const auto& queue = events_[link];
  while (state.blocked && state.head < queue.size()) {
    const LinkEvent& event = queue[state.head];
    Corners shown = visible(event);
    Corners taken = both(std::max(shown[0], state.blocked_at[0]), std::max(shown[1], state.blocked_at[1]));

    // each corner is taken with the link a guard time early and late
    bool arrived[4], rejoin[4], unblocked[4];
    for (int variant = 0; variant < 4; ++variant) {
      int corner = variant / 2;
      double when = std::max(shown[corner] + (variant % 2 ? timing_.guard : -timing_.guard), state.blocked_at[corner]);
      uint32_t newest = 0;
      arrived[variant] = when <= time[corner];
      rejoin[variant] = !event.error && !event.block && newest_event(when, corner, newest) &&
                        ((newest - event.number) & 0xfff) <= registers_.rejoin_margin;
      unblocked[variant] = arrived[variant] && rejoin[variant];
    }
    bool any_arrived = arrived[0] || arrived[1] || arrived[2] || arrived[3];
    bool all_arrived = arrived[0] && arrived[1] && arrived[2] && arrived[3];
    bool any_rejoin = rejoin[0] || rejoin[1] || rejoin[2] || rejoin[3];
    bool all_rejoin = rejoin[0] && rejoin[1] && rejoin[2] && rejoin[3];
    if (!any_arrived) break;
    if (!any_rejoin) {
      ++blocked_dropped[link];
      note_dropped(link, event, taken);
      remove(link, taken);
      continue;
    }

    bool agree = unblocked[0] == unblocked[1] && unblocked[0] == unblocked[2] && unblocked[0] == unblocked[3];
    int observed = observed_unblocked == 1 ? 0 : observed_unblocked == 0 ? 1 : -1;

    // a stale event at the end of the last wait that would rejoin the link here went in that wait when the
    // link stays blocked
    if (state.head == state.wait_edge) {
      state.wait_edge = size_t(-1);
      if (!all_arrived || !all_rejoin)
        problems.push_back("stale event " + std::to_string(event.number) + " of link " + std::to_string(link) +
                           " may show at the end of the wait before fragment " + std::to_string(fragment) +
                           ", which is not modelled");
      int gone = decide(fragment, link, "stale event at the end of the wait", {"after the wait", "in the wait"},
                        false, 0, observed);
      if (gone == 1) {
        ++stale_dropped[link];
        note_dropped(link, event, taken);
        remove(link, taken);
        continue;
      }
    }
    int choice = decide(fragment, link, all_rejoin ? "rejoin time" : "rejoin margin", {"unblocked", "blocked"},
                        agree, unblocked[0] ? 0 : 1, observed);
    if (!agree) {
      std::ostringstream detail;
      detail.precision(0);
      detail << std::fixed << "event " << event.number << " shown " << shown[0] << "/" << shown[1] << " at "
             << time[0] << "/" << time[1];
      decisions.back().detail = detail.str();
    }

    // the event that unblocks the link is removed too, so the link is waited on from the next trigger
    if (choice == 0) {
      state.blocked = false;
      ++blocked_dropped[link];
      remove(link, taken);
      std::ostringstream text;
      text << "fragment " << fragment << " link " << link << " unblocked by event " << event.number;
      trace.push_back(text.str());
      break;
    }
    if (all_arrived && !all_rejoin) {
      ++blocked_dropped[link];
      note_dropped(link, event, taken);
      remove(link, taken);
      continue;
    }
    break;
  }
}

void Builder::visit(size_t fragment, int link, Corners& time) {
  LinkState& state = state_[link];
  const auto& queue = events_[link];
  const ObservedFragment* observed = observation(fragment);
  const LinkSection* section = observed ? &observed->sections[link] : nullptr;
  uint32_t trigger = triggers_[trigger_].event & 0xfff;
  std::ostringstream text;
  text << "fragment " << fragment << " link " << link << ": ";

  // a link skipped since its last visit starts with a full credit
  if (state.skipped) {
    state.credit = both(registers_.wait_burst, registers_.wait_burst);
    state.skipped = false;
  }

  Corners start = time;
  Corners look = time;
  Corners wait_start = both(never, never);
  double timeout = (registers_.link_timeout + 2) * sys_ns;
  Corners later = trigger_visible(next_kept(trigger_));
  VisitRecord record;
  record.link = link;
  record.first_word = current_->size();
  record.state = state;
  record.counters = counters[link];
  record.dropped = dropped_[link].size();
  Corners end = start;
  bool block_after = false;
  bool slow_out = false;
  bool copied = false;

  auto remove_stale = [&](size_t until) {
    while (state.head < until) {
      if (queue[state.head].block) block_after = true;
      ++stale_dropped[link];
      text << "stale " << queue[state.head].number << ", ";
      note_dropped(link, queue[state.head], look);
      remove(link, look);
    }
  };

  while (true) {
    // stale heads are removed as they show, so the first other event decides the wait
    size_t next = state.head;
    while (next < queue.size() && stale((queue[next].number - trigger) & 0xfff)) ++next;

    Corners arrival = both(never, never);
    Corners shown = both(never, never);
    if (next < queue.size()) {
      shown = visible(queue[next]);
      for (int corner = 0; corner < 2; ++corner) arrival[corner] = std::max(look[corner], shown[corner]);
    }

    // the wait timer and the credit run from the first cycle the link is found empty
    Corners begin, deadline, slow;
    for (int corner = 0; corner < 2; ++corner) {
      begin[corner] = std::min(wait_start[corner], look[corner]);
      deadline[corner] = begin[corner] + timeout;
      slow[corner] = std::max(begin[corner] + state.credit[corner] * sys_ns, later[corner]);
    }

    // the earliest of arrival, timeout and slow link wins, in each corner with the link early and late
    int first[4];
    for (int variant = 0; variant < 4; ++variant) {
      int corner = variant / 2;
      double when = std::max(look[corner], shown[corner] + (variant % 2 ? timing_.guard : -timing_.guard));
      double times[3] = {when, deadline[corner], slow[corner]};
      first[variant] = 0;
      for (int k = 1; k < 3; ++k)
        if (times[k] < times[first[variant]]) first[variant] = k;
    }
    bool agree = first[0] == first[1] && first[0] == first[2] && first[0] == first[3];
    int observed_choice = -1;
    if (section) observed_choice = section->timeout ? 1 : section->slow ? 2 : 0;
    int outcome = decide(fragment, link, "wait outcome", {"arrival", "timeout", "slow"}, agree, first[0],
                         observed_choice);
    if (!agree) {
      std::ostringstream detail;
      detail.precision(0);
      detail << std::fixed << "arrival " << arrival[0] << "/" << arrival[1] << " timeout " << deadline[0] << "/"
             << deadline[1] << " slow " << slow[0] << "/" << slow[1];
      decisions.back().detail = detail.str();
    }
    if (outcome != 0) {
      wait_start = begin;
      end = outcome == 1 ? deadline : slow;

      // A stale event that shows after the timeout or slow link stays in the fifo, and the blocked read side
      // may rejoin with it. One that may show on either side is left to the blocked read side, which takes
      // from the log whether the link rejoined with it.
      size_t until = state.head;
      while (until < next) {
        Corners stale_shown = visible(queue[until]);
        int before = 0;
        for (int variant = 0; variant < 4; ++variant) {
          int corner = variant / 2;
          if (stale_shown[corner] + (variant % 2 ? timing_.guard : -timing_.guard) < end[corner]) ++before;
        }
        if (before < 4) {
          if (before > 0) state.wait_edge = until;
          break;
        }
        ++until;
      }
      remove_stale(until);
      record.errors = true;
      current_->push_back({error_word(link, outcome == 1 ? error_timeout : error_slow, 0, trigger)});
      if (outcome == 1) ++counters[link].timeout;
      else ++counters[link].slow;
      slow_out = outcome == 2;
      block(link, end);
      text << (outcome == 1 ? "timeout" : "slow link");
      break;
    }

    remove_stale(next);
    for (int corner = 0; corner < 2; ++corner)
      if (arrival[corner] > look[corner]) wait_start[corner] = begin[corner];
    const LinkEvent& event = queue[state.head];
    look = arrival;
    end = arrival;
    uint32_t distance = (event.number - trigger) & 0xfff;
    if (distance != 0) {
      // beyond when the distance exceeds the triggers left in the trigger fifo after this one
      bool beyond[4];
      for (int variant = 0; variant < 4; ++variant) {
        int corner = variant / 2;
        double when = look[corner] + (variant % 2 ? timing_.guard : -timing_.guard);
        int left = occupancy(when, corner, trigger_);
        beyond[variant] = distance > uint32_t(left);
      }
      bool beyond_agree = beyond[0] == beyond[1] && beyond[0] == beyond[2] && beyond[0] == beyond[3];
      int observed_beyond = -1;
      if (section)
        observed_beyond = std::count(section->beyond.begin(), section->beyond.end(),
                                     int(event.number & 0xff)) > 0;
      int choice = decide(fragment, link, "beyond", {"ahead", "beyond"}, beyond_agree, beyond[0],
                          observed_beyond);
      if (choice == 1) {
        current_->push_back({error_word(link, error_beyond, int(event.number & 0xff), trigger)});
        ++counters[link].beyond;
        if (event.block) block_after = true;
        text << "beyond " << event.number << ", ";
        record.errors = true;
        note_dropped(link, event, look);
        remove(link, look);
        continue;
      }
      record.errors = true;
      current_->push_back({error_word(link, error_misaligned, int(event.number & 0xff), trigger)});
      ++counters[link].misaligned;
      text << "ahead " << event.number;
      break;
    }

    record.copy_first = current_->size();
    record.copy_event = event.number;
    for (uint32_t word : event.words) current_->push_back({word});
    record.copy_end = current_->size();
    if (event.block) block_after = true;
    copied = true;
    text << "copied " << event.words.size() << " words";
    remove(link, look);
    break;
  }

  // wait credit
  for (int corner = 0; corner < 2; ++corner) {
    double waited = std::max(0.0, end[corner] - wait_start[corner]) / sys_ns;
    state.credit[corner] = slow_out ? 0.0 : std::max(0.0, state.credit[corner] - waited);
  }
  if (block_after) {
    block(link, end);
    text << ", blocked";
  }

  text.precision(0);
  text << std::fixed << " (" << start[0] << "/" << start[1] << " to " << end[0] << "/" << end[1] << ", credit "
       << state.credit[0] << "/" << state.credit[1] << ")";
  time = end;
  time[1] += (copied ? timing_.switch_cycles_max : 1.0) * sys_ns;
  trace.push_back(text.str());
  visits_.push_back(record);
}

// The link's place in the fragment, led by its code 11 word. A copy cut by a reset of its input fifo after
// cut_words words of the event ends with a truncated trailer from the builder, and the link stays unblocked.
void Builder::take_link(size_t fragment, int link, Corners& time, Corners pop, int cut_words) {
  std::vector<PredictedWord>& words = *current_;
  size_t before = words.size();
  if (!enabled(link)) drop_disabled(link, pop);
  bool visited = enabled(link) && !state_[link].blocked;
  if (visited) drop_stale_before(fragment, link, time);
  report_dropped(fragment, link, visited ? time : pop);
  if (!visited) state_[link].skipped = true;
  if (enabled(link) && state_[link].blocked)
    trace.push_back("fragment " + std::to_string(fragment) + " link " + std::to_string(link) + ": blocked");
  else if (enabled(link))
    visit(fragment, link, time);
  std::vector<PredictedWord> added(words.begin() + long(before), words.end());
  words.resize(before);
  if (cut_words >= 0 && !visits_.empty() && visits_.back().link == link &&
      visits_.back().copy_end > visits_.back().copy_first) {
    VisitRecord& record = visits_.back();
    added.resize(record.copy_first - before + size_t(cut_words));
    added.push_back({(type_trailer << 29) | (1u << 27) | ((record.copy_event & 0xfff) << 12) |
                     uint32_t((cut_words + 1) & 0xfff)});
    record.copy_end = record.copy_first + size_t(cut_words);
    if (events_[link][state_[link].head - 1].block) state_[link].blocked = record.state.blocked;
    trace.push_back("fragment " + std::to_string(fragment) + " link " + std::to_string(link) + ": copy cut after " +
                    std::to_string(cut_words) + " words");
  }
  for (auto& word : added) emit(words, word, time);
}

// A trk reset that the testbench saw may meet the visit of a link of its side. It can come after the visit,
// before the builder takes anything from the link, or inside the copy, which the log settles. Returns false when
// the visit certainly ends before the reset.
bool Builder::place_side_reset(size_t fragment, int link, Corners& time, Corners pop, size_t& next_window) {
  const Window window = windows_[next_window];
  size_t before = current_->size();
  Builder trial(*this);
  trial.current_ = &trial.fragments.back();
  Corners trial_time = time;
  trial.take_link(fragment, link, trial_time, pop, -1);
  const std::vector<PredictedWord>& whole = trial.fragments.back();
  if (whole.size() == before) return false;
  if (std::max(trial.emitted_.back()[0], trial.emitted_.back()[1]) < window.start_low) return false;

  const VisitRecord* copy = nullptr;
  if (!trial.visits_.empty() && trial.visits_.back().link == link &&
      trial.visits_.back().copy_end > trial.visits_.back().copy_first)
    copy = &trial.visits_.back();
  std::vector<std::string> choices = {"after the visit", "before the visit"};
  size_t event_words = copy ? copy->copy_end - copy->copy_first : 0;
  for (size_t words = 0; words < event_words; ++words)
    choices.push_back("in the copy after " + std::to_string(words) + " words");

  // the words that each outcome leaves at the link's place, against the log
  int observed_choice = -1;
  const ObservedFragment* observed = observation(fragment);
  if (observed) {
    auto matches = [&](const std::vector<uint32_t>& expected) {
      if (before + expected.size() > observed->words.size()) return false;
      return std::equal(expected.begin(), expected.end(), observed->words.begin() + long(before));
    };
    std::vector<uint32_t> after;
    for (size_t index = before; index < whole.size(); ++index) after.push_back(whole[index].value);
    if (matches(after)) observed_choice = 0;
    for (size_t words = 0; words < event_words && observed_choice < 0; ++words) {
      std::vector<uint32_t> cut(after.begin(), after.begin() + long(copy->copy_first - before + words));
      cut.push_back((type_trailer << 29) | (1u << 27) | ((copy->copy_event & 0xfff) << 12) |
                    uint32_t((words + 1) & 0xfff));
      if (matches(cut)) observed_choice = int(words) + 2;
    }
    if (observed_choice < 0) observed_choice = 1;
  }
  int choice = decide(fragment, link, "trk reset at the visit", choices, false, 0, observed_choice);
  std::ostringstream detail;
  detail.precision(0);
  detail << std::fixed << window.origin << " from " << window.start_low << " to " << window.end_high << ", visit "
         << time[0] << "/" << time[1] << " to " << trial.emitted_.back()[0] << "/" << trial.emitted_.back()[1];
  decisions.back().detail = detail.str();

  if (choice == 0) {
    take_link(fragment, link, time, pop, -1);
    return true;
  }
  if (choice == 1) {
    ++next_window;
    apply_window(window);
    take_link(fragment, link, time, pop, -1);
    return true;
  }

  // the read side takes the words whose time comes before the fifo closes, in either corner
  int words = choice - 2;
  int low = int(event_words), high = 0;
  for (int corner = 0; corner < 2; ++corner) {
    int early = 0, late = 0;
    for (size_t index = copy->copy_first; index < copy->copy_end; ++index) {
      if (trial.emitted_[index][corner] - copy_pipeline < window.start_low) ++early;
      if (trial.emitted_[index][corner] - copy_pipeline < window.start_high + read_side_margin) ++late;
    }
    low = std::min(low, early);
    high = std::max(high, late);
  }
  if (words < low || words > high)
    problems.push_back("the " + window.origin + " cuts the copy of link " + std::to_string(link) + " in fragment " +
                       std::to_string(fragment) + " after " + std::to_string(words) + " words, outside " +
                       std::to_string(low) + " to " + std::to_string(high));
  take_link(fragment, link, time, pop, words);
  ++next_window;
  apply_window(window);
  return true;
}

void Builder::apply_window(const Window& window) {
  std::ostringstream text;
  text.precision(0);
  text << std::fixed << window.kind << " from " << window.start_low << "/" << window.start_high << " to "
       << window.end_low << "/" << window.end_high << " (" << window.origin << ")";
  trace.push_back(text.str());
  if (window.kind == "eth") {
    eth_starts.push_back(window.sequence_start);
    record_overlap(window);
    if (!outcome_ || overlaps.back().fragments.empty()) restart_next_ = true;
    return;
  }
  bool all = window.kind == "flush" || window.kind == "sys";
  bool side = window.kind == "trk_l" || window.kind == "trk_r";
  if (!all && !side) return;
  if (window.kind == "sys") {
    record_overlap(window);
    cleared_before_ = std::max(cleared_before_, window.start_high);
  }

  // every event completed before the input fifo closed is dropped with it, without a count
  for (int link = 0; link < links; ++link) {
    if (!affects_link(window, link)) continue;
    LinkState& state = state_[link];
    const auto& queue = events_[link];
    while (state.head < queue.size() && double(queue[state.head].last_sample) * sample_ns < window.end_high)
      remove(link, both(window.start_low, window.start_high));
    if (all) {
      state.blocked = false;
      state.credit = both(registers_.wait_burst, registers_.wait_burst);
      state.skipped = true;
    }
  }
  if (all) {
    resume_[0] = std::max(resume_[0], window.end_low);
    resume_[1] = std::max(resume_[1], window.end_high);
  }
}

void Builder::flush_cut(size_t fragment, const Window& window, size_t section_end) {
  std::vector<PredictedWord>& words = fragments.back();
  auto position = [&](int corner, double time) {
    size_t index = 0;
    while (index < emitted_.size() && emitted_[index][corner] <= time) ++index;
    if (index == 1) index = 2;
    return std::min(index, section_end);
  };
  size_t low = section_end, high = 0;
  for (int corner = 0; corner < 2; ++corner)
    for (double time : {window.start_low, window.start_high}) {
      low = std::min(low, position(corner, time));
      high = std::max(high, position(corner, time));
    }
  if (low >= section_end) return;

  // the cut as the fragment of the log shows it, when timing alone does not settle it
  auto cut_length = [&](size_t index) -> size_t {
    if (index == 0) return 0;
    if (index >= section_end) return words.size();
    size_t length = index + 1;
    for (const auto& visit : visits_)
      if (visit.copy_end > visit.copy_first && index > visit.copy_first && index < visit.copy_end) ++length;
    return length;
  };
  size_t index = low;
  if (high > low) {
    std::vector<std::string> choices;
    for (size_t candidate = low; candidate <= high; ++candidate) choices.push_back("at word " + std::to_string(candidate));
    int observed_choice = -1;
    const ObservedFragment* observed = observation(fragment);
    if (observed) {
      bool same = !observed->words.empty() && observed->words[0] == words[0].value;
      for (size_t candidate = low; candidate <= high && observed_choice < 0; ++candidate)
        if ((same && cut_length(candidate) == observed->words.size()) || (!same && candidate == 0))
          observed_choice = int(candidate - low);
    }
    index = low + size_t(decide(fragment, -1, "flush cut", choices, false, 0, observed_choice));
    decisions.back().detail = "words " + std::to_string(low) + " to " + std::to_string(high);
  }
  if (index >= section_end) return;

  // visits after the cut never happened, and one cut inside its copy keeps its removal
  while (!visits_.empty() && visits_.back().first_word >= index) {
    const VisitRecord& visit = visits_.back();
    for (size_t event = visit.state.head; event < state_[visit.link].head; ++event)
      removal[visit.link][event] = both(never, never);
    state_[visit.link] = visit.state;
    counters[visit.link] = visit.counters;
    dropped_[visit.link].resize(visit.dropped);
    visits_.pop_back();
  }
  bool inside_copy = false;
  uint32_t copy_event = 0;
  size_t copy_first = 0;
  if (!visits_.empty()) {
    const VisitRecord& visit = visits_.back();
    if (visit.copy_end > visit.copy_first && index > visit.copy_first && index < visit.copy_end) {
      inside_copy = true;
      copy_event = visit.copy_event;
      copy_first = visit.copy_first;
    } else if (index < visit.copy_end || (visit.errors && visit.copy_end == 0)) {
      problems.push_back("a flush inside the visit of link " + std::to_string(visit.link) + " in fragment " +
                         std::to_string(fragment) + " is not modelled");
    }
  }
  for (int link = 0; link < links; ++link)
    while (!dropped_[link].empty() && std::min(dropped_[link].back().when[0], dropped_[link].back().when[1]) > window.start_low)
      dropped_[link].pop_back();

  words.resize(index);
  cut_ = true;
  if (index == 0) {
    trace.push_back("fragment " + std::to_string(fragment) + " discarded by the flush");
    return;
  }
  if (inside_copy)
    words.push_back({(type_trailer << 29) | (1u << 27) | ((copy_event & 0xfff) << 12) |
                     uint32_t((index - copy_first + 1) & 0xfff)});
  uint32_t count = uint32_t(words.size() + 1);
  words.push_back({0xf0000000u | (1u << 24) | (count & 0xfffff)});
  trace.push_back("fragment " + std::to_string(fragment) + " cut by the flush at word " + std::to_string(index));
  cut_ = true;
}

void Builder::run() {
  Corners free = both(0.0, 0.0);
  size_t next_window = 0;
  size_t next_setting = 0;
  size_t fragment = 0;
  pops.assign(triggers_.size(), both(never, never));
  cleared.assign(triggers_.size(), false);
  for (size_t index = 0; index < triggers_.size(); ++index) {
    if (lost_[index]) continue;

    // a trigger still queued when a sys reset started went with the trigger fifo
    if (double(triggers_[index].crossing) * timing_.machine_period < cleared_before_) {
      cleared[index] = true;
      continue;
    }
    trigger_ = index;
    const TriggerEntry& trigger = triggers_[index];

    // pop the trigger, after any flush or reset that certainly came first
    Corners shown = trigger_visible(index);
    Corners time = both(std::max(shown[0], free[0]) + timing_.pop_cycles_min * sys_ns,
                        std::max(shown[1], free[1]) + timing_.pop_cycles_max * sys_ns);
    while (next_window < windows_.size() && windows_[next_window].start_high < std::min(time[0], time[1])) {
      apply_window(windows_[next_window++]);
      for (int corner = 0; corner < 2; ++corner)
        time[corner] = std::max(time[corner], resume_[corner] + (corner ? timing_.pop_cycles_max : timing_.pop_cycles_min) * sys_ns);
    }

    // settings executed before the pop apply from this fragment, and one that may meet the pop is refused
    Corners taken = both(time[0] - timing_.pop_cycles_min * sys_ns, time[1] + enable_cycles * sys_ns);
    while (next_setting < settings_.size() && settings_[next_setting].high < taken[0])
      apply_setting(settings_[next_setting++], taken);
    for (size_t later = next_setting; later < settings_.size(); ++later)
      if (settings_[later].low <= taken[1] && !settings_[later].refused) {
        settings_[later].refused = true;
        problems.push_back("the " + settings_[later].origin + " may meet the pop of trigger " + std::to_string(index));
      }
    pops[index] = time;
    current_dropped_ = outcome_ && outcome_->dropped[index];
    const ObservedFragment* observed = observation(fragment);
    fragments.emplace_back();
    restart_before.push_back(restart_next_ || (outcome_ && outcome_->restart[index]));
    eth_resets.push_back(int(eth_starts.size()));
    kept.push_back(!current_dropped_);
    kept_datagrams.push_back(outcome_ && index < outcome_->datagrams.size() ? outcome_->datagrams[index] : 0);
    fragment_trigger.push_back(index);
    fragment_ends.push_back(time);
    fragment_counts.emplace_back(counters, counters + links);
    restart_next_ = false;

    // a fragment that may start before the builder sees the end of an eth reset may be dropped by it
    if (eth_overlap_ >= 0 && time[0] < eth_overlap_end_) overlaps[size_t(eth_overlap_)].fragments.push_back(fragment);
    emitted_.clear();
    visits_.clear();
    std::vector<PredictedWord>& words = fragments.back();
    current_ = &words;
    Corners pop = time;
    for (auto& state : state_)
      for (int corner = 0; corner < 2; ++corner)
        state.credit[corner] =
            std::min<double>(state.credit[corner] + registers_.wait_credit, registers_.wait_burst);

    // a blocked link takes part from the first trigger taken after it rejoined
    for (int link = 0; link < links; ++link)
      if (((registers_.link_enable >> link) & 1) && state_[link].blocked)
        advance_blocked(fragment, link, time, observed ? int(observed->sections[link].present) : -1);

    // The occupancy range covers both builder corners with both trigger latencies. Header 1 carries the count
    // sampled when the trigger is popped, which can be as early as the builder is ready.
    auto waiting = [&](const Corners& early, const Corners& late, int& low, int& high) {
      low = trigger_fifo_entries;
      high = 0;
      for (int builder = 0; builder < 2; ++builder)
        for (int latency = 0; latency < 2; ++latency) {
          low = std::min(low, occupancy(early[builder], latency, index));
          high = std::max(high, occupancy(late[builder], latency, index));
        }
    };
    Corners ready = both(time[0] - timing_.pop_cycles_min * sys_ns, time[1] - timing_.pop_cycles_max * sys_ns);
    int occupancy_low = 0, occupancy_high = 0;
    waiting(ready, time, occupancy_low, occupancy_high);
    if (occupancy_high >= trigger_fifo_entries)
      problems.push_back("trigger fifo may overflow before fragment " + std::to_string(fragment));

    // fragment header
    emit(words, {0xe0000000u | (trigger.event & 0xffffff)}, time);
    emit(words, {0xe1000000u | (trigger.bunch & 0xfff), 1, occupancy_low, occupancy_high}, time);

    // link data, each link's place led by its code 11 word
    for (int link = 0; link < links; ++link) {
      // A trk reset that certainly started empties the input fifos of its side before the builder looks. Without
      // the testbench's record of the reset, a copy of that side earlier in this fragment that may reach into the
      // reset is not modelled.
      while (next_window < windows_.size() && side_reset(windows_[next_window])) {
        const Window& window = windows_[next_window];
        if (window.observed >= 0 ? window.start_high + read_side_margin >= std::min(time[0], time[1])
                                 : window.end_high >= std::min(time[0], time[1]))
          break;
        ++next_window;
        if (window.observed < 0)
          for (const auto& visit : visits_)
            if (affects_link(window, visit.link) && visit.copy_end > visit.copy_first &&
                std::max(emitted_[visit.copy_end - 1][0], emitted_[visit.copy_end - 1][1]) >= window.start_low)
              problems.push_back("the " + window.origin + " may meet the copy of link " +
                                 std::to_string(visit.link) + " in fragment " + std::to_string(fragment));
        apply_window(window);
      }
      bool placed = next_window < windows_.size() && side_reset(windows_[next_window]) &&
                    windows_[next_window].observed >= 0 && affects_link(windows_[next_window], link) &&
                    enabled(link) && !state_[link].blocked &&
                    place_side_reset(fragment, link, time, pop, next_window);
      if (!placed) take_link(fragment, link, time, pop, -1);
    }
    size_t section_end = words.size();

    // summary words
    uint32_t blocked = 0;
    for (int link = 0; link < links; ++link) {
      if (!((registers_.link_enable >> link) & 1)) continue;
      if (state_[link].blocked) {
        int observed_unblocked = -1;
        if (observed) observed_unblocked = ((observed->summary[link / 8] >> (link % 8)) & 1) ? 0 : 1;
        advance_blocked(fragment, link, time, observed_unblocked);
      }
      if (state_[link].blocked) blocked |= 1u << link;
    }
    for (int group = 0; group < 4; ++group) {
      uint32_t mask = (blocked >> (group * 8)) & 0xff;
      if (mask) emit(words, {0xc0000000u | (uint32_t(group) << 26) | mask}, time);
    }

    // warning words
    for (int link = 0; link < links; ++link) {
      if (!((registers_.link_enable >> link) & 1)) continue;
      const auto& queue = events_[link];
      long written[2] = {0, 0}, started[2] = {0, 0};
      for (size_t event_index = state_[link].head; event_index < queue.size(); ++event_index) {
        const LinkEvent& event = queue[event_index];
        Corners event_shown = visible(event);
        for (int corner = 0; corner < 2; ++corner) {
          if (event_shown[corner] <= time[corner]) written[corner] += long(event.words.size());
          if (double(event.header_sample) * sample_ns <= time[corner]) started[corner] += long(event.words.size());
        }
      }
      long limit = long(registers_.almost_full);
      bool present = written[0] > limit;
      bool agree = true;
      for (int corner = 0; corner < 2; ++corner)
        agree = agree && (written[corner] > limit) == present && (started[corner] > limit) == present;

      // the levels are compared from the end of the link section on, so a level up to 34 cycles old may
      // still hold an event copied shortly before, counted in words because the slow corner stretches time
      for (const auto& visit : visits_)
        if (visit.link == link && visit.copy_end > visit.copy_first && section_end - visit.copy_end < 34)
          for (int corner = 0; corner < 2; ++corner)
            if ((written[corner] + long(visit.copy_end - visit.copy_first) > limit) != present)
              agree = false;
      int observed_choice = observed ? int((observed->almost_full >> link) & 1) : -1;
      if (decide(fragment, link, "almost full warning", {"absent", "present"}, agree, present, observed_choice))
        emit(words, {0xd1000000u | uint32_t(link)}, time);
    }
    int waiting_low = 0, waiting_high = 0;
    waiting(time, time, waiting_low, waiting_high);
    int warn = int(registers_.trigger_warn);
    int observed_choice = observed ? int(observed->trigger_warning) : -1;
    if (decide(fragment, -1, "trigger warning", {"absent", "present"}, (waiting_low > warn) == (waiting_high > warn),
               waiting_low > warn, observed_choice))
      emit(words, {0xd2000000u, 2, std::max(waiting_low, warn + 1), waiting_high}, time);

    // fragment trailer
    uint32_t count = uint32_t(words.size() + 1);
    emit(words, {0xf0000000u | (count & 0xfffff)}, time);
    fragment_ends.back() = time;
    drained_.push_back(drain_end_);
    trailer_times.push_back(std::min(time[0], time[1]));

    // a flush or reset that may have come while the fragment was built, and a cut fragment ends with the flush
    double latest = std::max(time[0], time[1]);
    cut_ = false;
    while (next_window < windows_.size() && windows_[next_window].start_low <= latest) {
      // the next trigger may still be taken before a sys reset while the fast corner is ahead of its latest start
      if (windows_[next_window].kind == "sys" && std::min(time[0], time[1]) <= windows_[next_window].start_high) break;
      const Window& window = windows_[next_window++];
      if (window.kind == "flush") {
        flush_cut(fragment, window, section_end);
      } else if (side_reset(window) && window.observed < 0) {
        for (const auto& visit : visits_)
          if (affects_link(window, visit.link) && visit.copy_end > visit.copy_first &&
              std::max(emitted_[visit.copy_end - 1][0], emitted_[visit.copy_end - 1][1]) >= window.start_low)
            problems.push_back("the " + window.origin + " may meet the copy of link " + std::to_string(visit.link) +
                               " in fragment " + std::to_string(fragment));
      }
      apply_window(window);
      if (cut_) time = both(window.start_low, window.start_high);
    }
    free = time;
    for (int corner = 0; corner < 2; ++corner) free[corner] = std::max(free[corner], resume_[corner]);

    // a fragment discarded by a flush before its header leaves nothing in the log
    if (fragments.back().empty()) {
      restart_next_ = restart_next_ || restart_before.back();
      for (auto& overlap : overlaps)
        if (!overlap.fragments.empty() && overlap.fragments.back() == fragment) overlap.fragments.pop_back();
      fragments.pop_back();
      fragment_ends.pop_back();
      restart_before.pop_back();
      eth_resets.pop_back();
      kept.pop_back();
      fragment_trigger.pop_back();
      fragment_counts.pop_back();
      drained_.pop_back();
      trailer_times.pop_back();
      continue;
    }
    if (current_dropped_) ++dropped_so_far_;
    current_dropped_ = false;
    ++fragment;
  }
  while (next_window < windows_.size()) apply_window(windows_[next_window++]);
  for (; next_setting < settings_.size(); ++next_setting)
    trace.push_back("setting " + settings_[next_setting].name + " not taken, no trigger popped after it (" +
                    settings_[next_setting].origin + ")");

  // blocked and disabled read sides go on dropping after the last trigger
  for (int link = 0; link < links; ++link) {
    if (state_[link].blocked) advance_blocked(size_t(-1), link, both(never, never), -1);
    if (!enabled(link)) drop_disabled(link, both(never, never));
  }
}

}
