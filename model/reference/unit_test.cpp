#include <filesystem>
#include <fstream>
#include <functional>
#include <iostream>
#include <regex>
#include <sstream>
#include <string>
#include <vector>

#include "builder.hpp"
#include "checker.hpp"
#include "common.hpp"
#include "receiver.hpp"
#include "spy.hpp"
#include "trigger.hpp"

using namespace reference;

namespace {

int passed = 0;
int failed = 0;

void expect(bool condition, const std::string& name, const std::string& detail = "") {
  if (condition) {
    ++passed;
  } else {
    ++failed;
    std::cout << "FAIL " << name << (detail.empty() ? "" : ": " + detail) << "\n";
  }
}

uint16_t frame_bits(uint8_t byte, bool flag) {
  int ones = __builtin_popcount(byte) + int(flag);
  return uint16_t((byte << 1) | (int(flag) << 9) | (((ones & 1) ? 0 : 1) << 10) | (1 << 11));
}

// bit k of the frame lasts lengths[k] samples
void append_frame(std::vector<uint8_t>& samples, uint16_t bits, const std::vector<int>& lengths) {
  for (int k = 0; k < 12; ++k)
    for (int n = 0; n < lengths[size_t(k)]; ++n) samples.push_back(uint8_t((bits >> k) & 1));
}

std::vector<int> even_lengths() { return std::vector<int>(12, 5); }

void test_single_frame() {
  std::vector<uint8_t> samples(20, 1);
  append_frame(samples, frame_bits(0xa5, true), even_lengths());
  samples.insert(samples.end(), 20, 1);
  Receiver receiver(4);
  receiver.run(samples);

  // start edge at sample 20, so the centres are 22, 27, ... 77 and the stop bit is decided at 79
  expect(receiver.frames.size() == 1, "single frame count");
  if (receiver.frames.empty()) return;
  const FrameRecord& frame = receiver.frames[0];
  expect(frame.byte == 0xa5 && frame.flag, "single frame byte");
  expect(frame.sample == 79, "single frame decision sample", std::to_string(frame.sample));
  expect(receiver.bit_centres.size() == 12 && receiver.bit_centres.front() == 22 && receiver.bit_centres.back() == 77,
         "single frame centres");
  expect(frame.delivered && receiver.locked, "single frame locks");
  expect(receiver.counters.erratic == 0 && receiver.counters.repaired == 0, "single frame clean");
}

void test_offset_frame() {
  // three samples of idle, then every bit six samples except the start bit, a +20 % rate error in one frame
  std::vector<uint8_t> samples(23, 1);
  std::vector<int> lengths = {5, 5, 5, 5, 6, 5, 5, 5, 6, 5, 5, 5};
  append_frame(samples, frame_bits(0x3c, true), lengths);
  samples.insert(samples.end(), 20, 1);
  Receiver receiver(4);
  receiver.run(samples);
  expect(receiver.frames.size() == 1 && receiver.frames[0].byte == 0x3c, "offset frame byte");
}

std::vector<uint8_t> lone_frame(uint8_t byte, bool flag, const std::vector<int>& lengths) {
  std::vector<uint8_t> samples(20, 1);
  append_frame(samples, frame_bits(byte, flag), lengths);
  samples.insert(samples.end(), 20, 1);
  return samples;
}

bool decoded(const Receiver& receiver, uint8_t byte, bool flag) {
  return receiver.frames.size() == 1 && !receiver.frames[0].framing && receiver.frames[0].byte == byte &&
         receiver.frames[0].flag == flag && !receiver.frames[0].parity_error && !receiver.frames[0].repaired;
}

std::string list(const std::vector<int64_t>& values) {
  std::string text;
  for (int64_t value : values) text += std::to_string(value) + " ";
  return text;
}

void test_two_sample_step() {
  // byte 0x50 puts 0 1 0 1 0 on frame bits 4 to 8, so every boundary around the step has an edge
  std::vector<int> lengths = even_lengths();
  lengths[5] = 7;
  Receiver late(4);
  late.run(lone_frame(0x50, false, lengths));
  std::vector<int64_t> centres = {22, 27, 32, 37, 42, 47, 52, 59, 64, 69, 74, 79};
  expect(decoded(late, 0x50, false), "late step byte");
  expect(late.nominal_centres == centres, "late step centres", list(late.nominal_centres));
  expect(late.bit_centres == centres, "late step votes at the nominal centre", list(late.bit_centres));
  expect(!late.frames.empty() && late.frames[0].suspect == 0x40 && late.counters.erratic == 0,
         "late step bit voted 3:2");

  // bit 5 lasts three samples, and bit 6 is voted on its own samples from 48 to 52
  lengths[5] = 3;
  Receiver early(4);
  early.run(lone_frame(0x50, false, lengths));
  centres = {22, 27, 32, 37, 42, 47, 52, 55, 60, 65, 70, 75};
  std::vector<int64_t> votes = {22, 27, 32, 37, 42, 47, 50, 55, 60, 65, 70, 75};
  expect(decoded(early, 0x50, false), "early step byte");
  expect(early.nominal_centres == centres, "early step centres", list(early.nominal_centres));
  expect(early.bit_centres == votes, "early step votes", list(early.bit_centres));
  expect(!early.frames.empty() && early.frames[0].suspect == 0x20 && early.frames[0].sample == 77,
         "early step decision sample");

  // the 9-bit run of zeros after the step is two samples long or short, so the step must be taken up whole at
  // the run's first edge
  lengths = even_lengths();
  lengths[1] = 7;
  lengths[4] = 6;
  lengths[8] = 6;
  Receiver longer(4);
  longer.run(lone_frame(0x01, false, lengths));
  expect(decoded(longer, 0x01, false), "late step before a long run");

  lengths = even_lengths();
  lengths[1] = 3;
  lengths[4] = 4;
  lengths[8] = 4;
  Receiver shorter(4);
  shorter.run(lone_frame(0x01, false, lengths));
  expect(decoded(shorter, 0x01, false), "early step before a short run");
}

void test_bounded_bit() {
  // bit 6 of byte 0x50 shortened to three or four samples, with its edges at offsets -1 and +2, -2 and +2, -2 and +1
  struct Case {
    int fifth, sixth;
    int64_t vote, next;
  };
  for (const Case& bounded : {Case{4, 3, 51, 56}, Case{3, 4, 50, 55}, Case{3, 3, 50, 55}}) {
    std::vector<int> lengths = even_lengths();
    lengths[5] = bounded.fifth;
    lengths[6] = bounded.sixth;
    Receiver receiver(4);
    receiver.run(lone_frame(0x50, false, lengths));
    std::string name = "bounded bit " + std::to_string(bounded.fifth) + " " + std::to_string(bounded.sixth);
    expect(decoded(receiver, 0x50, false) && receiver.counters.erratic == 0, name + " byte");
    expect(receiver.bit_centres.size() == 12 && receiver.bit_centres[6] == bounded.vote &&
               receiver.nominal_centres[7] == bounded.next,
           name + " vote and next centre", list(receiver.bit_centres));
  }

  // a third edge makes the bit erratic and leaves its vote at the nominal centre
  std::vector<int> lengths = even_lengths();
  lengths[5] = 3;
  lengths[6] = 3;
  std::vector<uint8_t> samples = lone_frame(0x50, false, lengths);
  samples[52] = 0;
  Receiver third(4);
  third.run(samples);
  expect(third.frames.size() == 1 && third.frames[0].erratic == 0x40 && third.bit_centres.size() == 12 &&
             third.bit_centres[6] == 52 && third.nominal_centres[7] == 57,
         "three edges erratic", list(third.bit_centres));
}

void test_restart_after_stop() {
  // the stop bit lasts three samples after a short parity bit, and the next start edge is the sample after its vote
  struct Case {
    int parity;
    int64_t decision, centre;
  };
  for (const Case& restart : {Case{4, 78, 79}, Case{3, 77, 78}}) {
    std::vector<int> lengths = even_lengths();
    lengths[10] = restart.parity;
    lengths[11] = 3;
    std::vector<uint8_t> samples(20, 1);
    append_frame(samples, frame_bits(0x01, false), lengths);
    append_frame(samples, frame_bits(0xa5, true), even_lengths());
    samples.insert(samples.end(), 20, 1);
    Receiver receiver(4);
    receiver.run(samples);
    std::string name = "restart after a " + std::to_string(restart.parity) + "-sample parity bit";
    expect(receiver.frames.size() == 2 && receiver.counters.erratic == 0 && receiver.counters.framing == 0,
           name + " frame count", std::to_string(receiver.frames.size()));
    if (receiver.frames.size() != 2) continue;
    expect(receiver.frames[0].byte == 0x01 && receiver.frames[0].sample == restart.decision,
           name + " stop bit decision", std::to_string(receiver.frames[0].sample));
    expect(receiver.frames[1].byte == 0xa5 && receiver.frames[1].flag && !receiver.frames[1].parity_error &&
               receiver.nominal_centres.size() == 24 && receiver.nominal_centres[12] == restart.centre,
           name + " next frame", list(receiver.nominal_centres));
  }
}

std::vector<uint8_t> lock_prefix() {
  std::vector<uint8_t> samples(20, 1);
  append_frame(samples, frame_bits(0x11, true), even_lengths());
  samples.insert(samples.end(), 10, 1);
  return samples;
}

void test_repair() {
  std::vector<uint8_t> samples = lock_prefix();
  size_t start = samples.size();
  append_frame(samples, frame_bits(0x3c, true), even_lengths());
  samples.insert(samples.end(), 20, 1);

  // frame bit 3 (data bit 2, a one) becomes 1 0 0 0 1, a wrong 3:2 vote
  for (size_t n = start + 16; n <= start + 18; ++n) samples[n] ^= 1;
  Receiver receiver(4);
  receiver.run(samples);
  expect(receiver.frames.size() == 2, "repair frame count");
  if (receiver.frames.size() < 2) return;
  const FrameRecord& frame = receiver.frames[1];
  expect(frame.repaired && !frame.parity_error && frame.byte == 0x3c, "repair 3:2 vote");
  expect(receiver.counters.repaired == 1 && receiver.counters.parity == 0, "repair counters");

  // the wrong samples also give two edges before the bit, so it is erratic and the frame is not clean
  expect(receiver.counters.erratic == 1, "repair erratic bit", std::to_string(receiver.counters.erratic));
  expect(frame.delivered, "repaired frame delivered while locked");
}

void test_two_suspects() {
  std::vector<uint8_t> samples = lock_prefix();
  size_t start = samples.size();
  append_frame(samples, frame_bits(0x3c, true), even_lengths());
  samples.insert(samples.end(), 20, 1);
  for (size_t n = start + 16; n <= start + 18; ++n) samples[n] ^= 1;
  // frame bit 9 (the flag, a one) starts two samples late, a 3:2 vote for the right value
  for (size_t n = start + 45; n <= start + 46; ++n) samples[n] ^= 1;
  Receiver receiver(4);
  receiver.run(samples);
  expect(receiver.frames.size() == 2, "two suspects frame count");
  if (receiver.frames.size() < 2) return;
  const FrameRecord& frame = receiver.frames[1];
  expect(!frame.repaired && frame.parity_error && frame.byte == 0x38, "two suspects unrepaired",
         std::to_string(frame.byte));
  expect(receiver.counters.parity == 1, "two suspects counter");
}

void test_framing_and_lock() {
  std::vector<uint8_t> samples = lock_prefix();
  // four frames with a zero stop bit unlock the link at the default limit
  for (int k = 0; k < 4; ++k) {
    append_frame(samples, uint16_t(frame_bits(0x22, false) & 0x7ff), even_lengths());
    samples.insert(samples.end(), 10, 1);
  }
  append_frame(samples, frame_bits(0x33, true), even_lengths());
  samples.insert(samples.end(), 10, 1);
  Receiver receiver(4);
  receiver.run(samples);
  expect(receiver.counters.framing == 4 && receiver.counters.unlock == 1, "framing errors unlock");
  expect(receiver.outputs.size() == 3 && receiver.outputs[1].kind == ReceiverOutput::unlock &&
             receiver.outputs[2].byte == 0x33,
         "relock on clean frame");
}

void test_lock_rules() {
  // a limit of 0 acts as 1, so one framing error unlocks
  std::vector<uint8_t> samples = lock_prefix();
  append_frame(samples, uint16_t(frame_bits(0x22, false) & 0x7ff), even_lengths());
  samples.insert(samples.end(), 10, 1);
  Receiver zero(0);
  zero.run(samples);
  expect(zero.counters.unlock == 1 && !zero.locked, "lock limit 0 acts as 1");

  // byte 0x01 with its flag has parity bit 1, and a low sample inside it makes the stop bit erratic
  samples = lock_prefix();
  size_t start = samples.size();
  append_frame(samples, frame_bits(0x01, true), even_lengths());
  samples.insert(samples.end(), 10, 1);
  samples[start + 53] = 0;
  Receiver erratic(1);
  erratic.run(samples);
  expect(erratic.frames.size() == 2 && !erratic.frames[1].delivered && erratic.counters.unlock == 1,
         "erratic stop bit unlocks before its frame is used");
  expect(erratic.outputs.size() == 2 && erratic.outputs[1].kind == ReceiverOutput::unlock,
         "erratic stop bit frame discarded");

  // the saturated counter still unlocks at a limit of 15
  samples = lock_prefix();
  for (int k = 0; k < 20; ++k) {
    append_frame(samples, uint16_t(frame_bits(0x22, false) & 0x7ff), even_lengths());
    samples.insert(samples.end(), 10, 1);
  }
  Receiver saturated(15);
  saturated.run(samples);
  expect(saturated.counters.framing == 20 && saturated.counters.unlock == 1, "lock counter limit 15");
}

void test_erratic_strobe() {
  // frame bits 2 and 3 of a frame starting at 90 are decided at 104 and 109, both in trk cycle 13
  std::vector<uint8_t> samples = lock_prefix();
  size_t start = samples.size();
  append_frame(samples, frame_bits(0x00, true), even_lengths());
  samples.insert(samples.end(), 10, 1);
  samples[start + 9] = 1;
  samples[start + 14] = 1;
  Receiver same(4);
  same.run(samples);
  expect(same.frames.size() == 2 && same.frames[1].erratic == 0x0c, "erratic bits 2 and 3",
         same.frames.size() == 2 ? std::to_string(same.frames[1].erratic) : "");
  expect(same.counters.erratic == 2, "two erratic bits in one trk cycle count twice",
         std::to_string(same.counters.erratic));

  // bits 1 and 2 are decided at 99 and 104, in trk cycles 12 and 13
  samples[start + 14] = 0;
  samples[start + 4] = 1;
  Receiver apart(4);
  apart.run(samples);
  expect(apart.counters.erratic == 2, "erratic bits in two trk cycles count twice",
         std::to_string(apart.counters.erratic));
}

struct ByteStream {
  std::vector<ReceiverOutput> outputs;
  int64_t sample = 64;

  // one byte per trk cycle, at the start of the cycle
  void byte(uint8_t value, bool flag, bool parity_error = false) {
    ReceiverOutput output;
    output.sample = sample;
    output.byte = value;
    output.flag = flag;
    output.parity_error = parity_error;
    outputs.push_back(output);
    sample += 64;
  }

  void word(uint32_t value, int parity_byte = -1) {
    for (int b = 0; b < 4; ++b) byte(uint8_t(value >> (24 - 8 * b)), b == 0, b == parity_byte);
  }

  void words(const std::vector<uint32_t>& values) {
    for (uint32_t value : values) word(value);
  }

  void unlock(int64_t offset) {
    ReceiverOutput output;
    output.kind = ReceiverOutput::unlock;
    output.sample = sample - 64 + offset;
    outputs.push_back(output);
  }
};

std::vector<uint32_t> measurements(int count, uint32_t first) {
  std::vector<uint32_t> values;
  for (int k = 0; k < count; ++k) values.push_back(0x40000000u | (first + uint32_t(k)));
  return values;
}

uint32_t truncated(uint32_t event, uint32_t count) { return 0x88000000u | (event << 12) | count; }

void test_checker() {
  Registers registers;
  Checker checker(9, registers);
  // event 5 with two measurements, then a stray measurement, then event 6 with a wrong trailer count
  ByteStream stream;
  stream.words({0x20005123, 0x40000001, 0x60000002, 0x80005004, 0x40000003, 0x20006001, 0x80006005});
  checker.run(stream.outputs);
  expect(checker.events.size() == 2, "checker event count");
  if (checker.events.size() < 2) return;
  std::vector<uint32_t> first = {0x29005123, 0x40000001, 0x60000002, 0x80005004};
  expect(checker.events[0].words == first && !checker.events[0].error, "checker clean event");
  std::vector<uint32_t> second = {0x29006001, error_word(9, error_format, format_order, 6), 0x80006005};
  expect(checker.events[1].words == second && checker.events[1].error, "checker order error reported after header");
  expect(checker.counters.format == 2, "checker format count", std::to_string(checker.counters.format));
}

void test_runaway() {
  Registers registers;
  registers.max_words = 12;

  // the twelfth word is a measurement, so the header and ten words are kept
  ByteStream stream;
  stream.word(0x20007000);
  stream.words(measurements(11, 1));
  stream.word(0x80007000 | 13);
  stream.words({0x20008000, 0x40000001, 0x80008003});
  Checker runaway(3, registers);
  runaway.run(stream.outputs);
  expect(runaway.events.size() == 2, "runaway event count");
  if (runaway.events.size() < 2) return;
  std::vector<uint32_t> cut = {0x23007000};
  for (uint32_t word : measurements(10, 1)) cut.push_back(word);
  cut.push_back(error_word(3, error_max_words, 0, 7));
  cut.push_back(truncated(7, 13));
  expect(runaway.events[0].words == cut && runaway.events[0].block && runaway.events[0].error,
         "runaway keeps the header and ten words");
  expect(runaway.counters.max_words == 1 && runaway.counters.format == 0, "runaway counters");
  expect(!runaway.events[1].error, "runaway followed by a clean event");

  // a trailer as the twelfth word closes the event normally
  ByteStream full;
  full.word(0x20007000);
  full.words(measurements(10, 1));
  full.word(0x80007000 | 12);
  Checker limit(3, registers);
  limit.run(full.outputs);
  expect(limit.events.size() == 1 && limit.events[0].words.size() == 12 && !limit.events[0].error,
         "trailer as word MAX_WORDS accepted");

  // the parity mark of the word that causes the cut is not counted
  registers.max_words = 3;
  ByteStream marked;
  marked.words({0x20007000, 0x40000001});
  marked.word(0x40000002, 1);
  Checker uncounted(3, registers);
  uncounted.run(marked.outputs);
  std::vector<uint32_t> short_cut = {0x23007000, 0x40000001, error_word(3, error_max_words, 0, 7), truncated(7, 4)};
  expect(uncounted.events.size() == 1 && uncounted.events[0].words == short_cut, "cut word parity not counted");
}

void test_limit_changes() {
  // Twelve words of event 7 arrive 256 samples apart, the twelfth complete at sample 3,072. A
  // MAX_WORDS of 12 that certainly arrived cuts it, one still crossing at that word is reported.
  ByteStream stream;
  stream.word(0x20007000);
  stream.words(measurements(11, 1));
  stream.word(0x80007000 | 13);
  auto run = [&](int64_t low, int64_t high) {
    Checker checker(3, Registers());
    checker.max_words_changes.push_back({low, high, 12, "write MAX_WORDS"});
    checker.run(stream.outputs);
    return checker;
  };
  Checker early = run(0, 100), crossing = run(3000, 3200), late = run(4000, 5000);
  expect(early.counters.max_words == 1 && early.problems.empty(), "MAX_WORDS that arrived is used");
  expect(crossing.problems.size() == 1, "MAX_WORDS crossing at a deciding word reported");
  expect(late.counters.max_words == 0 && late.problems.empty(), "MAX_WORDS after the event not used");

  // six framing errors unlock at the default limit of 4 and not at 15, reported when the write may meet them
  std::vector<uint8_t> samples = lock_prefix();
  size_t errors = samples.size();
  for (int k = 0; k < 6; ++k) {
    append_frame(samples, uint16_t(frame_bits(0x22, false) & 0x7ff), even_lengths());
    samples.insert(samples.end(), 10, 1);
  }
  auto lock = [&](int64_t low, int64_t high) {
    Receiver receiver(4);
    receiver.limit_changes.push_back({low, high, 15, "write LOCK_LIMIT"});
    receiver.run(samples);
    return receiver;
  };
  Receiver before = lock(0, 10), meeting = lock(int64_t(errors), int64_t(samples.size())), after = lock(100000, 100001);
  expect(before.counters.unlock == 0 && before.problems.empty(), "LOCK_LIMIT that arrived is used");
  expect(!meeting.problems.empty(), "LOCK_LIMIT crossing at a lock error reported");
  expect(after.counters.unlock == 1 && after.problems.empty(), "LOCK_LIMIT after the errors not used");
}

void test_format_in_event() {
  Registers registers;

  // an unknown type is written where it was found and counts in the trailer comparison
  ByteStream stream;
  stream.words({0x20004000, 0x40000001, 0xc0000000, 0x40000002, 0x80004005});
  Checker unknown(2, registers);
  unknown.run(stream.outputs);
  std::vector<uint32_t> expected = {0x22004000, 0x40000001, error_word(2, error_format, format_type, 4), 0x40000002,
                                    0x80004005};
  expect(unknown.events.size() == 1 && unknown.events[0].words == expected, "unknown type written at the point found");
  expect(unknown.counters.format == 1, "unknown type counts in the trailer comparison",
         std::to_string(unknown.counters.format));

  // a trailer that leaves the unknown word out is a second format error without a second word
  ByteStream short_count;
  short_count.words({0x20004000, 0x40000001, 0xc0000000, 0x40000002, 0x80004004});
  Checker count(2, registers);
  count.run(short_count.outputs);
  expected.back() = 0x80004004;
  expect(count.events.size() == 1 && count.events[0].words == expected && count.counters.format == 2,
         "one format word per event");

  // a flagged byte inside a word, then a run of three stray bytes counted once
  ByteStream assembly;
  assembly.words({0x20004000, 0x40000001});
  assembly.byte(0x40, true);
  assembly.byte(0x00, false);
  assembly.word(0x40000002);
  assembly.byte(0x11, false);
  assembly.byte(0x22, false);
  assembly.byte(0x33, false);
  assembly.word(0x80004004);
  Checker bytes(2, registers);
  bytes.run(assembly.outputs);
  expected = {0x22004000, 0x40000001, error_word(2, error_format, format_assembly, 4), 0x40000002, 0x80004004};
  expect(bytes.events.size() == 1 && bytes.events[0].words == expected, "assembly error written at the point found");
  expect(bytes.counters.format == 2, "stray bytes counted once per run", std::to_string(bytes.counters.format));
}

void test_closing_order() {
  Registers registers;

  // event and count both wrong, with a parity mark on a measurement
  ByteStream stream;
  stream.word(0x20004000);
  stream.word(0x40000001, 2);
  stream.word(0x80005009);
  Checker trailer(1, registers);
  trailer.run(stream.outputs);
  std::vector<uint32_t> expected = {0x21004000, 0x50000001, error_word(1, error_format, format_event, 4),
                                    error_word(1, error_parity, 1, 4), 0x90005009};
  expect(trailer.events.size() == 1 && trailer.events[0].words == expected, "trailer mismatch closing order");
  expect(trailer.counters.format == 1, "event mismatch counted once", std::to_string(trailer.counters.format));

  // a header inside an event closes it with the format word, the parity word and a truncated trailer
  ByteStream header;
  header.word(0x20004000, 0);
  header.word(0x40000001);
  header.word(0x20005000, 1);
  header.word(0x80005002);
  Checker cut(1, registers);
  cut.run(header.outputs);
  expected = {0x21004000, 0x40000001, error_word(1, error_format, format_header, 4), error_word(1, error_parity, 1, 4),
              0x98000000u | (4u << 12) | 5};
  expect(cut.events.size() == 2 && cut.events[0].words == expected && !cut.events[0].block && cut.events[0].error,
         "header in event closing order");
  if (cut.events.size() < 2) return;
  expected = {0x21005000, error_word(1, error_parity, 1, 5), 0x90005002};
  expect(cut.events[1].words == expected, "header in event opens the next event");
}

void test_fifo_full() {
  Registers registers;
  registers.max_words = 4095;

  // the header and 1019 words fill the fifo to four free entries
  ByteStream stream;
  stream.word(0x20006000);
  stream.words(measurements(1100, 0));
  stream.word(0x80006000 | 1102);
  stream.words({0x20007000, 0x80007002});
  Checker full(6, registers);
  full.run(stream.outputs);
  expect(full.events.size() == 2, "fifo full event count");
  if (full.events.size() < 2) return;
  const auto& words = full.events[0].words;
  expect(words.size() == 1022 && words[1020] == error_word(6, error_fifo_full, 0, 6) &&
             words[1021] == truncated(6, 1022) && full.events[0].block,
         "fifo full keeps four entries for the closing words", std::to_string(words.size()));
  expect(full.counters.fifo_full == 1 && full.counters.format == 0, "fifo full counters");
  expect(!full.events[1].error, "fifo full followed by a clean event");
}

void test_checker_unlock() {
  Registers registers;

  // unlock inside a word: the partial word goes without a format error, then nothing counts until a header
  ByteStream stream;
  stream.words({0x20004000, 0x40000001});
  stream.byte(0x40, true);
  stream.unlock(10);
  stream.byte(0x00, false);
  stream.words({0x40000002, 0x80004004, 0x20005000, 0x80005002});
  Checker inside(7, registers);
  inside.run(stream.outputs);
  std::vector<uint32_t> expected = {0x27004000, 0x40000001, error_word(7, error_unlock, 0, 4), truncated(4, 4)};
  expect(inside.events.size() == 2 && inside.events[0].words == expected && inside.events[0].block,
         "unlock in event cut");
  expect(inside.counters.unlock_in_event == 1 && inside.counters.format == 0, "unlock in event counters",
         std::to_string(inside.counters.format));

  // unlock outside an event changes nothing else, so a stray measurement after it is an order error
  ByteStream outside;
  outside.words({0x20004000, 0x80004002});
  outside.byte(0x40, true);
  outside.unlock(10);
  outside.words({0x40000001, 0x20005000, 0x80005002});
  Checker after(7, registers);
  after.run(outside.outputs);
  expect(after.counters.format == 1 && after.counters.unlock_in_event == 0, "unlock outside event",
         std::to_string(after.counters.format));

  // a trailer byte delivered in the trk cycle in which lock falls came first, so the event closes normally
  ByteStream falling;
  falling.words({0x20004000, 0x80004002});
  falling.unlock(3);
  Checker taken(7, registers);
  taken.run(falling.outputs);
  expected = {0x27004000, 0x80004002};
  expect(taken.events.size() == 1 && taken.events[0].words == expected && !taken.events[0].error,
         "frame in the cycle lock falls is taken first");
  expect(taken.counters.unlock_in_event == 0 && taken.counters.format == 0, "unlock after the closing frame");

  // a flagged byte in that cycle starts a word, which the unlock then discards without a format error
  ByteStream partial;
  partial.words({0x20004000, 0x40000001});
  partial.byte(0x40, true);
  partial.unlock(3);
  partial.words({0x20005000, 0x80005002});
  Checker started(7, registers);
  started.run(partial.outputs);
  expected = {0x27004000, 0x40000001, error_word(7, error_unlock, 0, 4), truncated(4, 4)};
  expect(started.events.size() == 2 && started.events[0].words == expected, "partial word before the unlock");
  expect(started.counters.unlock_in_event == 1 && started.counters.format == 0, "partial word discarded quietly",
         std::to_string(started.counters.format));

  // a flagged byte in that cycle that breaks a partial word is a format error, found before the unlock
  ByteStream broken;
  broken.words({0x20004000});
  broken.byte(0x40, true);
  broken.byte(0x00, false);
  broken.byte(0x40, true);
  broken.unlock(3);
  Checker early(7, registers);
  early.run(broken.outputs);
  expected = {0x27004000, error_word(7, error_format, format_assembly, 4), error_word(7, error_unlock, 0, 4),
              truncated(4, 4)};
  expect(early.events.size() == 1 && early.events[0].words == expected, "format error before the unlock");
  expect(early.counters.format == 1 && early.counters.unlock_in_event == 1, "format error before the unlock counters",
         std::to_string(early.counters.format));
}

// the stop bit of a trailer frame is decided five samples before the erratic start bit that unlocks the link
std::vector<uint8_t> trailer_then_unlock(int shift) {
  std::vector<uint8_t> samples(size_t(20 + shift), 1);
  for (uint32_t value : {0x20004000u, 0x40000001u, 0x80004003u})
    for (int b = 0; b < 4; ++b) {
      append_frame(samples, frame_bits(uint8_t(value >> (24 - 8 * b)), b == 0), even_lengths());
      samples.insert(samples.end(), 5, 1);
    }
  samples.resize(samples.size() - 5);
  size_t start = samples.size();
  append_frame(samples, frame_bits(0x20, true), even_lengths());
  samples[start + 1] = 1;
  samples.insert(samples.end(), 40, 1);
  return samples;
}

void test_unlock_alignment() {
  Registers registers;
  registers.lock_limit = 1;
  std::vector<uint32_t> expected = {0x27004000, 0x40000001, 0x80004003};

  int shared = 0;
  for (int shift = 0; shift < samples_per_trk_cycle; ++shift) {
    Receiver receiver(registers.lock_limit);
    receiver.run(trailer_then_unlock(shift));
    std::string name = "trailer before unlock, shift " + std::to_string(shift);
    expect(receiver.counters.unlock == 1 && receiver.outputs.size() == 13 &&
               receiver.outputs.back().kind == ReceiverOutput::unlock,
           name + " receiver");
    if (receiver.outputs.size() != 13) continue;
    int64_t stop = receiver.outputs[11].sample;
    int64_t fall = receiver.outputs[12].sample;
    expect(fall - stop == 5, name + " spacing", std::to_string(fall - stop));
    if (stop / samples_per_trk_cycle == fall / samples_per_trk_cycle) ++shared;

    Checker checker(7, registers);
    checker.run(receiver.outputs);
    expect(checker.events.size() == 1 && checker.events[0].words == expected && !checker.events[0].error,
           name + " event");
    expect(checker.counters.unlock_in_event == 0 && checker.counters.format == 0, name + " counters");
  }

  // some shifts put both decisions in one 8-sample word, others not
  expect(shared > 0 && shared < samples_per_trk_cycle, "trailer before unlock covers both alignments",
         std::to_string(shared));
}

void test_trigger_decoder() {
  CommandBits commands;
  commands.accept.assign(40, 0);
  commands.broadcast.assign(40, 1);
  // bunch counter reset (command 1: bits 1 0 0 0, parity 0) with its stop bit at crossing 16
  int frame[7] = {0, 1, 0, 0, 0, 0, 1};
  for (int k = 0; k < 7; ++k) commands.broadcast[size_t(10 + k)] = uint8_t(frame[k]);
  commands.accept[20] = 1;
  commands.accept[21] = 1;
  TriggerDecoder decoder;
  decoder.run(commands);
  expect(decoder.entries.size() == 2 && decoder.entries[0].bunch == 3 && decoder.entries[0].event == 1 &&
             decoder.entries[1].bunch == 4 && decoder.entries[1].event == 2,
         "trigger bunch and event numbers");
  expect(decoder.broadcasts.size() == 1 && decoder.broadcasts[0].valid, "broadcast frame valid");
}

struct BuilderBench {
  Registers registers;
  Timing timing;
  std::vector<TriggerEntry> triggers;
  std::vector<std::vector<LinkEvent>> events = std::vector<std::vector<LinkEvent>>(links);

  void trigger(double microseconds) {
    TriggerEntry entry;
    entry.crossing = int64_t(microseconds * 40.0);
    entry.event = uint32_t(triggers.size() + 1);
    entry.bunch = uint32_t(entry.crossing % bunches);
    triggers.push_back(entry);
  }

  // two measurements, with the last word decided at the given time
  void event(int link, uint32_t number, double microseconds, bool error = false) {
    LinkEvent event;
    event.number = number;
    event.words = {0x20000000u | (uint32_t(link) << 24) | (number << 12), 0x40000000u | number,
                   0x40000100u | number, 0x80000000u | (number << 12) | 4};
    event.error = error;
    event.last_sample = int64_t(microseconds * 400.0);
    event.header_sample = event.last_sample - 200;
    events[size_t(link)].push_back(event);
  }

  std::vector<uint32_t> values(const Builder& builder, size_t fragment) const {
    std::vector<uint32_t> words;
    if (fragment < builder.fragments.size())
      for (const auto& word : builder.fragments[fragment]) words.push_back(word.value);
    return words;
  }
};

std::vector<uint32_t> fragment_words(const std::vector<TriggerEntry>& triggers, size_t fragment,
                                     const std::vector<uint32_t>& body) {
  std::vector<uint32_t> words = {0xe0000000u | triggers[fragment].event, 0xe1000000u | triggers[fragment].bunch};
  words.insert(words.end(), body.begin(), body.end());
  words.push_back(0xf0000000u | uint32_t(words.size() + 1));
  return words;
}

std::string hex_list(const std::vector<uint32_t>& words) {
  std::string text;
  for (uint32_t word : words) text += hex8(word) + " ";
  return text;
}

void test_rejoin() {
  // links 0 and 1 miss event 1, link 1 then sends event 2 with the error flag
  BuilderBench bench;
  bench.registers.link_enable = 0x3;
  bench.registers.link_timeout = 300;
  for (int k = 0; k < 4; ++k) bench.trigger(1.0 + 20.0 * k);
  for (uint32_t number = 2; number <= 4; ++number) {
    bench.event(0, number, 20.0 * number - 17.5);
    bench.event(1, number, 20.0 * number - 15.5, number == 2);
  }
  Builder builder(bench.registers, bench.timing, bench.triggers, bench.events, nullptr);
  builder.run();
  auto& triggers = bench.triggers;
  auto& events = bench.events;

  auto expected = fragment_words(triggers, 0, {error_word(0, error_timeout, 0, 1), error_word(1, error_timeout, 0, 1),
                                               0xc0000003u});
  expect(bench.values(builder, 0) == expected, "timeout blocks and shows in the summary of its fragment",
         hex_list(bench.values(builder, 0)));

  // event 2 comes after trigger 2 was taken, so both links stay skipped in fragment 1
  expected = fragment_words(triggers, 1, {0xc0000003u});
  expect(bench.values(builder, 1) == expected, "blocked links skipped", hex_list(bench.values(builder, 1)));

  // link 0 rejoined with event 2, which is removed and not copied, and link 1 reports its dropped error event
  std::vector<uint32_t> body = events[0][1].words;
  body.push_back(error_word(1, error_dropped, 0x01, 2));
  body.push_back(0xc0000002u);
  expected = fragment_words(triggers, 2, body);
  expect(bench.values(builder, 2) == expected, "rejoining event removed and next trigger copied",
         hex_list(bench.values(builder, 2)));

  // link 1 rejoined with event 3 after its error event 2
  body = events[0][2].words;
  body.insert(body.end(), events[1][2].words.begin(), events[1][2].words.end());
  expected = fragment_words(triggers, 3, body);
  expect(bench.values(builder, 3) == expected, "error event does not unblock", hex_list(bench.values(builder, 3)));
  expect(builder.blocked_dropped[0] == 1 && builder.blocked_dropped[1] == 2, "blocked read side removals",
         std::to_string(builder.blocked_dropped[0]) + " " + std::to_string(builder.blocked_dropped[1]));
  expect(builder.decisions.empty(), "rejoin needs no timing decision",
         builder.decisions.empty() ? "" : builder.decisions[0].kind + " " + std::to_string(builder.decisions[0].fragment) + " " + builder.decisions[0].detail);

  // event 3 arrives after trigger 4 was accepted, so a margin of 0 refuses it and event 4 rejoins later
  for (uint32_t margin : {0u, 8u}) {
    BuilderBench late;
    late.registers.link_enable = 0x1;
    late.registers.link_timeout = 300;
    late.registers.rejoin_margin = margin;
    for (int k = 0; k < 4; ++k) late.trigger(1.0 + 10.0 * k);
    late.event(0, 2, 25.0);
    late.event(0, 3, 32.0);
    late.event(0, 4, 33.0);
    Builder refused(late.registers, late.timing, late.triggers, late.events, nullptr);
    refused.run();
    if (margin == 0) {
      expected = fragment_words(late.triggers, 3, {0xc0000001u});
      expect(late.values(refused, 3) == expected && refused.blocked_dropped[0] == 3, "rejoin margin refused",
             hex_list(late.values(refused, 3)));
    } else {
      expected = fragment_words(late.triggers, 3, late.events[0][2].words);
      expect(late.values(refused, 3) == expected && refused.stale_dropped[0] == 1, "rejoin margin accepted",
             hex_list(late.values(refused, 3)));
    }
  }
}

void test_beyond() {
  // event 5 is beyond trigger 1, later event 3 is ahead of trigger 2 once trigger 3 is accepted
  BuilderBench bench;
  bench.registers.link_enable = 0x1;
  bench.trigger(1.0);
  bench.trigger(11.0);
  bench.trigger(12.0);
  bench.event(0, 5, 3.0);
  bench.event(0, 1, 6.0);
  bench.event(0, 3, 16.0);
  Builder builder(bench.registers, bench.timing, bench.triggers, bench.events, nullptr);
  builder.run();
  auto& events = bench.events[0];

  std::vector<uint32_t> body = {error_word(0, error_beyond, 5, 1)};
  body.insert(body.end(), events[1].words.begin(), events[1].words.end());
  auto expected = fragment_words(bench.triggers, 0, body);
  expect(bench.values(builder, 0) == expected, "beyond event removed and the link looked at again",
         hex_list(bench.values(builder, 0)));

  expected = fragment_words(bench.triggers, 1, {error_word(0, error_misaligned, 3, 2)});
  expect(bench.values(builder, 1) == expected, "ahead event kept", hex_list(bench.values(builder, 1)));

  expected = fragment_words(bench.triggers, 2, events[2].words);
  expect(bench.values(builder, 2) == expected, "ahead event copied at its trigger", hex_list(bench.values(builder, 2)));
  expect(builder.counters[0].beyond == 1 && builder.counters[0].misaligned == 1 && builder.counters[0].timeout == 0,
         "beyond counters");
}

void test_stale_before_visit() {
  // link 1 shows a stale error event while the builder still waits on link 0 for event 1
  BuilderBench bench;
  bench.registers.link_enable = 0x3;
  bench.registers.link_timeout = 3000;
  bench.trigger(1.0);
  bench.trigger(30.0);
  bench.event(0, 1, 12.0);
  bench.event(1, 4000, 4.0, true);
  bench.event(1, 1, 5.0);
  bench.event(0, 2, 32.0);
  bench.event(1, 2, 32.0);
  Builder builder(bench.registers, bench.timing, bench.triggers, bench.events, nullptr);
  builder.run();
  auto& events = bench.events;

  std::vector<uint32_t> body = events[0][0].words;
  body.push_back(error_word(1, error_dropped, 0x01, 4000));
  body.insert(body.end(), events[1][1].words.begin(), events[1][1].words.end());
  auto expected = fragment_words(bench.triggers, 0, body);
  expect(bench.values(builder, 0) == expected, "stale error event removed before the visit is reported in its fragment",
         hex_list(bench.values(builder, 0)));

  body = events[0][1].words;
  body.insert(body.end(), events[1][2].words.begin(), events[1][2].words.end());
  expected = fragment_words(bench.triggers, 1, body);
  expect(bench.values(builder, 1) == expected, "no second code 11 word", hex_list(bench.values(builder, 1)));
  expect(builder.stale_dropped[1] == 1 && builder.decisions.empty(), "one certain stale removal");
}

void test_stale_after_timeout() {
  // link 0 rejoins late, then times out on trigger 6 while its stale event 5 is still on the way
  BuilderBench bench;
  bench.registers.link_enable = 0x3;
  bench.registers.link_timeout = 600;
  for (int k = 0; k < 5; ++k) bench.trigger(1.0 + k);
  bench.trigger(31.0);
  for (uint32_t number = 1; number <= 5; ++number) bench.event(1, number, 1.5 + number);
  bench.event(1, 6, 45.0);
  bench.event(0, 1, 29.0);
  for (uint32_t number = 2; number <= 4; ++number) bench.event(0, number, 30.0 + number);
  bench.event(0, 5, 43.0);
  bench.event(0, 6, 60.0);
  Builder builder(bench.registers, bench.timing, bench.triggers, bench.events, nullptr);
  builder.run();

  // event 5 shows after the timeout, so the blocked read side rejoins the link with it before the summary
  std::vector<uint32_t> body = {error_word(0, error_timeout, 0, 6)};
  body.insert(body.end(), bench.events[1][5].words.begin(), bench.events[1][5].words.end());
  auto expected = fragment_words(bench.triggers, 5, body);
  expect(bench.values(builder, 5) == expected, "stale event after the timeout rejoins the link",
         hex_list(bench.values(builder, 5)));
  expect(builder.stale_dropped[0] == 3 && builder.blocked_dropped[0] == 2 && builder.decisions.empty(),
         "stale removals within the wait only",
         std::to_string(builder.stale_dropped[0]) + " " + std::to_string(builder.blocked_dropped[0]));

  // at the edge of the timeout the log settles whether event 5 went in the wait
  BuilderBench edge = bench;
  edge.events[0][4].last_sample = int64_t(40.2 * 400.0);
  edge.events[0][4].header_sample = edge.events[0][4].last_sample - 200;
  Builder unsure(edge.registers, edge.timing, edge.triggers, edge.events, nullptr);
  unsure.run();
  bool listed = false;
  for (const auto& decision : unsure.decisions)
    listed = listed || (decision.kind == "stale event at the end of the wait" && decision.fragment == 5);
  expect(listed && unsure.problems.empty(), "stale event at the edge of the timeout left to the log",
         unsure.problems.empty() ? "" : unsure.problems[0]);
}

void test_side_reset_in_copy() {
  // a trk_l reset that the testbench saw meets fragment 0 while the builder copies links 0 to 3
  BuilderBench bench;
  bench.registers.link_enable = 0xf;
  bench.registers.link_timeout = 3000;
  bench.trigger(1.0);
  bench.trigger(6.0);
  for (int link = 0; link < 4; ++link) {
    bench.event(link, 1, 2.0);
    bench.event(link, 2, 8.0);
  }
  Window reset;
  reset.kind = "trk_l";
  reset.origin = "reset trk_l";
  reset.start_low = 2500.0;
  reset.start_high = 2540.0;
  reset.end_low = 5320.0;
  reset.end_high = 5320.0;
  reset.observed = 0;
  const auto& events = bench.events;
  uint32_t misaligned = 0;

  // the log shows link 1 cut after two words, or link 1 found with its fifo emptied
  for (int outcome = 0; outcome < 2; ++outcome) {
    std::vector<uint32_t> body = events[0][0].words;
    if (outcome == 0) {
      body.insert(body.end(), events[1][0].words.begin(), events[1][0].words.begin() + 2);
      body.push_back((type_trailer << 29) | (1u << 27) | (1u << 12) | 3);
    } else {
      body.push_back(error_word(1, error_misaligned, 2, 1));
    }
    for (int link = 2; link < 4; ++link) body.push_back(error_word(link, error_misaligned, 2, 1));
    std::vector<std::vector<uint32_t>> fragments = {fragment_words(bench.triggers, 0, body)};
    std::vector<uint32_t> second;
    for (int link = 0; link < 4; ++link) second.insert(second.end(), events[link][1].words.begin(), events[link][1].words.end());
    fragments.push_back(fragment_words(bench.triggers, 1, second));
    std::vector<Datagram> log;
    for (const auto& words : fragments) {
      Datagram datagram;
      datagram.flags = 3;
      for (uint32_t word : words) datagram.tokens.push_back(hex8(word));
      log.push_back(datagram);
    }
    std::vector<ObservedFragment> observed = observe_fragments(log);
    Builder builder(bench.registers, bench.timing, bench.triggers, bench.events, &observed, {reset});
    builder.run();
    std::string name = outcome == 0 ? "trk reset inside a copy" : "trk reset before a visit";
    expect(bench.values(builder, 0) == fragments[0], name + " predicted from the log", hex_list(bench.values(builder, 0)));
    expect(bench.values(builder, 1) == fragments[1], name + ", next fragment whole", hex_list(bench.values(builder, 1)));
    bool settled = false;
    for (const auto& decision : builder.decisions)
      if (decision.kind == "trk reset at the visit" && decision.link == 1)
        settled = decision.resolved && decision.choice == (outcome == 0 ? "in the copy after 2 words" : "before the visit");
    expect(settled && builder.problems.empty(), name + " settled for link 1");
    misaligned += builder.counters[1].misaligned;
  }
  expect(misaligned == 1, "misalignment counted only when the visit found the fifo emptied");
}

void test_machine_period() {
  // trigger 3 is due 2 us before the builder takes trigger 2, but 100 ms into a stream at -30 ppm it is 4 us late
  for (double period : {25.0, 25.001}) {
    BuilderBench bench;
    bench.registers.link_enable = 0x1;
    bench.timing.machine_period = period;
    double start = 100000.0;
    bench.trigger(start);
    bench.trigger(start + 2.0);
    bench.trigger(start + 9.0);
    bench.event(0, 1, start + 10.0);
    bench.event(0, 2, start + 12.0);
    bench.event(0, 3, start + 16.0);
    Builder builder(bench.registers, bench.timing, bench.triggers, bench.events, nullptr);
    builder.run();
    const auto& header = builder.fragments.size() > 1 ? builder.fragments[1][1] : PredictedWord{};
    int count = period == 25.0 ? 1 : 0;
    expect(header.field == 1 && header.low == count && header.high == count,
           period == 25.0 ? "next trigger counted in header 1" : "late next trigger may be missing from header 1",
           std::to_string(header.low) + "-" + std::to_string(header.high));
  }
}

Setting setting(const std::string& name, uint32_t value, double low_us, double high_us) {
  Setting written;
  written.name = name;
  written.value = value;
  written.low = low_us * 1000.0;
  written.high = high_us * 1000.0;
  written.origin = "write " + name;
  return written;
}

void test_link_enable_setting() {
  // link 1 is disabled between fragments 1 and 2 and enabled again before fragment 3, its event 3 carries an error
  BuilderBench bench;
  bench.registers.link_enable = 0x3;
  for (int k = 0; k < 4; ++k) bench.trigger(1.0 + 20.0 * k);
  for (uint32_t number = 1; number <= 4; ++number) {
    bench.event(0, number, 20.0 * number - 17.5);
    bench.event(1, number, 20.0 * number - 17.5, number == 3);
  }
  std::vector<Setting> settings = {setting("LINK_ENABLE", 0x1, 30.0, 33.0), setting("LINK_ENABLE", 0x3, 50.0, 52.0)};
  Builder builder(bench.registers, bench.timing, bench.triggers, bench.events, nullptr, {}, {}, settings);
  builder.run();
  auto& events = bench.events;

  std::vector<uint32_t> body = events[0][1].words;
  body.insert(body.end(), events[1][1].words.begin(), events[1][1].words.end());
  expect(bench.values(builder, 1) == fragment_words(bench.triggers, 1, body), "both links before the write",
         hex_list(bench.values(builder, 1)));
  expect(bench.values(builder, 2) == fragment_words(bench.triggers, 2, events[0][2].words), "disabled link left out",
         hex_list(bench.values(builder, 2)));
  body = events[0][3].words;
  body.push_back(error_word(1, error_dropped, 0x01, 3));
  body.insert(body.end(), events[1][3].words.begin(), events[1][3].words.end());
  expect(bench.values(builder, 3) == fragment_words(bench.triggers, 3, body),
         "error event dropped while disabled is reported, then the link is copied again", hex_list(bench.values(builder, 3)));
  expect(builder.problems.empty(), "writes between fragments are modelled",
         builder.problems.empty() ? "" : builder.problems[0]);

  // a write executed while fragment 1 is built is taken at the next pop, and one that may meet a pop is refused
  Builder during(bench.registers, bench.timing, bench.triggers, bench.events, nullptr, {}, {},
                 {setting("LINK_TIMEOUT", 100, 22.0, 24.0)});
  during.run();
  size_t taken = during.trace.size(), next_fragment = during.trace.size();
  for (size_t k = 0; k < during.trace.size(); ++k) {
    if (during.trace[k].rfind("setting LINK_TIMEOUT", 0) == 0 && taken == during.trace.size()) taken = k;
    if (during.trace[k].rfind("fragment 2 ", 0) == 0 && next_fragment == during.trace.size()) next_fragment = k;
  }
  expect(during.problems.empty() && taken < next_fragment && during.trace[taken - 1].rfind("fragment 1 ", 0) == 0,
         "write during a fragment taken at the next pop", during.problems.empty() ? "" : during.problems[0]);
  Builder overlapping(bench.registers, bench.timing, bench.triggers, bench.events, nullptr, {}, {},
                      {setting("LINK_TIMEOUT", 100, 20.0, 23.0)});
  overlapping.run();
  expect(overlapping.problems.size() == 1 &&
             overlapping.problems[0].find("may meet the pop of trigger 1") != std::string::npos,
         "write across a pop reported", overlapping.problems.empty() ? "" : overlapping.problems[0]);
}

void test_skipped_credit() {
  // Link 1 runs out of credit on trigger 1, is skipped for triggers 2 and 3 and rejoins with event 3. It then
  // waits 10 us on trigger 4 with a full credit of 1,000 cycles, where 300 cycles gained by pops would end it.
  BuilderBench bench;
  bench.registers.link_enable = 0x3;
  bench.registers.wait_credit = 100;
  bench.registers.wait_burst = 1000;
  bench.registers.link_timeout = 100000;
  for (double at : {1.0, 3.0, 5.0, 40.0, 42.0}) bench.trigger(at);
  for (uint32_t number = 1; number <= 5; ++number) bench.event(0, number, bench.triggers[number - 1].crossing / 40.0 + 1.0);
  bench.event(1, 3, 20.0);
  bench.event(1, 4, 50.0);
  bench.event(1, 5, 52.0);
  Builder builder(bench.registers, bench.timing, bench.triggers, bench.events, nullptr);
  builder.run();
  std::vector<uint32_t> body = bench.events[0][3].words;
  body.insert(body.end(), bench.events[1][1].words.begin(), bench.events[1][1].words.end());
  expect(bench.values(builder, 3) == fragment_words(bench.triggers, 3, body) && builder.problems.empty(),
         "skipped link waited on with a full credit", hex_list(bench.values(builder, 3)));
}

void test_package(const std::string& path) {
  std::ifstream input(path);
  expect(bool(input), "package readable", path);
  std::stringstream text;
  text << input.rdbuf();
  std::string source = text.str();
  auto value = [&](const std::string& name) -> long {
    std::smatch match;
    std::regex pattern(name + "\\s*=\\s*(?:\\d+'d)?(\\d+)");
    if (!std::regex_search(source, match, pattern)) return -1;
    return std::stol(match[1]);
  };
  Registers defaults;
  expect(value("LINKS") == links, "package links");
  expect(value("DATAGRAM_WORDS") == datagram_words, "package datagram words");
  expect(value("BUNCHES") == bunches, "package bunches");
  expect(value("STALE_LIMIT") == stale_limit, "package stale limit");
  expect(value("LINK_TIMEOUT_DEFAULT") == long(defaults.link_timeout), "package link timeout");
  expect(value("MAX_WORDS_DEFAULT") == long(defaults.max_words), "package max words");
  expect(value("ALMOST_FULL_DEFAULT") == long(defaults.almost_full), "package almost full");
  expect(value("LOCK_LIMIT_DEFAULT") == long(defaults.lock_limit), "package lock limit");
  expect(value("WAIT_CREDIT_DEFAULT") == long(defaults.wait_credit), "package wait credit");
  expect(value("WAIT_BURST_DEFAULT") == long(defaults.wait_burst), "package wait burst");
  expect(value("REJOIN_MARGIN_DEFAULT") == long(defaults.rejoin_margin), "package rejoin margin");
  expect(value("TRIGGER_WARN_DEFAULT") == long(defaults.trigger_warn), "package trigger warn");
}

// fragments of three words, header 0, a data word and a trailer, popped 10 us apart
struct SpyBench {
  Registers registers;
  Timing timing;
  std::vector<TriggerEntry> triggers;
  std::vector<std::vector<LinkEvent>> events = std::vector<std::vector<LinkEvent>>(links);
  Builder builder{registers, timing, triggers, events, nullptr};

  explicit SpyBench(size_t count, int error_fragment = -1) {
    for (size_t index = 0; index < count; ++index) {
      uint32_t data = index == size_t(error_fragment) ? error_word(3, error_parity, 0, uint32_t(index)) : 0x20000000u | uint32_t(index);
      builder.fragments.push_back({{0xe0000000u | uint32_t(index)}, {data}, {0xf0000003u}});
      builder.restart_before.push_back(false);
      builder.fragment_trigger.push_back(index);
      Corners pop;
      pop[0] = pop[1] = 40000.0 + 10000.0 * double(index);
      builder.pops.push_back(pop);
    }
  }
};

HostAction spy_write(int64_t crossing, uint32_t address, uint32_t value) {
  HostAction action;
  action.crossing = crossing;
  action.kind = "write";
  action.address = address;
  action.value = value;
  return action;
}

HostAction spy_read(int64_t crossing, uint32_t address, uint32_t words) {
  HostAction action;
  action.crossing = crossing;
  action.kind = "spy_read";
  action.address = address;
  action.value = words;
  return action;
}

std::vector<uint32_t> readback(const Spy& spy, size_t index) {
  std::vector<uint32_t> words;
  for (const auto& word : spy.readbacks[index].expected) words.push_back(word.value);
  return words;
}

void test_spy_modes() {
  // mode 2 with a count of zero keeps one fragment
  {
    SpyBench bench(6);
    Spy spy({spy_write(0, 0x40, 16), spy_write(0, 0x41, 64), spy_write(0, 0x42, 2), spy_write(0, 0x43, 0),
             spy_write(0, 0x02, 0x10000), spy_read(8000, 16, 6)},
            {});
    spy.run(bench.builder, "");
    std::vector<uint32_t> expected = {0xe0000000u, 0x20000000u, 0xf0000003u, 0, 0, 0};
    expect(readback(spy, 0) == expected, "spy mode 2 count 0");
  }

  // mode 3 stops one fragment after the one with the error word
  {
    SpyBench bench(6, 1);
    Spy spy({spy_write(0, 0x40, 0), spy_write(0, 0x41, 64), spy_write(0, 0x42, 3), spy_write(0, 0x43, 1),
             spy_write(0, 0x02, 0x10000), spy_read(8000, 0, 12)},
            {});
    spy.run(bench.builder, "");
    std::vector<uint32_t> words = readback(spy, 0);
    expect(words[6] == 0xe0000002u && words[8] == 0xf0000003u && words[9] == 0, "spy mode 3 count 1");
  }

  // mode 1 keeps the first ring of words and does not wrap
  {
    SpyBench bench(6);
    Spy spy({spy_write(0, 0x40, 8), spy_write(0, 0x41, 13), spy_write(0, 0x42, 1), spy_write(0, 0x02, 0x10000),
             spy_read(8000, 8, 6)},
            {});
    spy.run(bench.builder, "");
    std::vector<uint32_t> expected = {0xe0000000u, 0x20000000u, 0xf0000003u, 0xe0000001u, 0x20000001u, 0};
    expect(readback(spy, 0) == expected, "spy mode 1 ring full");
  }

  // mode 0 wraps until the enable is cleared, after the fragment in progress
  {
    SpyBench bench(6);
    Spy spy({spy_write(0, 0x40, 0), spy_write(0, 0x41, 4), spy_write(0, 0x42, 0), spy_write(0, 0x02, 0x10000),
             spy_write(2400, 0x02, 0), spy_read(8000, 0, 5)},
            {});
    spy.run(bench.builder, "");
    expect(spy.captures.size() == 1 && spy.captures[0].stop == "clear", "spy mode 0 stop by clear");
    std::vector<uint32_t> expected = {0xf0000003u, 0xf0000003u, 0xe0000002u, 0x20000002u, 0};
    expect(readback(spy, 0) == expected, "spy mode 0 wraps at SPY_END");
  }
}

void test_spy_mode_stop_read_while_enabled() {
  // a mode 2 capture of two fragments is read back with the enable still set, then a playback clears it
  SpyBench bench(6);
  std::vector<HostAction> actions = {spy_write(0, 0x40, 16), spy_write(0, 0x41, 64), spy_write(0, 0x42, 2),
                                     spy_write(0, 0x43, 2), spy_write(0, 0x02, 0x10000), spy_read(8000, 16, 12),
                                     spy_write(12000, 0x48, 16), spy_write(12000, 0x49, 64),
                                     spy_write(12000, 0x02, 0x20000)};
  std::string path = (std::filesystem::temp_directory_path() / "spy_mode_stop.log").string();
  auto run = [&](size_t fragments) {
    std::ofstream log(path);
    for (uint32_t k = 0; k < 12; ++k) {
      uint32_t word = 0;
      if (k < 3 * fragments) word = k % 3 == 0 ? 0xe0000001u + k / 3 : k % 3 == 1 ? 0x20000001u + k / 3 : 0xf0000003u;
      log << hex8(16 + k) << " " << hex8(word) << "\n";
    }
    log.close();
    Spy spy(actions, {});
    spy.run(bench.builder, path);
    size_t agreed = 0;
    for (uint32_t k = 0; k < 12; ++k) {
      uint32_t word = 0;
      if (k < 3 * fragments) word = k % 3 == 0 ? 0xe0000001u + k / 3 : k % 3 == 1 ? 0x20000001u + k / 3 : 0xf0000003u;
      if (matches_word(spy.readbacks[0].expected[k], word)) ++agreed;
    }
    bool settled = !spy.decisions.empty() && spy.decisions[0].find("observed") != std::string::npos;
    return std::make_pair(agreed, settled && spy.captures[0].stop == "rule" && spy.captures[0].first == 1);
  };

  auto good = run(2);
  expect(good.first == 12 && good.second, "mode 2 capture read back while enabled, first fragment from the readback",
         std::to_string(good.first));
  auto long_capture = run(3);
  expect(long_capture.first < 12, "a readback past SPY_COUNT fragments fails", std::to_string(long_capture.first));
  std::filesystem::remove(path);
}

void test_playback_pass() {
  // a capture of three fragments played twice, then a playback that begins in mid-fragment
  SpyBench bench(3);
  Spy spy({spy_write(0, 0x40, 1), spy_write(0, 0x41, 64), spy_write(0, 0x42, 2), spy_write(0, 0x43, 3),
           spy_write(0, 0x02, 0x10000), spy_write(4000, 0x48, 0), spy_write(4000, 0x49, 20), spy_write(4000, 0x4b, 2),
           spy_write(4000, 0x02, 0x20000), spy_write(40000, 0x02, 0), spy_write(40000, 0x48, 3),
           spy_write(40000, 0x02, 0x20000), spy_write(48000, 0x02, 0), spy_read(56000, 0, 16)},
          {});
  spy.run(bench.builder, "");
  expect(spy.sessions.size() == 2, "playback sessions");
  expect(spy.sessions[0].pass.size() == 3 && spy.sessions[0].count == 6, "playback repeat of a whole pass");
  expect(spy.sessions[1].pass.size() == 2 && spy.sessions[1].pass[0][0].value == 0xe0000001u,
         "playback skips to the next header 0");
  expect(spy.sessions[0].pass[2].size() == 3 && spy.sessions[0].pass[2][2].value == 0xf0000003u,
         "playback ends a fragment at its trailer");

  // a played fragment is a repeat of one delivered before
  std::vector<Datagram> log;
  for (int k : {0, 1, 0, 1, 2}) {
    Datagram datagram;
    datagram.flags = 3;
    datagram.tokens = {hex8(0xe0000000u | uint32_t(k)), "f0000001"};
    log.push_back(datagram);
  }
  std::vector<Datagram> live = spy.separate(log);
  expect(live.size() == 3 && live[2].tokens[0] == "e0000002", "played fragments taken out of the log");
}

}

int main(int argc, char** argv) {
  test_single_frame();
  test_offset_frame();
  test_two_sample_step();
  test_bounded_bit();
  test_restart_after_stop();
  test_repair();
  test_two_suspects();
  test_framing_and_lock();
  test_lock_rules();
  test_erratic_strobe();
  test_checker();
  test_runaway();
  test_limit_changes();
  test_format_in_event();
  test_closing_order();
  test_fifo_full();
  test_checker_unlock();
  test_unlock_alignment();
  test_trigger_decoder();
  test_rejoin();
  test_beyond();
  test_stale_before_visit();
  test_stale_after_timeout();
  test_side_reset_in_copy();
  test_machine_period();
  test_link_enable_setting();
  test_skipped_credit();
  test_spy_modes();
  test_spy_mode_stop_read_while_enabled();
  test_playback_pass();
  test_package(argc > 1 ? argv[1] : "rtl/common/daq_pkg.sv");
  std::cout << passed << " passed, " << failed << " failed\n";
  return failed ? 1 : 0;
}
