#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <string>
#include <vector>
#include <algorithm>

#include "common.hpp"
#include "observation.hpp"
#include "registers.hpp"

using namespace reference;

namespace {

std::string describe(uint32_t word) {
  std::ostringstream text;
  int nibble = int(word >> 28);
  int type = int(word >> 29);
  if (nibble == 0xe) text << "fragment header " << ((word >> 24) & 15);
  else if (nibble == 0xf) text << "fragment trailer, " << (word & 0xfffff) << " words";
  else if (nibble == 0xc) text << "summary group " << ((word >> 26) & 3) << " mask " << hex8(word & 0xff);
  else if (nibble == 0xd) text << "warning kind " << ((word >> 24) & 15) << " value " << (word & 0x1ff);
  else if (type == 5)
    text << "error link " << ((word >> 24) & 31) << " code " << ((word >> 20) & 15) << " detail "
         << ((word >> 12) & 255) << " event " << (word & 0xfff);
  else if (type == 1) text << "header link " << ((word >> 24) & 31) << " event " << ((word >> 12) & 0xfff);
  else if (type == 4) text << "trailer event " << ((word >> 12) & 0xfff) << " count " << (word & 0xfff);
  else if (type == 2 || type == 3) text << (type == 2 ? "measurement" : "front-end error");
  else text << "unknown";
  return text.str();
}

struct Expected {
  uint32_t value = 0;
  uint32_t mask = 0xffffffffu;
  uint32_t low = 0;
  uint32_t high = 0;
  int shift = 0;
  uint32_t field = 0;
};

Expected parse(const std::string& token) {
  Expected expected;
  expected.value = uint32_t(std::strtoul(token.c_str(), nullptr, 16));
  size_t colon = token.find(':');
  if (colon == std::string::npos) return expected;
  std::string name = token.substr(colon + 1, token.find('=') - colon - 1);
  std::string range = token.substr(token.find('=') + 1);
  expected.low = uint32_t(std::stoul(range.substr(0, range.find('-'))));
  expected.high = uint32_t(std::stoul(range.substr(range.find('-') + 1)));
  if (name == "occupancy") {
    expected.shift = 12;
    expected.field = 0x1ff;
  } else if (name == "value") {
    expected.field = 0x1ff;
  } else {
    fail("unknown field " + name);
  }
  expected.mask = ~(expected.field << expected.shift);
  return expected;
}

bool matches(const Expected& expected, uint32_t observed) {
  if ((observed & expected.mask) != (expected.value & expected.mask)) return false;
  uint32_t field = (observed >> expected.shift) & expected.field;
  return expected.field == 0 || (field >= expected.low && field <= expected.high);
}

void context(const Datagram& datagram, size_t index, const char* label) {
  size_t first = index >= 4 ? index - 4 : 0;
  for (size_t k = first; k < datagram.tokens.size() && k <= index + 4; ++k)
    std::cerr << "  " << label << "[" << k << "] " << datagram.tokens[k]
              << (k == index ? "  <--" : "") << "\n";
}

struct Count {
  uint64_t low = 0;
  uint64_t high = 0;
  int line = 0;
};

// lines "LINK NAME VALUE", "global NAME VALUE", "peak LINK VALUE" and "register NAME VALUE", where a predicted
// VALUE can be LOW-HIGH
std::map<std::string, Count> read_counts(const std::string& path, bool ranges) {
  std::ifstream input(path);
  if (!input) fail("cannot read " + path);
  std::map<std::string, Count> table;
  std::string line;
  for (int number = 1; std::getline(input, line); ++number) {
    std::istringstream fields(line);
    std::string first, second, value, rest;
    if (!(fields >> first)) continue;
    bool parsed = bool(fields >> second >> value) && !(fields >> rest);
    char* end = nullptr;
    if (parsed && first != "global" && first != "peak" && first != "register") {
      std::strtoul(first.c_str(), &end, 10);
      parsed = *end == 0;
    }
    Count count;
    count.line = number;
    size_t dash = value.find('-');
    if (parsed && dash != std::string::npos && !ranges) parsed = false;
    if (parsed) {
      std::string low = value.substr(0, dash), high = dash == std::string::npos ? low : value.substr(dash + 1);
      count.low = std::strtoull(low.c_str(), &end, 10);
      parsed = !low.empty() && *end == 0;
      count.high = std::strtoull(high.c_str(), &end, 10);
      parsed = parsed && !high.empty() && *end == 0 && count.low <= count.high;
    }
    if (!parsed) fail(path + ":" + std::to_string(number) + ": cannot read counter line '" + line + "'");
    std::string key = first + " " + second;
    if (table.count(key)) fail(path + ":" + std::to_string(number) + ": " + key + " given twice");
    table[key] = count;
  }
  return table;
}

int compare_counters(const std::string& expected_path, const std::string& observed_path) {
  auto expected = read_counts(expected_path, true);
  auto observed = read_counts(observed_path, false);

  // a prediction without the global counters or a peak would leave them unchecked
  for (const char* name : {"triggers", "triggers_lost", "command_errors", "fragments", "frames_bad",
                           "requests_dropped", "messages_ignored", "retransmits"})
    if (!expected.count(std::string("global ") + name)) fail(expected_path + " predicts no global " + name);
  for (int link = 0; link < 32; ++link)
    if (!expected.count("peak " + std::to_string(link))) fail(expected_path + " predicts no peak of link " + std::to_string(link));

  int failures = 0;
  for (const auto& entry : expected) {
    auto found = observed.find(entry.first);
    const Count& want = entry.second;
    if (found == observed.end()) {
      std::cerr << "counter " << entry.first << " missing from " << observed_path << "\n";
      ++failures;
    } else if (found->second.low < want.low || found->second.low > want.high) {
      std::cerr << "counter " << entry.first << ": expected " << want.low;
      if (want.high != want.low) std::cerr << " to " << want.high;
      std::cerr << ", observed " << found->second.low << "\n";
      ++failures;
    }
  }
  for (const auto& entry : observed)
    if (!expected.count(entry.first)) {
      std::cerr << "counter " << entry.first << " in " << observed_path << " has no prediction\n";
      ++failures;
    }
  if (failures == 0)
    std::cout << "compare: " << expected.size() << " counters match\n";
  return failures ? 1 : 0;
}

// readback words, one "ADDRESS WORD" a line, against the predicted ring
int compare_readback(const std::string& expected_path, const std::string& observed_path) {
  auto load = [](const std::string& path) {
    std::ifstream input(path);
    if (!input) fail("cannot read " + path);
    std::vector<std::pair<std::string, std::string>> lines;
    std::string address, word;
    while (input >> address >> word) lines.push_back({address, word});
    return lines;
  };
  auto expected = load(expected_path);
  auto observed = load(observed_path);
  observed.erase(std::remove_if(observed.begin(), observed.end(), [](const auto& line) { return line.first == "pointer"; }),
                 observed.end());
  for (size_t index = 0; index < expected.size(); ++index) {
    if (index >= observed.size()) {
      std::cerr << "spy mismatch: readback ends after " << observed.size() << " words, expected " << expected.size() << "\n";
      return 1;
    }
    // a ring readback word past the pointer may be the old or the new one
    const std::string& token = expected[index].second;
    Expected word = parse(token.substr(0, token.find('|')));
    uint32_t value = uint32_t(std::strtoul(observed[index].second.c_str(), nullptr, 16));
    bool either = token.find('|') != std::string::npos && matches(parse(token.substr(token.find('|') + 1)), value);
    if (expected[index].first == observed[index].first && (matches(word, value) || either)) continue;
    std::cerr << "spy mismatch at readback word " << index << ", SDRAM word " << observed[index].first << "\n"
              << "  expected " << expected[index].first << " " << expected[index].second << " (" << describe(word.value) << ")\n"
              << "  observed " << observed[index].first << " " << observed[index].second << " (" << describe(value) << ")\n";
    for (size_t k = index >= 4 ? index - 4 : 0; k < expected.size() && k < observed.size() && k <= index + 4; ++k)
      std::cerr << "  [" << k << "] expected " << expected[k].second << " observed " << observed[k].second
                << (k == index ? "  <--" : "") << "\n";
    return 1;
  }
  if (observed.size() > expected.size()) {
    std::cerr << "spy mismatch: readback has " << observed.size() - expected.size() << " words more than expected\n";
    return 1;
  }
  std::cout << "compare: " << expected.size() << " spy words match\n";
  return 0;
}

// Start-to-start spacing of played fragments on the pins. A fragment starts no earlier than the period after the
// one before it, and no later than the period or the end of the one before it on the line, within the tolerance.
int compare_spacing(const std::string& spacing_path, const std::string& times_path) {
  constexpr double tolerance = 1000.0;
  constexpr double gap = 96.0;
  std::ifstream times(times_path);
  if (!times) fail("cannot read " + times_path);
  std::map<uint64_t, std::pair<double, double>> frames;
  uint64_t sequence;
  double start, end;
  while (times >> sequence >> start >> end) frames.insert({sequence, {start, end}});
  std::ifstream input(spacing_path);
  if (!input) fail("cannot read " + spacing_path);
  uint64_t first, next, last;
  double period;
  int pairs = 0;
  double shortest = 1e18, longest = 0.0;
  while (input >> first >> next >> last >> period) {
    if (!frames.count(first) || !frames.count(next) || !frames.count(last)) {
      std::cerr << "spacing: no time for datagram " << first << ", " << next << " or " << last << "\n";
      return 1;
    }
    double spacing = frames[next].first - frames[first].first;
    double busy = frames[last].second + gap - frames[first].first;
    double allowed = std::max(period, busy) + tolerance;
    shortest = std::min(shortest, spacing);
    longest = std::max(longest, spacing);
    if (spacing < period - tolerance || spacing > allowed) {
      std::cerr << "spacing mismatch: played datagrams " << first << " and " << next << " start " << spacing
                << " ns apart for a period of " << period << " ns, the first fragment ends on the line after "
                << busy << " ns\n";
      return 1;
    }
    ++pairs;
  }
  if (pairs == 0) {
    std::cerr << "spacing: no pair of played fragments\n";
    return 1;
  }
  std::cout << "compare: " << pairs << " playback spacings between " << shortest << " and " << longest << " ns\n";
  return 0;
}

// every register read of the log against its rule, one "LINE WORD NAME RULE" a line, WORD being - for an operation
int compare_registers(const std::string& prediction_path, const std::string& log_path) {
  std::vector<LoggedAccess> log = read_register_log(log_path);
  std::ifstream input(prediction_path);
  if (!input) fail("cannot read " + prediction_path);
  struct Rule {
    std::string name;
    std::vector<std::string> terms;
    bool used = false;
  };
  std::map<std::pair<int, int>, Rule> rules;
  std::string line;
  for (int number = 1; std::getline(input, line); ++number) {
    std::istringstream fields(line);
    int at = 0;
    std::string word, term;
    Rule rule;
    if (!(fields >> at >> word >> rule.name)) fail(prediction_path + ":" + std::to_string(number) + ": cannot read '" + line + "'");
    while (fields >> term) rule.terms.push_back(term);
    int index = word == "-" ? -1 : std::stoi(word);
    if (rule.terms.empty() || !rules.insert({{at, index}, rule}).second)
      fail(prediction_path + ":" + std::to_string(number) + ": cannot read '" + line + "'");
  }

  int failures = 0, exact = 0, bounded = 0, written = 0, elsewhere = 0;
  std::map<std::string, int> free;
  auto check = [&](const LoggedAccess& access, int index, uint32_t value) {
    auto found = rules.find({access.line, index});
    std::string where = "register log line " + std::to_string(access.line) + (index >= 0 ? " word " + std::to_string(index) : "");
    if (found == rules.end()) {
      std::cerr << where << " has no prediction\n";
      ++failures;
      return;
    }
    Rule& rule = found->second;
    rule.used = true;
    const auto& terms = rule.terms;
    bool good = true;
    std::string category = "exact";
    size_t k = 0;
    auto number = [&](int base) -> uint64_t {
      if (k >= terms.size()) fail(prediction_path + ": rule of " + where + " ends early");
      return std::stoull(terms[k++], nullptr, base);
    };
    while (k < terms.size() && good) {
      std::string kind = terms[k++];
      if (kind == "exact") {
        good = value == uint32_t(number(16));
      } else if (kind == "bits") {
        uint32_t mask = uint32_t(number(16));
        good = (value & mask) == uint32_t(number(16));
        if (mask != 0xffffffffu && category == "exact") category = "bounded";
      } else if (kind == "field") {
        int lsb = int(number(10)), width = int(number(10));
        uint64_t low = number(10), high = number(10);
        uint64_t part = (uint64_t(value) >> lsb) & ((uint64_t(1) << width) - 1);
        good = part >= low && part <= high;
        if (low != high || width < 32) category = "bounded";
      } else if (kind == "onehot") {
        int lsb = int(number(10)), width = int(number(10));
        uint32_t part = (value >> lsb) & ((1u << width) - 1);
        good = part != 0 && (part & (part - 1)) == 0;
        category = "bounded";
      } else if (kind == "oneof") {
        uint32_t mask = uint32_t(number(16));
        if (k >= terms.size()) fail(prediction_path + ": rule of " + where + " ends early");
        std::istringstream list(terms[k++]);
        std::string item;
        good = false;
        while (std::getline(list, item, ','))
          if ((value & mask) == uint32_t(std::stoul(item, nullptr, 16))) good = true;
        category = "bounded";
      } else if (kind == "free" || kind == "elsewhere") {
        std::string reason;
        for (; k < terms.size(); ++k) reason += (reason.empty() ? "" : " ") + terms[k];
        if (kind == "free") ++free[rule.name + ": " + reason];
        category = kind;
      } else if (kind == "written" || kind == "block") {
        good = index < 0 && access.opcode == (kind == "written" ? 2 : 3);
        category = kind;
      } else {
        fail(prediction_path + ": unknown rule " + kind + " for " + where);
      }
    }
    if (good) {
      if (category == "exact") ++exact;
      else if (category == "bounded") ++bounded;
      else if (category == "elsewhere") ++elsewhere;
      else if (category == "written") ++written;
      return;
    }
    std::string text;
    for (const auto& term : terms) text += " " + term;
    std::cerr << "register mismatch at " << where << ", " << rule.name << " reads " << hex8(value) << " between "
              << access.request / 1000.0 << " and " << access.reply / 1000.0 << " us, expected" << text << "\n";
    ++failures;
  };
  for (const auto& access : log) {
    if (!access.block) {
      check(access, -1, access.data);
      continue;
    }
    for (size_t word = 0; word < access.words.size(); ++word) check(access, int(word), access.words[word]);
  }
  for (const auto& entry : rules)
    if (!entry.second.used) {
      std::cerr << "register prediction for log line " << entry.first.first << " has no access in " << log_path << "\n";
      ++failures;
    }
  if (failures) return 1;
  int unpredicted = 0;
  for (const auto& entry : free) unpredicted += entry.second;
  std::cout << "compare: " << exact + bounded + elsewhere + unpredicted << " register reads match, " << exact << " exact, "
            << bounded << " bounded, " << elsewhere << " aperture words compared elsewhere, " << unpredicted
            << " not predicted, " << written << " writes\n";
  for (const auto& entry : free) std::cout << "compare: not predicted " << entry.second << " x " << entry.first << "\n";
  return 0;
}

// Every event that the front ends sent must reach its fragment once, word for word, with no error word on
// any link. The model's prediction cannot show this where its receiver loses the same bits as the design.
int compare_intact(const std::string& sent_path, const std::string& log_path) {
  struct Sent {
    int ordinal = 0;
    std::vector<uint32_t> words;
    int delivered = 0;
  };
  std::ifstream input(sent_path);
  if (!input) fail("cannot read " + sent_path);
  std::map<std::pair<int, int>, std::vector<Sent>> sent;
  size_t sent_count = 0;
  std::string line;
  int number = 0;
  while (std::getline(input, line)) {
    ++number;
    std::istringstream fields(line);
    int link = -1;
    Sent event;
    std::string token;
    if (!(fields >> link >> event.ordinal) || link < 0 || link >= links)
      fail(sent_path + ":" + std::to_string(number) + ": cannot read '" + line + "'");
    while (fields >> token) event.words.push_back(uint32_t(std::strtoul(token.c_str(), nullptr, 16)));
    if (event.words.empty() || (event.words[0] >> 29) != type_header)
      fail(sent_path + ":" + std::to_string(number) + ": no header word");

    // the checker writes the link number into header bits 28 to 24
    event.words[0] |= uint32_t(link) << 24;
    sent[{link, int((event.words[0] >> 12) & 0xfff)}].push_back(event);
    ++sent_count;
  }
  if (sent_count == 0) fail(sent_path + ": no event");

  std::map<int, int> codes;
  size_t error_words = 0, intact = 0, changed = 0, extra = 0, misplaced = 0, reported = 0;
  auto report = [&](const std::string& text) {
    if (reported++ < 20) std::cerr << "intact: " << text << "\n";
  };
  std::vector<ObservedFragment> fragments = observe_fragments(read_datagrams(log_path));
  for (size_t fragment = 0; fragment < fragments.size(); ++fragment) {
    const auto& words = fragments[fragment].words;
    int trigger = words.empty() ? -1 : int(words[0] & 0xfff);
    std::vector<uint32_t> event;
    int link = -1;
    auto close = [&]() {
      int header = int((event[0] >> 12) & 0xfff);
      if (header != trigger) {
        ++misplaced;
        report("link " + std::to_string(link) + " event " + std::to_string(header) + " delivered in the fragment of event " +
               std::to_string(trigger));
      }
      auto found = sent.find({link, header});
      Sent* match = nullptr;
      if (found != sent.end())
        for (auto& candidate : found->second)
          if (!candidate.delivered) {
            match = &candidate;
            break;
          }
      if (!match) {
        ++extra;
        report("link " + std::to_string(link) + " event " + std::to_string(header) + " in fragment " +
               std::to_string(fragment) + " was not sent or is doubled");
      } else {
        match->delivered = 1;
        if (match->words == event) {
          ++intact;
        } else {
          ++changed;
          size_t k = 0;
          while (k < event.size() && k < match->words.size() && event[k] == match->words[k]) ++k;
          std::string detail = "link " + std::to_string(link) + " event " + std::to_string(header) + " (trigger " +
                               std::to_string(match->ordinal) + ") sent " + std::to_string(match->words.size()) +
                               " words, delivered " + std::to_string(event.size()) + ", first difference at word " +
                               std::to_string(k);
          if (k < event.size() && k < match->words.size())
            detail += ": sent " + hex8(match->words[k]) + ", delivered " + hex8(event[k]) + " (" + describe(event[k]) + ")";
          report(detail);
        }
      }
      event.clear();
      link = -1;
    };
    for (size_t index = 2; index < words.size(); ++index) {
      uint32_t word = words[index];
      uint32_t type = word >> 29;
      if (type == 5) {
        ++error_words;
        ++codes[int((word >> 20) & 15)];
        report("fragment " + std::to_string(fragment) + " carries " + describe(word));
      }
      if (type == type_header) {
        if (link >= 0) close();
        link = int((word >> 24) & 31);
        event.push_back(word);
      } else if (link >= 0 && type >= 1 && type <= 5) {
        event.push_back(word);
        if (type == type_trailer) close();
      } else if (link >= 0) {
        close();
      }
    }
    if (link >= 0) close();
  }
  size_t missing = 0;
  for (const auto& entry : sent)
    for (const auto& event : entry.second)
      if (!event.delivered) {
        ++missing;
        report("link " + std::to_string(entry.first.first) + " event " + std::to_string(entry.first.second) +
               " (trigger " + std::to_string(event.ordinal) + ") never reached a fragment");
      }

  std::ostringstream text;
  text << "compare: intact, " << intact << " of " << sent_count << " sent events arrived unchanged, " << changed
       << " changed, " << missing << " missing, " << extra << " not sent or doubled, " << misplaced
       << " in the fragment of another trigger, " << error_words << " error words";
  for (const auto& code : codes) text << (code.first == codes.begin()->first ? " (" : ", ") << "code " << code.first << ": " << code.second;
  if (!codes.empty()) text << ")";
  std::cout << text.str() << "\n";
  bool clean = intact == sent_count && changed == 0 && missing == 0 && extra == 0 && misplaced == 0 && error_words == 0;
  return clean ? 0 : 1;
}

}

int main(int argc, char** argv) {
  // a readback with every ranged field at its low end
  if (argc == 3 && std::string(argv[1]) == "--realize-spy") {
    std::ifstream input(argv[2]);
    if (!input) fail(std::string("cannot read ") + argv[2]);
    std::string address, token;
    while (input >> address >> token) {
      Expected word = parse(token.substr(0, token.find('|')));
      std::cout << address << " " << hex8((word.value & word.mask) | ((word.low & word.field) << word.shift)) << "\n";
    }
    return 0;
  }
  if (argc == 4 && std::string(argv[1]) == "--spy") return compare_readback(argv[2], argv[3]);
  if (argc == 4 && std::string(argv[1]) == "--registers") return compare_registers(argv[2], argv[3]);
  if (argc == 4 && std::string(argv[1]) == "--spacing") return compare_spacing(argv[2], argv[3]);
  if (argc == 4 && std::string(argv[1]) == "--intact") return compare_intact(argv[2], argv[3]);
  // a prediction with every ranged field at its low end, as a log that must compare clean
  if (argc == 3 && std::string(argv[1]) == "--realize") {
    int session = 0;
    for (const auto& datagram : read_datagrams(argv[2])) {
      if (datagram.session != session) std::cout << "session " << datagram.session << "\n";
      session = datagram.session;
      std::cout << datagram.sequence << " " << datagram.flags;
      for (const auto& token : datagram.tokens) {
        Expected word = parse(token);
        std::cout << " " << hex8((word.value & word.mask) | ((word.low & word.field) << word.shift));
      }
      std::cout << "\n";
    }
    return 0;
  }
  if (argc != 3 && argc != 5) {
    std::cerr << "usage: compare PREDICTION LOG [EXPECTED_COUNTERS OBSERVED_COUNTERS] | compare --realize PREDICTION | compare --realize-spy PREDICTION | compare --spy PREDICTION READBACK | compare --registers PREDICTION REGISTER_LOG | compare --spacing SPACING TIMES | compare --intact SENT LOG\n";
    return 2;
  }
  std::vector<Datagram> expected = read_datagrams(argv[1]);
  std::vector<Datagram> observed = read_datagrams(argv[2]);

  size_t fragment = 0;
  for (size_t index = 0; index < expected.size(); ++index) {
    const Datagram& want = expected[index];
    if (index >= observed.size()) {
      std::cerr << "mismatch: log ends after " << observed.size() << " datagrams, expected "
                << expected.size() << " (next: sequence " << want.sequence << ", fragment " << fragment << ")\n";
      return 1;
    }
    const Datagram& got = observed[index];
    if (want.sequence != got.sequence || want.flags != got.flags) {
      std::cerr << "mismatch at datagram " << index << " (log line " << got.line << ", fragment " << fragment
                << "): expected sequence " << want.sequence << " flags " << want.flags << ", observed sequence "
                << got.sequence << " flags " << got.flags << "\n";
      return 1;
    }
    if (want.session != got.session) {
      std::cerr << "mismatch at datagram " << index << " (log line " << got.line << ", fragment " << fragment
                << "): sequence " << want.sequence << " expected in session " << want.session << ", observed in session "
                << got.session << "\n";
      return 1;
    }
    size_t words = std::max(want.tokens.size(), got.tokens.size());
    for (size_t k = 0; k < words; ++k) {
      bool have_want = k < want.tokens.size();
      bool have_got = k < got.tokens.size();
      if (have_want && have_got) {
        Expected word = parse(want.tokens[k]);
        uint32_t value = uint32_t(std::strtoul(got.tokens[k].c_str(), nullptr, 16));
        if (matches(word, value)) continue;
        std::cerr << "mismatch at datagram " << want.sequence << " word " << k << " (log line " << got.line
                  << ", fragment " << fragment << ")\n"
                  << "  expected " << want.tokens[k] << " (" << describe(word.value) << ")\n"
                  << "  observed " << got.tokens[k] << " (" << describe(value) << ")\n";
      } else {
        std::cerr << "mismatch at datagram " << want.sequence << " (log line " << got.line << ", fragment "
                  << fragment << "): expected " << want.tokens.size() << " words, observed " << got.tokens.size()
                  << "\n";
      }
      context(want, k, "expected");
      context(got, k, "observed");
      return 1;
    }
    if (want.flags & 2) ++fragment;
  }
  if (observed.size() > expected.size()) {
    std::cerr << "mismatch: log has " << observed.size() - expected.size() << " datagrams more than expected, first at log line "
              << observed[expected.size()].line << "\n";
    return 1;
  }
  if (argc == 5 && compare_counters(argv[3], argv[4])) return 1;
  std::cout << "compare: " << expected.size() << " datagrams, " << fragment << " fragments match\n";
  return 0;
}
