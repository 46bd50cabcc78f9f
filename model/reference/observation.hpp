#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace reference {

struct Datagram {
  uint64_t sequence = 0;
  int flags = 0;
  // tag of a data datagram, from the last "session N" line before it
  int session = 0;
  std::vector<std::string> tokens;
  int line = 0;
};

std::vector<Datagram> read_datagrams(const std::string& path);

struct LinkSection {
  bool present = false;
  bool timeout = false;
  bool slow = false;
  bool misaligned = false;
  bool dropped = false;
  std::vector<int> beyond;
  int event = -1;
};

struct ObservedFragment {
  std::vector<uint32_t> words;
  uint64_t sequence = 0;
  int session = 0;
  LinkSection sections[32];
  int summary[4] = {0, 0, 0, 0};
  uint32_t almost_full = 0;
  bool trigger_warning = false;
  int trigger_value = 0;
  int occupancy = 0;
};

std::vector<ObservedFragment> observe_fragments(const std::vector<Datagram>& datagrams);

}
