#include <arpa/inet.h>
#include <poll.h>
#include <sys/socket.h>
#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <vector>

#include "daq/host.hpp"
#include "udp.hpp"

using namespace daq;

// sends one-datagram fragments of 196 words at a fixed rate through a window of 512
int main(int argc, char** argv) {
  if (argc != 4) {
    std::fprintf(stderr, "usage: blast HOST_PORT DATAGRAMS RATE\n");
    return EXIT_FAILURE;
  }
  unsigned port = static_cast<unsigned>(std::atoi(argv[1]));
  std::uint32_t total = static_cast<std::uint32_t>(std::atol(argv[2]));
  double rate = std::atof(argv[3]);

  UdpSocket socket;
  std::string error;
  sockaddr_in host;
  if (!socket.open(50000, error) || !parse_address("127.0.0.1", static_cast<std::uint16_t>(port), host, error)) {
    std::fprintf(stderr, "blast: %s\n", error.c_str());
    return EXIT_FAILURE;
  }

  std::map<std::uint32_t, std::vector<std::uint8_t>> window;
  std::uint32_t base = 0, next = 0;
  std::uint64_t resends = 0, stalls = 0;
  Time begin = monotonic_now(), last_advance = begin;
  std::uint8_t buffer[2048];
  while (base != total) {
    Time now = monotonic_now();
    Time due = begin + static_cast<Time>(next / rate * 1e9);
    if (next < total && now >= due) {
      if (next - base >= 512) {
        stalls++;
      } else {
        std::vector<std::uint8_t> datagram(HEADER_BYTES + 4 * 196);
        Header header;
        header.type = TYPE_DATA;
        header.flags = FLAG_FIRST | FLAG_LAST;
        header.number = next;
        write_header(datagram.data(), header);
        for (std::size_t i = 0; i < 196; i++) std::memcpy(&datagram[HEADER_BYTES + 4 * i], &next, 4);
        socket.send(host, datagram);
        window[next++] = std::move(datagram);
      }
    }
    if (!window.empty() && now - last_advance > 500000) {
      socket.send(host, window.at(base));
      resends++;
      last_advance = now;
    }
    sockaddr_in source;
    long length;
    while ((length = socket.receive(buffer, sizeof buffer, source)) >= static_cast<long>(HEADER_BYTES)) {
      Header header;
      parse_header(buffer, static_cast<std::size_t>(length), header);
      if (header.type == TYPE_ACKNOWLEDGEMENT && header.number - base - 1 < next - base) {
        while (base != header.number) window.erase(base++);
        last_advance = now;
      } else if (header.type == TYPE_RESEND_REQUEST && header.number - base < next - base) {
        socket.send(host, window.at(header.number));
        resends++;
      }
    }
  }
  double seconds = static_cast<double>(monotonic_now() - begin) / 1e9;
  std::printf("blast: %u datagrams in %.2f s, %.0f per second, %llu resends, %llu loops with the window full\n",
              total, seconds, total / seconds, static_cast<unsigned long long>(resends),
              static_cast<unsigned long long>(stalls));
  return EXIT_SUCCESS;
}
