#include <algorithm>
#include <limits>
#include <stdexcept>

#include "daq/host.hpp"

namespace daq {

namespace {

constexpr Time NEVER = std::numeric_limits<Time>::max();
constexpr std::size_t MAX_OPERATIONS = 64;
constexpr std::size_t OPERATION_BYTES = 8;
constexpr std::uint16_t CONTROL_ADDRESS = 0x0002;
constexpr std::uint32_t CONTROL_ACTIONS = 0x000007ff;
constexpr std::uint32_t CONTROL_ENABLES = 0x00030000;
constexpr std::uint16_t APERTURE_FIRST = 0x0100;
constexpr std::uint16_t APERTURE_LAST = 0x01ff;

std::uint32_t read_word(const std::uint8_t* data) {
  return static_cast<std::uint32_t>(data[0]) << 24 | static_cast<std::uint32_t>(data[1]) << 16 |
         static_cast<std::uint32_t>(data[2]) << 8 | data[3];
}

bool in_aperture(std::uint16_t address) { return address >= APERTURE_FIRST && address <= APERTURE_LAST; }

// a block read covers length + 1 addresses and wraps at 0xffff
bool block_touches_aperture(std::uint16_t address, std::uint8_t length) {
  for (unsigned offset = 0; offset <= length; offset++)
    if (in_aperture(static_cast<std::uint16_t>(address + offset))) return true;
  return false;
}

}  // namespace

RegisterCore::RegisterCore(const RegisterSettings& settings) : settings_(settings) {
  if (settings_.outstanding == 0) settings_.outstanding = 1;
  if (settings_.attempts == 0) settings_.attempts = 1;
}

bool RegisterCore::safe_to_repeat(const std::vector<Operation>& operations) {
  bool control_written = false;
  std::uint32_t enables = 0;
  for (const Operation& operation : operations) {
    switch (operation.opcode) {
      case OP_READ:
        if (in_aperture(operation.address)) return false;
        break;
      case OP_WRITE:
        if (in_aperture(operation.address)) return false;
        if (operation.address == CONTROL_ADDRESS) {
          if (operation.data & CONTROL_ACTIONS) return false;

          // two writes that differ in the held enables start or stop a capture or playback each time
          if (control_written && (operation.data & CONTROL_ENABLES) != enables) return false;
          control_written = true;
          enables = operation.data & CONTROL_ENABLES;
        }
        break;
      case OP_BLOCK_READ:
        if (block_touches_aperture(operation.address, operation.length)) return false;
        break;
      default:
        break;
    }
  }
  return true;
}

std::uint16_t RegisterCore::allocate_tag() {
  for (;;) {
    std::uint16_t tag = next_tag_++;
    if (next_tag_ == 0) next_tag_ = 1;
    if (tag != 0 && !attempt_tags_.count(tag) && !pending_.count(tag)) return tag;
  }
}

std::uint16_t RegisterCore::submit(const std::vector<Operation>& operations, Time now) {
  if (operations.empty() || operations.size() > MAX_OPERATIONS)
    throw std::invalid_argument("a register request holds 1 to 64 operations");

  std::uint16_t tag = allocate_tag();
  Pending& pending = pending_[tag];
  pending.operations = operations;
  pending.result.tag = tag;

  // request body, the tag is set per attempt
  pending.message.resize(HEADER_BYTES + OPERATION_BYTES * operations.size());
  Header header;
  header.type = TYPE_REGISTER_REQUEST;
  write_header(pending.message.data(), header);
  std::uint8_t* out = pending.message.data() + HEADER_BYTES;
  for (const Operation& operation : operations) {
    out[0] = operation.opcode;
    out[1] = operation.length;
    out[2] = static_cast<std::uint8_t>(operation.address >> 8);
    out[3] = static_cast<std::uint8_t>(operation.address);
    out[4] = static_cast<std::uint8_t>(operation.data >> 24);
    out[5] = static_cast<std::uint8_t>(operation.data >> 16);
    out[6] = static_cast<std::uint8_t>(operation.data >> 8);
    out[7] = static_cast<std::uint8_t>(operation.data);
    out += OPERATION_BYTES;
    if (operation.opcode == OP_BLOCK_READ) pending.blocks_expected++;
  }

  counters_.requests++;
  order_.push_back(tag);
  send_waiting(now);
  return tag;
}

void RegisterCore::send(std::uint16_t tag, Pending& pending, Time now) {
  // the first attempt goes out under the request's own tag, a repeat under a new one
  std::uint16_t wire_tag = pending.attempts == 0 ? tag : allocate_tag();
  attempt_tags_[wire_tag] = tag;
  pending.blocks[wire_tag];
  pending.message[2] = static_cast<std::uint8_t>(wire_tag >> 8);
  pending.message[3] = static_cast<std::uint8_t>(wire_tag);
  messages_.push_back(pending.message);
  if (!pending.sent) pending.first_sent = now;
  pending.sent = true;
  pending.last_sent = now;
  pending.attempts++;
  pending.result.attempts = pending.attempts;
}

void RegisterCore::send_waiting(Time now) {
  while (!order_.empty() && in_flight_ < settings_.outstanding) {
    std::uint16_t tag = order_.front();
    order_.pop_front();
    send(tag, pending_.at(tag), now);
    in_flight_++;
  }
}

void RegisterCore::finish(std::uint16_t tag, RequestState state, Time now) {
  auto found = pending_.find(tag);
  Pending& pending = found->second;
  RequestResult result = std::move(pending.result);
  result.state = state;
  result.latency = now - pending.first_sent;

  // blocks of the attempt that brought the most
  const std::vector<std::vector<std::uint32_t>>* best = nullptr;
  for (const auto& attempt : pending.blocks)
    if (best == nullptr || attempt.second.size() > best->size()) best = &attempt.second;
  if (best != nullptr) result.blocks = *best;

  for (const auto& attempt : pending.blocks) attempt_tags_.erase(attempt.first);
  if (pending.sent) in_flight_--;
  pending_.erase(found);
  if (state != RequestState::done) counters_.timeouts++;
  results_.push_back(std::move(result));
}

void RegisterCore::receive(const std::uint8_t* data, std::size_t length, Time now) {
  Header header;
  if (!parse_header(data, length, header) ||
      (header.type != TYPE_REGISTER_REPLY && header.type != TYPE_BLOCK_READ_REPLY)) {
    counters_.unmatched++;
    return;
  }
  auto attempt = attempt_tags_.find(header.tag);
  if (attempt == attempt_tags_.end()) {
    counters_.unmatched++;
    return;
  }
  std::uint16_t tag = attempt->second;
  Pending& pending = pending_.at(tag);
  const std::uint8_t* payload = data + HEADER_BYTES;
  std::size_t bytes = length - HEADER_BYTES;

  if (header.type == TYPE_REGISTER_REPLY) {
    if (bytes != pending.operations.size() * OPERATION_BYTES) {
      counters_.unmatched++;
      return;
    }
    std::vector<Operation> operations(pending.operations.size());
    for (std::size_t i = 0; i < operations.size(); i++) {
      const std::uint8_t* in = payload + i * OPERATION_BYTES;
      operations[i].opcode = in[0];
      operations[i].length = in[1];
      operations[i].address = static_cast<std::uint16_t>(in[2] << 8 | in[3]);
      operations[i].data = read_word(in + 4);
      if (operations[i].opcode != pending.operations[i].opcode ||
          operations[i].address != pending.operations[i].address) {
        counters_.unmatched++;
        return;
      }
    }
    counters_.replies++;
    if (!pending.register_reply) pending.result.operations = std::move(operations);
    pending.register_reply = true;
  } else {
    // the n-th block read reply of an attempt answers the n-th block read of the request
    auto& blocks = pending.blocks[header.tag];
    std::size_t index = blocks.size();
    const Operation* operation = nullptr;
    for (const Operation& candidate : pending.operations) {
      if (candidate.opcode != OP_BLOCK_READ) continue;
      if (index == 0) {
        operation = &candidate;
        break;
      }
      index--;
    }
    if (operation == nullptr || bytes != 4u * (operation->length + 1u)) {
      counters_.unmatched++;
      return;
    }
    std::vector<std::uint32_t> words(bytes / 4);
    for (std::size_t i = 0; i < words.size(); i++) words[i] = read_word(payload + 4 * i);
    blocks.push_back(std::move(words));
    counters_.block_replies++;
  }
  pending.any_reply = true;
  pending.last_reply = now;

  bool complete = pending.register_reply;
  if (complete && pending.blocks_expected > 0) {
    complete = false;
    for (const auto& attempt_blocks : pending.blocks)
      if (attempt_blocks.second.size() == pending.blocks_expected) complete = true;
  }
  if (complete) {
    finish(tag, RequestState::done, now);
    send_waiting(now);
  }
}

void RegisterCore::tick(Time now) {
  std::vector<std::pair<std::uint16_t, RequestState>> ended;
  for (auto& entry : pending_) {
    Pending& pending = entry.second;
    if (!pending.sent) continue;

    // a request with a partial reply is not repeated, it ends when its replies stop coming
    if (pending.any_reply) {
      if (now >= pending.last_reply + settings_.timeout) ended.emplace_back(entry.first, RequestState::timed_out);
      continue;
    }
    if (now < pending.last_sent + settings_.timeout) continue;
    if (pending.attempts >= settings_.attempts) {
      ended.emplace_back(entry.first, RequestState::timed_out);
    } else if (!safe_to_repeat(pending.operations)) {
      ended.emplace_back(entry.first, RequestState::unsafe_to_repeat);
    } else {
      send(entry.first, pending, now);
      counters_.retries++;
    }
  }
  for (const auto& end : ended) finish(end.first, end.second, now);
  send_waiting(now);
}

Time RegisterCore::next_deadline() const {
  Time deadline = NEVER;
  for (const auto& entry : pending_) {
    const Pending& pending = entry.second;
    if (!pending.sent) continue;
    deadline = std::min(deadline, (pending.any_reply ? pending.last_reply : pending.last_sent) + settings_.timeout);
  }
  return deadline;
}

bool RegisterCore::pop_message(std::vector<std::uint8_t>& message) {
  if (messages_.empty()) return false;
  message = std::move(messages_.front());
  messages_.pop_front();
  return true;
}

bool RegisterCore::pop_result(RequestResult& result) {
  if (results_.empty()) return false;
  result = std::move(results_.front());
  results_.pop_front();
  return true;
}

bool RegisterCore::idle() const { return pending_.empty(); }

const RegisterCounters& RegisterCore::counters() const { return counters_; }

}  // namespace daq
