#include <getopt.h>
#include <pthread.h>
#include <signal.h>
#include <sys/prctl.h>
#include <sys/socket.h>
#include <fcntl.h>
#include <unistd.h>

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cerrno>
#include <condition_variable>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <mutex>
#include <string>
#include <thread>

#include "daq/host.hpp"
#include "daq/registers.hpp"
#include "udp.hpp"

using namespace daq;

namespace {

constexpr int BATCH = 64;
constexpr std::size_t BUFFER_BYTES = 2048;

void usage(std::FILE* out) {
  std::fprintf(out,
      "usage: daq-receive --device ADDRESS [options]\n"
      "  --device ADDRESS          device IPv4 address (DEVICE_IP)\n"
      "  --port N                  device UDP port (UDP_PORT), default 50000\n"
      "  --local-port N            local UDP port, the device's HOST_PORT, default 50000\n"
      "  --output FILE             run file; without it fragments are counted only\n"
      "  --duration SECONDS        stop after this time, default 0 (until SIGINT or SIGTERM)\n"
      "  --start                   expect a device after power-on or an eth reset instead of joining\n"
      "  --sequence-start N        SEQUENCE_START of the device with --start, default 0\n"
      "  --acknowledge-delay US    acknowledge within this time of an arrival, default 100 (at most 400)\n"
      "  --acknowledge-every N     acknowledge at least every N datagrams, default 16 (at most 32)\n"
      "  --reask US                ask again for a missing datagram after this time, default 200\n"
      "  --hold N                  hold datagrams with 0 < d < N, default 512\n"
      "  --ask-limit N             resend requests per reask time, default 4 (the device queues 4), 0 for no limit\n"
      "  --receive-buffer BYTES    socket receive buffer to ask for, default 4194304\n"
      "  --queue-limit MB          fragments waiting for the writer before reading stops, default 256\n"
      "  --loop-report             print where the receive loop spent its longest iterations\n"
      "  --quiet                   no status line\n"
      "By default the program reads SESSION, WINDOW_BASE, WINDOW_NEXT and SEQUENCE_START in one request\n"
      "and joins the stream at WINDOW_BASE.\n");
}

bool parse_number(const char* text, unsigned long long& value) {
  char* end = nullptr;
  errno = 0;
  value = std::strtoull(text, &end, 0);
  return errno == 0 && end != text && *end == '\0';
}

struct FragmentQueue {
  std::mutex lock;
  std::condition_variable ready;
  std::deque<Fragment> fragments;
  std::deque<Fragment> written;       // freed by the receiving thread
  std::atomic<std::size_t> bytes{0};  // handed over and not yet written
  bool closed = false;
};

struct WriterResult {
  std::uint64_t fragments = 0;
  std::uint64_t bytes = 0;
  bool failed = false;
};

void write_fragments(FragmentQueue& queue, RunFileWriter* writer, WriterResult& result) {
  std::deque<Fragment> batch;
  for (;;) {
    {
      std::unique_lock<std::mutex> guard(queue.lock);
      if (!batch.empty()) {
        for (Fragment& fragment : batch) queue.written.push_back(std::move(fragment));
        batch.clear();
      }
      queue.ready.wait(guard, [&] { return queue.closed || !queue.fragments.empty(); });
      if (queue.fragments.empty() && queue.closed) return;
      batch.swap(queue.fragments);
    }
    for (const Fragment& fragment : batch) {
      if (writer != nullptr && !result.failed && !writer->write(fragment)) result.failed = true;
      result.fragments++;
      result.bytes += fragment.payload.size();
      queue.bytes -= fragment.payload.size();
    }
  }
}

double milliseconds(Time nanoseconds) { return static_cast<double>(nanoseconds) / 1e6; }

// time this thread has waited on a run queue, from the scheduler's statistics
Time runqueue_wait(int handle) {
  char text[128];
  ssize_t got = handle < 0 ? -1 : ::pread(handle, text, sizeof text - 1, 0);
  if (got <= 0) return 0;
  text[got] = '\0';
  unsigned long long running = 0, waiting = 0;
  if (std::sscanf(text, "%llu %llu", &running, &waiting) != 2) return 0;
  return waiting;
}

// longest iterations of the receive loop, for --loop-report
struct LoopReport {
  Time late_max = 0;           // past the deadline when the wait returned
  Time late_queued = 0;        // run queue wait during that iteration
  Time late_at = 0;
  Time batch_max = 0;          // recvmmsg to the last message sent
  Time batch_queued = 0;
  int batch_datagrams = 0;
  Time handoff_max = 0;
  std::uint64_t late_over_100_us = 0;
  std::uint64_t iterations = 0;
};

}  // namespace

int main(int argc, char** argv) {
  std::string device_text, output;
  unsigned long long device_port = 50000, local_port = 50000, duration = 0, sequence_start = 0;
  unsigned long long acknowledge_delay = 100, acknowledge_every = 16, reask = 200, hold = 512, ask_limit = 4;
  unsigned long long receive_buffer = 4194304, queue_limit = 256;
  bool start = false, quiet = false, loop_report = false;

  static const option options[] = {
      {"device", required_argument, nullptr, 'd'},         {"port", required_argument, nullptr, 'p'},
      {"local-port", required_argument, nullptr, 'l'},     {"output", required_argument, nullptr, 'o'},
      {"duration", required_argument, nullptr, 't'},       {"start", no_argument, nullptr, 's'},
      {"sequence-start", required_argument, nullptr, 'S'}, {"acknowledge-delay", required_argument, nullptr, 'a'},
      {"acknowledge-every", required_argument, nullptr, 'e'}, {"reask", required_argument, nullptr, 'r'},
      {"hold", required_argument, nullptr, 'H'},           {"receive-buffer", required_argument, nullptr, 'b'},
      {"quiet", no_argument, nullptr, 'q'},                {"help", no_argument, nullptr, 'h'},
      {"ask-limit", required_argument, nullptr, 'A'},      {"queue-limit", required_argument, nullptr, 'Q'},
      {"loop-report", no_argument, nullptr, 'L'},
      {nullptr, 0, nullptr, 0}};
  int choice;
  while ((choice = getopt_long(argc, argv, "", options, nullptr)) != -1) {
    unsigned long long* target = nullptr;
    switch (choice) {
      case 'd': device_text = optarg; break;
      case 'o': output = optarg; break;
      case 's': start = true; break;
      case 'q': quiet = true; break;
      case 'L': loop_report = true; break;
      case 'Q': target = &queue_limit; break;
      case 'A': target = &ask_limit; break;
      case 'h': usage(stdout); return EXIT_SUCCESS;
      case 'p': target = &device_port; break;
      case 'l': target = &local_port; break;
      case 't': target = &duration; break;
      case 'S': target = &sequence_start; break;
      case 'a': target = &acknowledge_delay; break;
      case 'e': target = &acknowledge_every; break;
      case 'r': target = &reask; break;
      case 'H': target = &hold; break;
      case 'b': target = &receive_buffer; break;
      default: usage(stderr); return EXIT_FAILURE;
    }
    if (target != nullptr && !parse_number(optarg, *target)) {
      std::fprintf(stderr, "daq-receive: not a number: %s\n", optarg);
      return EXIT_FAILURE;
    }
  }
  if (device_text.empty() || optind != argc || device_port > 65535 || local_port > 65535 ||
      sequence_start > 0xffffffffull || hold == 0 || hold > 0x80000000ull || acknowledge_every == 0 ||
      receive_buffer > 0x7fffffffull || queue_limit == 0 || queue_limit > 1048576 || ask_limit > 512) {
    usage(stderr);
    return EXIT_FAILURE;
  }
  if (acknowledge_delay > 400 || acknowledge_every > 32 || hold > 512)
    std::fprintf(stderr, "daq-receive: warning: settings beyond the acknowledgement bound or the window\n");

  sockaddr_in device;
  std::string error;
  UdpSocket socket;
  if (!parse_address(device_text, static_cast<std::uint16_t>(device_port), device, error) ||
      !socket.open(static_cast<std::uint16_t>(local_port), error)) {
    std::fprintf(stderr, "daq-receive: %s\n", error.c_str());
    return EXIT_FAILURE;
  }

  // receive buffer; Linux grants at most net.core.rmem_max without CAP_NET_ADMIN and reports twice the size
  int granted = socket.set_receive_buffer(static_cast<int>(receive_buffer));
  std::fprintf(stderr, "daq-receive: receive buffer %d bytes (the kernel reports %d)\n", granted / 2, granted);
  if (static_cast<unsigned long long>(granted) < 2 * receive_buffer) {
    unsigned long long limit = 0;
    std::ifstream("/proc/sys/net/core/rmem_max") >> limit;
    std::fprintf(stderr,
                 "daq-receive: warning: asked for %llu bytes, net.core.rmem_max is %llu; going on with %d\n",
                 receive_buffer, limit, granted / 2);
  }

  install_stop_handler();

  ReceiverSettings settings;
  settings.acknowledge_delay = acknowledge_delay * 1000;
  settings.acknowledge_every = static_cast<unsigned>(acknowledge_every);
  settings.reask_time = reask * 1000;
  settings.hold_limit = static_cast<std::uint32_t>(hold);
  settings.sequence_start = static_cast<std::uint32_t>(sequence_start);
  settings.ask_limit = static_cast<unsigned>(ask_limit);

  // join: one request, so SESSION, WINDOW_BASE and WINDOW_NEXT come from one snapshot
  std::uint32_t session = 0, base = 0, next = 0;
  if (!start) {
    RegisterClient client(socket, device, RegisterSettings());
    RequestResult result;
    std::vector<Operation> join = {read_operation(registers::SESSION), read_operation(registers::WINDOW_BASE),
                                   read_operation(registers::WINDOW_NEXT),
                                   read_operation(registers::SEQUENCE_START)};
    if (!client.run(join, result)) {
      std::fprintf(stderr, "daq-receive: no reply from %s to the join request after %u attempts\n",
                   format_address(device).c_str(), result.attempts);
      return EXIT_FAILURE;
    }
    session = result.operations[0].data & 0xffff;
    base = result.operations[1].data;
    next = result.operations[2].data;
    settings.sequence_start = result.operations[3].data;
  }

  ReceiverCore core(settings);
  Time begin = monotonic_now();
  if (start) {
    core.reset(begin);
    std::fprintf(stderr, "daq-receive: waiting for session 0 or later from %s, first number %u\n",
                 format_address(device).c_str(), settings.sequence_start);
  } else {
    core.join(static_cast<std::uint16_t>(session), base, begin);
    std::fprintf(stderr, "daq-receive: joined %s at session %u, base %u, next %u (%u outstanding)\n",
                 format_address(device).c_str(), session, base, next, next - base);
  }

  RunFileWriter writer;
  if (!output.empty() && !writer.open(output)) {
    std::fprintf(stderr, "daq-receive: cannot write %s: %s\n", output.c_str(), std::strerror(errno));
    return EXIT_FAILURE;
  }

  // the writer thread must not take the stop signals
  FragmentQueue queue;
  WriterResult written;
  sigset_t stop_signals, previous;
  sigemptyset(&stop_signals);
  sigaddset(&stop_signals, SIGINT);
  sigaddset(&stop_signals, SIGTERM);
  pthread_sigmask(SIG_BLOCK, &stop_signals, &previous);
  std::thread writer_thread(write_fragments, std::ref(queue), output.empty() ? nullptr : &writer,
                            std::ref(written));
  pthread_sigmask(SIG_SETMASK, &previous, nullptr);

  // The default timer slack of 50 us would stretch every wait for an acknowledgement deadline.
  prctl(PR_SET_TIMERSLACK, 1000UL, 0, 0, 0);

  // batch buffers
  std::vector<std::uint8_t> buffers(BATCH * BUFFER_BYTES);
  mmsghdr headers[BATCH];
  iovec vectors[BATCH];
  sockaddr_in sources[BATCH];
  for (int i = 0; i < BATCH; i++) {
    vectors[i].iov_base = buffers.data() + i * BUFFER_BYTES;
    vectors[i].iov_len = BUFFER_BYTES;
  }

  // Fragments collect here and go to the writer in one swap at most every HANDOFF_TIME, and only when
  // the lock is free at once, so the receive thread never waits for the writer.
  constexpr Time HANDOFF_TIME = 500000;

  // Written fragments come back to be freed here, so the writer never takes this thread's malloc arena
  // lock and cannot hold it while it is preempted.
  std::deque<Fragment> outgoing, spent;
  std::size_t outgoing_bytes = 0;
  Time last_handoff = begin;
  std::size_t limit_bytes = static_cast<std::size_t>(queue_limit) << 20;
  Time reading_stopped = 0, stopped_total = 0;

  LoopReport report;
  int schedule_statistics = loop_report ? ::open("/proc/thread-self/schedstat", O_RDONLY | O_CLOEXEC) : -1;

  Time end = duration > 0 ? begin + duration * 1000000000ull : ~Time(0);
  Time next_status = begin + 1000000000ull;
  std::uint64_t foreign = 0, batches = 0, last_datagrams = 0, last_bytes = 0, received_bytes = 0;
  std::vector<std::uint8_t> message;

  while (!stop_requested) {
    Time now = monotonic_now();
    if (now >= end) break;
    Time deadline = std::min({core.next_deadline(), next_status, end});
    Time queued_before = loop_report ? runqueue_wait(schedule_statistics) : 0;

    // A writer that falls behind by queue_limit stops the reading, so the device's window fills and
    // the device waits. Nothing is dropped, and the acknowledgement bound is given up only then.
    bool reading = queue.bytes.load(std::memory_order_relaxed) + outgoing_bytes < limit_bytes;
    if (!reading && reading_stopped == 0) reading_stopped = now;
    if (reading && reading_stopped != 0) {
      stopped_total += now - reading_stopped;
      reading_stopped = 0;
    }
    bool ready = false;
    if (reading)
      ready = socket.wait(deadline);
    else
      std::this_thread::sleep_for(std::chrono::nanoseconds(std::min(deadline, now + 1000000) - now));
    Time woke = monotonic_now();
    Time queued_woken = loop_report ? runqueue_wait(schedule_statistics) : 0;

    if (ready) {
      for (int i = 0; i < BATCH; i++) {
        std::memset(&headers[i].msg_hdr, 0, sizeof headers[i].msg_hdr);
        headers[i].msg_hdr.msg_iov = &vectors[i];
        headers[i].msg_hdr.msg_iovlen = 1;
        headers[i].msg_hdr.msg_name = &sources[i];
        headers[i].msg_hdr.msg_namelen = sizeof sources[i];
      }
      int count = recvmmsg(socket.handle(), headers, BATCH, MSG_DONTWAIT, nullptr);
      now = monotonic_now();
      batches += count > 0;
      for (int i = 0; i < count; i++) {
        const std::uint8_t* data = buffers.data() + i * BUFFER_BYTES;
        std::size_t length = headers[i].msg_len;
        if (!same_source(sources[i], device) || length < HEADER_BYTES || data[0] != TYPE_DATA) {
          foreign++;
          continue;
        }
        received_bytes += length;
        core.receive(data, length, now);
        while (core.pop_message(message)) socket.send(device, message);
      }
      if (loop_report && monotonic_now() - woke > report.batch_max) {
        report.batch_max = monotonic_now() - woke;
        report.batch_queued = runqueue_wait(schedule_statistics) - queued_woken;
        report.batch_datagrams = count;
      }
    }
    now = monotonic_now();
    core.tick(now);
    while (core.pop_message(message)) socket.send(device, message);

    // hand the fragments to the writer
    Fragment fragment;
    while (core.pop_fragment(fragment)) {
      outgoing_bytes += fragment.payload.size();
      outgoing.push_back(std::move(fragment));
    }
    if (!outgoing.empty() && now - last_handoff >= HANDOFF_TIME) {
      std::unique_lock<std::mutex> guard(queue.lock, std::try_to_lock);
      if (guard.owns_lock()) {
        spent.swap(queue.written);
        queue.bytes += outgoing_bytes;
        if (queue.fragments.empty())
          queue.fragments.swap(outgoing);
        else
          for (Fragment& waiting : outgoing) queue.fragments.push_back(std::move(waiting));
        outgoing.clear();
        outgoing_bytes = 0;
        last_handoff = now;
        guard.unlock();
        queue.ready.notify_one();
        spent.clear();
      }
    }

    if (loop_report) {
      Time done = monotonic_now();
      Time late = woke > deadline ? woke - deadline : 0;
      report.iterations++;
      report.late_over_100_us += late > 100000;
      report.handoff_max = std::max(report.handoff_max, done - now);
      if (late > report.late_max) {
        report.late_max = late;
        report.late_queued = runqueue_wait(schedule_statistics) - queued_before;
        report.late_at = woke - begin;
      }
    }

    // status line
    if (now >= next_status && !quiet) {
      const ReceiverCounters& counters = core.counters();
      std::size_t waiting = queue.bytes.load(std::memory_order_relaxed) + outgoing_bytes;
      double seconds = static_cast<double>(now - begin) / 1e9;
      std::fprintf(stderr,
                   "%7.1f s  %6llu dg/s  %6.1f MB/s  fragments %llu  e %u  session %u  held %zu  asked %llu  "
                   "duplicates %llu  restarts %llu  stale %llu  ack max %.3f ms  queued %zu kB\n",
                   seconds, static_cast<unsigned long long>(counters.datagrams - last_datagrams),
                   static_cast<double>(received_bytes - last_bytes) / 1e6,
                   static_cast<unsigned long long>(counters.fragments), core.expected(), core.session(),
                   core.held(), static_cast<unsigned long long>(counters.resend_requests),
                   static_cast<unsigned long long>(counters.duplicates),
                   static_cast<unsigned long long>(counters.restarts),
                   static_cast<unsigned long long>(counters.stale_session),
                   milliseconds(counters.acknowledge_latency_max), waiting / 1024);
      last_datagrams = counters.datagrams;
      last_bytes = received_bytes;
    }
    while (next_status <= now) next_status += 1000000000ull;
  }
  if (reading_stopped != 0) stopped_total += monotonic_now() - reading_stopped;
  if (schedule_statistics >= 0) ::close(schedule_statistics);

  // acknowledge what has been delivered before leaving
  core.tick(monotonic_now() + settings.acknowledge_delay);
  while (core.pop_message(message)) {
    Header header;
    if (parse_header(message.data(), message.size(), header) && header.type == TYPE_ACKNOWLEDGEMENT)
      socket.send(device, message);
  }
  Fragment fragment;
  while (core.pop_fragment(fragment)) outgoing.push_back(std::move(fragment));
  {
    std::lock_guard<std::mutex> guard(queue.lock);
    for (Fragment& waiting : outgoing) queue.fragments.push_back(std::move(waiting));
    queue.closed = true;
    queue.ready.notify_one();
  }
  writer_thread.join();
  bool closed = output.empty() || writer.close();

  // summary
  const ReceiverCounters& counters = core.counters();
  double seconds = static_cast<double>(monotonic_now() - begin) / 1e9;
  double latency_mean = counters.acknowledge_latency_count
                            ? milliseconds(counters.acknowledge_latency_sum) / counters.acknowledge_latency_count
                            : 0.0;
  std::printf("run time                 %.1f s\n", seconds);
  std::printf("data datagrams           %llu (%.1f MB, %llu batches)\n",
              static_cast<unsigned long long>(counters.datagrams), static_cast<double>(received_bytes) / 1e6,
              static_cast<unsigned long long>(batches));
  std::printf("delivered in order       %llu\n", static_cast<unsigned long long>(counters.delivered));
  std::printf("fragments                %llu (%llu written, %.1f MB of words)\n",
              static_cast<unsigned long long>(counters.fragments),
              static_cast<unsigned long long>(written.fragments), static_cast<double>(written.bytes) / 1e6);
  std::printf("broken fragments         %llu\n", static_cast<unsigned long long>(counters.broken_fragments));
  std::printf("duplicates               %llu (%llu beyond the hold limit)\n",
              static_cast<unsigned long long>(counters.duplicates),
              static_cast<unsigned long long>(counters.beyond_hold));
  std::printf("older session            %llu\n", static_cast<unsigned long long>(counters.stale_session));
  std::printf("restarts                 %llu\n", static_cast<unsigned long long>(counters.restarts));
  std::printf("resend requests          %llu\n", static_cast<unsigned long long>(counters.resend_requests));
  std::printf("largest gap              %u\n", counters.largest_gap);
  std::printf("acknowledgements         %llu\n", static_cast<unsigned long long>(counters.acknowledgements));
  std::printf("acknowledgement latency  %.3f ms mean, %.3f ms max\n", latency_mean,
              milliseconds(counters.acknowledge_latency_max));
  std::printf("malformed                %llu\n", static_cast<unsigned long long>(counters.malformed));
  std::printf("other datagrams          %llu\n", static_cast<unsigned long long>(foreign));
  std::printf("session, next expected   %u, %u\n", core.session(), core.expected());
  std::printf("held at the end          %zu\n", core.held());
  std::printf("reading stopped          %.3f s (writer behind by %llu MB)\n", static_cast<double>(stopped_total) / 1e9,
              queue_limit);
  if (loop_report) {
    std::printf("loop iterations          %llu, %llu woke over 0.1 ms past the deadline\n",
                static_cast<unsigned long long>(report.iterations),
                static_cast<unsigned long long>(report.late_over_100_us));
    std::printf("latest wake              %.3f ms past the deadline at %.3f s, %.3f ms of it on a run queue\n",
                milliseconds(report.late_max), static_cast<double>(report.late_at) / 1e9,
                milliseconds(report.late_queued));
    std::printf("longest batch            %.3f ms for %d datagrams, %.3f ms of it on a run queue\n",
                milliseconds(report.batch_max), report.batch_datagrams, milliseconds(report.batch_queued));
    std::printf("longest handoff          %.3f ms\n", milliseconds(report.handoff_max));
  }

  if (written.failed || !closed) {
    std::fprintf(stderr, "daq-receive: writing %s failed\n", output.c_str());
    return EXIT_FAILURE;
  }
  return EXIT_SUCCESS;
}
