#include <algorithm>
#include <limits>

#include "daq/host.hpp"

namespace daq {

namespace {
constexpr Time NEVER = std::numeric_limits<Time>::max();
constexpr Time UNASKED = NEVER;
}

ReceiverCore::ReceiverCore(const ReceiverSettings& settings) : settings_(settings) {
  if (settings_.acknowledge_every == 0) settings_.acknowledge_every = 1;
  reset(0);
}

void ReceiverCore::clear_stream() {
  held_.clear();
  asked_.clear();
  if (in_fragment_) counters_.broken_fragments++;
  building_ = Fragment();
  in_fragment_ = false;
  orphan_ = false;
  unacknowledged_ = 0;
  covered_.clear();
  acknowledge_due_ = false;
}

void ReceiverCore::reset(Time) {
  clear_stream();
  session_ = 0;
  expected_ = settings_.sequence_start;
}

void ReceiverCore::join(std::uint16_t session, std::uint32_t base, Time) {
  clear_stream();
  session_ = session;
  expected_ = base;
}

void ReceiverCore::schedule_acknowledgement(Time due) {
  if (!acknowledge_due_ || due < acknowledge_deadline_) acknowledge_deadline_ = due;
  acknowledge_due_ = true;
  unacknowledged_++;
}

void ReceiverCore::acknowledge(Time now) {
  messages_.push_back(make_message(TYPE_ACKNOWLEDGEMENT, expected_));
  counters_.acknowledgements++;
  for (Time arrival : covered_) {
    Time latency = now > arrival ? now - arrival : 0;
    counters_.acknowledge_latency_max = std::max(counters_.acknowledge_latency_max, latency);
    counters_.acknowledge_latency_sum += latency;
    counters_.acknowledge_latency_count++;
  }
  covered_.clear();
  unacknowledged_ = 0;
  acknowledge_due_ = false;
}

// The device queues four resend requests and ignores one that finds its queue full, so requests go out
// at most ask_limit per reask_time, the numbers nearest e first.
void ReceiverCore::ask_due(Time now) {
  if (asked_.empty()) return;
  std::size_t room = asked_.size();
  if (settings_.ask_limit != 0) {
    while (!recent_asks_.empty() && (now < recent_asks_.front() || now - recent_asks_.front() >= settings_.reask_time))
      recent_asks_.pop_front();
    room = settings_.ask_limit - std::min<std::size_t>(settings_.ask_limit, recent_asks_.size());
    if (room == 0) return;
  }

  due_.clear();
  for (const auto& entry : asked_)
    if (entry.second == UNASKED || (now >= entry.second && now - entry.second >= settings_.reask_time))
      due_.emplace_back(entry.first - expected_, entry.first);
  if (due_.empty()) return;
  std::size_t count = std::min(room, due_.size());
  std::partial_sort(due_.begin(), due_.begin() + count, due_.end());

  for (std::size_t i = 0; i < count; i++) {
    messages_.push_back(make_message(TYPE_RESEND_REQUEST, due_[i].second));
    counters_.resend_requests++;
    asked_[due_[i].second] = now;
    if (settings_.ask_limit != 0) recent_asks_.push_back(now);
  }
}

void ReceiverCore::deliver(std::uint32_t sequence, std::uint8_t flags, Time arrival, const std::uint8_t* payload,
                           std::size_t bytes) {
  counters_.delivered++;
  expected_ = sequence + 1;
  covered_.push_back(arrival);
  schedule_acknowledgement(arrival + settings_.acknowledge_delay);

  // fragment assembly
  if (flags & FLAG_FIRST) {
    if (in_fragment_) counters_.broken_fragments++;
    building_ = Fragment();
    building_.first_sequence = sequence;
    building_.session = session_;
    in_fragment_ = true;
    orphan_ = false;
  } else if (!in_fragment_) {
    if (!orphan_) counters_.broken_fragments++;
    orphan_ = !(flags & FLAG_LAST);
    return;
  }
  building_.payload.insert(building_.payload.end(), payload, payload + bytes);
  building_.arrival = std::max(building_.arrival, arrival);
  if (flags & FLAG_LAST) {
    fragments_.push_back(std::move(building_));
    building_ = Fragment();
    in_fragment_ = false;
    counters_.fragments++;
  }
}

void ReceiverCore::receive(const std::uint8_t* data, std::size_t length, Time now) {
  tick(now);

  Header header;
  if (!parse_header(data, length, header) || header.type != TYPE_DATA) {
    counters_.malformed++;
    return;
  }
  std::size_t bytes = length - HEADER_BYTES;
  if (bytes == 0 || bytes % 4 != 0 || bytes / 4 > MAX_DATAGRAM_WORDS) {
    counters_.malformed++;
    return;
  }
  const std::uint8_t* payload = data + HEADER_BYTES;
  counters_.datagrams++;

  // session: a forward change is a device restart, a backward one an older session
  if (header.tag != session_) {
    std::uint16_t ahead = static_cast<std::uint16_t>(header.tag - session_);
    if (ahead >= 0x8000) {
      counters_.stale_session++;
      return;
    }
    clear_stream();
    session_ = header.tag;
    expected_ = settings_.sequence_start;
    counters_.restarts++;
  }

  std::uint32_t sequence = header.number;
  std::uint32_t distance = sequence - expected_;

  if (distance == 0) {
    asked_.erase(sequence);
    deliver(sequence, header.flags, now, payload, bytes);
    for (auto next = held_.find(expected_); next != held_.end(); next = held_.find(expected_)) {
      Held held = std::move(next->second);
      held_.erase(next);
      deliver(expected_, held.flags, held.arrival, held.payload.data(), held.payload.size());
    }

    // requests left behind e are answered by datagrams already delivered
    for (auto entry = asked_.begin(); entry != asked_.end();) {
      if (entry->first - expected_ >= settings_.hold_limit)
        entry = asked_.erase(entry);
      else
        ++entry;
    }
  } else if (distance < settings_.hold_limit) {
    if (held_.count(sequence)) {
      counters_.duplicates++;
      schedule_acknowledgement(now + settings_.acknowledge_delay);
    } else {
      asked_.erase(sequence);
      std::uint32_t first_missing = held_.empty() ? 0 : highest_held_ - expected_ + 1;
      if (held_.empty() || distance > highest_held_ - expected_) {
        for (std::uint32_t offset = first_missing; offset < distance; offset++) {
          std::uint32_t number = expected_ + offset;
          if (!held_.count(number) && !asked_.count(number)) asked_.emplace(number, UNASKED);
        }
        highest_held_ = sequence;
      }
      held_.emplace(sequence, Held{header.flags, now, std::vector<std::uint8_t>(payload, payload + bytes)});
      counters_.largest_gap = std::max(counters_.largest_gap, distance);
    }
  } else {
    counters_.duplicates++;
    counters_.beyond_hold++;
    schedule_acknowledgement(now + settings_.acknowledge_delay);
  }

  ask_due(now);
  if (acknowledge_due_ && (unacknowledged_ >= settings_.acknowledge_every || now >= acknowledge_deadline_))
    acknowledge(now);
}

void ReceiverCore::tick(Time now) {
  if (acknowledge_due_ && now >= acknowledge_deadline_) acknowledge(now);
  ask_due(now);
}

Time ReceiverCore::next_deadline() const {
  Time deadline = acknowledge_due_ ? acknowledge_deadline_ : NEVER;
  if (asked_.empty()) return deadline;
  Time asking = NEVER;
  for (const auto& entry : asked_) asking = std::min(asking, entry.second == UNASKED ? 0 : entry.second + settings_.reask_time);
  if (settings_.ask_limit != 0 && recent_asks_.size() >= settings_.ask_limit)
    asking = std::max(asking, recent_asks_.front() + settings_.reask_time);
  return std::min(deadline, asking);
}

bool ReceiverCore::pop_message(std::vector<std::uint8_t>& message) {
  if (messages_.empty()) return false;
  message = std::move(messages_.front());
  messages_.pop_front();
  return true;
}

bool ReceiverCore::pop_fragment(Fragment& fragment) {
  if (fragments_.empty()) return false;
  fragment = std::move(fragments_.front());
  fragments_.pop_front();
  return true;
}

std::uint32_t ReceiverCore::expected() const { return expected_; }
std::uint16_t ReceiverCore::session() const { return session_; }
std::size_t ReceiverCore::held() const { return held_.size(); }
const ReceiverCounters& ReceiverCore::counters() const { return counters_; }

}  // namespace daq
