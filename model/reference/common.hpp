#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace reference {

constexpr int links = 32;
constexpr int samples_per_bit = 5;
constexpr int samples_per_crossing = 10;
constexpr int samples_per_trk_cycle = 8;
constexpr double sample_ns = 2.5;
constexpr double crossing_ns = 25.0;
constexpr double sys_ns = 1000.0 / 60.0;
constexpr int fifo_entries = 1024;
constexpr int closing_entries = 4;
constexpr int fragment_buffer_words = 8192;
constexpr int datagram_words = 366;
constexpr int trigger_fifo_entries = 256;
constexpr int stale_limit = 256;
constexpr int bunches = 3564;

constexpr uint32_t type_header = 1;
constexpr uint32_t type_measurement = 2;
constexpr uint32_t type_fe_error = 3;
constexpr uint32_t type_trailer = 4;

enum ErrorCode {
  error_timeout = 1,
  error_misaligned = 2,
  error_fifo_full = 3,
  error_max_words = 4,
  error_unlock = 5,
  error_parity = 6,
  error_format = 7,
  error_beyond = 8,
  error_slow = 9,
  error_resync_cut = 10,
  error_dropped = 11,
};

enum FormatCause {
  format_assembly = 1,
  format_type = 2,
  format_order = 3,
  format_header = 4,
  format_event = 5,
  format_count = 6,
};

// a new MAX_WORDS or LOCK_LIMIT, which a link may use from sample `low` on and uses from sample `high` on
struct LimitChange {
  int64_t low = 0;
  int64_t high = 0;
  unsigned value = 0;
  std::string origin;
};

// the value in force at a sample, and in `other` the value that a change still crossing may give instead
unsigned limit_at(unsigned initial, const std::vector<LimitChange>& changes, int64_t sample, unsigned& other);

struct Registers {
  uint32_t link_timeout = 780;
  uint32_t max_words = 256;
  uint32_t almost_full = 768;
  uint32_t lock_limit = 4;
  uint32_t wait_credit = 331;
  uint32_t wait_burst = 12000;
  uint32_t rejoin_margin = 8;
  uint32_t trigger_warn = 48;
  uint32_t link_enable = 0xffffffffu;
  // the sampling phase changes no prediction while it matches the source
  uint32_t command_phase = 0;

  bool set(const std::string& name, uint32_t value);
};

struct Counters {
  uint64_t repaired = 0;
  uint64_t parity = 0;
  uint64_t framing = 0;
  uint64_t erratic = 0;
  uint64_t unlock = 0;
  uint64_t format = 0;
  uint64_t max_words = 0;
  uint64_t fifo_full = 0;
  uint64_t unlock_in_event = 0;
  uint64_t timeout = 0;
  uint64_t misaligned = 0;
  uint64_t beyond = 0;
  uint64_t slow = 0;
  uint64_t resync_cut = 0;
};

const std::vector<std::string>& counter_names();
uint64_t& counter_field(Counters& counters, const std::string& name);

inline uint32_t error_word(int link, int code, int detail, uint32_t event) {
  return (5u << 29) | (uint32_t(link & 31) << 24) | (uint32_t(code & 15) << 20) |
         (uint32_t(detail & 255) << 12) | (event & 0xfff);
}

inline int word_type(uint32_t word) { return int(word >> 29); }

// file formats
std::vector<uint8_t> read_samples(const std::string& path);
void write_samples(const std::string& path, const std::vector<uint8_t>& samples);

struct CommandBits {
  std::vector<uint8_t> accept;
  std::vector<uint8_t> broadcast;
};
CommandBits read_commands(const std::string& path);
void write_commands(const std::string& path, const CommandBits& commands);

const std::vector<std::pair<std::string, uint32_t>>& register_addresses();
const std::vector<std::pair<std::string, uint32_t>>& host_addresses();
bool address_of(const std::string& name, uint32_t& address);

// host actions during the stream, at the start of a crossing
struct HostAction {
  int64_t crossing = 0;
  std::string kind;
  uint32_t address = 0;
  uint32_t value = 0;
  std::string name;
  int64_t length = 0;
  bool inflight = false;
  bool first = false;
};
const std::vector<std::string>& domain_names();
int domain_bit(const std::string& name);
std::vector<HostAction> read_stream_actions(const std::string& path);

// A reset of one domain as the testbench saw it (resets.txt), times in ns from t0. Lines the reader does not
// know are kept with the reset they follow.
struct ObservedReset {
  std::string domain;
  double asserted = 0.0;
  double released = 0.0;
  std::map<std::string, int64_t> inflight;
  std::map<int, int64_t> cut;
  std::map<int, int64_t> restart;
  double trigger_ready = -1.0;
  // period of the machine clock that the testbench drives, in ns
  double period = crossing_ns;
  // fragment trailers that the builder had written when a sys reset rose
  int64_t trailers = -1;
  std::string first;
  double first_time = -1.0;
  std::vector<std::string> other;
};
std::vector<ObservedReset> read_observed_resets(const std::string& path);

// the observed reset of each reset action, or -1, taking for an action the first reset of its domain that
// rises after the action's crossing and belongs to no earlier action
std::vector<int> match_observed_resets(const std::vector<HostAction>& actions, const std::vector<ObservedReset>& resets);
Registers read_host_actions(const std::string& path);

std::string hex8(uint32_t value);
std::string link_file(const std::string& directory, int link);

[[noreturn]] void fail(const std::string& message);

}
