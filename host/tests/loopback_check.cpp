#include <cstdint>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "daq/host.hpp"
#include "replay.hpp"

// Compares a run file with the fragments that the replay sender sent: the model's fragments in turn, numbered
// from the sender's start, each exactly once and in order.
int main(int argc, char** argv) {
  if (argc != 4) {
    std::fprintf(stderr, "usage: loopback_check DATAGRAMS SUMMARY RUN_FILE\n");
    return 2;
  }
  std::string error;
  std::vector<replay::Fragment> model = replay::load(argv[1], error);
  if (model.empty()) {
    std::fprintf(stderr, "loopback_check: %s\n", error.c_str());
    return 2;
  }
  std::vector<std::vector<std::uint8_t>> expected_bytes;
  for (const auto& fragment : model) expected_bytes.push_back(replay::bytes_of(fragment));

  std::map<std::string, double> summary;
  std::ifstream file(argv[2]);
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream fields(line);
    std::string name;
    double value;
    if (fields >> name >> value) summary[name] = value;
  }
  for (const char* name : {"start", "session", "fragments", "complete"}) {
    if (!summary.count(name)) {
      std::fprintf(stderr, "loopback_check: %s: no %s line\n", argv[2], name);
      return 2;
    }
  }
  std::uint32_t sequence = std::uint32_t(summary["start"]);
  std::uint16_t session = std::uint16_t(summary["session"]);
  std::uint64_t sent = std::uint64_t(summary["fragments"]);

  daq::RunFileReader reader;
  if (!reader.open(argv[3])) {
    std::fprintf(stderr, "loopback_check: %s: cannot open the run file\n", argv[3]);
    return 2;
  }
  std::uint64_t read = 0;
  std::uint64_t wrong = 0;
  daq::Fragment fragment;
  while (reader.next(fragment)) {
    if (read < sent) {
      const replay::Fragment& source = model[read % model.size()];
      bool same = fragment.first_sequence == sequence && fragment.session == session &&
                  fragment.payload == expected_bytes[read % model.size()];
      if (!same && wrong++ < 5)
        std::printf("fragment %llu: first sequence %u session %u, %zu words; sent %u session %u, %zu words, differs\n",
                    (unsigned long long)read, fragment.first_sequence, fragment.session, fragment.payload.size() / 4,
                    sequence, session, source.words);
      sequence += std::uint32_t(source.datagrams.size());
    }
    ++read;
  }
  bool bad_file = reader.error();
  reader.close();

  std::printf("fragments sent %llu, written %llu, wrong or out of order %llu%s\n", (unsigned long long)sent,
              (unsigned long long)read, (unsigned long long)wrong, bad_file ? ", run file unreadable at its end" : "");
  bool pass = !bad_file && wrong == 0 && read == sent && sent > 0 && summary["complete"] == 1;
  std::printf("loopback_check: %s\n", pass ? "pass" : "fail");
  return pass ? 0 : 1;
}
