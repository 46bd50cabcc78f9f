#include <arpa/inet.h>
#include <netinet/in.h>
#include <poll.h>
#include <sys/prctl.h>
#include <sys/resource.h>
#include <sys/socket.h>
#include <sched.h>
#include <unistd.h>

#include <algorithm>
#include <cerrno>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <ctime>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "daq/host.hpp"
#include "replay.hpp"

using daq::Time;

namespace {

constexpr Time US = 1000;
constexpr Time MS = 1000000;

// resend window of the specification, section Resend window
constexpr std::uint32_t DESCRIPTORS = 512;
constexpr std::size_t WINDOW_WORDS = 16384;

// line time besides the words, specification, section Rates and buffer budgets
constexpr std::size_t LINE_BYTES_EXTRA = 74;
constexpr Time LINE_NS_PER_BYTE = 8;

// datagrams may run ahead of the line by this much, so that one wake-up sends a burst
constexpr Time LINE_AHEAD = 100 * 1000;

// register addresses of the interface document, section Register map
constexpr std::uint16_t ID = 0x0000;
constexpr std::uint16_t VERSION = 0x0001;
constexpr std::uint16_t RESEND_TIMEOUT = 0x0028;
constexpr std::uint16_t SESSION = 0x0029;
constexpr std::uint16_t WINDOW_BASE = 0x002a;
constexpr std::uint16_t WINDOW_NEXT = 0x002b;
constexpr std::uint16_t SEQUENCE_START = 0x002c;
constexpr std::uint16_t MESSAGES_IGNORED = 0x0056;
constexpr std::uint16_t RETRANSMITS = 0x0057;

Time clock_now() {
  timespec now;
  clock_gettime(CLOCK_MONOTONIC, &now);
  return Time(now.tv_sec) * 1000000000ull + Time(now.tv_nsec);
}

bool before(std::uint32_t a, std::uint32_t b) { return a != b && std::uint32_t(b - a) < 0x80000000u; }

struct Options {
  std::string datagrams;
  std::string summary;
  std::string host_address = "127.0.0.1";
  unsigned host_port = 50000;
  unsigned port = 50001;
  double seconds = 10;
  double rate = 100000;  // fragments per second, 0 for the line limit
  std::uint32_t start = 0;
  std::uint16_t session = 0;
  double drop_data = 0;
  double drop_acknowledgements = 0;
  std::set<std::uint32_t> drop_first;
  unsigned seed = 1;
  Time resend_timeout = 500 * US;
  double drain_limit = 10;
  bool wait_for_host = true;
};

void usage() {
  std::fprintf(stderr,
               "usage: replay_sender --datagrams FILE [options]\n"
               "  --datagrams FILE        datagram log of the reference model (realized prediction)\n"
               "  --host ADDRESS:PORT     where data datagrams go, default 127.0.0.1:50000\n"
               "  --port N                own UDP port, default 50001\n"
               "  --seconds T             time to send new fragments, default 10\n"
               "  --rate HZ               fragments per second, default 100000; 0 sends at the line limit\n"
               "  --start N               first sequence number (SEQUENCE_START), default 0\n"
               "  --session N             SESSION carried in the tag field, default 0\n"
               "  --drop-data P           share of data datagrams lost, every copy drawn anew\n"
               "  --drop-acknowledgements P  share of acknowledgements lost\n"
               "  --drop-first N[,N...]   the first copy of these sequence numbers is lost\n"
               "  --seed N                seed of the losses, default 1\n"
               "  --drain-limit T         seconds to wait for the last acknowledgement, default 10\n"
               "  --no-wait               send at once instead of after the host's first message\n"
               "  --summary FILE          figures of the run, one 'name value' line each\n");
}

bool parse(int argc, char** argv, Options& options) {
  for (int i = 1; i < argc; ++i) {
    std::string name = argv[i];
    if (name == "--no-wait") {
      options.wait_for_host = false;
      continue;
    }
    if (i + 1 >= argc) return false;
    std::string value = argv[++i];
    char* end = nullptr;
    if (name == "--datagrams") {
      options.datagrams = value;
    } else if (name == "--summary") {
      options.summary = value;
    } else if (name == "--host") {
      std::size_t colon = value.find(':');
      if (colon == std::string::npos) return false;
      options.host_address = value.substr(0, colon);
      options.host_port = unsigned(std::strtoul(value.c_str() + colon + 1, &end, 10));
    } else if (name == "--port") {
      options.port = unsigned(std::strtoul(value.c_str(), &end, 10));
    } else if (name == "--seconds") {
      options.seconds = std::strtod(value.c_str(), &end);
    } else if (name == "--rate") {
      options.rate = std::strtod(value.c_str(), &end);
    } else if (name == "--start") {
      options.start = std::uint32_t(std::strtoul(value.c_str(), &end, 0));
    } else if (name == "--session") {
      options.session = std::uint16_t(std::strtoul(value.c_str(), &end, 0));
    } else if (name == "--drop-data") {
      options.drop_data = std::strtod(value.c_str(), &end);
    } else if (name == "--drop-acknowledgements") {
      options.drop_acknowledgements = std::strtod(value.c_str(), &end);
    } else if (name == "--drop-first") {
      for (const char* at = value.c_str(); *at;) {
        options.drop_first.insert(std::uint32_t(std::strtoul(at, &end, 0)));
        if (end == at) return false;
        at = *end == ',' ? end + 1 : end;
      }
      continue;
    } else if (name == "--seed") {
      options.seed = unsigned(std::strtoul(value.c_str(), &end, 10));
    } else if (name == "--drain-limit") {
      options.drain_limit = std::strtod(value.c_str(), &end);
    } else {
      return false;
    }
    if (end && *end) return false;
  }
  return !options.datagrams.empty();
}

struct Entry {
  std::uint32_t sequence;
  std::vector<std::uint8_t> bytes;
  std::size_t words;
  Time arrival;  // first copy not lost, 0 while every copy was lost
};

class Sender {
 public:
  Sender(const Options& options, std::vector<replay::Fragment> fragments)
      : options_(options), fragments_(std::move(fragments)), random_(options.seed) {
    base_ = next_ = options.start;
    host_cursor_ = options.start;
    registers_[ID] = 0x48444151;
    registers_[VERSION] = 0x00010003;
    registers_[RESEND_TIMEOUT] = 62500;
    registers_[SEQUENCE_START] = options.start;
    latency_bins_.assign(100000, 0);
  }

  bool open() {
    socket_ = ::socket(AF_INET, SOCK_DGRAM, 0);
    if (socket_ < 0) return false;
    int size = 8 << 20;
    setsockopt(socket_, SOL_SOCKET, SO_RCVBUF, &size, sizeof size);
    setsockopt(socket_, SOL_SOCKET, SO_SNDBUF, &size, sizeof size);
    sockaddr_in own{};
    own.sin_family = AF_INET;
    own.sin_port = htons(std::uint16_t(options_.port));
    own.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
    int on = 1;
    if (setsockopt(socket_, SOL_SOCKET, SO_TIMESTAMPNS, &on, sizeof on) != 0) return false;
    if (bind(socket_, reinterpret_cast<sockaddr*>(&own), sizeof own) != 0) return false;
    host_.sin_family = AF_INET;
    host_.sin_port = htons(std::uint16_t(options_.host_port));
    return inet_pton(AF_INET, options_.host_address.c_str(), &host_.sin_addr) == 1;
  }

  int run();

 private:
  void receive_all(Time now);
  void handle(const std::uint8_t* data, std::size_t length, const sockaddr_in& source, Time now);
  void acknowledge(std::uint32_t number, Time now);
  void resend(std::uint32_t number, Time now);
  void register_request(const std::uint8_t* data, std::size_t length, const daq::Header& header,
                        const sockaddr_in& source);
  bool send_new(Time now);
  void transmit(Entry& entry, bool first_copy, Time now);
  void occupancy(Time now);
  void report(Time started, Time stopped, Time finished, bool complete);
  double latency_percentile(double share) const;

  Options options_;
  std::vector<replay::Fragment> fragments_;
  std::mt19937_64 random_;
  std::uniform_real_distribution<double> unit_{0.0, 1.0};
  int socket_ = -1;
  sockaddr_in host_{};

  std::deque<Entry> window_;
  std::uint32_t base_ = 0;
  std::uint32_t next_ = 0;
  std::size_t window_words_ = 0;
  Time base_advanced_ = 0;

  std::uint64_t fragment_count_ = 0;
  std::size_t datagram_in_fragment_ = 0;
  Time line_free_ = 0;
  Time due_ = 0;

  // what the host did, seen from here
  std::uint32_t host_cursor_ = 0;
  Time deliverable_ = 0;
  std::vector<std::uint64_t> latency_bins_;
  Time latency_max_ = 0;
  std::uint64_t latency_count_ = 0;
  std::uint64_t latency_over_bound_ = 0;
  Time stall_max_ = 0;
  Time stamp_ = 0;  // arrival of the message in hand

  Time occupancy_time_ = 0;
  long double occupancy_datagrams_ = 0;
  long double occupancy_words_ = 0;
  std::uint32_t occupancy_max_datagrams_ = 0;
  std::size_t occupancy_max_words_ = 0;
  Time full_since_ = 0;
  Time full_total_ = 0;

  std::map<std::uint16_t, std::uint32_t> registers_;
  std::map<std::string, std::uint64_t> counts_;
};

void Sender::occupancy(Time now) {
  if (occupancy_time_ != 0) {
    Time span = now - occupancy_time_;
    occupancy_datagrams_ += (long double)(next_ - base_) * span;
    occupancy_words_ += (long double)window_words_ * span;
  }
  occupancy_time_ = now;
  occupancy_max_datagrams_ = std::max(occupancy_max_datagrams_, next_ - base_);
  occupancy_max_words_ = std::max(occupancy_max_words_, window_words_);
}

void Sender::transmit(Entry& entry, bool first_copy, Time now) {
  bool lost = unit_(random_) < options_.drop_data;
  if (first_copy && options_.drop_first.count(entry.sequence)) lost = true;
  ++counts_["data_sent"];
  if (lost) {
    ++counts_["data_dropped"];
  } else {
    if (entry.arrival == 0) entry.arrival = std::max(now, clock_now());
    ssize_t sent = sendto(socket_, entry.bytes.data(), entry.bytes.size(), 0, reinterpret_cast<sockaddr*>(&host_),
                          sizeof host_);
    if (sent != ssize_t(entry.bytes.size())) ++counts_["send_errors"];
  }
  line_free_ = std::max(line_free_, now) + (LINE_BYTES_EXTRA + 4 * entry.words) * LINE_NS_PER_BYTE;
}

// a new datagram only while the window has room for its words and a free descriptor
bool Sender::send_new(Time now) {
  const replay::Fragment& fragment = fragments_[fragment_count_ % fragments_.size()];
  const std::vector<std::uint32_t>& words = fragment.datagrams[datagram_in_fragment_];
  if (next_ - base_ >= DESCRIPTORS || window_words_ + words.size() > WINDOW_WORDS) {
    if (full_since_ == 0) full_since_ = now;
    return false;
  }
  if (full_since_ != 0) {
    full_total_ += now - full_since_;
    full_since_ = 0;
  }

  Entry entry;
  entry.sequence = next_;
  entry.words = words.size();
  entry.arrival = 0;
  entry.bytes.resize(daq::HEADER_BYTES + 4 * words.size());
  daq::Header header;
  header.type = daq::TYPE_DATA;
  header.flags = std::uint8_t((datagram_in_fragment_ == 0 ? daq::FLAG_FIRST : 0) |
                              (datagram_in_fragment_ + 1 == fragment.datagrams.size() ? daq::FLAG_LAST : 0));
  header.tag = options_.session;
  header.number = next_;
  daq::write_header(entry.bytes.data(), header);
  for (std::size_t i = 0; i < words.size(); ++i)
    for (int b = 0; b < 4; ++b) entry.bytes[daq::HEADER_BYTES + 4 * i + b] = std::uint8_t(words[i] >> (24 - 8 * b));

  if (next_ == base_) base_advanced_ = now;
  occupancy(now);
  window_.push_back(std::move(entry));
  window_words_ += words.size();
  ++next_;
  transmit(window_.back(), true, now);

  if (++datagram_in_fragment_ == fragment.datagrams.size()) {
    datagram_in_fragment_ = 0;
    ++fragment_count_;
  }
  return true;
}

// acknowledgement A with base < A <= next releases every datagram below A
void Sender::acknowledge(std::uint32_t number, Time now) {
  ++counts_["acknowledgements"];

  // the host's own latency counts every acknowledgement it sent, lost here or not
  if (before(host_cursor_, number) && !before(next_, number)) {
    for (std::uint32_t s = host_cursor_; s != number; ++s) {
      const Entry& entry = window_[s - base_];
      deliverable_ = std::max(deliverable_, entry.arrival);
      Time latency = stamp_ > deliverable_ ? stamp_ - deliverable_ : 0;
      latency_max_ = std::max(latency_max_, latency);
      ++latency_bins_[std::min<std::size_t>(latency / US, latency_bins_.size() - 1)];
      ++latency_count_;
      if (latency > 400 * US) ++latency_over_bound_;
    }
    host_cursor_ = number;
  }

  if (unit_(random_) < options_.drop_acknowledgements) {
    ++counts_["acknowledgements_dropped"];
    return;
  }
  if (!before(base_, number) || before(next_, number)) {
    ++counts_["acknowledgements_ignored"];
    return;
  }
  occupancy(now);
  while (base_ != number) {
    window_words_ -= window_.front().words;
    window_.pop_front();
    ++base_;
  }
  base_advanced_ = now;
}

// resend request R with base <= R < next sends datagram R again, byte for byte
void Sender::resend(std::uint32_t number, Time now) {
  ++counts_["resend_requests"];
  if (before(number, base_) || !before(number, next_)) {
    ++counts_["resend_requests_ignored"];
    return;
  }
  ++counts_["resends"];
  transmit(window_[number - base_], false, now);
}

void Sender::register_request(const std::uint8_t* data, std::size_t length, const daq::Header& header,
                              const sockaddr_in& source) {
  std::size_t body = length - daq::HEADER_BYTES;
  if (body == 0 || body > 512 || body % 8 != 0) {
    ++counts_["requests_dropped"];
    return;
  }
  ++counts_["register_requests"];

  // SESSION, WINDOW_BASE and WINDOW_NEXT of one request come from one snapshot
  registers_[SESSION] = options_.session;
  registers_[WINDOW_BASE] = base_;
  registers_[WINDOW_NEXT] = next_;
  registers_[MESSAGES_IGNORED] =
      std::uint32_t(counts_["acknowledgements_ignored"] + counts_["resend_requests_ignored"]);
  registers_[RETRANSMITS] = std::uint32_t(counts_["resends"] + counts_["retransmits"]);

  std::vector<std::uint8_t> reply(data, data + length);
  daq::Header answer;
  answer.type = daq::TYPE_REGISTER_REPLY;
  answer.tag = header.tag;
  daq::write_header(reply.data(), answer);
  std::vector<std::vector<std::uint8_t>> blocks;
  for (std::size_t at = daq::HEADER_BYTES; at < length; at += 8) {
    std::uint8_t opcode = data[at];
    std::uint16_t address = std::uint16_t(data[at + 2] << 8 | data[at + 3]);
    std::uint32_t value = std::uint32_t(data[at + 4]) << 24 | std::uint32_t(data[at + 5]) << 16 |
                          std::uint32_t(data[at + 6]) << 8 | data[at + 7];
    if (opcode == daq::OP_READ) {
      auto found = registers_.find(address);
      value = found == registers_.end() ? 0 : found->second;
      for (int b = 0; b < 4; ++b) reply[at + 4 + b] = std::uint8_t(value >> (24 - 8 * b));
    } else if (opcode == daq::OP_WRITE) {
      if (address != SESSION && address != WINDOW_BASE && address != WINDOW_NEXT) registers_[address] = value;
    } else if (opcode == daq::OP_BLOCK_READ) {
      std::vector<std::uint8_t> block(daq::HEADER_BYTES + 4 * (std::size_t(data[at + 1]) + 1), 0);
      daq::Header block_header;
      block_header.type = daq::TYPE_BLOCK_READ_REPLY;
      block_header.tag = header.tag;
      daq::write_header(block.data(), block_header);
      blocks.push_back(block);
    }
  }
  sendto(socket_, reply.data(), reply.size(), 0, reinterpret_cast<const sockaddr*>(&source), sizeof source);
  for (const auto& block : blocks)
    sendto(socket_, block.data(), block.size(), 0, reinterpret_cast<const sockaddr*>(&source), sizeof source);
}

void Sender::handle(const std::uint8_t* data, std::size_t length, const sockaddr_in& source, Time now) {
  daq::Header header;
  if (!daq::parse_header(data, length, header)) {
    ++counts_["requests_dropped"];
    return;
  }
  switch (header.type) {
    case daq::TYPE_ACKNOWLEDGEMENT:
      acknowledge(header.number, now);
      break;
    case daq::TYPE_RESEND_REQUEST:
      resend(header.number, now);
      break;
    case daq::TYPE_REGISTER_REQUEST:
      register_request(data, length, header, source);
      break;
    default:
      ++counts_["requests_dropped"];
  }
}

// Each message is taken at the time the kernel stamped its arrival, as the device would see it on the
// wire, so a late wake-up of this program does not count against the host.
void Sender::receive_all(Time now) {
  timespec real;
  clock_gettime(CLOCK_REALTIME, &real);
  Time real_now = Time(real.tv_sec) * Time(1000000000) + Time(real.tv_nsec);
  std::uint8_t buffer[2048];
  alignas(cmsghdr) char control[CMSG_SPACE(sizeof(timespec))];
  for (int i = 0; i < 256; ++i) {
    sockaddr_in source{};
    iovec vector{buffer, sizeof buffer};
    msghdr header{};
    header.msg_name = &source;
    header.msg_namelen = sizeof source;
    header.msg_iov = &vector;
    header.msg_iovlen = 1;
    header.msg_control = control;
    header.msg_controllen = sizeof control;
    ssize_t length = recvmsg(socket_, &header, MSG_DONTWAIT);
    if (length < 0) return;
    Time arrival = now;
    ++counts_["unstamped"];
    for (cmsghdr* item = CMSG_FIRSTHDR(&header); item != nullptr; item = CMSG_NXTHDR(&header, item)) {
      if (item->cmsg_level != SOL_SOCKET || item->cmsg_type != SCM_TIMESTAMPNS) continue;
      timespec stamp;
      std::memcpy(&stamp, CMSG_DATA(item), sizeof stamp);
      Time age = real_now - std::min(real_now, Time(stamp.tv_sec) * Time(1000000000) + Time(stamp.tv_nsec));
      arrival = now - std::min(now, age);
      --counts_["unstamped"];
    }
    stamp_ = arrival;
    handle(buffer, std::size_t(length), source, now);
  }
}

double Sender::latency_percentile(double share) const {
  std::uint64_t wanted = std::uint64_t(share * double(latency_count_));
  std::uint64_t seen = 0;
  for (std::size_t i = 0; i < latency_bins_.size(); ++i) {
    seen += latency_bins_[i];
    if (seen > wanted) return double(i) + 0.5;
  }
  return double(latency_bins_.size());
}

int Sender::run() {
  Time now = clock_now();

  // wait for the host's first message, so that it joins before data starts
  while (options_.wait_for_host && counts_["register_requests"] + counts_["acknowledgements"] == 0) {
    pollfd wait{socket_, POLLIN, 0};
    if (poll(&wait, 1, 30000) <= 0) {
      std::fprintf(stderr, "replay_sender: no message from the host within 30 s\n");
      return 1;
    }
    receive_all(clock_now());
  }

  Time started = clock_now();
  Time stop = started + Time(options_.seconds * 1e9);
  Time period = options_.rate > 0 ? Time(1e9 / options_.rate) : 0;
  due_ = started;
  line_free_ = started;
  occupancy_time_ = started;
  Time stopped = 0;
  Time finished = 0;
  bool complete = false;
  Time last_pass = started;
  while (true) {
    now = clock_now();
    stall_max_ = std::max(stall_max_, now - last_pass);
    last_pass = now;
    receive_all(now);

    // datagram base again after RESEND_TIMEOUT without an advance
    if (next_ != base_ && now - base_advanced_ >= options_.resend_timeout && now + LINE_AHEAD >= line_free_) {
      ++counts_["retransmits"];
      transmit(window_.front(), false, now);
      base_advanced_ = now;
    }

    if (stopped == 0 && now >= stop && datagram_in_fragment_ == 0) stopped = now;
    while (stopped == 0 && now >= due_ && now + LINE_AHEAD >= line_free_) {
      bool first = datagram_in_fragment_ == 0;
      if (!send_new(now)) break;
      if (first) due_ += period;
    }
    if (stopped != 0 && next_ == base_) {
      finished = now;
      complete = true;
      break;
    }
    if (now - stop > Time(options_.drain_limit * 1e9) && now > stop) {
      if (stopped == 0) stopped = now;
      finished = now;
      break;
    }

    // sleep only when nothing is due for a while, because a wake-up costs tens of microseconds
    Time wake = stopped == 0 ? std::max(due_, line_free_ - std::min(line_free_, LINE_AHEAD)) : now + 200 * US;
    if (next_ != base_) wake = std::min(wake, base_advanced_ + options_.resend_timeout);
    if (wake > now + 50 * US) {
      Time span = std::min<Time>(wake - now - 20 * US, 1 * MS);
      timespec timeout{time_t(span / 1000000000ull), long(span % 1000000000ull)};
      pollfd wait{socket_, POLLIN, 0};
      ppoll(&wait, 1, &timeout, nullptr);
    } else {
      // a host woken on this processor would otherwise wait for the end of this program's time slice
      sched_yield();
    }
  }
  if (full_since_ != 0) full_total_ += finished - full_since_;
  occupancy(finished);
  report(started, stopped, finished, complete);
  return complete ? 0 : 1;
}

void Sender::report(Time started, Time stopped, Time finished, bool complete) {
  rusage usage{};
  getrusage(RUSAGE_SELF, &usage);
  double cpu = double(usage.ru_utime.tv_sec + usage.ru_stime.tv_sec) +
               double(usage.ru_utime.tv_usec + usage.ru_stime.tv_usec) * 1e-6;
  double sending = double(stopped - started) * 1e-9;
  Time span = std::max<Time>(finished - started, 1);

  std::vector<std::pair<std::string, std::string>> lines;
  auto add = [&lines](const std::string& name, double value, const char* format) {
    char text[64];
    std::snprintf(text, sizeof text, format, value);
    lines.emplace_back(name, text);
  };
  add("complete", complete ? 1 : 0, "%.0f");
  add("start", options_.start, "%.0f");
  add("session", options_.session, "%.0f");
  add("model_fragments", double(fragments_.size()), "%.0f");
  add("fragments", double(fragment_count_), "%.0f");
  add("datagrams", double(next_ - options_.start), "%.0f");
  add("next", next_, "%.0f");
  add("sending_seconds", sending, "%.3f");
  add("drain_seconds", double(finished - stopped) * 1e-9, "%.3f");
  add("rate_hz", double(fragment_count_) / sending, "%.0f");
  for (const char* name : {"data_sent", "data_dropped", "resends", "retransmits", "resend_requests",
                           "resend_requests_ignored", "acknowledgements", "acknowledgements_dropped",
                           "acknowledgements_ignored", "register_requests", "requests_dropped", "send_errors"})
    add(name, double(counts_[name]), "%.0f");
  add("latency_count", double(latency_count_), "%.0f");
  add("latency_median_us", latency_percentile(0.5), "%.1f");
  add("latency_99_us", latency_percentile(0.99), "%.1f");
  add("latency_max_us", double(latency_max_) / 1e3, "%.1f");
  add("latency_over_400_us", double(latency_over_bound_), "%.0f");
  add("occupancy_mean_datagrams", double(occupancy_datagrams_ / span), "%.1f");
  add("occupancy_max_datagrams", occupancy_max_datagrams_, "%.0f");
  add("occupancy_mean_words", double(occupancy_words_ / span), "%.0f");
  add("occupancy_max_words", double(occupancy_max_words_), "%.0f");
  add("window_full_seconds", double(full_total_) * 1e-9, "%.4f");
  add("cpu_seconds", cpu, "%.2f");
  add("sender_stall_max_us", double(stall_max_) / 1e3, "%.1f");
  add("unstamped", double(counts_["unstamped"]), "%.0f");

  std::FILE* file = options_.summary.empty() ? nullptr : std::fopen(options_.summary.c_str(), "w");
  for (const auto& line : lines) {
    std::printf("%s %s\n", line.first.c_str(), line.second.c_str());
    if (file) std::fprintf(file, "%s %s\n", line.first.c_str(), line.second.c_str());
  }
  if (file) std::fclose(file);
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  if (!parse(argc, argv, options)) {
    usage();
    return 2;
  }
  std::string error;
  std::vector<replay::Fragment> fragments = replay::load(options.datagrams, error);
  if (fragments.empty()) {
    std::fprintf(stderr, "replay_sender: %s\n", error.c_str());
    return 2;
  }
  // the default timer slack of 50 us would stretch the sleeps
  prctl(PR_SET_TIMERSLACK, 1000UL, 0, 0, 0);

  Sender sender(options, std::move(fragments));
  if (!sender.open()) {
    std::fprintf(stderr, "replay_sender: cannot open the socket: %s\n", std::strerror(errno));
    return 2;
  }
  return sender.run();
}
