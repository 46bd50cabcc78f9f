#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "daq/host.hpp"

using namespace daq;

namespace {

int failures = 0;

void check(bool condition, const char* what) {
  if (!condition) {
    std::printf("FAIL %s\n", what);
    failures++;
  }
}

std::vector<std::uint8_t> datagram(std::uint32_t sequence, std::uint16_t session, std::uint8_t flags,
                                   std::size_t words) {
  std::vector<std::uint8_t> bytes(HEADER_BYTES + 4 * words);
  Header header;
  header.type = TYPE_DATA;
  header.flags = flags;
  header.tag = session;
  header.number = sequence;
  write_header(bytes.data(), header);
  for (std::size_t i = 0; i < 4 * words; i++) bytes[HEADER_BYTES + i] = static_cast<std::uint8_t>(sequence + i);
  return bytes;
}

void feed(ReceiverCore& core, std::uint32_t sequence, std::uint16_t session, std::uint8_t flags, Time now) {
  auto bytes = datagram(sequence, session, flags, 3);
  core.receive(bytes.data(), bytes.size(), now);
}

std::vector<Header> drain(ReceiverCore& core) {
  std::vector<Header> headers;
  std::vector<std::uint8_t> message;
  while (core.pop_message(message)) {
    Header header;
    parse_header(message.data(), message.size(), header);
    headers.push_back(header);
  }
  return headers;
}

std::size_t fragments(ReceiverCore& core) {
  std::size_t count = 0;
  Fragment fragment;
  while (core.pop_fragment(fragment)) count++;
  return count;
}

void receiver_order() {
  ReceiverCore core;
  feed(core, 0, 0, FLAG_FIRST, 1000);
  feed(core, 2, 0, FLAG_FIRST | FLAG_LAST, 2000);
  auto messages = drain(core);
  check(messages.size() == 1 && messages[0].type == TYPE_RESEND_REQUEST && messages[0].number == 1, "ask for 1");
  core.tick(1000 + 100000);
  messages = drain(core);
  check(messages.size() == 1 && messages[0].type == TYPE_ACKNOWLEDGEMENT && messages[0].number == 1,
        "acknowledge 1 at the delay, not beyond the gap");
  core.tick(2000 + 200000);
  messages = drain(core);
  check(messages.size() == 1 && messages[0].type == TYPE_RESEND_REQUEST && messages[0].number == 1, "ask again");
  feed(core, 1, 0, FLAG_LAST, 300000);
  messages = drain(core);
  check(messages.size() == 1 && messages[0].number == 3, "gap filled, acknowledge 3 at once");
  check(fragments(core) == 2, "two fragments");
  feed(core, 1, 0, FLAG_LAST, 310000);
  check(core.counters().duplicates == 1, "duplicate counted");
  core.tick(310000 + 100000);
  messages = drain(core);
  check(messages.size() == 1 && messages[0].number == 3, "duplicate acknowledged with e");
  check(core.counters().largest_gap == 1, "largest gap");
}

void receiver_sessions() {
  ReceiverCore core;
  core.join(7, 1000, 0);
  feed(core, 1000, 7, FLAG_FIRST | FLAG_LAST, 10);
  feed(core, 0, 6, FLAG_FIRST | FLAG_LAST, 20);
  check(core.counters().stale_session == 1 && core.expected() == 1001, "older session discarded");
  feed(core, 0, 8, FLAG_FIRST | FLAG_LAST, 30);
  check(core.counters().restarts == 1 && core.session() == 8 && core.expected() == 1, "restart at session 8");
  feed(core, 0, 8, FLAG_FIRST | FLAG_LAST, 40);
  check(core.expected() == 1 && core.counters().duplicates == 1, "second copy of 0 is a duplicate");
  check(fragments(core) == 2, "fragments across the restart");

  ReceiverCore wrap;
  wrap.join(0, 0xfffffffe, 0);
  feed(wrap, 0xffffffff, 0, FLAG_LAST, 10);
  feed(wrap, 0, 0, FLAG_FIRST | FLAG_LAST, 20);
  feed(wrap, 0xfffffffe, 0, FLAG_FIRST, 30);
  check(wrap.expected() == 1 && fragments(wrap) == 2 && wrap.counters().restarts == 0, "wrap of the sequence");

  ReceiverCore every;
  for (std::uint32_t i = 0; i < 40; i++) feed(every, i, 0, FLAG_FIRST | FLAG_LAST, 10 + i);
  auto messages = drain(every);
  check(messages.size() == 2 && messages[0].number == 16 && messages[1].number == 32, "every 16 datagrams");
}

void register_core() {
  RegisterCore core;
  std::vector<Operation> read(1);
  read[0].opcode = OP_READ;
  read[0].address = 0x0003;
  std::uint16_t tag = core.submit(read, 0);
  std::vector<std::uint8_t> message;
  check(core.pop_message(message) && message.size() == 16, "request sent");
  core.tick(2000000);
  check(core.pop_message(message) && core.counters().retries == 1, "read repeated");
  Header header;
  parse_header(message.data(), message.size(), header);
  std::vector<std::uint8_t> reply = message;
  reply[0] = TYPE_REGISTER_REPLY;
  reply[15] = 0x21;
  core.receive(reply.data(), reply.size(), 2100000);
  RequestResult result;
  check(core.pop_result(result) && result.tag == tag && result.state == RequestState::done &&
            result.operations.at(0).data == 0x21 && result.attempts == 2,
        "reply to the repeat completes the request");

  std::vector<Operation> clear(1);
  clear[0].opcode = OP_WRITE;
  clear[0].address = 0x0002;
  clear[0].data = 2;
  check(!RegisterCore::safe_to_repeat(clear), "counter clear is not repeated");
  core.submit(clear, 0);
  core.tick(3000000);
  check(core.pop_result(result) && result.state == RequestState::unsafe_to_repeat, "unsafe request ends");

  std::vector<Operation> block(1);
  block[0].opcode = OP_BLOCK_READ;
  block[0].address = 0x00f0;
  block[0].length = 15;
  check(RegisterCore::safe_to_repeat(block), "block read below the aperture");
  block[0].length = 16;
  check(!RegisterCore::safe_to_repeat(block), "block read into the aperture");

  while (core.pop_message(message)) continue;
  for (int i = 0; i < 5; i++) core.submit(read, 4000000);
  int sent = 0;
  while (core.pop_message(message)) sent++;
  check(sent == 3, "three outstanding");
}

void run_file() {
  std::string path = "build/host/smoke/run.daq";
  RunFileWriter writer;
  Fragment fragment;
  fragment.first_sequence = 77;
  fragment.session = 3;
  fragment.arrival = 123456789;
  fragment.payload = {0xe0, 0, 0, 1, 0xf0, 0, 0, 2};
  check(writer.open(path) && writer.write(fragment) && writer.write(fragment) && writer.close(), "write");
  RunFileReader reader;
  Fragment back;
  int count = 0;
  check(reader.open(path), "open");
  while (reader.next(back)) {
    count++;
    check(back.payload == fragment.payload && back.first_sequence == 77 && back.session == 3 &&
              back.arrival == 123456789,
          "record");
  }
  check(count == 2 && !reader.error(), "two records, clean end");
}

}  // namespace

int main() {
  receiver_order();
  receiver_sessions();
  register_core();
  run_file();
  std::printf("host smoke: %d failures\n", failures);
  return failures == 0 ? EXIT_SUCCESS : EXIT_FAILURE;
}
