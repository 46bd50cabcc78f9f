#pragma once

#include <netinet/in.h>

#include <cstdint>
#include <string>
#include <vector>

#include "daq/host.hpp"

namespace daq {

Time monotonic_now();

bool parse_address(const std::string& text, std::uint16_t port, sockaddr_in& address, std::string& error);
std::string format_address(const sockaddr_in& address);
bool same_source(const sockaddr_in& a, const sockaddr_in& b);

class UdpSocket {
 public:
  UdpSocket() = default;
  UdpSocket(const UdpSocket&) = delete;
  UdpSocket& operator=(const UdpSocket&) = delete;
  ~UdpSocket();

  bool open(std::uint16_t local_port, std::string& error);
  // asks for a receive buffer and returns the size that the kernel reports
  int set_receive_buffer(int bytes);
  bool send(const sockaddr_in& to, const std::vector<std::uint8_t>& message);
  // waits at most until the deadline for a datagram; false on a time-out or a signal
  bool wait(Time deadline);
  // one datagram without waiting, or -1
  long receive(std::uint8_t* buffer, std::size_t size, sockaddr_in& source);
  int handle() const { return handle_; }

 private:
  int handle_ = -1;
};

// blocking register access through the register core, for programs that do nothing else meanwhile
class RegisterClient {
 public:
  RegisterClient(UdpSocket& socket, const sockaddr_in& device, const RegisterSettings& settings);

  std::uint16_t submit(const std::vector<Operation>& operations);
  // the next finished request, false once nothing is pending or a signal stops the wait
  bool next(RequestResult& result);
  // one request, waited for
  bool run(const std::vector<Operation>& operations, RequestResult& result);
  const RegisterCounters& counters() const { return core_.counters(); }
  std::uint64_t foreign() const { return foreign_; }

 private:
  void flush();

  UdpSocket& socket_;
  sockaddr_in device_;
  RegisterCore core_;
  std::uint64_t foreign_ = 0;
};

Operation read_operation(std::uint16_t address);
Operation write_operation(std::uint16_t address, std::uint32_t data);
Operation block_operation(std::uint16_t address, unsigned words);

extern volatile int stop_requested;
void install_stop_handler();

}  // namespace daq
