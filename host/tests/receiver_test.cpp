#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <map>
#include <random>
#include <set>
#include <vector>

#include "check.hpp"
#include "daq/host.hpp"

using daq::Time;

namespace {

constexpr Time US = 1000;

std::vector<std::uint8_t> data_datagram(std::uint32_t sequence, std::uint8_t flags, std::uint16_t session,
                                        unsigned words) {
  std::vector<std::uint8_t> bytes(daq::HEADER_BYTES + 4 * words);
  daq::Header header;
  header.type = daq::TYPE_DATA;
  header.flags = flags;
  header.tag = session;
  header.number = sequence;
  daq::write_header(bytes.data(), header);
  for (unsigned i = 0; i < words; ++i) {
    std::uint32_t word = (sequence << 12) ^ (i * 0x01010101u) ^ (std::uint32_t(session) << 28);
    for (int b = 0; b < 4; ++b) bytes[daq::HEADER_BYTES + 4 * i + b] = std::uint8_t(word >> (24 - 8 * b));
  }
  return bytes;
}

std::vector<std::uint8_t> payload_of(const std::vector<std::uint8_t>& datagram) {
  return std::vector<std::uint8_t>(datagram.begin() + daq::HEADER_BYTES, datagram.end());
}

bool before(std::uint32_t a, std::uint32_t b) { return a != b && std::uint32_t(b - a) < 0x80000000u; }

struct Message {
  std::uint8_t type;
  std::uint32_t number;
  Time time;
};

// drives one core and records what it sends and delivers
struct Host {
  daq::ReceiverSettings settings;
  daq::ReceiverCore core;
  Time now = 0;
  std::vector<Message> messages;
  std::vector<daq::Fragment> fragments;
  std::uint32_t acknowledged = 0;
  bool any_acknowledgement = false;
  bool beyond_gap = false;
  bool backwards = false;

  // time each number became deliverable, for the latency and count bounds
  std::map<std::uint32_t, Time> waiting;
  Time worst_latency = 0;
  std::size_t worst_unacknowledged = 0;

  explicit Host(const daq::ReceiverSettings& chosen = daq::ReceiverSettings()) : settings(chosen), core(chosen) {
    core.reset(now);
    acknowledged = chosen.sequence_start;
  }

  void drain() {
    std::vector<std::uint8_t> bytes;
    while (core.pop_message(bytes)) {
      daq::Header header;
      if (!daq::parse_header(bytes.data(), bytes.size(), header)) {
        messages.push_back({0, 0, now});
        continue;
      }
      messages.push_back({header.type, header.number, now});
      if (header.type != daq::TYPE_ACKNOWLEDGEMENT) continue;
      if (before(core.expected(), header.number)) beyond_gap = true;
      if (any_acknowledgement && before(header.number, acknowledged)) backwards = true;
      acknowledged = header.number;
      any_acknowledgement = true;
      for (auto it = waiting.begin(); it != waiting.end();) {
        if (before(it->first, header.number)) {
          worst_latency = std::max(worst_latency, now - it->second);
          it = waiting.erase(it);
        } else {
          ++it;
        }
      }
    }
    daq::Fragment fragment;
    while (core.pop_fragment(fragment)) fragments.push_back(fragment);
    worst_unacknowledged = std::max(worst_unacknowledged, waiting.size());
  }

  void receive(const std::vector<std::uint8_t>& datagram) {
    std::uint32_t old = core.expected();
    std::uint64_t restarts = core.counters().restarts;
    core.receive(datagram.data(), datagram.size(), now);
    if (core.counters().restarts != restarts) {
      waiting.clear();
      old = core.expected() - 1;
    }
    for (std::uint32_t s = old; s != core.expected() && waiting.size() < 1024; ++s) waiting[s] = now;
    drain();
    if (core.next_deadline() <= now) {
      core.tick(now);
      drain();
    }
  }

  void send(std::uint32_t sequence, std::uint8_t flags = daq::FLAG_FIRST | daq::FLAG_LAST, std::uint16_t session = 0,
            unsigned words = 4) {
    receive(data_datagram(sequence, flags, session, words));
  }

  // ticks at every deadline up to the target time
  void advance_to(Time target) {
    for (int i = 0; i < 1000000; ++i) {
      Time deadline = core.next_deadline();
      if (deadline > target) break;
      Time previous = now;
      now = std::max(now, deadline);
      core.tick(now);
      drain();
      if (core.next_deadline() <= now && now == previous) break;
    }
    now = std::max(now, target);
    core.tick(now);
    drain();
  }

  void advance(Time span) { advance_to(now + span); }

  std::vector<std::uint32_t> numbers(std::uint8_t type, Time from = 0) const {
    std::vector<std::uint32_t> list;
    for (const Message& message : messages)
      if (message.type == type && message.time >= from) list.push_back(message.number);
    return list;
  }

  std::vector<std::uint32_t> resends(Time from = 0) const { return numbers(daq::TYPE_RESEND_REQUEST, from); }
  std::vector<std::uint32_t> acknowledgements(Time from = 0) const {
    return numbers(daq::TYPE_ACKNOWLEDGEMENT, from);
  }
};

bool contains(const std::vector<std::uint32_t>& list, std::uint32_t value) {
  return std::find(list.begin(), list.end(), value) != list.end();
}

daq::ReceiverSettings settings_from(std::uint32_t start) {
  daq::ReceiverSettings settings;
  settings.sequence_start = start;
  return settings;
}

}  // namespace

TEST(reset_takes_sequence_start) {
  Host host(settings_from(77));
  CHECK_EQUAL(host.core.expected(), 77u);
  CHECK_EQUAL(host.core.session(), 0);
  host.send(77);
  CHECK_EQUAL(host.fragments.size(), 1u);
  CHECK_EQUAL(host.core.expected(), 78u);
}

TEST(sequence_wrap) {
  Host host(settings_from(0xfffffffdu));
  std::vector<std::uint32_t> sent = {0xfffffffdu, 0xfffffffeu, 0xffffffffu, 0, 1, 2};
  for (std::uint32_t s : sent) {
    host.send(s);
    host.advance(10 * US);
  }
  CHECK_EQUAL(host.core.expected(), 3u);
  CHECK_EQUAL(host.fragments.size(), sent.size());
  for (std::size_t i = 0; i < host.fragments.size() && i < sent.size(); ++i)
    CHECK_EQUAL(host.fragments[i].first_sequence, sent[i]);
  host.advance(host.settings.acknowledge_delay);
  CHECK_EQUAL(host.acknowledged, 3u);
  CHECK_EQUAL(host.core.counters().duplicates, 0u);
  CHECK(!host.beyond_gap);
  CHECK(!host.backwards);
}

TEST(wrap_with_gap) {
  Host host(settings_from(0xfffffffeu));
  host.send(0);
  host.advance(0);
  CHECK_EQUAL(host.core.held(), 1u);
  std::vector<std::uint32_t> asked = host.resends();
  CHECK(contains(asked, 0xfffffffeu));
  CHECK(contains(asked, 0xffffffffu));
  CHECK(!contains(asked, 0));
  host.send(0xffffffffu);
  host.send(0xfffffffeu);
  CHECK_EQUAL(host.core.expected(), 1u);
  CHECK_EQUAL(host.fragments.size(), 3u);
  CHECK_EQUAL(host.core.counters().restarts, 0u);
  CHECK(!host.beyond_gap);
}

TEST(duplicate_before_acknowledgement) {
  Host host;
  host.send(0);
  host.send(0);
  CHECK_EQUAL(host.core.counters().duplicates, 1u);
  CHECK_EQUAL(host.fragments.size(), 1u);
  CHECK_EQUAL(host.core.expected(), 1u);
  host.advance(host.settings.acknowledge_delay);
  CHECK_EQUAL(host.acknowledged, 1u);
}

TEST(duplicate_after_acknowledgement) {
  Host host;
  host.send(0);
  host.send(1);
  host.advance(host.settings.acknowledge_delay + US);
  CHECK_EQUAL(host.acknowledged, 2u);

  // a copy asks for e again, which repairs a lost acknowledgement
  Time copy = host.now;
  host.send(1);
  host.advance(host.settings.acknowledge_delay);
  CHECK_EQUAL(host.core.counters().duplicates, 1u);
  CHECK_EQUAL(host.fragments.size(), 2u);
  std::vector<std::uint32_t> again = host.acknowledgements(copy);
  CHECK_EQUAL(again.size(), 1u);
  CHECK(contains(again, 2));
}

TEST(duplicate_of_held_datagram) {
  Host host;
  host.send(0);
  host.send(2);
  host.send(2);
  CHECK_EQUAL(host.core.held(), 1u);
  host.send(1);
  CHECK_EQUAL(host.fragments.size(), 3u);
  CHECK_EQUAL(host.core.expected(), 3u);
}

TEST(gap_and_reask) {
  Host host;
  host.send(0);
  host.now = 1000;
  host.send(3);
  host.advance(0);
  Time asked_at = host.now;
  std::vector<std::uint32_t> asked = host.resends();
  CHECK_EQUAL(asked.size(), 2u);
  CHECK(contains(asked, 1));
  CHECK(contains(asked, 2));
  CHECK_EQUAL(host.core.held(), 1u);

  // no second request inside reask_time
  host.advance_to(asked_at + host.settings.reask_time - 1);
  CHECK_EQUAL(host.resends().size(), 2u);
  host.advance_to(asked_at + host.settings.reask_time + 1);
  std::vector<std::uint32_t> again = host.resends(asked_at + 1);
  CHECK_EQUAL(again.size(), 2u);
  CHECK(contains(again, 1));
  CHECK(contains(again, 2));

  // acknowledgements meanwhile stop at the gap
  for (std::uint32_t number : host.acknowledgements()) CHECK_EQUAL(number, 1u);
  CHECK(!host.beyond_gap);

  host.send(2);
  host.send(1);
  CHECK_EQUAL(host.core.expected(), 4u);
  CHECK_EQUAL(host.core.held(), 0u);
  CHECK_EQUAL(host.fragments.size(), 4u);
  for (std::size_t i = 0; i < host.fragments.size(); ++i) CHECK_EQUAL(host.fragments[i].first_sequence, i);
  host.advance(host.settings.acknowledge_delay);
  CHECK_EQUAL(host.acknowledged, 4u);

  // nothing missing, so no further request
  std::size_t requests = host.resends().size();
  host.advance(4 * host.settings.reask_time);
  CHECK_EQUAL(host.resends().size(), requests);
}

TEST(asks_only_up_to_highest_held) {
  Host host;
  host.send(0);
  host.send(2);
  host.send(4);
  host.advance(0);
  std::set<std::uint32_t> asked;
  for (std::uint32_t number : host.resends()) asked.insert(number);
  CHECK(asked == (std::set<std::uint32_t>{1, 3}));
}

TEST(ask_limit_lowest_first) {
  Host host;
  host.send(0);
  host.send(10);
  host.advance(0);
  Time asked_at = host.now;
  CHECK(host.resends() == (std::vector<std::uint32_t>{1, 2, 3, 4}));

  // nothing more within reask_time, and the same four again when no copy came
  host.advance_to(asked_at + host.settings.reask_time - 1);
  CHECK_EQUAL(host.resends().size(), 4u);
  host.advance_to(asked_at + host.settings.reask_time);
  CHECK(host.resends(asked_at + 1) == (std::vector<std::uint32_t>{1, 2, 3, 4}));

  // answered numbers make room for the next ones
  Time answered_at = host.now;
  for (std::uint32_t s = 1; s <= 4; ++s) host.send(s);
  CHECK_EQUAL(host.core.expected(), 5u);
  CHECK(host.resends(answered_at + 1).empty());
  host.advance_to(answered_at + host.settings.reask_time);
  CHECK(host.resends(answered_at + 1) == (std::vector<std::uint32_t>{5, 6, 7, 8}));
  Time third_at = host.now;
  host.advance_to(third_at + host.settings.reask_time);
  CHECK(host.resends(third_at + 1) == (std::vector<std::uint32_t>{5, 6, 7, 8}));
  for (std::uint32_t s = 5; s <= 8; ++s) host.send(s);
  Time fourth_at = host.now;
  host.advance_to(fourth_at + host.settings.reask_time);
  CHECK(host.resends(fourth_at + 1) == (std::vector<std::uint32_t>{9}));
  host.send(9);
  CHECK_EQUAL(host.core.expected(), 11u);
  CHECK_EQUAL(host.fragments.size(), 11u);
}

// nearest e first means 0xffffffff before 0
TEST(ask_limit_across_wrap) {
  Host host(settings_from(0xfffffffcu));
  host.send(0xfffffffcu);
  host.send(4);
  host.advance(0);
  CHECK(host.resends() == (std::vector<std::uint32_t>{0xfffffffdu, 0xfffffffeu, 0xffffffffu, 0}));
  host.advance_to(host.settings.reask_time - 1);
  CHECK_EQUAL(host.resends().size(), 4u);
}

// a second gap found within reask_time waits for the budget
TEST(ask_limit_counts_every_request) {
  daq::ReceiverSettings settings;
  settings.ask_limit = 2;
  Host host(settings);
  host.send(0);
  host.send(2);
  host.now = 50 * US;
  host.send(4);
  host.now = 60 * US;
  host.send(6);
  host.advance(0);
  CHECK(host.resends() == (std::vector<std::uint32_t>{1, 3}));
  host.advance_to(host.settings.reask_time - 1);
  CHECK_EQUAL(host.resends().size(), 2u);
  host.advance_to(host.settings.reask_time);
  CHECK(host.resends(host.settings.reask_time) == (std::vector<std::uint32_t>{1}));
  host.advance_to(50 * US + host.settings.reask_time);
  CHECK(host.resends(host.settings.reask_time + 1) == (std::vector<std::uint32_t>{3}));
  host.send(1);
  host.send(3);
  host.advance_to(2 * host.settings.reask_time);
  CHECK(host.resends(50 * US + host.settings.reask_time + 1) == (std::vector<std::uint32_t>{5}));
}

TEST(ask_limit_zero_asks_at_once) {
  daq::ReceiverSettings settings;
  settings.ask_limit = 0;
  Host host(settings);
  host.send(0);
  host.send(10);
  host.advance(0);
  CHECK(host.resends() == (std::vector<std::uint32_t>{1, 2, 3, 4, 5, 6, 7, 8, 9}));
}

// a resend of datagram 0 after e has passed it is a copy, never a restart
TEST(resent_zero_is_duplicate) {
  Host host;
  for (std::uint32_t s = 0; s < 5; ++s) host.send(s);
  host.advance(host.settings.acknowledge_delay + US);
  CHECK_EQUAL(host.acknowledged, 5u);

  Time copy = host.now;
  host.send(0);
  host.advance(host.settings.acknowledge_delay);
  host.send(0);
  host.advance(host.settings.acknowledge_delay);
  CHECK_EQUAL(host.core.counters().restarts, 0u);
  CHECK_EQUAL(host.core.counters().duplicates, 2u);
  CHECK_EQUAL(host.core.expected(), 5u);
  CHECK_EQUAL(host.fragments.size(), 5u);
  for (std::uint32_t number : host.acknowledgements(copy)) CHECK_EQUAL(number, 5u);
  CHECK(!host.acknowledgements(copy).empty());
}

TEST(resent_zero_after_wrap_is_duplicate) {
  Host host(settings_from(0xfffffff0u));
  for (std::uint32_t s = 0xfffffff0u; s != 4; ++s) host.send(s);
  host.advance(host.settings.acknowledge_delay + US);
  host.send(0);
  host.advance(host.settings.acknowledge_delay);
  CHECK_EQUAL(host.core.counters().restarts, 0u);
  CHECK_EQUAL(host.core.expected(), 4u);
  CHECK_EQUAL(host.fragments.size(), 20u);
  CHECK_EQUAL(host.acknowledged, 4u);
}

TEST(forward_session_is_restart) {
  Host host;
  for (std::uint32_t s = 0; s < 10; ++s) host.send(s);
  host.send(12);
  host.send(20, daq::FLAG_FIRST);
  CHECK_EQUAL(host.core.held(), 2u);
  host.advance(host.settings.acknowledge_delay + US);

  host.send(0, daq::FLAG_FIRST | daq::FLAG_LAST, 1);
  CHECK_EQUAL(host.core.counters().restarts, 1u);
  CHECK_EQUAL(host.core.session(), 1);
  CHECK_EQUAL(host.core.expected(), 1u);
  CHECK_EQUAL(host.core.held(), 0u);
  CHECK_EQUAL(host.fragments.size(), 11u);
  if (host.fragments.size() == 11) {
    CHECK_EQUAL(host.fragments.back().session, 1);
    CHECK_EQUAL(host.fragments.back().first_sequence, 0u);
  }
  host.advance(host.settings.acknowledge_delay);
  CHECK_EQUAL(host.acknowledged, 1u);
}

TEST(restart_takes_sequence_start) {
  Host host(settings_from(1000));
  host.core.join(4, 50, host.now);
  host.send(50, daq::FLAG_FIRST | daq::FLAG_LAST, 4);
  CHECK_EQUAL(host.core.expected(), 51u);

  // the new session's first datagram is lost, so the second is held
  host.send(1001, daq::FLAG_FIRST | daq::FLAG_LAST, 5);
  host.advance(0);
  CHECK_EQUAL(host.core.counters().restarts, 1u);
  CHECK_EQUAL(host.core.session(), 5);
  CHECK_EQUAL(host.core.expected(), 1000u);
  CHECK_EQUAL(host.core.held(), 1u);
  CHECK(contains(host.resends(), 1000));
  host.send(1000, daq::FLAG_FIRST | daq::FLAG_LAST, 5);
  CHECK_EQUAL(host.core.expected(), 1002u);
  CHECK_EQUAL(host.fragments.size(), 3u);
}

TEST(session_wraps_forward) {
  Host host;
  host.core.join(0xffff, 100, host.now);
  host.send(100, daq::FLAG_FIRST | daq::FLAG_LAST, 0xffff);
  host.send(0, daq::FLAG_FIRST | daq::FLAG_LAST, 0);
  CHECK_EQUAL(host.core.counters().restarts, 1u);
  CHECK_EQUAL(host.core.session(), 0);
  CHECK_EQUAL(host.core.expected(), 1u);

  Host far;
  far.core.join(5, 100, far.now);
  far.send(0, daq::FLAG_FIRST | daq::FLAG_LAST, 5 + 32767);
  CHECK_EQUAL(far.core.counters().restarts, 1u);
  CHECK_EQUAL(far.core.session(), 5 + 32767);
}

TEST(older_session_discarded) {
  Host host;
  host.core.join(5, 100, host.now);
  host.send(100, daq::FLAG_FIRST | daq::FLAG_LAST, 5);
  host.advance(host.settings.acknowledge_delay + US);
  std::size_t acknowledgements = host.acknowledgements().size();

  Time stale = host.now;
  host.send(101, daq::FLAG_FIRST | daq::FLAG_LAST, 4);
  host.send(0, daq::FLAG_FIRST | daq::FLAG_LAST, 4);
  host.send(101, daq::FLAG_FIRST | daq::FLAG_LAST, 5 + 32768);
  host.advance(2 * host.settings.acknowledge_delay);
  CHECK_EQUAL(host.core.counters().stale_session, 3u);
  CHECK_EQUAL(host.core.counters().restarts, 0u);
  CHECK_EQUAL(host.core.session(), 5);
  CHECK_EQUAL(host.core.expected(), 101u);
  CHECK_EQUAL(host.fragments.size(), 1u);
  CHECK_EQUAL(host.acknowledgements().size(), acknowledgements);
  CHECK(host.resends(stale).empty());
}

TEST(join_running_stream) {
  Host host;
  host.core.join(3, 123456, host.now);
  CHECK_EQUAL(host.core.session(), 3);
  CHECK_EQUAL(host.core.expected(), 123456u);

  host.send(123450, daq::FLAG_FIRST | daq::FLAG_LAST, 3);
  CHECK_EQUAL(host.core.counters().restarts, 0u);
  CHECK(host.fragments.empty());
  host.send(123457, daq::FLAG_FIRST | daq::FLAG_LAST, 3);
  host.advance(0);
  CHECK(contains(host.resends(), 123456));
  host.send(123456, daq::FLAG_FIRST | daq::FLAG_LAST, 3);
  CHECK_EQUAL(host.core.expected(), 123458u);
  CHECK_EQUAL(host.fragments.size(), 2u);
  host.advance(host.settings.acknowledge_delay);
  CHECK_EQUAL(host.acknowledged, 123458u);
}

TEST(rejoin_in_mid_run) {
  Host host;
  for (std::uint32_t s = 0; s < 10; ++s) host.send(s);
  host.send(14);
  host.core.join(0, 20, host.now);
  CHECK_EQUAL(host.core.expected(), 20u);
  CHECK_EQUAL(host.core.held(), 0u);
  host.send(20);
  CHECK_EQUAL(host.core.expected(), 21u);
  CHECK_EQUAL(host.fragments.size(), 11u);
  CHECK_EQUAL(host.core.counters().restarts, 0u);
}

TEST(join_in_mid_fragment) {
  Host host;
  host.core.join(2, 40, host.now);
  host.send(40, 0, 2);
  host.send(41, daq::FLAG_LAST, 2);
  host.send(42, daq::FLAG_FIRST | daq::FLAG_LAST, 2);
  CHECK_EQUAL(host.core.expected(), 43u);
  CHECK_EQUAL(host.fragments.size(), 1u);
  if (!host.fragments.empty()) CHECK_EQUAL(host.fragments[0].first_sequence, 42u);
  CHECK(host.core.counters().broken_fragments >= 1);
}

// every missing number is asked for at once here, to see the asks reach the hold limit
TEST(hold_limit) {
  daq::ReceiverSettings settings;
  settings.ask_limit = 0;
  Host host(settings);
  host.send(511);
  host.advance(0);
  CHECK_EQUAL(host.core.held(), 1u);
  CHECK_EQUAL(host.core.counters().largest_gap, 511u);
  std::set<std::uint32_t> asked;
  for (std::uint32_t number : host.resends()) asked.insert(number);
  CHECK_EQUAL(asked.size(), 511u);
  CHECK(!asked.empty() && *asked.begin() == 0 && *asked.rbegin() == 510);

  host.send(512);
  CHECK_EQUAL(host.core.held(), 1u);
  CHECK_EQUAL(host.core.counters().beyond_hold, 1u);

  for (std::uint32_t s = 0; s < 511; ++s) host.send(s);
  CHECK_EQUAL(host.core.expected(), 512u);
  CHECK_EQUAL(host.fragments.size(), 512u);
  CHECK(!host.beyond_gap);
}

TEST(hold_limit_across_wrap) {
  Host host(settings_from(0xffffff00u));
  host.send(0xffffff00u + 511);
  host.send(0xffffff00u + 512);
  CHECK_EQUAL(host.core.held(), 1u);
  CHECK_EQUAL(host.core.counters().beyond_hold, 1u);
}

TEST(fragment_of_one_datagram) {
  Host host;
  auto datagram = data_datagram(0, daq::FLAG_FIRST | daq::FLAG_LAST, 0, 196);
  host.now = 7 * US;
  host.receive(datagram);
  CHECK_EQUAL(host.fragments.size(), 1u);
  if (host.fragments.size() != 1) return;
  CHECK(host.fragments[0].payload == payload_of(datagram));
  CHECK_EQUAL(host.fragments[0].first_sequence, 0u);
  CHECK_EQUAL(host.fragments[0].arrival, 7 * US);
  CHECK_EQUAL(host.core.counters().fragments, 1u);
}

TEST(fragment_of_several_datagrams) {
  Host host(settings_from(0xfffffffeu));
  auto first = data_datagram(0xfffffffeu, daq::FLAG_FIRST, 0, 366);
  auto middle = data_datagram(0xffffffffu, 0, 0, 366);
  auto last = data_datagram(0, daq::FLAG_LAST, 0, 53);

  // last and middle come before the first
  host.now = 1 * US;
  host.receive(last);
  host.now = 2 * US;
  host.receive(middle);
  CHECK(host.fragments.empty());
  host.now = 3 * US;
  host.receive(first);
  CHECK_EQUAL(host.fragments.size(), 1u);
  if (host.fragments.size() != 1) return;
  std::vector<std::uint8_t> expected = payload_of(first);
  for (const auto* part : {&middle, &last}) {
    auto words = payload_of(*part);
    expected.insert(expected.end(), words.begin(), words.end());
  }
  CHECK_EQUAL(host.fragments[0].payload.size(), 4u * 785);
  CHECK(host.fragments[0].payload == expected);
  CHECK_EQUAL(host.fragments[0].first_sequence, 0xfffffffeu);
  CHECK_EQUAL(host.core.counters().broken_fragments, 0u);
}

TEST(fragment_flags_out_of_order) {
  Host host;
  host.send(0, daq::FLAG_FIRST);
  host.send(1, daq::FLAG_FIRST | daq::FLAG_LAST);
  host.send(2, daq::FLAG_FIRST);
  host.send(3, daq::FLAG_LAST);
  CHECK_EQUAL(host.core.counters().broken_fragments, 1u);
  CHECK_EQUAL(host.fragments.size(), 2u);
  if (host.fragments.size() == 2) {
    CHECK_EQUAL(host.fragments[0].first_sequence, 1u);
    CHECK_EQUAL(host.fragments[1].first_sequence, 2u);
  }
}

TEST(acknowledge_within_delay) {
  for (Time delay : {Time(100 * US), Time(400 * US)}) {
    daq::ReceiverSettings settings;
    settings.acknowledge_delay = delay;
    settings.acknowledge_every = 32;
    Host host(settings);
    host.now = 5 * US;
    host.send(0);
    CHECK(host.core.next_deadline() <= host.now + delay);
    host.advance(delay);
    CHECK_EQUAL(host.acknowledged, 1u);
    bool in_time = false;
    for (const Message& message : host.messages)
      in_time |= message.type == daq::TYPE_ACKNOWLEDGEMENT && message.number == 1 && message.time <= 5 * US + delay;
    CHECK(in_time);
    CHECK(host.worst_latency <= delay);
    CHECK(host.core.counters().acknowledge_latency_max <= delay);
  }
}

TEST(acknowledge_every) {
  for (unsigned every : {16u, 32u}) {
    daq::ReceiverSettings settings;
    settings.acknowledge_every = every;
    settings.acknowledge_delay = 400 * US;
    Host host(settings);
    for (std::uint32_t s = 0; s < 10 * every; ++s) host.send(s);
    CHECK(host.worst_unacknowledged <= every);
    CHECK(host.acknowledgements().size() >= 9);
    CHECK(host.acknowledged + every >= 10 * every);
  }
}

TEST(acknowledge_never_beyond_gap) {
  Host host;
  for (std::uint32_t s = 0; s < 100; ++s)
    if (s != 37) host.send(s);
  host.advance(host.settings.acknowledge_delay);
  CHECK_EQUAL(host.acknowledged, 37u);
  CHECK(!host.beyond_gap);
  host.send(37);
  host.advance(host.settings.acknowledge_delay);
  CHECK_EQUAL(host.acknowledged, 100u);
}

// a sender with losses both ways, copies and reordering: every fragment once and in order
TEST(stream_with_losses) {
  daq::ReceiverSettings settings;
  settings.sequence_start = 0xffffff00u;
  settings.reask_time = 60 * US;
  Host host(settings);
  std::mt19937 random(5);
  std::uniform_real_distribution<double> unit(0, 1);

  const std::uint32_t total = 3000;
  std::uint32_t base = settings.sequence_start;
  std::uint32_t next = base;
  std::multimap<Time, std::uint32_t> flight;
  std::size_t seen_messages = 0;
  Time last_advance = 0;
  for (Time t = 0; t < 2000000 * US; t += 5 * US) {
    if (next - settings.sequence_start < total && next - base < 512) {
      if (unit(random) > 0.03) flight.emplace(t + Time(unit(random) * 30 * US), next);
      ++next;
    }
    if (next != base && t - last_advance > 500 * US) {
      flight.emplace(t + 10 * US, base);
      last_advance = t;
    }
    while (!flight.empty() && flight.begin()->first <= t) {
      std::uint32_t s = flight.begin()->second;
      flight.erase(flight.begin());
      host.advance_to(std::max(host.now, t));
      std::uint32_t offset = s - settings.sequence_start;
      std::uint8_t flags = (offset % 3 == 0 ? daq::FLAG_FIRST : 0) | (offset % 3 == 2 ? daq::FLAG_LAST : 0);
      host.send(s, flags);
    }
    host.advance_to(std::max(host.now, t));
    for (; seen_messages < host.messages.size(); ++seen_messages) {
      const Message& message = host.messages[seen_messages];
      if (unit(random) < 0.03) continue;
      if (message.type == daq::TYPE_ACKNOWLEDGEMENT && before(base, message.number) &&
          !before(next, message.number)) {
        base = message.number;
        last_advance = t;
      }
      if (message.type == daq::TYPE_RESEND_REQUEST && !before(message.number, base) && before(message.number, next))
        flight.emplace(t + Time(unit(random) * 40 * US), message.number);
    }
    if (base - settings.sequence_start == total && flight.empty()) break;
  }
  CHECK_EQUAL(base - settings.sequence_start, total);
  CHECK_EQUAL(host.fragments.size(), total / 3);
  std::size_t misplaced = 0;
  for (std::size_t i = 0; i < host.fragments.size(); ++i) {
    if (host.fragments[i].first_sequence == std::uint32_t(settings.sequence_start + 3 * i) && host.fragments[i].payload.size() == 48)
      continue;
    if (misplaced++ < 3)
      std::printf("  fragment %zu: first %u, %zu bytes\n", i, host.fragments[i].first_sequence,
                  host.fragments[i].payload.size());
  }
  CHECK_EQUAL(misplaced, 0u);
  CHECK(!host.beyond_gap);
  CHECK(!host.backwards);
  CHECK(host.worst_latency <= settings.acknowledge_delay);
  CHECK(host.worst_unacknowledged <= settings.acknowledge_every);
  CHECK_EQUAL(host.core.counters().restarts, 0u);
  CHECK_EQUAL(host.core.counters().broken_fragments, 0u);
}

TEST(other_types_ignored) {
  Host host;
  auto message = daq::make_message(daq::TYPE_ACKNOWLEDGEMENT, 3);
  host.receive(message);
  std::vector<std::uint8_t> short_datagram = {1, 3, 0};
  host.receive(short_datagram);
  CHECK_EQUAL(host.core.counters().malformed, 2u);
  CHECK_EQUAL(host.core.expected(), 0u);
  CHECK(host.fragments.empty());
}

int main(int argc, char** argv) { return check::run(argc, argv); }
