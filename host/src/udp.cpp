#include "udp.hpp"

#include <arpa/inet.h>
#include <errno.h>
#include <poll.h>
#include <signal.h>
#include <sys/socket.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <cstring>
#include <limits>

namespace daq {

volatile int stop_requested = 0;

namespace {
void on_stop(int) { stop_requested = 1; }
}  // namespace

void install_stop_handler() {
  struct sigaction action;
  std::memset(&action, 0, sizeof action);
  action.sa_handler = on_stop;
  sigemptyset(&action.sa_mask);
  sigaction(SIGINT, &action, nullptr);
  sigaction(SIGTERM, &action, nullptr);
}

Time monotonic_now() {
  return static_cast<Time>(
      std::chrono::duration_cast<std::chrono::nanoseconds>(std::chrono::steady_clock::now().time_since_epoch())
          .count());
}

bool parse_address(const std::string& text, std::uint16_t port, sockaddr_in& address, std::string& error) {
  std::memset(&address, 0, sizeof address);
  address.sin_family = AF_INET;
  address.sin_port = htons(port);
  if (inet_pton(AF_INET, text.c_str(), &address.sin_addr) != 1) {
    error = "not an IPv4 address: " + text;
    return false;
  }
  return true;
}

std::string format_address(const sockaddr_in& address) {
  char text[INET_ADDRSTRLEN] = {};
  inet_ntop(AF_INET, &address.sin_addr, text, sizeof text);
  return std::string(text) + ":" + std::to_string(ntohs(address.sin_port));
}

bool same_source(const sockaddr_in& a, const sockaddr_in& b) {
  return a.sin_addr.s_addr == b.sin_addr.s_addr && a.sin_port == b.sin_port;
}

UdpSocket::~UdpSocket() {
  if (handle_ >= 0) ::close(handle_);
}

bool UdpSocket::open(std::uint16_t local_port, std::string& error) {
  handle_ = ::socket(AF_INET, SOCK_DGRAM | SOCK_CLOEXEC, 0);
  if (handle_ < 0) {
    error = std::string("socket: ") + std::strerror(errno);
    return false;
  }
  sockaddr_in local;
  std::memset(&local, 0, sizeof local);
  local.sin_family = AF_INET;
  local.sin_addr.s_addr = htonl(INADDR_ANY);
  local.sin_port = htons(local_port);
  if (::bind(handle_, reinterpret_cast<sockaddr*>(&local), sizeof local) != 0) {
    error = "bind to port " + std::to_string(local_port) + ": " + std::strerror(errno);
    return false;
  }
  return true;
}

int UdpSocket::set_receive_buffer(int bytes) {
  // the forced option passes net.core.rmem_max but needs CAP_NET_ADMIN
  if (::setsockopt(handle_, SOL_SOCKET, SO_RCVBUFFORCE, &bytes, sizeof bytes) != 0)
    ::setsockopt(handle_, SOL_SOCKET, SO_RCVBUF, &bytes, sizeof bytes);
  int got = 0;
  socklen_t length = sizeof got;
  ::getsockopt(handle_, SOL_SOCKET, SO_RCVBUF, &got, &length);
  return got;
}

bool UdpSocket::send(const sockaddr_in& to, const std::vector<std::uint8_t>& message) {
  for (;;) {
    ssize_t sent = ::sendto(handle_, message.data(), message.size(), 0, reinterpret_cast<const sockaddr*>(&to),
                            sizeof to);
    if (sent >= 0) return true;
    if (errno != EINTR) return false;
  }
}

bool UdpSocket::wait(Time deadline) {
  Time now = monotonic_now();
  Time span = deadline > now ? deadline - now : 0;
  timespec timeout;
  timeout.tv_sec = static_cast<time_t>(span / 1000000000u);
  timeout.tv_nsec = static_cast<long>(span % 1000000000u);
  pollfd descriptor = {handle_, POLLIN, 0};
  return ::ppoll(&descriptor, 1, &timeout, nullptr) > 0;
}

long UdpSocket::receive(std::uint8_t* buffer, std::size_t size, sockaddr_in& source) {
  socklen_t length = sizeof source;
  ssize_t got = ::recvfrom(handle_, buffer, size, MSG_DONTWAIT, reinterpret_cast<sockaddr*>(&source), &length);
  return got < 0 ? -1 : static_cast<long>(got);
}

RegisterClient::RegisterClient(UdpSocket& socket, const sockaddr_in& device, const RegisterSettings& settings)
    : socket_(socket), device_(device), core_(settings) {}

void RegisterClient::flush() {
  std::vector<std::uint8_t> message;
  while (core_.pop_message(message)) socket_.send(device_, message);
}

std::uint16_t RegisterClient::submit(const std::vector<Operation>& operations) {
  std::uint16_t tag = core_.submit(operations, monotonic_now());
  flush();
  return tag;
}

bool RegisterClient::next(RequestResult& result) {
  std::uint8_t buffer[2048];
  for (;;) {
    if (core_.pop_result(result)) return true;
    if (core_.idle() || stop_requested) return false;

    // wake at least every 50 ms so that a signal ends the wait
    Time deadline = std::min(core_.next_deadline(), monotonic_now() + 50000000u);
    if (socket_.wait(deadline)) {
      sockaddr_in source;
      long length;
      while ((length = socket_.receive(buffer, sizeof buffer, source)) >= 0) {
        Header header;
        bool reply = parse_header(buffer, static_cast<std::size_t>(length), header) &&
                     (header.type == TYPE_REGISTER_REPLY || header.type == TYPE_BLOCK_READ_REPLY);
        if (reply && same_source(source, device_))
          core_.receive(buffer, static_cast<std::size_t>(length), monotonic_now());
        else
          foreign_++;
      }
    }
    core_.tick(monotonic_now());
    flush();
  }
}

bool RegisterClient::run(const std::vector<Operation>& operations, RequestResult& result) {
  std::uint16_t tag = submit(operations);
  while (next(result))
    if (result.tag == tag) return result.state == RequestState::done;
  return false;
}

Operation read_operation(std::uint16_t address) {
  Operation operation;
  operation.opcode = OP_READ;
  operation.address = address;
  return operation;
}

Operation write_operation(std::uint16_t address, std::uint32_t data) {
  Operation operation;
  operation.opcode = OP_WRITE;
  operation.address = address;
  operation.data = data;
  return operation;
}

Operation block_operation(std::uint16_t address, unsigned words) {
  Operation operation;
  operation.opcode = OP_BLOCK_READ;
  operation.address = address;
  operation.length = static_cast<std::uint8_t>(words - 1);
  return operation;
}

}  // namespace daq
