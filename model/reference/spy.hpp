#pragma once

#include <cstdint>
#include <map>
#include <ostream>
#include <string>
#include <vector>

#include "builder.hpp"
#include "common.hpp"
#include "observation.hpp"
#include "stream.hpp"

namespace reference {

using Fragment = std::vector<PredictedWord>;

// one capture, from the spy enable to its stop
struct Capture {
  int64_t crossing = 0;
  double enable_low = 0.0;
  double enable_high = 0.0;
  double stop_low = 0.0;
  double stop_high = 0.0;
  uint32_t start = 0;
  uint32_t end = 0x800000;
  uint32_t mode = 0;
  uint32_t count = 1024;
  std::string stop = "rule";
  int64_t stop_crossing = -1;
  Window reset;
  size_t first = 0;
  size_t last = 0;
  size_t words = 0;
  size_t read = SIZE_MAX;
  size_t written = 0;
  size_t trailers = 0;
};

// one playback, from the playback enable to its end
struct Session {
  int64_t crossing = 0;
  double start_low = 0.0;
  double start_high = 0.0;
  double end_low = 0.0;
  double end_high = 0.0;
  int64_t end_crossing = -1;
  std::string end = "repeat";
  uint32_t start = 0;
  uint32_t stop = 0;
  uint32_t period = 1000;
  uint32_t repeat = 0;
  std::vector<Fragment> pass;
  size_t count = 0;
  size_t position = 0;
  // a sys reset during the playback can lose up to lost_limit fragments after the played fragment at lost_at
  int sys_resets = 0;
  size_t lost_at = 0;
  size_t lost = 0;
};

struct Readback {
  int64_t crossing = 0;
  uint32_t address = 0;
  uint32_t words = 0;
  size_t offset = 0;
  std::vector<PredictedWord> expected;
  std::vector<bool> written;
  // a ring readback allows the old or the new word at or past the pointer read before its request
  std::vector<PredictedWord> other;
  std::vector<bool> either;
  bool ring = false;
};

class Spy {
 public:
  Spy(const std::vector<HostAction>& actions, const std::vector<Window>& windows);

  // playback holds the live fragments back, which the slow corner takes as a stop of its drain
  std::vector<std::pair<double, double>> drain_stops() const;

  // played fragments are exact repeats of fragments delivered before, so they are taken out of the log
  std::vector<Datagram> separate(const std::vector<Datagram>& log);

  void run(const Builder& builder, const std::string& readback_log);
  size_t write_prediction(std::ostream& output, const Builder& builder) const;
  void write_readbacks(std::ostream& output) const;
  void write_spacing(std::ostream& output) const;
  void write_registers(std::ostream& output) const;

  std::vector<Capture> captures;
  std::vector<Session> sessions;
  std::vector<Readback> readbacks;
  std::vector<std::string> decisions;
  std::vector<std::string> problems;
  int unresolved = 0;
  int resolved = 0;

  // earliest time after t0 at which the SDRAM is ready after power-on, zero when not given
  double sdram_ready = 0.0;

 private:
  using Image = std::map<uint32_t, PredictedWord>;

  void decide_capture(size_t index, const Builder& builder, Image& image);
  struct Filled {
    size_t words = 0;
    size_t trailers = 0;
  };

  // an sdr or sys reset cuts a capture at a word
  static bool cut_at_word(const Capture& capture) {
    return capture.stop == "sdr" || capture.stop == "sys" || capture.stop == "overflow";
  }

  size_t mode_last(const Capture& capture, const Builder& builder, size_t first) const;
  Filled fill(const Capture& capture, const Builder& builder, Image& image,
              std::vector<PredictedWord>* stream = nullptr) const;
  void ring_expect(Readback& read, const Capture& capture, const Builder& builder, const Image& before);
  size_t ring_agreement(const Readback& read, const Capture& capture, const Builder& builder, const Image& before);
  std::vector<Fragment> play(const Session& session, const Image& image) const;
  size_t agreement(const Readback& readback, const Image& image) const;

  std::vector<int64_t> sdr_resets_;
  std::vector<int64_t> sys_resets_;
  std::vector<uint32_t> observed_;
  // SPY_POINTER reads of a ring readback, and the last one before each word, or -1
  std::vector<uint32_t> pointers_;
  std::vector<int64_t> observed_pointer_;
  bool have_log_ = false;

  struct Group {
    size_t position = 0;
    size_t count = 0;
    std::vector<std::vector<uint32_t>> played;
  };
  std::vector<Group> groups_;
  bool observed_groups_ = false;

  // first datagram sequence of every played fragment, as written
  mutable std::vector<std::vector<uint64_t>> first_sequence_;
  mutable std::vector<std::vector<uint64_t>> last_sequence_;
};

bool matches_word(const PredictedWord& word, uint32_t observed);

}
