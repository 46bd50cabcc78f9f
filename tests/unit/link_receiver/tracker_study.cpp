#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <mutex>
#include <random>
#include <string>
#include <thread>
#include <tuple>
#include <vector>

#include "sweep_line.hpp"

using namespace sweep;

namespace {

using Samples = std::vector<uint8_t>;

struct Output {
  std::vector<Decision> decisions;
  std::vector<Delivered> delivered;
};

// Slack on phase bounds, far below the spacing of the sweep's phases. An
// interval narrower than this holds no phase.
const double tolerance = 1e-9;

// The specified receiver, except that a bit lasts period samples. Each edge
// recentres the bit on the middle of its own sample pair, and the boundary
// window of a bit spans one period around the predicted boundary, so a run
// of L samples is read as the count nearest to L / period. An edge three
// samples late moves the vote too, because a vote at the old centre would
// take the bit before it.
Output follow_frequency(const Samples& line, int64_t first, int64_t last, double period) {
  Output output;
  auto sample = [&](int64_t n) -> int { return n < first || n >= last ? 1 : line[size_t(n)]; };
  unsigned level = 0;
  bool locked = false;
  auto lock_error = [&]() {
    level = std::min(level + 1, 15u);
    if (locked && level >= 4) locked = false;
  };
  int64_t search = first;
  while (true) {
    int64_t edge = search;
    while (edge < last && !(sample(edge - 1) == 1 && sample(edge) == 0)) ++edge;
    if (edge >= last) return output;
    double centre = edge - 0.5 + period / 2;
    int index = 0;
    unsigned bits = 0, suspects = 0;
    bool wild = false;
    while (true) {
      double boundary = centre - period / 2;
      int64_t nominal = int64_t(std::ceil(boundary));
      int64_t low = int64_t(std::floor(boundary + 0.5 - period / 2)) + 1;
      int64_t high = int64_t(std::floor(boundary + 0.5 + period / 2));
      int edges = 0;
      int64_t offset = 0, earliest = 1 << 20;
      for (int64_t q = low; q <= high; ++q)
        if (sample(q - 1) != sample(q)) {
          ++edges;
          offset = q - nominal;
          earliest = std::min(earliest, q - nominal);
        }
      if (edges == 2 && offset - earliest >= 3) {
        edges = 1;
        offset = earliest;
      }
      int64_t vote = nominal + 2;
      double next = centre + period;
      if (edges == 1) {
        if (offset < 0 || offset > 2) vote += offset;
        next = double(nominal + offset) - 0.5 + period / 2 + period;
      }
      if (vote + 2 >= last) return output;
      int ones = 0;
      for (int k = -2; k <= 2; ++k) ones += sample(vote + k);
      int value = ones >= 3;
      bool suspect = ones == 2 || ones == 3;
      output.decisions.push_back({vote, value});
      if (edges >= 2) lock_error();
      if (index == 0 && value == 1) {
        search = vote + 1;
        break;
      }
      if (index == 0) wild = false;
      wild = wild || edges >= 2;
      bits |= unsigned(value) << index;
      if (suspect) suspects |= 1u << index;
      if (++index == 12) {
        search = vote + 1;
        if (!value) {
          lock_error();
          break;
        }
        int ones_frame = 0, suspect_count = 0, suspect_bit = 0;
        for (int b = 1; b <= 10; ++b) {
          ones_frame += (bits >> b) & 1;
          if ((suspects >> b) & 1) {
            ++suspect_count;
            suspect_bit = b;
          }
        }
        bool parity_error = false;
        if ((ones_frame & 1) == 0) {
          if (suspect_count == 1) bits ^= 1u << suspect_bit;
          else parity_error = true;
        }
        if (!parity_error && !wild) {
          level = 0;
          locked = true;
        }
        if (locked)
          output.delivered.push_back({vote + 2, int((bits >> 1) & 0xff), int((bits >> 9) & 1), parity_error});
        break;
      }
      centre = next;
    }
  }
}

struct Edge {
  int64_t sample = 0;
  int level = 0;
};

std::vector<Edge> find_edges(const Samples& line, int64_t first, int64_t last) {
  std::vector<Edge> edges;
  int previous = 1;
  for (int64_t n = first; n < last; ++n) {
    if (line[size_t(n)] != previous) edges.push_back({n, line[size_t(n)]});
    previous = line[size_t(n)];
  }
  return edges;
}

// Bit 0 starts at the first edge at phase p. Bit i starts at
// p + i * period, plus the step from the stepped edge on.
struct Hypothesis {
  double low = 0, high = 0;
  int step = 0;
  bool stepped = false;
  int64_t index = 0;
  int64_t step_index = -1;
  int node = -1;
};

struct Node {
  int parent = -1;
  int count = 0;
};

struct Reading {
  std::vector<int> counts;
  double low = 0, high = 0;
  int step = 0;
  int64_t step_index = -1;
};

struct Tracking {
  std::vector<Reading> readings;
  int lost = 0;
  bool opened = false;
  int64_t longest_open = 0;
};

// Every phase and step that agrees with every edge seen so far is kept,
// one interval of phases for each step and bit index.
Tracking track(const std::vector<Edge>& edges, double period, double jitter) {
  Tracking tracking;
  if (edges.empty()) return tracking;
  std::vector<Node> nodes;
  std::vector<int> committed;
  std::vector<Hypothesis> alive(1);
  int64_t opened_at = -1;
  alive[0].low = edges[0].sample - 1 - jitter;
  alive[0].high = edges[0].sample + jitter;
  auto history = [&](int node) {
    std::vector<int> counts;
    for (; node >= 0; node = nodes[size_t(node)].parent) counts.push_back(nodes[size_t(node)].count);
    std::reverse(counts.begin(), counts.end());
    return counts;
  };

  for (size_t e = 1; e < edges.size(); ++e) {
    double q = double(edges[e].sample);
    std::vector<Hypothesis> next;
    for (const Hypothesis& h : alive) {
      std::vector<int> steps = {h.step};
      if (!h.stepped) steps = {0, -2, -1, 1, 2};
      for (int step : steps) {
        double top = q + jitter - step, bottom = q - 1 - jitter - step;
        int64_t from = std::max<int64_t>(1, int64_t(std::ceil((bottom - h.high) / period - tolerance)) - h.index);
        int64_t to = int64_t(std::floor((top - h.low) / period + tolerance)) - h.index;
        for (int64_t n = from; n <= to; ++n) {
          double start = double(h.index + n) * period;
          double low = std::max(h.low, bottom - start), high = std::min(h.high, top - start);
          if (high - low <= tolerance) continue;
          Hypothesis child = h;
          child.low = low;
          child.high = high;
          child.step = step;
          child.stepped = h.stepped || step != 0;
          child.index = h.index + n;
          if (!h.stepped && step != 0) child.step_index = child.index;
          auto same = std::find_if(next.begin(), next.end(), [&](const Hypothesis& other) {
            return other.step == child.step && other.stepped == child.stepped && other.index == child.index;
          });
          if (same != next.end()) {
            same->low = std::min(same->low, low);
            same->high = std::max(same->high, high);
            continue;
          }
          nodes.push_back({h.node, int(n)});
          child.node = int(nodes.size()) - 1;
          next.push_back(child);
        }
      }
    }

    // no phase holds: keep the widest reading so far and start again here
    if (next.empty()) {
      ++tracking.lost;
      auto widest = std::max_element(alive.begin(), alive.end(), [](const Hypothesis& a, const Hypothesis& b) {
        return a.high - a.low < b.high - b.low;
      });
      std::vector<int> counts = history(widest->node);
      committed.insert(committed.end(), counts.begin(), counts.end());
      int count = std::max(1, int(std::lround((q - double(edges[e - 1].sample)) / period)));
      committed.push_back(count);
      nodes.clear();
      Hypothesis restart;
      restart.index = widest->index + count;
      restart.low = q - 1 - jitter - double(restart.index) * period;
      restart.high = q + jitter - double(restart.index) * period;
      next.push_back(restart);
    }
    alive = next;

    // span from the edge that leaves two bit counts to the edge that leaves one
    bool open = false;
    for (const Hypothesis& h : alive) open = open || h.index != alive[0].index;
    if (open && opened_at < 0) opened_at = edges[e].sample;
    if (!open && opened_at >= 0) {
      tracking.longest_open = std::max(tracking.longest_open, edges[e].sample - opened_at);
      opened_at = -1;
    }
    tracking.opened = tracking.opened || open;
  }

  for (const Hypothesis& h : alive) {
    Reading reading;
    reading.counts = committed;
    std::vector<int> counts = history(h.node);
    reading.counts.insert(reading.counts.end(), counts.begin(), counts.end());
    reading.low = h.low;
    reading.high = h.high;
    reading.step = h.step;
    reading.step_index = h.step_index;
    tracking.readings.push_back(reading);
  }
  return tracking;
}

struct Bit {
  int64_t centre = 0;
  int value = 0;
};

// bits of a reading, each placed inside its own run
std::vector<Bit> reading_bits(const std::vector<Edge>& edges, const std::vector<int>& counts, int64_t last,
                              double period) {
  std::vector<Bit> bits;
  for (size_t e = 0; e < edges.size(); ++e) {
    int64_t end = e + 1 < edges.size() ? edges[e + 1].sample : last;
    int count = e < counts.size() ? counts[e] : std::max(1, int(std::lround(double(end - edges[e].sample) / period)));
    int64_t length = end - edges[e].sample;
    for (int b = 0; b < count; ++b)
      bits.push_back({edges[e].sample + int64_t(std::floor((b + 0.5) * double(length) / count)), edges[e].level});
  }
  return bits;
}

struct Framed {
  Output output;
  std::vector<std::tuple<int, int, bool>> frames;
  int errors = 0;
};

// the specified deframer and lock rule on bits read from runs, none suspect
Framed deframe(const std::vector<Bit>& bits) {
  Framed framed;
  unsigned level = 0;
  bool locked = false;
  int previous = 1;
  size_t i = 0;
  while (i < bits.size()) {
    if (!(bits[i].value == 0 && previous == 1)) {
      previous = bits[i].value;
      ++i;
      continue;
    }
    if (i + 12 > bits.size()) break;
    unsigned word = 0;
    for (int b = 0; b < 12; ++b) {
      word |= unsigned(bits[i + size_t(b)].value) << b;
      framed.output.decisions.push_back({bits[i + size_t(b)].centre, bits[i + size_t(b)].value});
    }
    int64_t end = bits[i + 11].centre + 2;
    previous = bits[i + 11].value;
    i += 12;
    if (!(word >> 11 & 1)) {
      level = std::min(level + 1, 15u);
      if (locked && level >= 4) locked = false;
      ++framed.errors;
      framed.frames.push_back({-1, 0, true});
      continue;
    }
    int ones = 0;
    for (int b = 1; b <= 10; ++b) ones += (word >> b) & 1;
    bool parity_error = (ones & 1) == 0;
    if (parity_error) ++framed.errors;
    else {
      level = 0;
      locked = true;
    }
    framed.frames.push_back({int(word >> 1 & 0xff), int(word >> 9 & 1), parity_error});
    if (locked) framed.output.delivered.push_back({end, int(word >> 1 & 0xff), int(word >> 9 & 1), parity_error});
  }
  return framed;
}

// samples of a reading taken as a line of its own, from the middle of its phases
bool reproduces(const Reading& reading, const std::vector<Edge>& edges, const Samples& line, int64_t first,
                int64_t last, double period) {
  double phase = (reading.low + reading.high) / 2;
  std::vector<double> starts;
  std::vector<int> levels;
  int64_t index = 0;
  for (size_t e = 0; e < edges.size() && e < reading.counts.size(); ++e)
    for (int b = 0; b < reading.counts[e]; ++b, ++index) {
      int step = reading.step_index >= 0 && index >= reading.step_index ? reading.step : 0;
      starts.push_back(phase + double(index) * period + step);
      levels.push_back(edges[e].level);
    }
  int step = reading.step_index >= 0 && index >= reading.step_index ? reading.step : 0;
  starts.push_back(phase + double(index) * period + step);
  levels.push_back(1);
  size_t bit = 0;
  for (int64_t k = first; k < last; ++k) {
    int value = 1;
    if (double(k) >= starts[0]) {
      while (bit + 1 < starts.size() && double(k) >= starts[bit + 1]) ++bit;
      value = levels[bit];
    }
    if (value != line[size_t(k)]) return false;
  }
  return true;
}

struct Row {
  int points = 0, failing = 0, lost = 0, doubled = 0, frames = 0;
  int undecided = 0, wrong = 0, open = 0, settled = 0, track_lost = 0;
  int confirmed = 0, predicted = 0;
  double margin = 1e9, width = 0;
  int smallest_ppm = 1 << 30, largest_ppm = -1;
  int64_t longest_open = 0;
  int widths = 0;
  std::map<std::string, int> reasons;
  std::map<std::string, std::vector<std::string>> examples;

  void merge(const Row& other) {
    points += other.points;
    failing += other.failing;
    lost += other.lost;
    doubled += other.doubled;
    frames += other.frames;
    undecided += other.undecided;
    wrong += other.wrong;
    open += other.open;
    settled += other.settled;
    track_lost += other.track_lost;
    confirmed += other.confirmed;
    predicted += other.predicted;
    smallest_ppm = std::min(smallest_ppm, other.smallest_ppm);
    longest_open = std::max(longest_open, other.longest_open);
    largest_ppm = std::max(largest_ppm, other.largest_ppm);
    margin = std::min(margin, other.margin);
    width += other.width;
    widths += other.widths;
    for (auto& [reason, count] : other.reasons) reasons[reason] += count;
    for (auto& [reason, list] : other.examples)
      for (auto& example : list)
        if (examples[reason].size() < 4) examples[reason].push_back(example);
  }
};

using Key = std::tuple<int, int, int>;
const int decoders = 4;
using Tables = std::map<Key, Row>[decoders];

Key row_key(const Point& point) {
  return point.phase < 0 ? Key{random_row, 0, 0} : Key{point.size, point.ppm, point.jitter};
}

// the stepped frame's runs: first bit, bit count
std::vector<std::pair<int, int>> stepped_runs(const Point& point) {
  int start_bit = 0;
  while (point.frame_bit[size_t(start_bit)] != 12 * point.stepped) ++start_bit;
  std::vector<std::pair<int, int>> runs;
  for (int b = start_bit; b < start_bit + 12; ++b) {
    if (b == start_bit || point.levels[size_t(b)] != point.levels[size_t(b - 1)]) runs.push_back({b, 0});
    ++runs.back().second;
  }
  return runs;
}

struct Study {
  const Samples& line;
  Tables tables;
  std::vector<std::string> examples;
  int errors = 0;
};

// Phases that agree with the edges before the step and after it, taking the
// true bit indices, and how far the true phase lies from the phases at which
// the run holding the step reads one bit more or less.
struct Margin {
  bool valid = false;
  double margin = 0, width = 0;
  bool ambiguous = false;
  bool consistent = true;
};

Margin phase_margin(const Point& point, double period) {
  Margin result;
  if (point.jitter != 0 || point.size == 0) return result;
  int origin = 0;
  while (point.levels[size_t(origin)] == 1) ++origin;
  int stepped_bit = 0;
  while (point.frame_bit[size_t(stepped_bit)] != 12 * point.stepped) ++stepped_bit;
  stepped_bit += point.position;
  double truth = double(point.first) + point.bounds[size_t(origin)];
  double pre_low = -1e18, pre_high = 1e18, post_low = -1e18, post_high = 1e18;
  for (size_t i = size_t(origin); i < point.levels.size(); ++i) {
    if (point.levels[i] == point.levels[i - 1]) continue;
    double q = double(point.starts[i]);
    double offset = double(int64_t(i) - origin) * period;
    if (int(i) < stepped_bit) {
      pre_low = std::max(pre_low, q - 1 - offset);
      pre_high = std::min(pre_high, q - offset);
    } else {
      post_low = std::max(post_low, q - 1 - offset - point.size);
      post_high = std::min(post_high, q - offset - point.size);
    }
  }
  result.valid = true;
  result.width = pre_high - pre_low;
  result.consistent = truth > pre_low && truth <= pre_high + tolerance && truth > post_low && truth <= post_high + tolerance;
  result.margin = 1e9;
  for (int more : {-1, 1})
    for (int step = -2; step <= 2; ++step) {
      double shift = point.size - step - more * period;
      double low = post_low + shift, high = post_high + shift;
      double distance = truth <= low ? low - truth : truth > high ? truth - high : 0;
      result.margin = std::min(result.margin, distance);
      if (std::min(high, pre_high) - std::max(low, pre_low) > tolerance) result.ambiguous = true;
    }
  return result;
}

bool failed(const Score& score) { return score.lost || score.doubled || score.frames_lost; }

void note(Row& row, const std::string& reason, const Point& point) {
  ++row.reasons[reason];
  auto& list = row.examples[reason];
  if (list.size() >= 4) return;
  char text[160];
  std::snprintf(text, sizeof text, "step %+d ppm %d bit %d lead %.4f byte %02x flag %d", point.size, point.ppm,
                point.position, point.lead, point.byte, point.flag);
  list.push_back(text);
}

void count(Row& row, const Point& point, const Score& score) {
  ++row.points;
  row.lost += score.lost;
  row.doubled += score.doubled;
  row.frames += score.frames_lost;
  if (failed(score) && (point.decidable || point.required)) ++row.failing;
}

Output offset(Output output, int64_t by) {
  for (auto& d : output.decisions) d.centre += by;
  for (auto& d : output.delivered) d.sample += by;
  return output;
}

void study_point(Study& study, const Point& point) {
  auto& tables = study.tables;
  const Samples& line = study.line;
  double period = 5.0 * (1.0 + point.ppm / 1.0e6);
  Key key = row_key(point);

  // the specified receiver, for a check against the sweep
  Samples segment(line.begin() + point.first, line.begin() + point.last);
  Decoder specified;
  specified.run(segment);
  Output spec = offset({specified.decisions, specified.delivered}, point.first);
  count(tables[0][key], point, score_point(point, spec.decisions, spec.delivered));

  // the stepped frame's runs by length
  auto runs = stepped_runs(point);
  bool short_bit = false, misread = false;
  // the lead frame's stop bit holds a step of the stepped frame's start edge
  auto checked = runs;
  checked.insert(checked.begin(), {runs[0].first - 1, 1});
  for (auto [bit, bits] : checked) {
    int64_t length = point.starts[size_t(bit + bits)] - point.starts[size_t(bit)];
    if (length < 3) short_bit = true;
    if (bit + bits < int(point.levels.size()) && std::lround(double(length) / period) != bits &&
        point.levels[size_t(bit + bits - 1)] != point.levels[size_t(bit + bits)])
      misread = true;
  }

  // level of the run that holds the step
  int moved = runs[0].first + point.position;
  while (moved + 1 < int(point.levels.size()) && point.levels[size_t(moved)] == point.levels[size_t(moved - 1)]) ++moved;
  int held_level = point.levels[size_t(moved - 1)];

  // frequency following
  Output followed = follow_frequency(line, point.first, point.last, period);
  Score score = score_point(point, followed.decisions, followed.delivered);
  Row& row1 = tables[1][key];
  count(row1, point, score);
  if (failed(score) && point.required)
    note(row1,
         short_bit ? "a bit of fewer than three samples"
         : misread ? "a run nearer in length to another count"
                   : "other",
         point);

  // frequency and phase following
  std::vector<Edge> edges = find_edges(line, point.first, point.last);
  Tracking tracking = track(edges, period, point.jitter / 100.0);
  std::vector<int> truth;
  {
    std::vector<int> changes;
    for (size_t i = 1; i < point.levels.size(); ++i)
      if (point.levels[i] != point.levels[i - 1]) changes.push_back(int(i));
    for (size_t i = 0; i + 1 < changes.size(); ++i) truth.push_back(changes[i + 1] - changes[i]);
  }
  std::vector<Framed> framed;
  bool truth_kept = false;
  for (const Reading& reading : tracking.readings) {
    framed.push_back(deframe(reading_bits(edges, reading.counts, point.last, period)));
    truth_kept = truth_kept || reading.counts == truth;
  }
  auto distinct = [&](const std::vector<size_t>& chosen) {
    for (size_t i : chosen)
      if (framed[i].frames != framed[chosen[0]].frames) return true;
    return false;
  };
  // where readings differ, the one nearest by length, then the widest
  auto error = [&](size_t i) {
    double sum = 0;
    const std::vector<int>& counts = tracking.readings[i].counts;
    for (size_t e = 0; e + 1 < edges.size() && e < counts.size(); ++e)
      sum += std::abs(double(edges[e + 1].sample - edges[e].sample) - counts[e] * period);
    return sum;
  };
  auto widest = [&](const std::vector<size_t>& chosen) {
    size_t best = chosen[0];
    for (size_t i : chosen) {
      double a = error(i), b = error(best);
      if (a < b - tolerance || (a < b + tolerance && tracking.readings[i].high - tracking.readings[i].low >
                                                         tracking.readings[best].high - tracking.readings[best].low))
        best = i;
    }
    return best;
  };
  std::vector<size_t> all, valid;
  for (size_t i = 0; i < framed.size(); ++i) {
    all.push_back(i);
    if (framed[i].errors == 0) valid.push_back(i);
  }
  if (valid.empty()) valid = all;

  Margin margin = phase_margin(point, period);
  if (margin.valid && !margin.consistent) {
    ++study.errors;
    if (study.examples.size() < 10) study.examples.push_back("true phase outside its own bounds at point ppm " +
                                                             std::to_string(point.ppm));
  }
  if (!truth_kept) {
    ++study.errors;
    if (study.examples.size() < 10)
      study.examples.push_back("tracker dropped the true reading at ppm " + std::to_string(point.ppm) + " step " +
                               std::to_string(point.size) + " bit " + std::to_string(point.position));
  }

  for (int decoder : {2, 3}) {
    const std::vector<size_t>& chosen = decoder == 2 ? all : valid;
    Row& row = tables[decoder][key];
    if (chosen.empty()) {
      count(row, point, Score{0, 0, int(point.frames.size())});
      ++row.track_lost;
      continue;
    }
    size_t pick = widest(chosen);
    Output output = framed[pick].output;
    score = score_point(point, output.decisions, output.delivered);
    count(row, point, score);
    bool undecided = distinct(chosen);
    if (undecided) ++row.undecided;
    if (!undecided && failed(score)) ++row.wrong;
    if (tracking.opened) ++row.open;
    if (tracking.opened && !undecided) ++row.settled;
    if (point.required) row.longest_open = std::max(row.longest_open, tracking.longest_open);
    if (tracking.lost) ++row.track_lost;
    if (margin.valid && point.required) {
      row.margin = std::min(row.margin, margin.margin);
      row.width += margin.width;
      ++row.widths;
      if (margin.ambiguous) ++row.predicted;
    }
    if (failed(score) && point.required) {
      std::string reason = !truth_kept ? "true reading dropped"
                           : undecided ? "two readings agree with every sample"
                                       : "decided wrongly";
      if (undecided) {
        reason += point.size > 0 ? ", late step" : ", early step";
        reason += point.ppm > 0 ? ", f > 0" : ", f < 0";
        reason += held_level ? ", run of ones" : ", run of zeros";
        reason += point.levels[size_t(runs[0].first + 10)] ? ", parity bit 1" : ", parity bit 0";
      }
      note(row, reason, point);
    }

    // how the readings left differ from the true one in length
    if (undecided && point.required) {
      size_t true_reading = 0;
      int true_bits = 0;
      for (int count : truth) true_bits += count;
      for (size_t i : chosen)
        if (tracking.readings[i].counts == truth) true_reading = i;
      for (size_t i : chosen) {
        int bits = 0;
        for (size_t e = 0; e < truth.size() && e < tracking.readings[i].counts.size(); ++e)
          bits += tracking.readings[i].counts[e];
        if (i == true_reading) continue;
        char text[120];
        std::snprintf(text, sizeof text, "undecided: another reading %+d bits, %zu frames against %zu, %s step, %s, parity bit %d",
                      bits - true_bits, framed[i].frames.size(), framed[true_reading].frames.size(),
                      point.size > 0 ? "late" : "early", held_level ? "run of ones" : "run of zeros",
                      point.levels[size_t(runs[0].first + 10)]);
        note(row, text, point);
      }
      row.smallest_ppm = std::min(row.smallest_ppm, std::abs(point.ppm));
      row.largest_ppm = std::max(row.largest_ppm, std::abs(point.ppm));
    }

    // every other reading left must give the same samples as a line of its own
    if (undecided && decoder == 3 && point.jitter == 0) {
      bool all_same = true;
      for (size_t i : chosen)
        all_same = all_same && reproduces(tracking.readings[i], edges, line, point.first, point.last, period);
      if (all_same) ++row.confirmed;
      else {
        ++study.errors;
        if (study.examples.size() < 10)
          study.examples.push_back("a reading left open does not give the point's samples at ppm " +
                                   std::to_string(point.ppm));
      }
    }
  }
}

void print_rows(const char* title, const std::map<Key, Row>& table, bool tracker) {
  std::printf("%s\n", title);
  if (tracker)
    std::printf("%5s %7s %6s %7s %7s %5s %7s %6s %9s %6s %5s %7s %6s %9s %8s %9s %9s\n", "step", "offset", "jitter",
                "points", "failing", "lost", "doubled", "frames", "undecided", "wrong", "open", "settled",
                "track", "confirmed", "predict", "margin", "width");
  else
    std::printf("%5s %7s %6s %7s %7s %5s %7s %6s\n", "step", "offset", "jitter", "points", "failing", "lost",
                "doubled", "frames");
  Row total;
  auto line = [&](const char* step, const char* ppm, const char* jitter, const Row& row) {
    char margin[16] = "-", width[16] = "-";
    if (row.widths) {
      std::snprintf(margin, sizeof margin, "%.5f", row.margin);
      std::snprintf(width, sizeof width, "%.5f", row.width / row.widths);
    }
    if (tracker)
      std::printf("%5s %7s %6s %7d %7d %5d %7d %6d %9d %6d %5d %7d %6d %9d %8d %9s %9s\n", step, ppm, jitter,
                  row.points, row.failing, row.lost, row.doubled, row.frames, row.undecided, row.wrong, row.open,
                  row.settled, row.track_lost, row.confirmed, row.predicted, margin, width);
    else
      std::printf("%5s %7s %6s %7d %7d %5d %7d %6d\n", step, ppm, jitter, row.points, row.failing, row.lost,
                  row.doubled, row.frames);
  };
  for (auto& [key, row] : table) {
    auto [size, ppm, jitter] = key;
    char step[16], offset[16], spread[16];
    if (size == random_row) {
      std::snprintf(step, sizeof step, "±2");
      std::snprintf(offset, sizeof offset, "random");
    } else {
      std::snprintf(step, sizeof step, "%+d", size);
      std::snprintf(offset, sizeof offset, "%+.1f%%", ppm / 1.0e4);
    }
    std::snprintf(spread, sizeof spread, "%.1f", jitter / 100.0);
    line(step, offset, spread, row);
    total.merge(row);
  }
  line("all", "", "", total);
  for (auto& [reason, number] : total.reasons) {
    std::printf("  reason: %d required points, %s\n", number, reason.c_str());
    for (auto& example : total.examples[reason]) std::printf("    %s\n", example.c_str());
  }
  if (tracker) std::printf("  required points: longest span with two bit counts that later edges settled, %lld samples\n", (long long)total.longest_open);
  if (total.largest_ppm >= 0)
    std::printf("  undecided required points have |f| from %d to %d ppm\n", total.smallest_ppm, total.largest_ppm);
}

// every reading the tracker leaves for one point, phases from the sample
// instant before the true phase
void show(const Samples& line, const Point& point) {
  double period = 5.0 * (1.0 + point.ppm / 1.0e6);
  int origin = 0;
  while (point.levels[size_t(origin)] == 1) ++origin;
  double truth = double(point.first) + point.bounds[size_t(origin)];
  double base = std::floor(truth);
  std::printf("step %+d ppm %d bit %d byte %02x flag %d, true phase %.4f\n", point.size, point.ppm, point.position,
              point.byte, point.flag, truth - base);
  std::vector<Edge> edges = find_edges(line, point.first, point.last);
  Tracking tracking = track(edges, period, point.jitter / 100.0);
  for (const Reading& reading : tracking.readings) {
    Framed framed = deframe(reading_bits(edges, reading.counts, point.last, period));
    std::printf("reading: phase %.3f..%.3f step %+d at bit %lld, counts", reading.low - base, reading.high - base,
                reading.step, (long long)reading.step_index);
    for (int count : reading.counts) std::printf(" %d", count);
    std::printf("; frames");
    for (auto& [byte, flag, error] : framed.frames) std::printf(" %02x/%d%s", byte, flag, error ? " (error)" : "");
    std::printf("; same samples %d\n", reproduces(reading, edges, line, point.first, point.last, period) ? 1 : 0);
  }
}

void usage() {
  std::fprintf(stderr, "usage: tracker_study short|full [--training FRAMES] [--threads N] [--show POINT]\n");
  std::exit(2);
}

}

int main(int argc, char** argv) {
  if (argc < 2) usage();
  std::string kind = argv[1];
  if (kind != "short" && kind != "full") usage();
  int training = 0, threads = 4;
  long shown = -1;
  for (int i = 2; i < argc; i += 2) {
    std::string option = argv[i];
    if (i + 1 >= argc) usage();
    if (option == "--training") training = std::atoi(argv[i + 1]);
    else if (option == "--threads") threads = std::max(1, std::atoi(argv[i + 1]));
    else if (option == "--show") shown = std::atol(argv[i + 1]);
    else usage();
  }

  Sweep sweep = make_sweep(kind);
  Samples line(200, 1);
  std::vector<Point> points = make_points(sweep, line);
  if (shown >= 0) {
    if (size_t(shown) >= points.size()) usage();
    show(line, points[size_t(shown)]);
    return 0;
  }

  // Training frames lengthen every line, so each required point is built
  // again on a line of its own and the others are dropped.
  std::vector<Samples> lines;
  if (training > 0) {
    std::vector<Point> required;
    for (size_t index = 0; index < points.size(); ++index) {
      const Point& old = points[index];
      if (!old.required) continue;
      Point point;
      point.size = old.size;
      point.ppm = old.ppm;
      point.jitter = old.jitter;
      point.position = old.position;
      point.phase = old.phase;
      point.lead = old.lead;
      point.pattern = old.pattern;
      point.byte = old.byte;
      point.flag = old.flag;
      point.training = training;
      point.training_seed = uint32_t(index);
      required.push_back(point);
    }
    points = std::move(required);
    line.clear();
    line.shrink_to_fit();
  }

  std::mutex lock;
  Tables tables;
  std::vector<std::string> examples;
  int errors = 0;
  std::vector<std::thread> workers;
  for (int t = 0; t < threads; ++t)
    workers.emplace_back([&, t]() {
      Samples own;
      Study study{training > 0 ? own : line, {}, {}, 0};
      for (size_t index = size_t(t); index < points.size(); index += size_t(threads)) {
        if (training > 0) {
          Point point = points[index];
          std::mt19937 unused(0);
          own.clear();
          build_point(point, unused, own);
          study_point(study, point);
        } else {
          study_point(study, points[index]);
        }
      }
      std::lock_guard<std::mutex> guard(lock);
      for (int d = 0; d < decoders; ++d)
        for (auto& [key, row] : study.tables[d]) tables[d][key].merge(row);
      examples.insert(examples.end(), study.examples.begin(), study.examples.end());
      errors += study.errors;
    });
  for (auto& worker : workers) worker.join();

  std::printf("%zu points, training frames %d\n", points.size(), training);
  print_rows("specified receiver, decoded point by point", tables[0], false);
  print_rows("1: frequency following", tables[1], false);
  print_rows("2: frequency and phase following", tables[2], true);
  print_rows("3: frequency and phase following with frame settling", tables[3], true);
  for (auto& example : examples) std::printf("error: %s\n", example.c_str());
  if (errors) {
    std::printf("error: %d points broke a consistency check\n", errors);
    return 1;
  }
  return 0;
}
