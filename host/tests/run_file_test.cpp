#include <cstdint>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "check.hpp"
#include "daq/host.hpp"

namespace {

std::string folder = ".";

std::string path(const char* name) { return folder + "/" + name; }

daq::Fragment fragment(std::uint32_t sequence, unsigned words, std::uint16_t session) {
  daq::Fragment made;
  made.first_sequence = sequence;
  made.session = session;
  made.arrival = 1000000007ull * sequence + words;
  for (unsigned i = 0; i < 4 * words; ++i) made.payload.push_back(std::uint8_t(i * 7 + sequence));
  return made;
}

std::vector<daq::Fragment> sample() {
  return {fragment(0, 1, 0), fragment(1, 196, 0), fragment(0xfffffffeu, 785, 3), fragment(5, 419, 0xffff)};
}

std::vector<std::uint8_t> load(const std::string& name) {
  std::vector<std::uint8_t> bytes;
  std::FILE* file = std::fopen(name.c_str(), "rb");
  if (!file) return bytes;
  int c;
  while ((c = std::fgetc(file)) != EOF) bytes.push_back(std::uint8_t(c));
  std::fclose(file);
  return bytes;
}

void store(const std::string& name, const std::vector<std::uint8_t>& bytes) {
  std::FILE* file = std::fopen(name.c_str(), "wb");
  if (!file) return;
  std::fwrite(bytes.data(), 1, bytes.size(), file);
  std::fclose(file);
}

bool write_sample(const std::string& name) {
  daq::RunFileWriter writer;
  if (!writer.open(name)) return false;
  for (const daq::Fragment& each : sample())
    if (!writer.write(each)) return false;
  return writer.close();
}

std::uint64_t little(const std::vector<std::uint8_t>& bytes, std::size_t at, int size) {
  std::uint64_t value = 0;
  for (int i = size - 1; i >= 0; --i) value = value << 8 | bytes.at(at + i);
  return value;
}

// reads until the end and returns the fragments, with the reader's error flag
std::vector<daq::Fragment> read_all(const std::string& name, bool& opened, bool& error) {
  std::vector<daq::Fragment> list;
  daq::RunFileReader reader;
  opened = reader.open(name);
  error = true;
  if (!opened) return list;
  daq::Fragment each;
  while (reader.next(each) && list.size() < 100) list.push_back(each);
  error = reader.error();
  reader.close();
  return list;
}

bool same(const daq::Fragment& a, const daq::Fragment& b) {
  return a.first_sequence == b.first_sequence && a.session == b.session && a.arrival == b.arrival &&
         a.payload == b.payload;
}

}  // namespace

TEST(write_and_read_back) {
  std::string name = path("run_file_test.run");
  CHECK(write_sample(name));
  bool opened = false;
  bool error = false;
  std::vector<daq::Fragment> read = read_all(name, opened, error);
  CHECK(opened);
  CHECK(!error);
  std::vector<daq::Fragment> written = sample();
  CHECK_EQUAL(read.size(), written.size());
  for (std::size_t i = 0; i < read.size() && i < written.size(); ++i) CHECK(same(read[i], written[i]));
}

TEST(layout) {
  std::string name = path("run_file_layout.run");
  CHECK(write_sample(name));
  std::vector<std::uint8_t> bytes = load(name);
  std::size_t expected = 16;
  for (const daq::Fragment& each : sample()) expected += 24 + each.payload.size();
  CHECK_EQUAL(bytes.size(), expected);
  if (bytes.size() < 40 + 4) return;
  CHECK(std::memcmp(bytes.data(), "HDAQRUN\0", 8) == 0);
  CHECK_EQUAL(little(bytes, 8, 4), daq::RUN_FILE_VERSION);
  CHECK_EQUAL(little(bytes, 12, 4), 0u);

  // second record, after the one-word first
  std::size_t at = 16 + 24 + 4;
  daq::Fragment second = sample()[1];
  CHECK_EQUAL(little(bytes, at, 4), 196u);
  CHECK_EQUAL(little(bytes, at + 4, 4), second.first_sequence);
  CHECK_EQUAL(little(bytes, at + 8, 2), second.session);
  CHECK_EQUAL(little(bytes, at + 10, 2), 0u);
  CHECK_EQUAL(little(bytes, at + 12, 4), 0u);
  CHECK_EQUAL(little(bytes, at + 16, 8), second.arrival);
  CHECK(std::memcmp(&bytes[at + 24], second.payload.data(), second.payload.size()) == 0);
}

TEST(empty_run) {
  std::string name = path("run_file_empty.run");
  daq::RunFileWriter writer;
  CHECK(writer.open(name));
  CHECK(writer.close());
  CHECK_EQUAL(load(name).size(), 16u);
  bool opened = false;
  bool error = false;
  CHECK(read_all(name, opened, error).empty());
  CHECK(opened);
  CHECK(!error);
}

TEST(truncated_in_words) {
  std::string name = path("run_file_cut_words.run");
  CHECK(write_sample(name));
  std::vector<std::uint8_t> bytes = load(name);
  bytes.resize(bytes.size() - 3);
  store(name, bytes);
  bool opened = false;
  bool error = false;
  std::vector<daq::Fragment> read = read_all(name, opened, error);
  CHECK(opened);
  CHECK(error);
  CHECK_EQUAL(read.size(), 3u);
}

TEST(truncated_in_record_header) {
  std::string name = path("run_file_cut_header.run");
  CHECK(write_sample(name));
  std::vector<std::uint8_t> bytes = load(name);
  bytes.resize(16 + 24 + 4 + 10);
  store(name, bytes);
  bool opened = false;
  bool error = false;
  std::vector<daq::Fragment> read = read_all(name, opened, error);
  CHECK(error);
  CHECK_EQUAL(read.size(), 1u);
}

TEST(truncated_file_header) {
  std::string name = path("run_file_cut_file_header.run");
  CHECK(write_sample(name));
  std::vector<std::uint8_t> bytes = load(name);
  bytes.resize(9);
  store(name, bytes);
  bool opened = false;
  bool error = false;
  CHECK(read_all(name, opened, error).empty());
  CHECK(!opened || error);
}

TEST(wrong_magic_or_version) {
  std::string name = path("run_file_bad.run");
  CHECK(write_sample(name));
  std::vector<std::uint8_t> bytes = load(name);
  bytes[0] = 'X';
  store(name, bytes);
  bool opened = false;
  bool error = false;
  CHECK(read_all(name, opened, error).empty());
  CHECK(!opened || error);

  bytes[0] = 'H';
  bytes[8] = 2;
  store(name, bytes);
  CHECK(read_all(name, opened, error).empty());
  CHECK(!opened || error);
}

TEST(missing_file) {
  daq::RunFileReader reader;
  CHECK(!reader.open(path("run_file_missing.run")));
  daq::RunFileWriter writer;
  CHECK(!writer.open(path("no_such_folder/run.run")));
}

int main(int argc, char** argv) {
  // first argument: folder for the scratch files
  if (argc > 1) {
    folder = argv[1];
    --argc;
    ++argv;
  }
  return check::run(argc, argv);
}
