#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "common.hpp"
#include "receiver.hpp"

namespace reference {

struct LinkEvent {
  uint32_t number = 0;
  std::vector<uint32_t> words;
  bool error = false;
  bool block = false;
  bool truncated = false;
  int64_t header_sample = 0;
  int64_t last_sample = 0;
};

struct CheckerAction {
  int64_t sample = 0;
  std::string text;
};

// a span in which the input FIFO takes no writes, from a flush (resync) or a reset, in ns from t0
struct CheckerWindow {
  double start_low = 0.0;
  double start_high = 0.0;
  double end_low = 0.0;
  double end_high = 0.0;
  bool resync = false;
  bool flushed_after = false;
  std::string origin;
};

class Checker {
 public:
  Checker(int link, const Registers& registers) : link_(link), registers_(registers) {}

  void run(const std::vector<ReceiverOutput>& outputs);

  std::vector<LinkEvent> events;
  std::vector<std::pair<int64_t, uint32_t>> words;
  std::vector<CheckerAction> actions;
  std::vector<CheckerWindow> windows;
  std::vector<LimitChange> max_words_changes;
  std::vector<std::string> problems;
  Counters counters;

 private:
  void byte(const ReceiverOutput& output);
  void assembly_error(int64_t sample);
  void unlock(int64_t sample);
  void word(uint32_t value, bool parity_error, int64_t sample);
  void format_error(int cause, int64_t sample);
  void format_word(int cause);
  void parity_word();
  void open(uint32_t header, bool parity_error, int64_t sample);
  void store(uint32_t value, bool parity_error);
  void close(uint32_t trailer, bool parity_error, int64_t sample);
  void cut(int code, int64_t sample);
  void finish(int64_t sample);
  void note(int64_t sample, const std::string& text);
  void begin_window(const CheckerWindow& window, int64_t sample);

  int link_;
  Registers registers_;

  uint32_t assembly_ = 0;
  int assembly_bytes_ = 0;
  bool assembly_parity_ = false;
  bool stray_ = false;

  bool in_event_ = false;
  bool discarding_ = false;
  int pending_cause_ = 0;
  LinkEvent current_;
  bool format_written_ = false;
  int received_words_ = 0;
  int marked_words_ = 0;
  bool resync_pending_ = false;
  uint32_t resync_event_ = 0;
};

}
