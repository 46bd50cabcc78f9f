#include <cstring>

#include "daq/host.hpp"

namespace daq {

namespace {

constexpr char MAGIC[8] = {'H', 'D', 'A', 'Q', 'R', 'U', 'N', '\0'};
constexpr std::size_t FILE_HEADER_BYTES = 16;
constexpr std::size_t RECORD_HEADER_BYTES = 24;

// far above the largest fragment that 32 links can send, to stop a damaged length early
constexpr std::uint32_t MAX_RECORD_WORDS = 1u << 22;

void put(std::uint8_t* out, std::uint64_t value, std::size_t bytes) {
  for (std::size_t i = 0; i < bytes; i++) out[i] = static_cast<std::uint8_t>(value >> (8 * i));
}

std::uint64_t get(const std::uint8_t* in, std::size_t bytes) {
  std::uint64_t value = 0;
  for (std::size_t i = 0; i < bytes; i++) value |= static_cast<std::uint64_t>(in[i]) << (8 * i);
  return value;
}

}  // namespace

bool RunFileWriter::open(const std::string& path) {
  file_.reset(std::fopen(path.c_str(), "wb"));
  if (!file_) return false;
  std::uint8_t header[FILE_HEADER_BYTES] = {};
  std::memcpy(header, MAGIC, sizeof MAGIC);
  put(header + 8, RUN_FILE_VERSION, 4);
  if (std::fwrite(header, 1, sizeof header, file_.get()) != sizeof header) {
    file_.reset();
    return false;
  }
  return true;
}

bool RunFileWriter::write(const Fragment& fragment) {
  if (!file_ || fragment.payload.size() % 4 != 0) return false;
  std::uint8_t record[RECORD_HEADER_BYTES] = {};
  put(record, fragment.payload.size() / 4, 4);
  put(record + 4, fragment.first_sequence, 4);
  put(record + 8, fragment.session, 2);
  put(record + 16, fragment.arrival, 8);
  if (std::fwrite(record, 1, sizeof record, file_.get()) != sizeof record) return false;
  if (fragment.payload.empty()) return true;
  return std::fwrite(fragment.payload.data(), 1, fragment.payload.size(), file_.get()) == fragment.payload.size();
}

bool RunFileWriter::close() {
  if (!file_) return false;
  bool good = std::fflush(file_.get()) == 0 && !std::ferror(file_.get());
  good = std::fclose(file_.release()) == 0 && good;
  return good;
}

bool RunFileReader::open(const std::string& path) {
  error_ = false;
  file_.reset(std::fopen(path.c_str(), "rb"));
  if (!file_) {
    error_ = true;
    return false;
  }
  std::uint8_t header[FILE_HEADER_BYTES];
  if (std::fread(header, 1, sizeof header, file_.get()) != sizeof header ||
      std::memcmp(header, MAGIC, sizeof MAGIC) != 0 || get(header + 8, 4) != RUN_FILE_VERSION) {
    error_ = true;
    file_.reset();
    return false;
  }
  return true;
}

bool RunFileReader::next(Fragment& fragment) {
  if (!file_ || error_) return false;
  std::uint8_t record[RECORD_HEADER_BYTES];
  std::size_t got = std::fread(record, 1, sizeof record, file_.get());
  if (got == 0 && std::feof(file_.get())) return false;
  if (got != sizeof record) {
    error_ = true;
    return false;
  }
  std::uint64_t words = get(record, 4);
  if (words > MAX_RECORD_WORDS) {
    error_ = true;
    return false;
  }
  fragment.first_sequence = static_cast<std::uint32_t>(get(record + 4, 4));
  fragment.session = static_cast<std::uint16_t>(get(record + 8, 2));
  fragment.arrival = get(record + 16, 8);
  fragment.payload.resize(words * 4);
  if (words > 0 && std::fread(fragment.payload.data(), 1, fragment.payload.size(), file_.get()) !=
                       fragment.payload.size()) {
    error_ = true;
    return false;
  }
  return true;
}

bool RunFileReader::error() const { return error_; }

void RunFileReader::close() { file_.reset(); }

}  // namespace daq
