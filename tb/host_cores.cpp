#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "daq/host.hpp"

namespace {

struct Logged {
  std::uint16_t session = 0;
  std::uint32_t first_sequence = 0;
  std::vector<std::uint8_t> payload;
};

struct Cores {
  daq::ReceiverSettings receiver_settings;
  daq::RegisterSettings register_settings;
  std::unique_ptr<daq::ReceiverCore> receiver;
  std::unique_ptr<daq::RegisterCore> registers;
  std::vector<std::uint8_t> incoming;
  std::vector<std::uint8_t> outgoing;
  daq::Fragment fragment;
  std::vector<daq::Operation> operations;
  daq::RequestResult result;
  daq::RunFileWriter run_file;
  bool run_file_open = false;

  // fragments already logged, kept for the copies that a host which joins is sent again
  std::deque<Logged> logged;
  std::uint16_t logged_session = 0;
  std::uint32_t logged_next = 0;
  bool logged_any = false;
  unsigned joins = 0;
};

std::unique_ptr<Cores> cores;

std::uint32_t word_at(const std::vector<std::uint8_t>& payload, std::size_t index) {
  const std::uint8_t* at = payload.data() + 4 * index;
  return std::uint32_t(at[0]) << 24 | std::uint32_t(at[1]) << 16 | std::uint32_t(at[2]) << 8 | at[3];
}

// one line per datagram in the compare tool's form, split as the sender splits a fragment
void write_lines(std::FILE* file, const daq::Fragment& fragment, int& session) {
  std::size_t words = fragment.payload.size() / 4;
  std::size_t parts = (words + daq::MAX_DATAGRAM_WORDS - 1) / daq::MAX_DATAGRAM_WORDS;
  if (fragment.session != session) std::fprintf(file, "session %u\n", unsigned(fragment.session));
  session = fragment.session;
  for (std::size_t part = 0; part < parts; ++part) {
    int flags = (part == 0 ? daq::FLAG_FIRST : 0) | (part + 1 == parts ? daq::FLAG_LAST : 0);
    std::fprintf(file, "%u %d", unsigned(fragment.first_sequence + std::uint32_t(part)), flags);
    std::size_t end = std::min(words, (part + 1) * daq::MAX_DATAGRAM_WORDS);
    for (std::size_t index = part * daq::MAX_DATAGRAM_WORDS; index < end; ++index)
      std::fprintf(file, " %08x", unsigned(word_at(fragment.payload, index)));
    std::fprintf(file, "\n");
  }
}

}

extern "C" {

void cores_start(int acknowledge_every, long long acknowledge_delay, long long reask_time, long long register_timeout,
                 int sequence_start, long long now) {
  cores.reset(new Cores);
  cores->receiver_settings.acknowledge_every = unsigned(acknowledge_every);
  cores->receiver_settings.acknowledge_delay = daq::Time(acknowledge_delay);
  cores->receiver_settings.reask_time = daq::Time(reask_time);
  cores->receiver_settings.sequence_start = std::uint32_t(sequence_start);
  cores->register_settings.timeout = daq::Time(register_timeout);
  cores->receiver.reset(new daq::ReceiverCore(cores->receiver_settings));
  cores->registers.reset(new daq::RegisterCore(cores->register_settings));
  cores->receiver->reset(daq::Time(now));
}

// a host program started again, with a receiver core of its own
void cores_restart(long long now) {
  cores->receiver.reset(new daq::ReceiverCore(cores->receiver_settings));
  cores->receiver->reset(daq::Time(now));
}

void cores_join(int session, int base, long long now) {
  cores->receiver->join(std::uint16_t(session), std::uint32_t(base), daq::Time(now));
  cores->joins++;
}

void cores_byte(int value) { cores->incoming.push_back(std::uint8_t(value)); }

void cores_receive_data(long long now) {
  cores->receiver->receive(cores->incoming.data(), cores->incoming.size(), daq::Time(now));
  cores->incoming.clear();
}

void cores_receive_reply(long long now) {
  cores->registers->receive(cores->incoming.data(), cores->incoming.size(), daq::Time(now));
  cores->incoming.clear();
}

void cores_tick(long long now) {
  cores->receiver->tick(daq::Time(now));
  cores->registers->tick(daq::Time(now));
}

// the next message of either core, as its length, or 0
int cores_message() {
  if (!cores->receiver->pop_message(cores->outgoing) && !cores->registers->pop_message(cores->outgoing)) return 0;
  return int(cores->outgoing.size());
}

int cores_message_byte(int index) { return cores->outgoing[std::size_t(index)]; }

// The next delivered fragment as its word count, or -1. again is 1 for a copy of a logged fragment that a
// join brought back, and 2 when that copy differs from the logged one or is no longer kept.
int cores_fragment(int* first_sequence, int* session, int* again) {
  Cores& state = *cores;
  if (!state.receiver->pop_fragment(state.fragment)) return -1;
  const daq::Fragment& fragment = state.fragment;
  *first_sequence = int(fragment.first_sequence);
  *session = fragment.session;
  *again = 0;
  if (state.joins > 0 && state.logged_any && fragment.session == state.logged_session &&
      std::int32_t(fragment.first_sequence - state.logged_next) < 0) {
    *again = 2;
    for (const auto& kept : state.logged)
      if (kept.session == fragment.session && kept.first_sequence == fragment.first_sequence)
        *again = kept.payload == fragment.payload ? 1 : 2;
    return int(fragment.payload.size() / 4);
  }
  if (state.run_file_open) state.run_file.write(fragment);
  state.logged.push_back({fragment.session, fragment.first_sequence, fragment.payload});
  if (state.logged.size() > 512) state.logged.pop_front();
  std::size_t words = fragment.payload.size() / 4;
  state.logged_session = fragment.session;
  state.logged_next = fragment.first_sequence + std::uint32_t((words + daq::MAX_DATAGRAM_WORDS - 1) / daq::MAX_DATAGRAM_WORDS);
  state.logged_any = true;
  return int(words);
}

int cores_fragment_word(int index) { return int(word_at(cores->fragment.payload, std::size_t(index))); }

int cores_held() { return int(cores->receiver->held()); }

long long cores_counter(const char* name) {
  const daq::ReceiverCounters& receiver = cores->receiver->counters();
  const daq::RegisterCounters& registers = cores->registers->counters();
  std::string key = name;
  if (key == "datagrams") return (long long)receiver.datagrams;
  if (key == "delivered") return (long long)receiver.delivered;
  if (key == "fragments") return (long long)receiver.fragments;
  if (key == "duplicates") return (long long)receiver.duplicates;
  if (key == "stale_session") return (long long)receiver.stale_session;
  if (key == "beyond_hold") return (long long)receiver.beyond_hold;
  if (key == "acknowledgements") return (long long)receiver.acknowledgements;
  if (key == "resend_requests") return (long long)receiver.resend_requests;
  if (key == "restarts") return (long long)receiver.restarts;
  if (key == "broken_fragments") return (long long)receiver.broken_fragments;
  if (key == "malformed") return (long long)receiver.malformed;
  if (key == "acknowledge_latency_max") return (long long)receiver.acknowledge_latency_max;
  if (key == "register_retries") return (long long)registers.retries;
  if (key == "register_timeouts") return (long long)registers.timeouts;
  if (key == "register_unmatched") return (long long)registers.unmatched;
  return -1;
}

// register requests
void cores_operation(int code, int length, int address, int data) {
  daq::Operation operation;
  operation.opcode = std::uint8_t(code);
  operation.length = std::uint8_t(length);
  operation.address = std::uint16_t(address);
  operation.data = std::uint32_t(data);
  cores->operations.push_back(operation);
}

int cores_submit(long long now) {
  std::uint16_t tag = cores->registers->submit(cores->operations, daq::Time(now));
  cores->operations.clear();
  return tag;
}

// the tag of the next finished request, or -1; state is 0 done, 1 timed out, 2 not repeated after a loss
int cores_result(int* state, int* attempts) {
  if (!cores->registers->pop_result(cores->result)) return -1;
  *state = cores->result.state == daq::RequestState::done ? 0 : cores->result.state == daq::RequestState::timed_out ? 1 : 2;
  *attempts = int(cores->result.attempts);
  return cores->result.tag;
}

int cores_result_data(int index) {
  const auto& operations = cores->result.operations;
  return std::size_t(index) < operations.size() ? int(operations[std::size_t(index)].data) : 0;
}

int cores_result_operations() { return int(cores->result.operations.size()); }

int cores_block_words(int block) {
  const auto& blocks = cores->result.blocks;
  return std::size_t(block) < blocks.size() ? int(blocks[std::size_t(block)].size()) : -1;
}

int cores_block_word(int block, int index) { return int(cores->result.blocks[std::size_t(block)][std::size_t(index)]); }

// run file
int cores_run_file(const char* path) {
  cores->run_file_open = cores->run_file.open(path);
  return cores->run_file_open;
}

// Closes the run file, reads it back with the reader and writes its fragments as a datagram log. Returns the
// fragments read, or -1 when the file does not close or read cleanly.
int cores_run_file_log(const char* run_path, const char* log_path) {
  if (!cores->run_file_open || !cores->run_file.close()) return -1;
  cores->run_file_open = false;
  daq::RunFileReader reader;
  if (!reader.open(run_path)) return -1;
  std::FILE* log = std::fopen(log_path, "w");
  if (!log) return -1;
  daq::Fragment fragment;
  int count = 0, session = 0;
  while (reader.next(fragment)) {
    write_lines(log, fragment, session);
    ++count;
  }
  bool bad = reader.error();
  reader.close();
  std::fclose(log);
  return bad ? -1 : count;
}

}
