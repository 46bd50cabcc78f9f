#pragma once

#include <cstdint>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "daq/host.hpp"

namespace replay {

// one fragment of the model's datagram log, split as the device split it
struct Fragment {
  std::vector<std::vector<std::uint32_t>> datagrams;
  std::size_t words = 0;
};

// Reads a datagram log of the reference model (SEQUENCE FLAGS WORD...) and groups its datagrams into fragments
// by their flags. Returns an empty list and sets error on anything it cannot read.
inline std::vector<Fragment> load(const std::string& path, std::string& error) {
  std::vector<Fragment> fragments;
  std::ifstream file(path);
  if (!file) {
    error = path + ": cannot open";
    return {};
  }
  std::string line;
  int number = 0;
  bool open = false;
  while (std::getline(file, line)) {
    ++number;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    unsigned long sequence = 0;
    unsigned flags = 0;
    if (!(fields >> sequence >> flags) || flags > 3) {
      error = path + ":" + std::to_string(number) + ": unreadable line";
      return {};
    }
    std::vector<std::uint32_t> words;
    std::string text;
    while (fields >> text) {
      if (text.size() != 8 || text.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos) {
        error = path + ":" + std::to_string(number) + ": word " + text + " is not eight hexadecimal digits";
        return {};
      }
      words.push_back(std::uint32_t(std::stoul(text, nullptr, 16)));
    }
    if (words.empty() || words.size() > daq::MAX_DATAGRAM_WORDS) {
      error = path + ":" + std::to_string(number) + ": datagram of " + std::to_string(words.size()) + " words";
      return {};
    }
    if ((flags & daq::FLAG_FIRST) != 0) {
      if (open) {
        error = path + ":" + std::to_string(number) + ": first flag inside a fragment";
        return {};
      }
      fragments.emplace_back();
      open = true;
    }
    if (!open) {
      error = path + ":" + std::to_string(number) + ": datagram outside a fragment";
      return {};
    }
    fragments.back().words += words.size();
    fragments.back().datagrams.push_back(std::move(words));
    if ((flags & daq::FLAG_LAST) != 0) open = false;
  }
  if (open) {
    error = path + ": last fragment has no last flag";
    return {};
  }
  if (fragments.empty()) error = path + ": no fragment";
  return fragments;
}

inline std::vector<std::uint8_t> bytes_of(const Fragment& fragment) {
  std::vector<std::uint8_t> bytes;
  for (const auto& datagram : fragment.datagrams)
    for (std::uint32_t word : datagram)
      for (int b = 0; b < 4; ++b) bytes.push_back(std::uint8_t(word >> (24 - 8 * b)));
  return bytes;
}

}  // namespace replay
