#include "daq/host.hpp"

namespace daq {

bool parse_header(const std::uint8_t* data, std::size_t length, Header& header) {
  if (data == nullptr || length < HEADER_BYTES) return false;
  header.type = data[0];
  header.flags = data[1];
  header.tag = static_cast<std::uint16_t>(data[2] << 8 | data[3]);
  header.number = static_cast<std::uint32_t>(data[4]) << 24 | static_cast<std::uint32_t>(data[5]) << 16 |
                  static_cast<std::uint32_t>(data[6]) << 8 | data[7];
  return true;
}

void write_header(std::uint8_t* data, const Header& header) {
  data[0] = header.type;
  data[1] = header.flags;
  data[2] = static_cast<std::uint8_t>(header.tag >> 8);
  data[3] = static_cast<std::uint8_t>(header.tag);
  data[4] = static_cast<std::uint8_t>(header.number >> 24);
  data[5] = static_cast<std::uint8_t>(header.number >> 16);
  data[6] = static_cast<std::uint8_t>(header.number >> 8);
  data[7] = static_cast<std::uint8_t>(header.number);
}

std::vector<std::uint8_t> make_message(std::uint8_t type, std::uint32_t number) {
  std::vector<std::uint8_t> message(HEADER_BYTES);
  Header header;
  header.type = type;
  header.number = number;
  write_header(message.data(), header);
  return message;
}

}  // namespace daq
