#pragma once

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <map>
#include <random>
#include <string>
#include <tuple>
#include <vector>

namespace sweep {


struct Frame {
  int byte = 0;
  int flag = 0;
};

struct Delivered {
  int64_t sample = 0;
  int byte = 0;
  int flag = 0;
  bool parity_error = false;
};

struct Decision {
  int64_t centre = 0;
  int value = 0;
};

struct Point {
  int size = 0;
  int ppm = 0;
  int jitter = 0;
  int position = 0;
  int phase = 0;
  int pattern = 0;
  int byte = -1;
  int flag = 0;
  double lead = 0;
  int64_t first = 0;
  int64_t last = 0;
  std::vector<Frame> frames;
  int stepped = 0;
  std::vector<int64_t> starts;
  std::vector<int> levels;
  std::vector<int> frame_bit;
  bool decidable = true;
  bool required = false;
  int training = 0;
  uint32_t training_seed = 0;
  std::vector<double> bounds;
};

struct Sweep {
  std::vector<int> sizes, ppms, jitters, positions, phases, patterns;
  int random = 0;
};

const int pattern_table[][2] = {
  {0x00, 0}, {0xff, 1}, {0x55, 0}, {0xaa, 1}, {0x0f, 0}, {0xf0, 1}, {0x33, 0}, {0xcc, 1},
  {0x01, 1}, {0x80, 0}, {0x7f, 0}, {0xfe, 1}, {0x00, 1}, {0xff, 0}, {0x3c, 1}, {0xc3, 0},
};

// line of one point, sampled at integer instants as in the testbench
inline void build_point(Point& point, std::mt19937& random, std::vector<uint8_t>& line) {
  std::vector<int> levels;
  std::vector<int> frame_bit;
  auto add_frame = [&](int byte, int flag) {
    int parity = 1;
    for (int i = 0; i < 8; ++i) parity ^= (byte >> i) & 1;
    parity ^= flag;
    point.frames.push_back({byte, flag});
    int index = int(point.frames.size()) - 1;
    levels.push_back(0);
    frame_bit.push_back(index * 12);
    for (int i = 0; i < 8; ++i) {
      levels.push_back((byte >> i) & 1);
      frame_bit.push_back(index * 12 + 1 + i);
    }
    levels.push_back(flag);
    frame_bit.push_back(index * 12 + 9);
    levels.push_back(parity);
    frame_bit.push_back(index * 12 + 10);
    levels.push_back(1);
    frame_bit.push_back(index * 12 + 11);
  };
  for (int i = 0; i < 6; ++i) {
    levels.push_back(1);
    frame_bit.push_back(-1);
  }

  // optional training frames of random bytes ahead of the lead frame
  std::mt19937 training(point.training_seed);
  for (int i = 0; i < point.training; ++i) {
    int byte = std::uniform_int_distribution<int>(0, 255)(training);
    add_frame(byte, std::uniform_int_distribution<int>(0, 1)(training));
  }
  add_frame(0x3c, 1);
  int stepped_bit = int(levels.size()) + point.position;
  point.stepped = point.training + 1;
  if (point.byte < 0) {
    point.byte = pattern_table[point.pattern][0];
    point.flag = pattern_table[point.pattern][1];
  }
  add_frame(point.byte, point.flag);
  add_frame(0xc3, 1);
  for (int i = 0; i < 14; ++i) {
    levels.push_back(1);
    frame_bit.push_back(-1);
  }

  double period = 5.0 * (1.0 + point.ppm / 1.0e6);
  std::uniform_real_distribution<double> uniform(-1.0, 1.0);
  int start_bit = stepped_bit - point.position;
  double lead = 100.0 + 61.0 * point.training + point.lead;
  std::vector<double> bounds;
  for (size_t i = 0; i <= levels.size(); ++i) {
    double edge = lead + (int(i) - start_bit) * period + (int(i) >= stepped_bit ? point.size : 0);
    if (i > 0 && i < levels.size() && point.jitter > 0) edge += point.jitter / 100.0 * uniform(random);
    bounds.push_back(edge);
  }
  int64_t base = int64_t(line.size());
  int64_t total = int64_t(std::ceil(bounds.back()));
  size_t bit = 0;
  for (int64_t k = 0; k < total; ++k) {
    while (bit + 1 < bounds.size() && double(k) >= bounds[bit + 1]) ++bit;
    line.push_back(double(k) < bounds[0] || bit >= levels.size() ? 1 : uint8_t(levels[bit]));
  }
  point.first = base;
  point.last = int64_t(line.size());
  for (size_t i = 0; i < levels.size(); ++i) point.starts.push_back(base + int64_t(std::ceil(bounds[i])));
  point.starts.push_back(point.last);
  point.levels = levels;
  point.bounds = bounds;
  point.frame_bit = frame_bit;

  // Every step of two samples without jitter must be decoded. Otherwise a run
  // of n equal bits inside a frame counts as decidable when it spans 5 n - 2
  // to 5 n + 2 samples, and the run that ends with a stop bit needs only the
  // lower bound.
  point.required = std::abs(point.size) == 2 && point.jitter == 0 && std::abs(point.ppm) <= 10000;
  size_t i = 0;
  while (i < levels.size()) {
    size_t j = i;
    while (j + 1 < levels.size() && levels[j + 1] == levels[i] && frame_bit[j + 1] % 12 != 0) ++j;
    bool in_frame = false, ends_frame = false;
    int bits = 0;
    for (size_t b = i; b <= j; ++b)
      if (frame_bit[b] >= 0) {
        in_frame = true;
        ++bits;
        if (frame_bit[b] % 12 == 11) ends_frame = true;
      }
    if (in_frame) {
      int first = int(i);
      while (frame_bit[first] < 0) ++first;
      int last = first + bits - 1;
      int64_t length = point.starts[last + 1] - point.starts[first];
      if (length < 5 * bits - 2) point.decidable = false;
      if (!ends_frame && length > 5 * bits + 2) point.decidable = false;
    }
    i = j + 1;
  }
}

// the specification's receiver, with a switch for the earlier phase rule
struct Decoder {
  bool recentre = true;
  unsigned lock_limit = 4;
  std::vector<Decision> decisions;
  std::vector<Delivered> delivered;

  void run(const std::vector<uint8_t>& samples) {
    const int64_t count = int64_t(samples.size());
    auto sample = [&](int64_t n) -> int { return n < 0 ? 1 : samples[size_t(n)]; };
    unsigned level = 0;
    bool locked = false;
    auto lock_error = [&]() {
      level = std::min(level + 1, 15u);
      if (locked && level >= std::max(lock_limit, 1u)) locked = false;
    };
    int64_t search = 0;
    while (true) {
      int64_t edge = search;
      while (edge < count && !(sample(edge - 1) == 1 && sample(edge) == 0)) ++edge;
      if (edge >= count) return;
      int64_t centre = edge + 2;
      int index = 0;
      unsigned bits = 0, suspects = 0;
      bool wild = false;
      while (true) {
        int edges = 0, offset = 0, earliest = 3;
        for (int d = -2; d <= 2; ++d)
          if (sample(centre - 3 + d) != sample(centre - 2 + d)) {
            ++edges;
            offset = d;
            earliest = std::min(earliest, d);
          }
        // two edges three or more samples apart bound a short bit
        if (recentre && edges == 2 && offset - earliest >= 3) {
          edges = 1;
          offset = earliest;
        }
        int64_t vote = centre;
        int64_t next = centre + 5;
        if (edges == 1 && offset != 0) {
          if (recentre) {
            if (offset < 0) vote = centre + offset;
            next = centre + 5 + offset;
          } else {
            next += offset > 0 ? 1 : -1;
          }
        }
        if (vote + 2 >= count) return;
        int ones = 0;
        for (int k = -2; k <= 2; ++k) ones += sample(vote + k);
        int value = ones >= 3;
        bool suspect = ones == 2 || ones == 3;
        decisions.push_back({vote, value});
        if (edges >= 2) lock_error();
        int64_t resume = recentre ? vote + 1 : centre + 1;
        if (index == 0 && value == 1) {
          search = resume;
          break;
        }
        if (index == 0) wild = false;
        wild = wild || edges >= 2;
        bits |= unsigned(value) << index;
        if (suspect) suspects |= 1u << index;
        if (++index == 12) {
          search = resume;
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
          bool clean = !parity_error && !wild;
          if (clean) {
            level = 0;
            locked = true;
          }
          if (locked) delivered.push_back({vote + 2, int((bits >> 1) & 0xff), int((bits >> 9) & 1), parity_error});
          break;
        }
        centre = next;
      }
    }
  }
};

struct Score {
  int lost = 0;
  int doubled = 0;
  int frames_lost = 0;
};

// Each decision is given to the run of equal bits that it voted for, the run
// holding its centre or the nearer neighbour. Runs are counted from the
// stepped frame's start bit up to the run where the decoded frame ended.
inline Score score_point(const Point& point, const std::vector<Decision>& decisions, const std::vector<Delivered>& delivered) {
  Score score;
  int start_bit = 0;
  while (point.frame_bit[start_bit] != 12 * point.stepped) ++start_bit;
  int stop_bit = start_bit + 11;

  std::vector<int> run_first, run_bits;
  for (int b = start_bit; b <= stop_bit; ++b) {
    if (b == start_bit || point.levels[b] != point.levels[b - 1]) {
      run_first.push_back(b);
      run_bits.push_back(0);
    }
    ++run_bits.back();
  }
  int runs = int(run_first.size());
  auto run_start = [&](int r) { return point.starts[run_first[r]]; };
  auto run_end = [&](int r) { return point.starts[run_first[r] + run_bits[r]]; };

  auto first = std::lower_bound(decisions.begin(), decisions.end(), point.starts[start_bit] - 3,
                                [](const Decision& d, int64_t s) { return d.centre < s; });
  std::vector<int> taken_in(runs, 0);
  int taken = 0, last_run = -1;
  for (auto it = first; it != decisions.end() && taken < 12; ++it) {
    int64_t c = it->centre;
    if (c >= run_end(runs - 1) + 3) break;
    int r = 0;
    while (r < runs && c >= run_end(r)) ++r;
    if (c < run_start(0)) r = -1;
    bool same = r >= 0 && r < runs && it->value == point.levels[run_first[r]];
    if (!same) {
      int64_t to_before = r > 0 ? c - run_end(r - 1) + 1 : 1 << 30;
      int64_t to_after = r + 1 < runs ? run_start(r + 1) - c : 1 << 30;
      if (r < 0) to_after = run_start(0) - c;
      if (r < 0 && it->value != point.levels[start_bit]) to_after = 1 << 30;
      if (to_before == 1 << 30 && to_after == 1 << 30) r = r < 0 ? -1 : runs;
      else r = to_before <= to_after ? r - 1 : r + 1;
    }
    if (taken == 0 && r < 0) continue;
    if (r < 0 || r >= runs) break;
    ++taken_in[r];
    last_run = std::max(last_run, r);
    ++taken;
    if (taken == 1 && it->value == 1) taken = 0;
  }
  for (int r = 0; r < runs; ++r) {
    if (taken_in[r] > run_bits[r]) score.doubled += taken_in[r] - run_bits[r];
    if (r < last_run && taken_in[r] < run_bits[r]) score.lost += run_bits[r] - taken_in[r];
  }
  if (last_run < 0) score.lost += 12;

  // frames in order, longest common run
  std::vector<Delivered> mine;
  auto from = std::lower_bound(delivered.begin(), delivered.end(), point.first,
                               [](const Delivered& d, int64_t s) { return d.sample < s; });
  for (auto it = from; it != delivered.end() && it->sample < point.last + 40; ++it) mine.push_back(*it);
  size_t n = point.frames.size(), m = mine.size();
  std::vector<std::vector<int>> table(n + 1, std::vector<int>(m + 1, 0));
  for (size_t i = 1; i <= n; ++i)
    for (size_t j = 1; j <= m; ++j) {
      bool same = !mine[j - 1].parity_error && mine[j - 1].byte == point.frames[i - 1].byte &&
                  mine[j - 1].flag == point.frames[i - 1].flag;
      table[i][j] = std::max({table[i - 1][j], table[i][j - 1], table[i - 1][j - 1] + (same ? 1 : 0)});
    }
  score.frames_lost = int(n) - table[n][m];
  return score;
}

// Start phases are spread evenly over a sample period, 40 in the full sweep
// and 8 in the short one.
inline Sweep make_sweep(const std::string& kind) {
  Sweep sweep;
  sweep.sizes = {1, -1, 2, -2};
  sweep.ppms = {0, 1000, -1000, 5000, -5000, 10000, -10000};
  sweep.jitters = {0, 30};
  for (int i = 0; i < 12; ++i) sweep.positions.push_back(i);
  int phases = kind == "full" ? 40 : 8;
  for (int i = 0; i < phases; ++i) sweep.phases.push_back(i);
  if (kind == "full") {
    for (int i = 0; i < 16; ++i) sweep.patterns.push_back(i);
    sweep.random = 40000;
  } else {
    sweep.patterns = {0, 1, 2};
    sweep.random = 2000;
  }
  return sweep;
}

struct Row {
  int points = 0, lost = 0, doubled = 0, frames = 0, undecidable = 0, missed = 0;
};

// random points share the row key 9 (step), 0 (offset), 0 (jitter)
const int random_row = 9;

using Table = std::map<std::tuple<int, int, int>, Row>;

inline void add(Table& table, const Point& point, const Score& score) {
  Row& row = point.phase < 0 ? table[{random_row, 0, 0}] : table[{point.size, point.ppm, point.jitter}];
  ++row.points;
  row.lost += score.lost;
  row.doubled += score.doubled;
  row.frames += score.frames_lost;
  bool failed = score.lost || score.doubled || score.frames_lost;
  bool excused = !point.decidable && !point.required;
  if (excused) ++row.undecidable;
  if (failed && !excused) ++row.missed;
}

inline void print(const char* title, const Table& table) {
  std::printf("%s\n", title);
  std::printf("%5s %7s %6s %7s %5s %7s %7s %11s %6s\n", "step", "offset", "jitter", "points", "lost", "doubled",
              "frames", "undecidable", "missed");
  Row total;
  for (auto& [key, row] : table) {
    auto [size, ppm, jitter] = key;
    if (size == random_row)
      std::printf("%5s %7s %6s %7d %5d %7d %7d %11d %6d\n", "±2", "random", "0.0", row.points, row.lost, row.doubled,
                  row.frames, row.undecidable, row.missed);
    else
      std::printf("%+5d %+6.1f%% %6.1f %7d %5d %7d %7d %11d %6d\n", size, ppm / 1.0e4, jitter / 100.0, row.points,
                  row.lost, row.doubled, row.frames, row.undecidable, row.missed);
    total.points += row.points;
    total.lost += row.lost;
    total.doubled += row.doubled;
    total.frames += row.frames;
    total.undecidable += row.undecidable;
    total.missed += row.missed;
  }
  std::printf("%5s %7s %6s %7d %5d %7d %7d %11d %6d\n", "all", "", "", total.points, total.lost, total.doubled,
              total.frames, total.undecidable, total.missed);
}


// every point of a sweep, appended to line in order
inline std::vector<Point> make_points(const Sweep& sweep, std::vector<uint8_t>& line) {
  std::mt19937 random(20261221);
  std::vector<Point> points;
  for (int size : sweep.sizes)
    for (int ppm : sweep.ppms)
      for (int jitter : sweep.jitters)
        for (int position : sweep.positions)
          for (int phase : sweep.phases)
            for (int pattern : sweep.patterns) {
              Point point;
              point.size = size;
              point.ppm = ppm;
              point.jitter = jitter;
              point.position = position;
              point.phase = phase;
              point.lead = (phase + 0.5) / double(sweep.phases.size());
              point.pattern = pattern;
              build_point(point, random, line);
              points.push_back(std::move(point));
            }

  // random steps of two samples: start phase, offset within ±1 %, stepped
  // bit, byte and flag
  std::mt19937 draw(20261224);
  for (int i = 0; i < sweep.random; ++i) {
    Point point;
    point.size = std::uniform_int_distribution<int>(0, 1)(draw) ? 2 : -2;
    point.ppm = std::uniform_int_distribution<int>(-10000, 10000)(draw);
    point.position = std::uniform_int_distribution<int>(0, 11)(draw);
    point.phase = -1;
    point.lead = std::uniform_real_distribution<double>(0.0, 1.0)(draw);
    point.byte = std::uniform_int_distribution<int>(0, 255)(draw);
    point.flag = std::uniform_int_distribution<int>(0, 1)(draw);
    build_point(point, random, line);
    points.push_back(std::move(point));
  }
  return points;
}

}
