#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "checker.hpp"
#include "common.hpp"
#include "observation.hpp"
#include "stream.hpp"
#include "trigger.hpp"

namespace reference {

struct Timing {
  double link_latency_min = 100.0;
  double link_latency_max = 1000.0;
  double trigger_latency_min = 25.0;
  double trigger_latency_max = 500.0;
  double pop_cycles_min = 2.0;
  double pop_cycles_max = 24.0;
  double switch_cycles_max = 2.0;
  double drain_words_per_us = 20.0;
  double room_words = fragment_buffer_words - 32;
  double guard = 200.0;
  // period of the command stream's crossings, off 25 ns when the testbench drifts the machine clock
  double machine_period = crossing_ns;
  std::vector<std::pair<double, double>> drain_stops;
};

// corner 0 has fast triggers, a fast builder and slow links, corner 1 the opposite
struct Corners {
  double time[2] = {0.0, 0.0};
  double& operator[](int corner) { return time[corner]; }
  double operator[](int corner) const { return time[corner]; }
};

struct PredictedWord {
  uint32_t value = 0;
  int field = 0;
  int low = 0;
  int high = 0;
};

struct Decision {
  size_t fragment = 0;
  int link = -1;
  std::string kind;
  std::string choice;
  bool observed = false;
  bool resolved = false;
  std::string detail;
};

// Fragments that a sys or eth reset may meet before they have left on the wire. Those of a sys reset that left
// form a prefix of the run, and an eth reset loses a contiguous part of the run and restarts the sequence numbers
// at the first fragment after it.
struct Overlap {
  std::string kind;
  std::string origin;
  double latest_start = 0.0;
  std::vector<size_t> fragments;
  // the testbench's record of the reset, when it saw it
  int observed = -1;
};

// what the log showed of each overlap, by trigger index
struct OverlapOutcome {
  std::vector<bool> dropped;
  std::vector<bool> restart;
  // datagrams of a fragment that a sys reset cut after them, zero for a whole fragment
  std::vector<size_t> datagrams;
};

class Builder {
 public:
  Builder(const Registers& registers, const Timing& timing, const std::vector<TriggerEntry>& triggers,
          const std::vector<std::vector<LinkEvent>>& events,
          const std::vector<ObservedFragment>* observed,
          const std::vector<Window>& windows = {}, const std::vector<bool>& lost = {},
          const std::vector<Setting>& settings = {}, const OverlapOutcome* outcome = nullptr);

  void run();

  std::vector<std::vector<PredictedWord>> fragments;
  std::vector<bool> restart_before;
  // eth resets applied before each fragment, and the SEQUENCE_START of each
  std::vector<int> eth_resets;
  std::vector<uint32_t> eth_starts;
  std::vector<bool> kept;
  std::vector<size_t> kept_datagrams;
  std::vector<size_t> fragment_trigger;
  // time of each fragment trailer in both corners
  std::vector<Corners> fragment_ends;
  std::vector<Overlap> overlaps;
  std::vector<bool> cleared;
  std::vector<std::vector<Counters>> fragment_counts;
  std::vector<double> trailer_times;
  std::vector<Corners> pops;
  std::vector<std::string> trace;
  std::vector<Decision> decisions;
  Counters counters[links];
  std::vector<Corners> removal[links];
  std::vector<Corners> block_times[links];
  uint64_t stale_dropped[links] = {};
  uint64_t blocked_dropped[links] = {};
  std::vector<std::string> problems;

 private:
  struct LinkState {
    size_t head = 0;
    bool blocked = false;
    Corners blocked_at;
    Corners credit;
    bool skipped = true;
    // a stale head that may have been removed at the end of the last wait, which the log settles
    size_t wait_edge = size_t(-1);
  };

  // an event with the error flag removed without being copied, reported by a code 11 word
  struct Dropped {
    Corners when;
    int code = 0;
    uint32_t event = 0;
  };

  // state of one link before its visit, so that a flush can take the visit back
  struct VisitRecord {
    int link = 0;
    size_t first_word = 0;
    size_t copy_first = 0;
    size_t copy_end = 0;
    uint32_t copy_event = 0;
    bool errors = false;
    LinkState state;
    Counters counters;
    size_t dropped = 0;
  };

  Corners visible(const LinkEvent& event) const;
  Corners trigger_visible(size_t index) const;
  int newest_count(double time, int corner) const;
  int occupancy(double time, int corner, size_t trigger) const;
  size_t next_kept(size_t trigger) const;
  void note_dropped(int link, const LinkEvent& event, Corners when);
  void report_dropped(size_t fragment, int link, Corners pop);
  void drop_stale_before(size_t fragment, int link, Corners reach);
  void apply_window(const Window& window);
  void apply_setting(const Setting& setting, Corners pop);
  Corners disabled_drop(int link, const LinkEvent& event) const;
  void drop_disabled(int link, Corners until);
  bool enabled(int link) const { return (registers_.link_enable >> link) & 1; }
  void record_overlap(const Window& window);
  void flush_cut(size_t fragment, const Window& window, size_t section_end);
  bool newest_event(double time, int corner, uint32_t& event) const;
  int decide(size_t fragment, int link, const std::string& kind, const std::vector<std::string>& choices,
             bool certain, int certain_choice, int observed_choice);
  void advance_blocked(size_t fragment, int link, Corners time, int observed_unblocked);
  void visit(size_t fragment, int link, Corners& time);
  void take_link(size_t fragment, int link, Corners& time, Corners pop, int cut_words);
  bool place_side_reset(size_t fragment, int link, Corners& time, Corners pop, size_t& next_window);
  void block(int link, Corners time);
  void emit(std::vector<PredictedWord>& words, PredictedWord word, Corners& time);
  double room_stall(double time) const;
  void remove(int link, Corners time);
  const ObservedFragment* observation(size_t fragment) const;

  Registers registers_;
  Timing timing_;
  const std::vector<TriggerEntry>& triggers_;
  const std::vector<std::vector<LinkEvent>>& events_;
  const std::vector<ObservedFragment>* observed_;
  std::vector<Window> windows_;
  std::vector<bool> lost_;
  std::vector<Setting> settings_;
  Corners disabled_at_[links];
  std::vector<int> kept_before_;
  std::vector<int> last_kept_;
  size_t trigger_ = 0;
  std::vector<Corners> emitted_;
  std::vector<VisitRecord> visits_;
  std::vector<Dropped> dropped_[links];
  bool restart_next_ = false;
  const OverlapOutcome* outcome_ = nullptr;
  std::vector<double> drained_;
  size_t dropped_so_far_ = 0;
  bool current_dropped_ = false;
  int eth_overlap_ = -1;
  double cleared_before_ = -1.0;
  double eth_overlap_end_ = 0.0;
  bool cut_ = false;
  Corners resume_;
  LinkState state_[links];
  Corners first_pop_;
  double drain_end_ = 0.0;
  std::vector<PredictedWord>* current_ = nullptr;
};

}
