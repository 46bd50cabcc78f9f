#include "trigger.hpp"

namespace reference {

void TriggerDecoder::run(const CommandBits& commands, const std::vector<MachineReset>& resets) {
  uint32_t bunch = 0;
  uint32_t event = 0;
  int position = -1;
  uint32_t frame = 0;
  bool bunch_known = true;
  size_t next = 0;
  int64_t writes_from = -1;

  for (size_t crossing = 0; crossing < commands.accept.size(); ++crossing) {
    int64_t now = int64_t(crossing);
    bool command = commands.accept[crossing] || !commands.broadcast[crossing];

    // a mach reset clears the decoder and both counters, and the bunch counter restarts at a crossing the model cannot place
    while (next < resets.size() && now > resets[next].end_high) {
      event = 0;
      bunch = 0;
      position = -1;
      bunch_known = false;
      writes_from = resets[next].writes_from;
      ++next;
    }
    if (next < resets.size() && now >= resets[next].start_low) {
      bool certain = now >= resets[next].start_high && now < resets[next].end_low;
      if (command && !certain)
        problems.push_back("crossing " + std::to_string(crossing) + " carries a command at the edge of a mach reset");
      continue;
    }

    // the trigger fifo takes no write until its reset handshake is over, and the event counter still counts
    if (commands.accept[crossing] && now < writes_from) {
      event = (event + 1) & 0xffffff;
      ++refused_after_reset;
    } else if (commands.accept[crossing]) {
      event = (event + 1) & 0xffffff;
      if (!bunch_known)
        problems.push_back("trigger at crossing " + std::to_string(crossing) +
                           " comes after a mach reset and before a bunch counter reset");
      entries.push_back({int64_t(crossing), event, bunch});
    }

    bool bunch_reset = false;
    int bit = commands.broadcast[crossing] & 1;
    if (position < 0) {
      if (bit == 0) {
        position = 1;
        frame = 0;
      }
    } else {
      frame |= uint32_t(bit) << (position - 1);
      ++position;
      if (position == 7) {
        position = -1;
        int code = int(frame & 15);
        int ones = 0;
        for (int k = 0; k < 5; ++k) ones += (frame >> k) & 1;
        bool valid = (ones & 1) && ((frame >> 5) & 1);
        broadcasts.push_back({int64_t(crossing), code, valid});
        if (!valid) {
          ++bad_commands;
        } else if (code == 1) {
          bunch_reset = true;
          bunch_known = true;
        } else if (code == 2) {
          event = 0;
        }
      }
    }

    bunch = bunch_reset ? 0 : (bunch + 1) % bunches;
  }
}

}
