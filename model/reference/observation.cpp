#include "observation.hpp"

#include <cstdlib>
#include <fstream>
#include <sstream>

#include "common.hpp"

namespace reference {

std::vector<Datagram> read_datagrams(const std::string& path) {
  std::ifstream input(path);
  if (!input) fail("cannot read " + path);
  std::vector<Datagram> datagrams;
  std::string line;
  int number = 0;
  int session = 0;
  while (std::getline(input, line)) {
    ++number;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    if (line.rfind("session ", 0) == 0) {
      std::string word, rest;
      fields >> word;
      if (!(fields >> session) || session < 0 || session > 0xffff || (fields >> rest))
        fail(path + ":" + std::to_string(number) + ": cannot read '" + line + "'");
      continue;
    }
    Datagram datagram;
    datagram.line = number;
    datagram.session = session;
    if (!(fields >> datagram.sequence >> datagram.flags))
      fail(path + ":" + std::to_string(number) + ": expected sequence and flags");
    std::string token;
    while (fields >> token) datagram.tokens.push_back(token);
    datagrams.push_back(datagram);
  }
  return datagrams;
}

std::vector<ObservedFragment> observe_fragments(const std::vector<Datagram>& datagrams) {
  std::vector<ObservedFragment> fragments;
  bool open = false;
  for (const auto& datagram : datagrams) {
    if ((datagram.flags & 1) || !open) {
      fragments.emplace_back();
      fragments.back().sequence = datagram.sequence;
      fragments.back().session = datagram.session;
      open = true;
    }
    for (const auto& token : datagram.tokens)
      fragments.back().words.push_back(uint32_t(std::strtoul(token.c_str(), nullptr, 16)));
    if (datagram.flags & 2) open = false;
  }

  for (auto& fragment : fragments) {
    int event_link = -1;
    for (size_t index = 0; index < fragment.words.size(); ++index) {
      uint32_t word = fragment.words[index];
      if (index == 1) fragment.occupancy = int((word >> 12) & 0x1ff);
      if (index < 2) continue;
      int nibble = int(word >> 28);
      int type = int(word >> 29);
      int link = int((word >> 24) & 31);
      if (event_link >= 0) {
        if (type == int(type_trailer)) event_link = -1;
        continue;
      }
      if (type == int(type_header)) {
        fragment.sections[link].present = true;
        fragment.sections[link].event = int((word >> 12) & 0xfff);
        event_link = link;
      } else if (type == 5) {
        int code = int((word >> 20) & 15);
        LinkSection& section = fragment.sections[link];
        if (code == error_dropped) {
          section.dropped = true;
          continue;
        }
        section.present = true;
        if (code == error_timeout) section.timeout = true;
        if (code == error_slow) section.slow = true;
        if (code == error_misaligned) section.misaligned = true;
        if (code == error_beyond) section.beyond.push_back(int((word >> 12) & 0xff));
      } else if (nibble == 0xc) {
        fragment.summary[(word >> 26) & 3] = int(word & 0xff);
      } else if (nibble == 0xd) {
        int kind = int((word >> 24) & 15);
        if (kind == 1) fragment.almost_full |= 1u << (word & 31);
        if (kind == 2) {
          fragment.trigger_warning = true;
          fragment.trigger_value = int(word & 0x1ff);
        }
      }
    }
  }
  return fragments;
}

}
