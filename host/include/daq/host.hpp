#pragma once

#include <cstddef>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

namespace daq {

// datagram header, doc/interface.rst and the specification, section Datagrams
enum DatagramType : std::uint8_t {
  TYPE_DATA = 1,
  TYPE_ACKNOWLEDGEMENT = 2,
  TYPE_RESEND_REQUEST = 3,
  TYPE_REGISTER_REQUEST = 4,
  TYPE_REGISTER_REPLY = 5,
  TYPE_BLOCK_READ_REPLY = 6,
};

constexpr std::uint8_t FLAG_FIRST = 0x01;
constexpr std::uint8_t FLAG_LAST = 0x02;
constexpr std::size_t HEADER_BYTES = 8;
constexpr std::size_t MAX_DATAGRAM_WORDS = 366;

struct Header {
  std::uint8_t type = 0;
  std::uint8_t flags = 0;
  std::uint16_t tag = 0;
  std::uint32_t number = 0;
};

bool parse_header(const std::uint8_t* data, std::size_t length, Header& header);
void write_header(std::uint8_t* data, const Header& header);
std::vector<std::uint8_t> make_message(std::uint8_t type, std::uint32_t number);

// time is in nanoseconds on any monotonic clock that the caller keeps
using Time = std::uint64_t;

// data stream

struct Fragment {
  std::uint32_t first_sequence = 0;
  std::uint16_t session = 0;
  Time arrival = 0;                  // arrival of the datagram that completed it
  std::vector<std::uint8_t> payload; // the fragment words exactly as carried, 4 bytes each
};

struct ReceiverSettings {
  Time acknowledge_delay = 100000;   // at most 0.4 ms after an arrival
  unsigned acknowledge_every = 16;   // at most 32 datagrams
  Time reask_time = 200000;          // before a resend request for one number is repeated
  std::uint32_t hold_limit = 512;    // held when 0 < d < hold_limit
  std::uint32_t sequence_start = 0;  // SEQUENCE_START of the device
  unsigned ask_limit = 4;            // resend requests per reask_time, lowest numbers first; 0 for no limit
};

struct ReceiverCounters {
  std::uint64_t datagrams = 0;         // data datagrams received, copies included
  std::uint64_t delivered = 0;         // datagrams delivered in order
  std::uint64_t fragments = 0;
  std::uint64_t duplicates = 0;
  std::uint64_t stale_session = 0;     // datagrams of an older session
  std::uint64_t beyond_hold = 0;       // 512 <= d, discarded as duplicates
  std::uint64_t acknowledgements = 0;
  std::uint64_t resend_requests = 0;
  std::uint64_t restarts = 0;
  std::uint64_t broken_fragments = 0;  // flags out of order, words dropped
  std::uint64_t malformed = 0;
  std::uint32_t largest_gap = 0;       // largest d held
  Time acknowledge_latency_max = 0;    // arrival to the acknowledgement that covers it
  Time acknowledge_latency_sum = 0;
  std::uint64_t acknowledge_latency_count = 0;
};

class ReceiverCore {
 public:
  explicit ReceiverCore(const ReceiverSettings& settings = ReceiverSettings());

  // a device after power-on: session 0, e = sequence_start; reset and join keep the counters
  void reset(Time now);
  // a running device, from SESSION and WINDOW_BASE read in one request
  void join(std::uint16_t session, std::uint32_t base, Time now);

  // one UDP payload from the device's port; datagrams of other types are ignored and counted as malformed
  void receive(const std::uint8_t* data, std::size_t length, Time now);
  // called at least at next_deadline(), which is the largest Time when nothing is due
  void tick(Time now);
  Time next_deadline() const;

  // acknowledgements and resend requests to send, in order
  bool pop_message(std::vector<std::uint8_t>& message);
  // fragments delivered in order
  bool pop_fragment(Fragment& fragment);

  std::uint32_t expected() const;
  std::uint16_t session() const;
  std::size_t held() const;
  const ReceiverCounters& counters() const;

 private:
  struct Held {
    std::uint8_t flags;
    Time arrival;
    std::vector<std::uint8_t> payload;
  };
  void clear_stream();
  void deliver(std::uint32_t sequence, std::uint8_t flags, Time arrival, const std::uint8_t* payload, std::size_t bytes);
  void schedule_acknowledgement(Time due);
  void acknowledge(Time now);
  void ask_due(Time now);

  ReceiverSettings settings_;
  ReceiverCounters counters_;
  std::uint16_t session_ = 0;
  std::uint32_t expected_ = 0;
  std::map<std::uint32_t, Held> held_;          // by sequence number
  std::uint32_t highest_held_ = 0;              // valid while held_ is not empty
  std::map<std::uint32_t, Time> asked_;         // missing number, time of its last request
  std::deque<Time> recent_asks_;                // requests sent within the last reask_time
  std::vector<std::pair<std::uint32_t, std::uint32_t>> due_;  // distance from e and number, for ask_due
  std::deque<std::vector<std::uint8_t>> messages_;
  std::deque<Fragment> fragments_;
  Fragment building_;
  bool in_fragment_ = false;
  bool orphan_ = false;                         // dropping the tail of a fragment whose head was never seen
  std::uint32_t unacknowledged_ = 0;            // delivered or duplicates since the last acknowledgement
  std::vector<Time> covered_;                   // arrivals that the next acknowledgement covers
  bool acknowledge_due_ = false;
  Time acknowledge_deadline_ = 0;
};

// register access

enum Opcode : std::uint8_t { OP_READ = 1, OP_WRITE = 2, OP_BLOCK_READ = 3 };

struct Operation {
  std::uint8_t opcode = OP_READ;
  std::uint8_t length = 0;   // block read length in words minus one
  std::uint16_t address = 0;
  std::uint32_t data = 0;
};

enum class RequestState { done, timed_out, unsafe_to_repeat };

struct RequestResult {
  std::uint16_t tag = 0;
  RequestState state = RequestState::done;
  std::vector<Operation> operations;               // from the register reply
  std::vector<std::vector<std::uint32_t>> blocks;  // one per block read, in order
  unsigned attempts = 0;
  Time latency = 0;                                // first send to completion
};

struct RegisterSettings {
  Time timeout = 2000000;   // no reply of any kind within this time
  unsigned attempts = 4;    // sends in all, for a request that is safe to repeat
  unsigned outstanding = 3; // the device buffers three requests of the largest size
};

struct RegisterCounters {
  std::uint64_t requests = 0;
  std::uint64_t replies = 0;
  std::uint64_t block_replies = 0;
  std::uint64_t retries = 0;
  std::uint64_t timeouts = 0;
  std::uint64_t unmatched = 0;
};

class RegisterCore {
 public:
  explicit RegisterCore(const RegisterSettings& settings = RegisterSettings());

  // queues a request of 1 to 64 operations and returns its tag; other sizes throw std::invalid_argument
  std::uint16_t submit(const std::vector<Operation>& operations, Time now);
  void receive(const std::uint8_t* data, std::size_t length, Time now);
  void tick(Time now);
  Time next_deadline() const;

  bool pop_message(std::vector<std::uint8_t>& message);
  bool pop_result(RequestResult& result);
  bool idle() const;

  // the specification's rule for a request that may be sent again after a lost reply
  static bool safe_to_repeat(const std::vector<Operation>& operations);

  const RegisterCounters& counters() const;

 private:
  struct Pending {
    std::vector<Operation> operations;
    std::vector<std::uint8_t> message;
    Time first_sent = 0;
    Time last_sent = 0;
    Time last_reply = 0;
    unsigned attempts = 0;
    bool sent = false;
    bool any_reply = false;
    bool register_reply = false;
    std::size_t blocks_expected = 0;
    std::map<std::uint16_t, std::vector<std::vector<std::uint32_t>>> blocks;  // by the tag of each attempt
    RequestResult result;
  };
  std::uint16_t allocate_tag();
  void send(std::uint16_t tag, Pending& pending, Time now);
  void finish(std::uint16_t tag, RequestState state, Time now);
  void send_waiting(Time now);

  RegisterSettings settings_;
  RegisterCounters counters_;
  std::uint16_t next_tag_ = 1;
  std::map<std::uint16_t, Pending> pending_;    // by the tag that submit() returned
  std::map<std::uint16_t, std::uint16_t> attempt_tags_;  // tag on the wire, tag of its request
  std::deque<std::uint16_t> order_;             // submitted and not yet sent
  std::size_t in_flight_ = 0;
  std::deque<std::vector<std::uint8_t>> messages_;
  std::deque<RequestResult> results_;
};

// run file, doc/interface.rst section Run file. Every field is little-endian.
//   file header, 16 bytes: "HDAQRUN\0", version (u32, 1), reserved (u32, 0)
//   per fragment, 24 bytes: words (u32), first sequence (u32), session (u16), reserved (u16, 0),
//   reserved (u32, 0), arrival in ns (u64); then the words, 4 bytes each, as the datagrams carried them
constexpr std::uint32_t RUN_FILE_VERSION = 1;

class RunFileWriter {
 public:
  bool open(const std::string& path);
  bool write(const Fragment& fragment);
  bool close();

 private:
  struct Closer {
    void operator()(std::FILE* file) const { std::fclose(file); }
  };
  std::unique_ptr<std::FILE, Closer> file_;
};

class RunFileReader {
 public:
  bool open(const std::string& path);
  // false at the end of the file; error() tells a clean end from a bad file
  bool next(Fragment& fragment);
  bool error() const;
  void close();

 private:
  struct Closer {
    void operator()(std::FILE* file) const { std::fclose(file); }
  };
  std::unique_ptr<std::FILE, Closer> file_;
  bool error_ = false;
};

}  // namespace daq
