#include <arpa/inet.h>
#include <getopt.h>

#include <algorithm>
#include <cerrno>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <string>
#include <vector>

#include "daq/host.hpp"
#include "daq/registers.hpp"
#include "udp.hpp"

using namespace daq;

namespace {

constexpr unsigned BLOCK_WORDS = 256;
constexpr unsigned BLOCKS_PER_REQUEST = 4;
constexpr unsigned WRITES_PER_REQUEST = 63;
constexpr std::uint32_t SDRAM_WORDS = 1u << 23;
constexpr unsigned RESUBMITS = 4;
constexpr std::size_t QUEUED_REQUESTS = 8;

void usage(std::FILE* out) {
  std::fprintf(out,
      "usage: daq-reg --device ADDRESS [options] COMMAND ...\n"
      "  --device ADDRESS       device IPv4 address (DEVICE_IP)\n"
      "  --port N               device UDP port (UDP_PORT), default 50000\n"
      "  --local-port N         local UDP port, default 0 (any)\n"
      "  --timeout MS           time-out of one attempt, default 20\n"
      "commands:\n"
      "  read ITEM...           ITEM is NAME, NAME+INDEX or ADDRESS, with :WORDS for a block read\n"
      "  write ITEM=VALUE...    all writes in one request, in order\n"
      "  status                 throttle, STATUS fields, links, window and counters\n"
      "  host IP PORT MAC       write HOST_IP, HOST_PORT, HOST_MAC_HIGH and HOST_MAC_LOW\n"
      "  spy FILE               read the spy capture, oldest word first, to FILE\n"
      "  playback FILE [WORD]   write FILE into the SDRAM from WORD (default 0) and set PLAYBACK_START\n"
      "                         and PLAYBACK_END; --verify reads it back\n"
      "  list                   the register map\n"
      "Files of words hold 4 bytes per word, most significant byte first.\n");
}

bool parse_number(const std::string& text, unsigned long long& value) {
  char* end = nullptr;
  errno = 0;
  value = std::strtoull(text.c_str(), &end, 0);
  return errno == 0 && end != text.c_str() && *end == '\0' && !text.empty();
}

const RegisterInfo* find_register(const std::string& name) {
  for (const RegisterInfo& info : REGISTER_TABLE)
    if (name == info.name) return &info;
  return nullptr;
}

const RegisterInfo* register_at(std::uint16_t address) {
  for (const RegisterInfo& info : REGISTER_TABLE)
    if (address >= info.address && address < info.address + info.count) return &info;
  return nullptr;
}

std::string register_name(std::uint16_t address) {
  const RegisterInfo* info = register_at(address);
  if (info == nullptr) return "";
  if (info->count == 1) return info->name;
  return std::string(info->name) + "+" + std::to_string(address - info->address);
}

// NAME, NAME+INDEX or a number
bool parse_item(const std::string& text, std::uint16_t& address, std::string& error) {
  std::string name = text;
  unsigned long long index = 0;
  std::size_t plus = text.find('+');
  if (plus != std::string::npos) {
    name = text.substr(0, plus);
    if (!parse_number(text.substr(plus + 1), index)) {
      error = "bad index in " + text;
      return false;
    }
  }
  if (const RegisterInfo* info = find_register(name)) {
    if (index >= info->count) {
      error = text + " is beyond " + info->name;
      return false;
    }
    address = static_cast<std::uint16_t>(info->address + index);
    return true;
  }
  unsigned long long value;
  if (plus == std::string::npos && parse_number(text, value) && value <= 0xffff) {
    address = static_cast<std::uint16_t>(value);
    return true;
  }
  error = "unknown register " + text;
  return false;
}

bool run_request(RegisterClient& client, const std::vector<Operation>& operations, RequestResult& result) {
  if (client.run(operations, result)) return true;
  const char* reason = result.state == RequestState::unsafe_to_repeat ? "no reply, and the request is not repeated"
                                                                       : "no complete reply";
  std::fprintf(stderr, "daq-reg: %s after %u attempts\n", reason, result.attempts);
  return false;
}

int command_read(RegisterClient& client, const std::vector<std::string>& items) {
  std::vector<Operation> operations;
  for (const std::string& item : items) {
    std::string target = item;
    unsigned long long words = 1;
    std::size_t colon = item.find(':');
    if (colon != std::string::npos) {
      target = item.substr(0, colon);
      if (!parse_number(item.substr(colon + 1), words) || words < 1 || words > BLOCK_WORDS) {
        std::fprintf(stderr, "daq-reg: a block read takes 1 to 256 words: %s\n", item.c_str());
        return EXIT_FAILURE;
      }
    }
    std::uint16_t address;
    std::string error;
    if (!parse_item(target, address, error)) {
      std::fprintf(stderr, "daq-reg: %s\n", error.c_str());
      return EXIT_FAILURE;
    }
    operations.push_back(colon == std::string::npos ? read_operation(address)
                                                     : block_operation(address, static_cast<unsigned>(words)));
  }
  if (operations.empty() || operations.size() > 64) {
    std::fprintf(stderr, "daq-reg: one request reads 1 to 64 items\n");
    return EXIT_FAILURE;
  }
  RequestResult result;
  if (!run_request(client, operations, result)) return EXIT_FAILURE;
  std::size_t block = 0;
  for (const Operation& operation : result.operations) {
    if (operation.opcode == OP_READ) {
      std::printf("0x%04x  %-24s 0x%08x  %u\n", operation.address, register_name(operation.address).c_str(),
                  operation.data, operation.data);
      continue;
    }
    const std::vector<std::uint32_t>& words = result.blocks.at(block++);
    for (std::size_t i = 0; i < words.size(); i++) {
      std::uint16_t address = static_cast<std::uint16_t>(operation.address + i);
      bool aperture = register_at(operation.address) == find_register("SDRAM_APERTURE");
      std::string name = aperture ? "SDRAM word " + std::to_string(i) : register_name(address);
      std::printf("0x%04x  %-24s 0x%08x  %u\n", aperture ? operation.address : address, name.c_str(), words[i],
                  words[i]);
    }
  }
  return EXIT_SUCCESS;
}

int command_write(RegisterClient& client, const std::vector<std::string>& items) {
  std::vector<Operation> operations;
  for (const std::string& item : items) {
    std::size_t equals = item.find('=');
    std::uint16_t address;
    std::string error;
    unsigned long long value;
    if (equals == std::string::npos || !parse_item(item.substr(0, equals), address, error) ||
        !parse_number(item.substr(equals + 1), value) || value > 0xffffffffull) {
      std::fprintf(stderr, "daq-reg: expected NAME=VALUE: %s %s\n", item.c_str(), error.c_str());
      return EXIT_FAILURE;
    }
    const RegisterInfo* info = register_at(address);
    if (info == nullptr || !info->writable)
      std::fprintf(stderr, "daq-reg: warning: 0x%04x is not writable, the device ignores the write\n", address);
    else if (value & ~static_cast<unsigned long long>(info->mask))
      std::fprintf(stderr, "daq-reg: warning: bits above the field of %s are ignored\n", info->name);
    operations.push_back(write_operation(address, static_cast<std::uint32_t>(value)));
  }
  if (operations.empty() || operations.size() > 64) {
    std::fprintf(stderr, "daq-reg: one request writes 1 to 64 items\n");
    return EXIT_FAILURE;
  }
  if (!RegisterCore::safe_to_repeat(operations))
    std::fprintf(stderr, "daq-reg: this request is sent once; read STATUS before sending it again\n");
  RequestResult result;
  if (!run_request(client, operations, result)) return EXIT_FAILURE;
  for (const Operation& operation : result.operations)
    std::printf("0x%04x  %-24s 0x%08x written\n", operation.address, register_name(operation.address).c_str(),
                operation.data);
  return EXIT_SUCCESS;
}

std::string link_list(std::uint32_t bits) {
  std::string text;
  for (unsigned link = 0; link < 32; link++)
    if (bits & (1u << link)) text += (text.empty() ? "" : " ") + std::to_string(link);
  return text.empty() ? "none" : text;
}

int command_status(RegisterClient& client) {
  const char* names[] = {"STATUS",       "VERSION",          "CONTROL",         "LINK_LOCKED",
                         "LINK_BLOCKED", "LINK_ENABLE",      "EVENT_NUMBER",    "TRIGGER_PEAK",
                         "TRIGGERS",     "TRIGGERS_LOST",    "COMMAND_ERRORS",  "FRAGMENTS",
                         "FRAMES_BAD",   "REQUESTS_DROPPED", "MESSAGES_IGNORED", "RETRANSMITS",
                         "SESSION",      "WINDOW_BASE",      "WINDOW_NEXT",     "FULL_EVENTS_ACTIVE",
                         "SPY_POINTER",  "SPY_FRAGMENTS",    "PLAYBACK_FRAGMENTS"};
  std::vector<Operation> operations;
  for (const char* name : names) operations.push_back(read_operation(find_register(name)->address));
  RequestResult result;
  if (!run_request(client, operations, result)) return EXIT_FAILURE;
  std::map<std::string, std::uint32_t> value;
  for (std::size_t i = 0; i < operations.size(); i++) value[names[i]] = result.operations[i].data;

  // error counters, two block reads of 256
  RequestResult counts;
  std::vector<Operation> blocks = {block_operation(registers::ERROR_COUNT, BLOCK_WORDS),
                                   block_operation(registers::ERROR_COUNT + BLOCK_WORDS, BLOCK_WORDS)};
  if (!run_request(client, blocks, counts)) return EXIT_FAILURE;

  std::uint32_t status = value["STATUS"];
  const char* state = "none";
  for (const char* name : {"OUT_OF_SYNC", "BUSY", "WARNING", "READY"})
    for (const FieldInfo& field : STATUS_FIELDS)
      if (std::strcmp(field.name, name) == 0 && (status >> field.low & 1) && std::strcmp(state, "none") == 0)
        state = field.name;
  std::printf("throttle           %s\n", state);
  std::printf("STATUS             0x%08x\n", status);
  for (const FieldInfo& field : STATUS_FIELDS) {
    std::uint32_t bits = (status >> field.low) & ((1u << field.width) - 1);
    if (field.width > 1)
      std::printf("  %-18s %u\n", field.name, bits);
    else if (bits)
      std::printf("  %s\n", field.name);
  }
  std::printf("VERSION            %u.%u\n", value["VERSION"] >> 16, value["VERSION"] & 0xffff);
  std::printf("CONTROL            0x%08x\n", value["CONTROL"]);
  std::uint32_t enabled = value["LINK_ENABLE"];
  std::printf("links enabled      %s\n", link_list(enabled).c_str());
  std::printf("links not locked   %s\n", link_list(enabled & ~value["LINK_LOCKED"]).c_str());
  std::printf("links blocked      %s\n", link_list(value["LINK_BLOCKED"]).c_str());
  std::printf("event number       %u, trigger FIFO peak %u\n", value["EVENT_NUMBER"], value["TRIGGER_PEAK"]);
  std::printf("window             session %u, base %u, next %u, %u outstanding\n", value["SESSION"],
              value["WINDOW_BASE"], value["WINDOW_NEXT"], value["WINDOW_NEXT"] - value["WINDOW_BASE"]);
  std::printf("FULL_EVENTS_ACTIVE %u\n", value["FULL_EVENTS_ACTIVE"]);
  std::printf("spy                pointer 0x%06x, %u fragments, playback %u fragments\n", value["SPY_POINTER"],
              value["SPY_FRAGMENTS"], value["PLAYBACK_FRAGMENTS"]);
  for (const char* name : {"TRIGGERS", "TRIGGERS_LOST", "COMMAND_ERRORS", "FRAGMENTS", "FRAMES_BAD",
                           "REQUESTS_DROPPED", "MESSAGES_IGNORED", "RETRANSMITS"})
    std::printf("%-18s %u\n", name, value[name]);

  std::printf("error counters     link, kind and count of every counter above zero\n");
  unsigned shown = 0;
  for (std::size_t block = 0; block < counts.blocks.size(); block++)
    for (std::size_t i = 0; i < counts.blocks[block].size(); i++) {
      std::uint32_t count = counts.blocks[block][i];
      unsigned offset = static_cast<unsigned>(block * BLOCK_WORDS + i);
      if (count == 0) continue;
      std::printf("  link %2u kind %2u  %u\n", (offset >> 4) & 31, offset & 15, count);
      shown++;
    }
  if (shown == 0) std::printf("  none\n");
  return EXIT_SUCCESS;
}

int command_host(RegisterClient& client, const std::vector<std::string>& arguments) {
  sockaddr_in host;
  std::string error;
  unsigned long long port;
  unsigned octets[6];
  char tail;
  if (arguments.size() != 3 || !parse_number(arguments[1], port) || port > 65535 ||
      !parse_address(arguments[0], static_cast<std::uint16_t>(port), host, error) ||
      std::sscanf(arguments[2].c_str(), "%x:%x:%x:%x:%x:%x%c", &octets[0], &octets[1], &octets[2], &octets[3],
                  &octets[4], &octets[5], &tail) != 6) {
    std::fprintf(stderr, "daq-reg: expected host IP PORT MAC, for example host 10.0.0.1 50000 02:00:00:00:00:01\n");
    return EXIT_FAILURE;
  }
  std::uint32_t ip = ntohl(host.sin_addr.s_addr);
  std::uint32_t high = octets[0] << 8 | octets[1];
  std::uint32_t low = octets[2] << 24 | octets[3] << 16 | octets[4] << 8 | octets[5];
  std::vector<Operation> operations = {
      write_operation(registers::HOST_MAC_HIGH, high), write_operation(registers::HOST_MAC_LOW, low),
      write_operation(registers::HOST_IP, ip), write_operation(registers::HOST_PORT, static_cast<std::uint32_t>(port))};
  RequestResult result;
  if (!run_request(client, operations, result)) return EXIT_FAILURE;
  std::printf("data goes to %s, MAC %s\n", format_address(host).c_str(), arguments[2].c_str());
  return EXIT_SUCCESS;
}

// Each request writes SDRAM_ADDRESS before its aperture accesses, so a request that has lost its reply is
// sent again here, although the register core refuses to repeat an aperture access by itself.
struct ApertureJob {
  std::uint32_t address;
  std::vector<Operation> operations;
  unsigned submitted = 0;
};

bool run_aperture_jobs(RegisterClient& client, std::vector<ApertureJob>& jobs,
                       std::vector<std::vector<std::uint32_t>>& words) {
  std::map<std::uint16_t, std::size_t> job_of;
  words.assign(jobs.size(), {});
  std::size_t next_job = 0, done = 0;
  RequestResult result;
  while (done < jobs.size()) {
    while (next_job < jobs.size() && job_of.size() < QUEUED_REQUESTS) {
      job_of[client.submit(jobs[next_job].operations)] = next_job;
      jobs[next_job].submitted++;
      next_job++;
    }
    if (!client.next(result)) return false;
    std::size_t index = job_of.at(result.tag);
    job_of.erase(result.tag);
    if (result.state == RequestState::done) {
      for (const auto& block : result.blocks) words[index].insert(words[index].end(), block.begin(), block.end());
      done++;
      continue;
    }
    if (jobs[index].submitted > RESUBMITS) {
      std::fprintf(stderr, "daq-reg: no reply for SDRAM word 0x%06x after %u requests\n", jobs[index].address,
                   jobs[index].submitted);
      return false;
    }
    job_of[client.submit(jobs[index].operations)] = index;
    jobs[index].submitted++;
  }
  return true;
}

std::vector<ApertureJob> read_jobs(std::uint32_t first, std::uint32_t words) {
  std::vector<ApertureJob> jobs;
  for (std::uint32_t done = 0; done < words;) {
    ApertureJob job;
    job.address = (first + done) % SDRAM_WORDS;
    job.operations.push_back(write_operation(registers::SDRAM_ADDRESS, job.address));
    for (unsigned block = 0; block < BLOCKS_PER_REQUEST && done < words; block++) {
      std::uint32_t size = std::min<std::uint32_t>(BLOCK_WORDS, words - done);
      job.operations.push_back(block_operation(registers::SDRAM_APERTURE, size));
      done += size;
    }
    jobs.push_back(std::move(job));
  }
  return jobs;
}

bool write_words(const std::string& path, const std::vector<std::uint32_t>& words) {
  std::FILE* file = std::fopen(path.c_str(), "wb");
  if (file == nullptr) return false;
  bool good = true;
  for (std::uint32_t word : words) {
    std::uint8_t bytes[4] = {static_cast<std::uint8_t>(word >> 24), static_cast<std::uint8_t>(word >> 16),
                             static_cast<std::uint8_t>(word >> 8), static_cast<std::uint8_t>(word)};
    good = good && std::fwrite(bytes, 1, 4, file) == 4;
  }
  return std::fclose(file) == 0 && good;
}

bool read_words(const std::string& path, std::vector<std::uint32_t>& words) {
  std::FILE* file = std::fopen(path.c_str(), "rb");
  if (file == nullptr) return false;
  std::uint8_t bytes[4];
  std::size_t got;
  while ((got = std::fread(bytes, 1, 4, file)) == 4)
    words.push_back(static_cast<std::uint32_t>(bytes[0]) << 24 | bytes[1] << 16 | bytes[2] << 8 | bytes[3]);
  std::fclose(file);
  return got == 0;
}

int command_spy(RegisterClient& client, const std::vector<std::string>& arguments) {
  if (arguments.size() != 1) {
    usage(stderr);
    return EXIT_FAILURE;
  }
  std::vector<Operation> operations = {
      read_operation(registers::STATUS), read_operation(registers::SPY_START), read_operation(registers::SPY_END),
      read_operation(registers::SPY_POINTER), read_operation(registers::SPY_FRAGMENTS)};
  RequestResult result;
  if (!run_request(client, operations, result)) return EXIT_FAILURE;
  std::uint32_t status = result.operations[0].data;
  std::uint32_t start = result.operations[1].data, end = result.operations[2].data;
  std::uint32_t pointer = result.operations[3].data, fragments = result.operations[4].data;
  bool running = status & status::SPY_RUNNING, wrapped = status & status::SPY_WRAPPED;
  if (start >= end || end > SDRAM_WORDS) {
    std::fprintf(stderr, "daq-reg: SPY_START 0x%06x and SPY_END 0x%06x do not make a ring\n", start, end);
    return EXIT_FAILURE;
  }
  if (running)
    std::fprintf(stderr, "daq-reg: warning: the capture is running; words up to SPY_POINTER 0x%06x are read%s\n",
                 pointer, wrapped ? ", and the oldest ones can be overwritten meanwhile" : "");
  if (status & status::SPY_OVERFLOW) std::fprintf(stderr, "daq-reg: warning: SPY_OVERFLOW is set\n");

  // oldest word first: from SPY_POINTER to SPY_END and then from SPY_START once the ring has wrapped
  std::vector<ApertureJob> jobs;
  if (wrapped) jobs = read_jobs(pointer, end - pointer);
  std::vector<ApertureJob> rest = read_jobs(start, pointer - start);
  jobs.insert(jobs.end(), rest.begin(), rest.end());

  std::vector<std::vector<std::uint32_t>> pieces;
  Time begin = monotonic_now();
  if (!run_aperture_jobs(client, jobs, pieces)) return EXIT_FAILURE;
  double seconds = static_cast<double>(monotonic_now() - begin) / 1e9;
  std::vector<std::uint32_t> words;
  for (const auto& piece : pieces) words.insert(words.end(), piece.begin(), piece.end());
  if (!write_words(arguments[0], words)) {
    std::fprintf(stderr, "daq-reg: cannot write %s\n", arguments[0].c_str());
    return EXIT_FAILURE;
  }

  std::size_t first_header = words.size(), headers = 0;
  for (std::size_t i = 0; i < words.size(); i++)
    if (words[i] >> 24 == 0xe0) {
      headers++;
      if (first_header == words.size()) first_header = i;
    }
  std::printf("%zu words from 0x%06x%s in %.3f s (%.1f MB/s), SPY_FRAGMENTS %u, %zu fragment headers, first at "
              "word %zu\n",
              words.size(), wrapped ? pointer : start, wrapped ? " (wrapped)" : "", seconds,
              seconds > 0 ? 4.0 * words.size() / seconds / 1e6 : 0.0, fragments, headers, first_header);
  return EXIT_SUCCESS;
}

int command_playback(RegisterClient& client, const std::vector<std::string>& arguments, bool verify) {
  unsigned long long first = 0;
  if (arguments.empty() || arguments.size() > 2 || (arguments.size() == 2 && !parse_number(arguments[1], first))) {
    usage(stderr);
    return EXIT_FAILURE;
  }
  std::vector<std::uint32_t> words;
  if (!read_words(arguments[0], words) || words.empty()) {
    std::fprintf(stderr, "daq-reg: %s is not a file of whole words\n", arguments[0].c_str());
    return EXIT_FAILURE;
  }
  if (first + words.size() > SDRAM_WORDS) {
    std::fprintf(stderr, "daq-reg: %zu words from 0x%06llx do not fit the SDRAM\n", words.size(), first);
    return EXIT_FAILURE;
  }
  if (words[0] >> 24 != 0xe0)
    std::fprintf(stderr, "daq-reg: warning: the first word 0x%08x is not a fragment header 0\n", words[0]);

  RequestResult result;
  if (!run_request(client, {read_operation(registers::STATUS)}, result)) return EXIT_FAILURE;
  if (result.operations[0].data & (status::PLAYBACK_RUNNING | status::SPY_RUNNING)) {
    std::fprintf(stderr, "daq-reg: a playback or capture is running; stop it first\n");
    return EXIT_FAILURE;
  }

  std::vector<ApertureJob> jobs;
  for (std::size_t done = 0; done < words.size();) {
    ApertureJob job;
    job.address = static_cast<std::uint32_t>(first + done);
    job.operations.push_back(write_operation(registers::SDRAM_ADDRESS, job.address));
    for (unsigned i = 0; i < WRITES_PER_REQUEST && done < words.size(); i++)
      job.operations.push_back(write_operation(registers::SDRAM_APERTURE, words[done++]));
    jobs.push_back(std::move(job));
  }
  std::vector<std::vector<std::uint32_t>> unused;
  Time begin = monotonic_now();
  if (!run_aperture_jobs(client, jobs, unused)) return EXIT_FAILURE;
  double seconds = static_cast<double>(monotonic_now() - begin) / 1e9;

  std::uint32_t end = static_cast<std::uint32_t>(first + words.size());
  if (!run_request(client,
                   {write_operation(registers::PLAYBACK_START, static_cast<std::uint32_t>(first)),
                    write_operation(registers::PLAYBACK_END, end)},
                   result))
    return EXIT_FAILURE;
  std::printf("%zu words written from 0x%06llx in %.3f s, PLAYBACK_START 0x%06llx, PLAYBACK_END 0x%06x\n",
              words.size(), first, seconds, first, end);

  if (verify) {
    std::vector<ApertureJob> reads = read_jobs(static_cast<std::uint32_t>(first), static_cast<std::uint32_t>(words.size()));
    std::vector<std::vector<std::uint32_t>> pieces;
    if (!run_aperture_jobs(client, reads, pieces)) return EXIT_FAILURE;
    std::vector<std::uint32_t> back;
    for (const auto& piece : pieces) back.insert(back.end(), piece.begin(), piece.end());
    std::size_t differ = 0;
    for (std::size_t i = 0; i < words.size(); i++) differ += i >= back.size() || back[i] != words[i];
    std::printf("read back: %zu of %zu words differ\n", differ, words.size());
    if (differ) return EXIT_FAILURE;
  }
  return EXIT_SUCCESS;
}

void command_list() {
  std::printf("address        name                access  default\n");
  for (const RegisterInfo& info : REGISTER_TABLE) {
    char address[16], value[16] = "";
    if (info.count > 1)
      std::snprintf(address, sizeof address, "0x%04x-0x%04x", info.address, info.address + info.count - 1);
    else
      std::snprintf(address, sizeof address, "0x%04x", info.address);
    if (info.has_default) std::snprintf(value, sizeof value, "0x%08x", info.default_value);
    std::printf("%-14s %-19s %-7s %s\n", address, info.name, info.writable ? "RW" : "R", value);
  }
}

}  // namespace

int main(int argc, char** argv) {
  std::string device_text;
  unsigned long long device_port = 50000, local_port = 0, timeout = 20;
  bool verify = false;
  static const option options[] = {{"device", required_argument, nullptr, 'd'},
                                   {"port", required_argument, nullptr, 'p'},
                                   {"local-port", required_argument, nullptr, 'l'},
                                   {"timeout", required_argument, nullptr, 't'},
                                   {"verify", no_argument, nullptr, 'v'},
                                   {"help", no_argument, nullptr, 'h'},
                                   {nullptr, 0, nullptr, 0}};
  int choice;
  while ((choice = getopt_long(argc, argv, "+", options, nullptr)) != -1) {
    unsigned long long* target = nullptr;
    switch (choice) {
      case 'd': device_text = optarg; break;
      case 'v': verify = true; break;
      case 'h': usage(stdout); return EXIT_SUCCESS;
      case 'p': target = &device_port; break;
      case 'l': target = &local_port; break;
      case 't': target = &timeout; break;
      default: usage(stderr); return EXIT_FAILURE;
    }
    if (target != nullptr && !parse_number(optarg, *target)) {
      std::fprintf(stderr, "daq-reg: not a number: %s\n", optarg);
      return EXIT_FAILURE;
    }
  }
  if (optind >= argc) {
    usage(stderr);
    return EXIT_FAILURE;
  }
  std::string command = argv[optind];
  std::vector<std::string> arguments(argv + optind + 1, argv + argc);
  if (command == "list") {
    command_list();
    return EXIT_SUCCESS;
  }
  if (device_text.empty() || device_port > 65535 || local_port > 65535) {
    usage(stderr);
    return EXIT_FAILURE;
  }

  sockaddr_in device;
  std::string error;
  UdpSocket socket;
  if (!parse_address(device_text, static_cast<std::uint16_t>(device_port), device, error) ||
      !socket.open(static_cast<std::uint16_t>(local_port), error)) {
    std::fprintf(stderr, "daq-reg: %s\n", error.c_str());
    return EXIT_FAILURE;
  }
  install_stop_handler();
  RegisterSettings settings;
  settings.timeout = timeout * 1000000;
  RegisterClient client(socket, device, settings);

  if (command == "read") return command_read(client, arguments);
  if (command == "write") return command_write(client, arguments);
  if (command == "status") return command_status(client);
  if (command == "host") return command_host(client, arguments);
  if (command == "spy") return command_spy(client, arguments);
  if (command == "playback") return command_playback(client, arguments, verify);
  std::fprintf(stderr, "daq-reg: unknown command %s\n", command.c_str());
  usage(stderr);
  return EXIT_FAILURE;
}
