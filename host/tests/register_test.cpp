#include <algorithm>
#include <cstdint>
#include <vector>

#include "check.hpp"
#include "daq/host.hpp"

using daq::Operation;
using daq::Time;

namespace {

constexpr Time US = 1000;

constexpr std::uint16_t ID = 0x0000;
constexpr std::uint16_t CONTROL = 0x0002;
constexpr std::uint16_t STATUS = 0x0003;
constexpr std::uint16_t LINK_TIMEOUT = 0x0010;
constexpr std::uint16_t SDRAM_APERTURE = 0x0100;
constexpr std::uint32_t RESYNC = 1u << 0;
constexpr std::uint32_t COUNTER_CLEAR = 1u << 1;
constexpr std::uint32_t RESET_SYS = 1u << 6;
constexpr std::uint32_t RESET_ETH = 1u << 8;

Operation read(std::uint16_t address) {
  Operation operation;
  operation.opcode = daq::OP_READ;
  operation.address = address;
  return operation;
}

Operation write(std::uint16_t address, std::uint32_t data) {
  Operation operation;
  operation.opcode = daq::OP_WRITE;
  operation.address = address;
  operation.data = data;
  return operation;
}

Operation block_read(std::uint16_t address, unsigned words) {
  Operation operation;
  operation.opcode = daq::OP_BLOCK_READ;
  operation.address = address;
  operation.length = std::uint8_t(words - 1);
  return operation;
}

std::uint32_t big_endian(const std::uint8_t* bytes) {
  return std::uint32_t(bytes[0]) << 24 | std::uint32_t(bytes[1]) << 16 | std::uint32_t(bytes[2]) << 8 | bytes[3];
}

void put(std::vector<std::uint8_t>& bytes, std::uint32_t value) {
  for (int b = 0; b < 4; ++b) bytes.push_back(std::uint8_t(value >> (24 - 8 * b)));
}

struct Request {
  daq::Header header;
  std::vector<Operation> operations;
  std::vector<std::uint8_t> bytes;
  Time time = 0;
};

bool decode(const std::vector<std::uint8_t>& bytes, Request& request) {
  if (!daq::parse_header(bytes.data(), bytes.size(), request.header)) return false;
  std::size_t body = bytes.size() - daq::HEADER_BYTES;
  if (body % 8 != 0 || body == 0 || body > 512) return false;
  request.operations.clear();
  for (std::size_t at = daq::HEADER_BYTES; at < bytes.size(); at += 8) {
    Operation operation;
    operation.opcode = bytes[at];
    operation.length = bytes[at + 1];
    operation.address = std::uint16_t(bytes[at + 2] << 8 | bytes[at + 3]);
    operation.data = big_endian(&bytes[at + 4]);
    request.operations.push_back(operation);
  }
  request.bytes = bytes;
  return true;
}

// a device with a few registers, answering every request it is given
struct Device {
  std::uint32_t registers[0x200] = {};
  Device() {
    registers[ID] = 0x48444151;
    registers[LINK_TIMEOUT] = 780;
  }

  std::vector<std::uint8_t> reply(const Request& request) {
    std::vector<std::uint8_t> bytes(daq::HEADER_BYTES);
    daq::Header header;
    header.type = daq::TYPE_REGISTER_REPLY;
    header.tag = request.header.tag;
    daq::write_header(bytes.data(), header);
    for (const Operation& operation : request.operations) {
      bytes.push_back(operation.opcode);
      bytes.push_back(operation.length);
      bytes.push_back(std::uint8_t(operation.address >> 8));
      bytes.push_back(std::uint8_t(operation.address));
      std::uint32_t data = operation.data;
      if (operation.opcode == daq::OP_READ) data = registers[operation.address & 0x1ff];
      if (operation.opcode == daq::OP_WRITE) registers[operation.address & 0x1ff] = operation.data;
      put(bytes, data);
    }
    return bytes;
  }

  std::vector<std::vector<std::uint8_t>> block_replies(const Request& request) {
    std::vector<std::vector<std::uint8_t>> list;
    for (const Operation& operation : request.operations) {
      if (operation.opcode != daq::OP_BLOCK_READ) continue;
      std::vector<std::uint8_t> bytes(daq::HEADER_BYTES);
      daq::Header header;
      header.type = daq::TYPE_BLOCK_READ_REPLY;
      header.tag = request.header.tag;
      daq::write_header(bytes.data(), header);
      for (unsigned i = 0; i <= operation.length; ++i) put(bytes, 0xa0000000u + operation.address + i);
      list.push_back(bytes);
    }
    return list;
  }
};

struct Host {
  daq::RegisterSettings settings;
  daq::RegisterCore core;
  Device device;
  Time now = 0;
  std::vector<Request> sent;
  std::vector<daq::RequestResult> results;
  bool undecodable = false;

  explicit Host(const daq::RegisterSettings& chosen = daq::RegisterSettings()) : settings(chosen), core(chosen) {}

  void drain() {
    std::vector<std::uint8_t> bytes;
    while (core.pop_message(bytes)) {
      Request request;
      if (!decode(bytes, request) || request.header.type != daq::TYPE_REGISTER_REQUEST) {
        undecodable = true;
        continue;
      }
      request.time = now;
      sent.push_back(request);
    }
    daq::RequestResult result;
    while (core.pop_result(result)) results.push_back(result);
  }

  std::uint16_t submit(const std::vector<Operation>& operations) {
    std::uint16_t tag = core.submit(operations, now);
    drain();
    return tag;
  }

  void deliver(const std::vector<std::uint8_t>& bytes) {
    core.receive(bytes.data(), bytes.size(), now);
    drain();
  }

  void answer(std::size_t index, bool register_reply = true, bool blocks = true) {
    if (index >= sent.size()) {
      check::fail(__FILE__, __LINE__, "no such request to answer");
      return;
    }
    Request request = sent[index];
    if (register_reply) deliver(device.reply(request));
    if (blocks)
      for (const auto& bytes : device.block_replies(request)) deliver(bytes);
  }

  void advance_to(Time target) {
    for (int i = 0; i < 100000; ++i) {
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
};

bool same_operations(const std::vector<Operation>& a, const std::vector<Operation>& b) {
  if (a.size() != b.size()) return false;
  for (std::size_t i = 0; i < a.size(); ++i)
    if (a[i].opcode != b[i].opcode || a[i].length != b[i].length || a[i].address != b[i].address ||
        a[i].data != b[i].data)
      return false;
  return true;
}

}  // namespace

TEST(request_encoding) {
  Host host;
  std::vector<Operation> operations = {read(ID), write(LINK_TIMEOUT, 1000), block_read(SDRAM_APERTURE, 256)};
  std::uint16_t tag = host.submit(operations);
  CHECK_EQUAL(host.sent.size(), 1u);
  CHECK(!host.undecodable);
  if (host.sent.empty()) return;
  const Request& request = host.sent[0];
  CHECK_EQUAL(request.header.type, daq::TYPE_REGISTER_REQUEST);
  CHECK_EQUAL(request.header.tag, tag);
  CHECK_EQUAL(request.bytes.size(), daq::HEADER_BYTES + 24);
  CHECK(same_operations(request.operations, operations));
  CHECK_EQUAL(request.bytes[daq::HEADER_BYTES + 16 + 1], 255);
  CHECK_EQUAL(request.bytes[daq::HEADER_BYTES + 16 + 2], 0x01);
}

TEST(read_and_reply) {
  Host host;
  std::uint16_t tag = host.submit({read(ID), read(LINK_TIMEOUT)});
  host.now = 40 * US;
  host.answer(0);
  CHECK_EQUAL(host.results.size(), 1u);
  if (host.results.size() != 1) return;
  const daq::RequestResult& result = host.results[0];
  CHECK(result.state == daq::RequestState::done);
  CHECK_EQUAL(result.tag, tag);
  CHECK_EQUAL(result.attempts, 1u);
  CHECK_EQUAL(result.latency, 40 * US);
  CHECK_EQUAL(result.operations.size(), 2u);
  if (result.operations.size() == 2) {
    CHECK_EQUAL(result.operations[0].data, 0x48444151u);
    CHECK_EQUAL(result.operations[1].data, 780u);
  }
  CHECK(host.core.idle());
}

TEST(block_read_result) {
  Host host;
  host.submit({write(0x0046, 0x100), block_read(SDRAM_APERTURE, 256), block_read(SDRAM_APERTURE, 8)});
  host.answer(0, false, true);
  CHECK(host.results.empty());
  host.answer(0, true, false);
  CHECK_EQUAL(host.results.size(), 1u);
  if (host.results.size() != 1) return;
  const daq::RequestResult& result = host.results[0];
  CHECK(result.state == daq::RequestState::done);
  CHECK_EQUAL(result.blocks.size(), 2u);
  if (result.blocks.size() == 2) {
    CHECK_EQUAL(result.blocks[0].size(), 256u);
    CHECK_EQUAL(result.blocks[1].size(), 8u);
    CHECK_EQUAL(result.blocks[0][255], 0xa0000000u + SDRAM_APERTURE + 255);
  }
  CHECK_EQUAL(host.core.counters().block_replies, 2u);
}

TEST(lost_request_retried) {
  Host host;
  host.submit({read(STATUS)});
  CHECK_EQUAL(host.sent.size(), 1u);
  host.advance_to(host.settings.timeout - 1);
  CHECK_EQUAL(host.sent.size(), 1u);
  host.advance_to(host.settings.timeout + 1);
  CHECK_EQUAL(host.sent.size(), 2u);
  if (host.sent.size() != 2) return;
  CHECK(same_operations(host.sent[1].operations, host.sent[0].operations));
  host.answer(1);
  CHECK_EQUAL(host.results.size(), 1u);
  if (host.results.size() == 1) {
    CHECK(host.results[0].state == daq::RequestState::done);
    CHECK_EQUAL(host.results[0].attempts, 2u);
  }
  CHECK_EQUAL(host.core.counters().retries, 1u);
  host.advance(10 * host.settings.timeout);
  CHECK_EQUAL(host.sent.size(), 2u);
}

TEST(lost_reply_retried) {
  Host host;
  host.submit({write(LINK_TIMEOUT, 900), read(LINK_TIMEOUT)});
  CHECK(daq::RegisterCore::safe_to_repeat(host.sent[0].operations));

  // the device executes the first copy and its reply is lost
  host.device.reply(host.sent[0]);
  host.advance(host.settings.timeout + 1);
  CHECK_EQUAL(host.sent.size(), 2u);
  host.answer(1);

  // the late reply to the first copy must not give a second result
  host.deliver(host.device.reply(host.sent[0]));
  CHECK_EQUAL(host.results.size(), 1u);
  if (!host.results.empty()) {
    CHECK(host.results[0].state == daq::RequestState::done);
    CHECK_EQUAL(host.results[0].operations[1].data, 900u);
  }
}

TEST(retries_end_after_attempts) {
  Host host;
  host.submit({read(ID)});
  host.advance(20 * host.settings.timeout);
  CHECK_EQUAL(host.sent.size(), host.settings.attempts);
  CHECK_EQUAL(host.results.size(), 1u);
  if (!host.results.empty()) {
    CHECK(host.results[0].state == daq::RequestState::timed_out);
    CHECK_EQUAL(host.results[0].attempts, host.settings.attempts);
  }
  CHECK_EQUAL(host.core.counters().timeouts, 1u);
  CHECK(host.core.idle());
}

// a register reply without its block read reply, and the other way round, is not retried
TEST(any_reply_stops_retry) {
  Host host;
  host.submit({block_read(SDRAM_APERTURE, 256)});
  host.answer(0, true, false);
  host.advance(10 * host.settings.timeout);
  CHECK_EQUAL(host.sent.size(), 1u);
  CHECK_EQUAL(host.results.size(), 1u);
  if (!host.results.empty()) CHECK(host.results[0].state != daq::RequestState::done);

  Host other;
  other.submit({read(ID), block_read(0x0200, 32)});
  other.answer(0, false, true);
  other.advance(10 * other.settings.timeout);
  CHECK_EQUAL(other.sent.size(), 1u);
  CHECK_EQUAL(other.results.size(), 1u);
  if (!other.results.empty()) CHECK(other.results[0].state != daq::RequestState::done);
}

TEST(safe_to_repeat_rule) {
  CHECK(daq::RegisterCore::safe_to_repeat({read(ID)}));
  CHECK(daq::RegisterCore::safe_to_repeat({read(STATUS), read(LINK_TIMEOUT)}));
  CHECK(daq::RegisterCore::safe_to_repeat({write(LINK_TIMEOUT, 100)}));
  CHECK(!daq::RegisterCore::safe_to_repeat({write(CONTROL, RESYNC)}));
  CHECK(!daq::RegisterCore::safe_to_repeat({write(CONTROL, COUNTER_CLEAR)}));
  CHECK(!daq::RegisterCore::safe_to_repeat({write(CONTROL, RESET_SYS)}));
  CHECK(!daq::RegisterCore::safe_to_repeat({read(ID), write(CONTROL, RESET_ETH | (1u << 16))}));
}

TEST(unsafe_request_sent_once) {
  Host host;
  host.submit({write(CONTROL, COUNTER_CLEAR)});
  host.advance(20 * host.settings.timeout);
  CHECK_EQUAL(host.sent.size(), 1u);
  CHECK_EQUAL(host.results.size(), 1u);
  if (!host.results.empty()) {
    CHECK(host.results[0].state == daq::RequestState::unsafe_to_repeat);
    CHECK_EQUAL(host.results[0].attempts, 1u);
  }
  CHECK_EQUAL(host.core.counters().retries, 0u);
}

TEST(unsafe_request_answered) {
  Host host;
  host.submit({write(CONTROL, RESYNC)});
  host.now = 30 * US;
  host.answer(0);
  CHECK_EQUAL(host.results.size(), 1u);
  if (!host.results.empty()) CHECK(host.results[0].state == daq::RequestState::done);
}

TEST(three_outstanding) {
  Host host;
  std::vector<std::uint16_t> tags;
  for (int i = 0; i < 5; ++i) tags.push_back(host.submit({read(ID)}));
  CHECK_EQUAL(host.sent.size(), host.settings.outstanding);
  host.answer(1);
  CHECK_EQUAL(host.sent.size(), host.settings.outstanding + 1);
  host.answer(0);
  host.answer(2);
  host.answer(3);
  CHECK_EQUAL(host.sent.size(), 5u);
  host.answer(4);
  CHECK_EQUAL(host.results.size(), 5u);
  std::vector<std::uint16_t> done;
  for (const auto& result : host.results) done.push_back(result.tag);
  std::sort(done.begin(), done.end());
  std::sort(tags.begin(), tags.end());
  CHECK(done == tags);
  CHECK(std::unique(tags.begin(), tags.end()) == tags.end());
}

TEST(unmatched_reply_counted) {
  Host host;
  std::uint16_t tag = host.submit({read(ID)});
  Request stray = host.sent[0];
  stray.header.tag = std::uint16_t(tag + 100);
  host.deliver(host.device.reply(stray));
  CHECK(host.results.empty());
  CHECK_EQUAL(host.core.counters().unmatched, 1u);
  host.answer(0);
  CHECK_EQUAL(host.results.size(), 1u);
}

int main(int argc, char** argv) { return check::run(argc, argv); }
