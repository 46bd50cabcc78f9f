#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <set>
#include <string>
#include <vector>

#include "receiver.hpp"

#include "sweep_line.hpp"

using namespace sweep;

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: phase_sweep short|full [--write DIR] [--score DIR] [--misses FILE] [--show POINT]\n"
               "POINT is the number that starts a line of the misses file\n");
  std::exit(2);
}

}

int main(int argc, char** argv) {
  if (argc < 2) usage();
  std::string kind = argv[1];
  if (kind != "short" && kind != "full") usage();
  std::string write_dir, score_dir, misses_file, show;
  std::string known_file;
  for (int i = 2; i < argc; ++i) {
    std::string option = argv[i];
    if (i + 1 >= argc) usage();
    if (option == "--write") write_dir = argv[++i];
    else if (option == "--score") score_dir = argv[++i];
    else if (option == "--misses") misses_file = argv[++i];
    else if (option == "--known") known_file = argv[++i];
    else if (option == "--show") show = argv[++i];
    else usage();
  }

  Sweep sweep = make_sweep(kind);
  std::vector<uint8_t> line(200, 1);
  std::vector<Point> points = make_points(sweep, line);
  line.resize(line.size() + 64 - line.size() % 32, 1);

  // the reference model's receiver
  reference::Receiver model(4);
  model.run(line);
  std::vector<Decision> model_decisions;
  for (int64_t centre : model.bit_centres) {
    int ones = 0;
    for (int k = -2; k <= 2; ++k) ones += centre + k < 0 ? 1 : line[size_t(centre + k)];
    model_decisions.push_back({centre, ones >= 3});
  }
  std::vector<Delivered> model_delivered;
  for (auto& output : model.outputs)
    if (output.kind == reference::ReceiverOutput::frame)
      model_delivered.push_back({output.sample, output.byte, output.flag, output.parity_error});

  // this program's decoder, earlier rule and specified rule
  Decoder earlier;
  earlier.recentre = false;
  earlier.run(line);
  Decoder specified;
  specified.run(line);

  // The model must follow one of the two rules exactly, decision by decision.
  auto same_decisions = [&](const Decoder& decoder) {
    if (decoder.decisions.size() != model_decisions.size() || decoder.delivered.size() != model_delivered.size())
      return false;
    for (size_t i = 0; i < model_decisions.size(); ++i)
      if (decoder.decisions[i].centre != model_decisions[i].centre ||
          decoder.decisions[i].value != model_decisions[i].value)
        return false;
    return true;
  };
  const char* model_rule = same_decisions(specified) ? "the specified rule"
                           : same_decisions(earlier) ? "the earlier rule"
                                                     : nullptr;
  int disagreements = model_rule ? 0 : 1;
  std::printf("%zu points, %zu samples; the reference model follows %s\n", points.size(), line.size(),
              model_rule ? model_rule : "NEITHER rule");

  Table model_table, specified_table, rtl_table;
  std::vector<std::string> misses;
  std::vector<bool> missed_point(points.size(), false);
  for (size_t index = 0; index < points.size(); ++index) {
    const Point& point = points[index];
    add(model_table, point, score_point(point, model_decisions, model_delivered));
    Score score = score_point(point, specified.decisions, specified.delivered);
    add(specified_table, point, score);
    missed_point[index] = (score.lost || score.doubled || score.frames_lost) && (point.decidable || point.required);
    if (score.lost || score.doubled || score.frames_lost) {
      std::ostringstream text;
      text << index << " step " << point.size << " ppm " << point.ppm << " jitter " << point.jitter << " bit "
           << point.position << " lead " << point.lead << " byte " << point.byte << " flag " << point.flag
           << " lost " << score.lost << " doubled " << score.doubled << " frames " << score.frames_lost
           << (point.required ? " required" : point.decidable ? " decidable" : " undecidable");
      misses.push_back(text.str());
    }
  }
  for (size_t index = 0; index < points.size(); ++index) {
    const Point& point = points[index];
    if (show != std::to_string(index)) continue;
    for (int64_t k = point.first; k < point.last; ++k) {
      auto bit = std::upper_bound(point.starts.begin(), point.starts.end(), k) - point.starts.begin() - 1;
      std::string marks;
      for (auto& d : model_decisions) if (d.centre == k) marks += " model";
      for (auto& d : specified.decisions) if (d.centre == k) marks += " specified";
      std::printf("%lld %d bit %ld frame_bit %d%s\n", (long long)(k - point.first), line[k], long(bit),
                  point.frame_bit[bit], marks.c_str());
    }
  }
  print("reference model", model_table);
  print("specified rule, this program", specified_table);

  int failed = disagreements;
  if (!misses_file.empty()) {
    std::ofstream out(misses_file);
    for (auto& miss : misses) out << miss << "\n";
  }

  if (!write_dir.empty()) {
    std::ofstream out(write_dir + "/sweep.samples");
    for (size_t k = 0; k < line.size(); k += 32) {
      uint32_t word = 0;
      for (int b = 0; b < 32; ++b) word |= uint32_t(line[k + b]) << b;
      char text[16];
      std::snprintf(text, sizeof text, "%08x\n", word);
      out << text;
    }
    std::ofstream words(write_dir + "/sweep.words");
    words << line.size() / 32 << "\n";
  }

  // The testbench writes its golden decisions and the frames the receiver
  // delivered, each with its stream sample and the offset of the stream.
  if (!score_dir.empty()) {
    std::ifstream in(score_dir + "/sweep.dump");
    if (!in) {
      std::fprintf(stderr, "error: no %s/sweep.dump\n", score_dir.c_str());
      return 1;
    }
    std::vector<Decision> bench_decisions;
    std::vector<Delivered> bench_delivered;
    std::string kind_text;
    int64_t offset = 0;
    bool ended = false;
    int mismatches = -1;
    while (in >> kind_text) {
      if (kind_text == "offset") in >> offset;
      else if (kind_text == "d") {
        Decision d;
        in >> d.centre >> d.value;
        d.centre += offset;
        bench_decisions.push_back(d);
      } else if (kind_text == "f") {
        Delivered d;
        int parity;
        in >> d.sample >> std::hex >> d.byte >> std::dec >> d.flag >> parity;
        d.sample += offset;
        d.parity_error = parity != 0;
        bench_delivered.push_back(d);
      } else if (kind_text == "end") {
        in >> mismatches;
        ended = true;
      } else {
        std::fprintf(stderr, "error: unparsed dump line starting with %s\n", kind_text.c_str());
        return 1;
      }
    }
    if (!ended) {
      std::fprintf(stderr, "error: dump has no end line\n");
      return 1;
    }
    std::vector<Decision> specified_decisions = specified.decisions;
    auto early = [&](const Decision& d) { return d.centre + 2 < int64_t(line.size()) - 64; };
    specified_decisions.erase(std::remove_if(specified_decisions.begin(), specified_decisions.end(),
                                             [&](const Decision& d) { return !early(d); }),
                              specified_decisions.end());
    bench_decisions.erase(std::remove_if(bench_decisions.begin(), bench_decisions.end(),
                                         [&](const Decision& d) { return !early(d); }),
                          bench_decisions.end());
    bool same = specified_decisions.size() == bench_decisions.size();
    for (size_t i = 0; same && i < bench_decisions.size(); ++i)
      same = bench_decisions[i].centre == specified_decisions[i].centre &&
             bench_decisions[i].value == specified_decisions[i].value;
    std::printf("testbench: %d mismatching words between receiver and golden decoder; golden decisions %s this program's\n",
                mismatches, same ? "equal" : "DIFFER from");
    for (auto& point : points) add(rtl_table, point, score_point(point, bench_decisions, bench_delivered));
    print("receiver RTL, unit testbench", rtl_table);
    if (mismatches != 0 || !same) failed = 1;
    for (auto& [key, row] : rtl_table) {
      const Row& other = specified_table[key];
      if (row.lost != other.lost || row.doubled != other.doubled || row.frames != other.frames) {
        std::printf("error: receiver and specified rule differ at step %d offset %d jitter %d\n", std::get<0>(key),
                    std::get<1>(key), std::get<2>(key));
        failed = 1;
      }
    }
  }

  // writing the line only needs the model to follow a rule
  if (score_dir.empty() && !write_dir.empty()) return disagreements ? 1 : 0;

  int missed = 0;
  for (auto& [key, row] : specified_table) missed += row.missed;
  std::printf("%d required or decidable points fail under the specified rule\n", missed);

  // a listed miss passes only while exactly the listed points fail
  if (!known_file.empty()) {
    std::ifstream known(known_file);
    if (!known) {
      std::printf("error: cannot read %s\n", known_file.c_str());
      return 1;
    }
    std::set<size_t> listed, failing;
    std::string text;
    while (std::getline(known, text)) {
      if (text.empty() || text[0] == '#') continue;
      listed.insert(std::stoul(text));
    }
    for (size_t index = 0; index < points.size(); ++index)
      if (missed_point[index]) failing.insert(index);
    int unlisted = 0, passing = 0;
    for (size_t index : failing)
      if (!listed.count(index)) {
        std::printf("error: point %zu fails and is not listed in %s\n", index, known_file.c_str());
        ++unlisted;
      }
    for (size_t index : listed)
      if (!failing.count(index)) {
        std::printf("error: listed point %zu no longer fails\n", index);
        ++passing;
      }
    if (unlisted || passing) return 1;
    std::printf("every failing point is one of the %zu listed in %s\n", listed.size(), known_file.c_str());
    return failed ? 1 : 0;
  }
  if (missed) failed = 1;
  return failed ? 1 : 0;
}
