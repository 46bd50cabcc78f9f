#!/bin/bash
# usage: loopback.sh short|long
set -u
build=${HOST_BUILD:-build/host}
results=$build/loopback
mkdir -p "$results"

case ${1:-} in
  short) runs=("wrap average 10 --start 4294966296 --drop-first 4294967294,4294967295,0 --drop-data 0.001 --drop-acknowledgements 0.01") ;;
  long) runs=("average average 60 --drop-data 0.001 --drop-acknowledgements 0.01"
              "largest largest 60 --rate 0 --drop-data 0.001 --drop-acknowledgements 0.01"
              "wrap average 20 --start 4294966296 --drop-first 4294967294,4294967295,0 --drop-data 0.001 --drop-acknowledgements 0.01"
              "join average 10 --no-wait --start 123456789 --session 7 --drop-data 0.001 --drop-acknowledgements 0.01") ;;
  *) echo "usage: loopback.sh short|long"; exit 2 ;;
esac

# The long runs fail on a missed 0.4 ms acknowledgement bound. The short run of continuous integration
# prints the miss, because the shared machine's scheduling delays still break the bound there.
judge_bound=0
[ "$1" = long ] && judge_bound=1

for tool in "$build/daq-receive" "$build/tests/replay_sender" "$build/tests/loopback_check"; do
  if [ ! -x "$tool" ]; then
    echo "loopback: $tool is missing"
    exit 1
  fi
done

# ports of this run only, so that runs beside it do not collide
device_port=$((20000 + ($$ % 10000) * 2))
host_port=$((device_port + 1))

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r name case seconds options <<< "$run"
  datagrams=$build/cases/$case/datagrams.txt
  output=$results/$name
  rm -f "$output".*
  if [ ! -s "$datagrams" ]; then
    echo "$name: $datagrams is missing"
    failed=$((failed + 1))
    continue
  fi


  # the sender waits for the receiver's join request
  # shellcheck disable=SC2086
  timeout $((seconds + 120)) "$build/tests/replay_sender" --datagrams "$datagrams" --port $device_port \
    --host 127.0.0.1:$host_port --seconds "$seconds" --summary "$output.summary" $options > "$output.sender.log" 2>&1 &
  sender=$!
  load_before=$(cut -d' ' -f1-3 /proc/loadavg)
  sleep 0.5
  "$build/daq-receive" --device 127.0.0.1 --port $device_port --local-port $host_port --output "$output.run" \
    --acknowledge-delay 100 --acknowledge-every 16 --quiet --loop-report > "$output.receive.log" 2>&1 &
  receiver=$!
  wait $sender
  sender_status=$?

  # receiver cpu time in clock ticks, fields 14 and 15 of its stat line
  receiver_cpu=unknown
  if [ -r /proc/$receiver/stat ]; then
    receiver_cpu=$(awk -v hz="$(getconf CLK_TCK)" '{sub(/.*\) /, ""); printf "%.2f", ($12 + $13) / hz}' /proc/$receiver/stat)
  fi
  kill -TERM $receiver 2> /dev/null
  wait $receiver
  receiver_status=$?

  "$build/tests/loopback_check" "$datagrams" "$output.summary" "$output.run" > "$output.check.log" 2>&1
  check_status=$?

  load_after=$(cut -d' ' -f1-3 /proc/loadavg)
  echo "$name: $seconds s of $case fragments, options $options"
  echo "  load average before $load_before, after $load_after"
  grep -E '^(complete|fragments|datagrams|rate_hz|data_dropped|resends|retransmits|acknowledgements_dropped|latency_median_us|latency_99_us|latency_max_us|latency_over_400_us|occupancy_mean_datagrams|occupancy_max_datagrams|occupancy_max_words|window_full_seconds|cpu_seconds|sender_stall_max_us|unstamped) ' \
    "$output.summary" 2> /dev/null | sed 's/^/  sender /'
  echo "  receiver cpu_seconds $receiver_cpu, exit status $receiver_status"
  grep -E '^(acknowledgement latency|largest gap|resend requests|duplicates|reading stopped|loop iterations|latest wake|longest) ' \
    "$output.receive.log" | sed 's/^/  receiver /'

  over=$(sed -n 's/^latency_over_400_us //p' "$output.summary" 2> /dev/null)
  bound_status=0
  if [ "${over:-unknown}" = 0 ]; then
    echo "  acknowledgement bound 0.4 ms: met"
  else
    echo "  acknowledgement bound 0.4 ms: missed for ${over:-unknown} datagrams, seen from the sender"
    bound_status=$judge_bound
  fi
  sed 's/^/  /' "$output.check.log"
  if [ $sender_status -eq 0 ] && [ $check_status -eq 0 ] && [ $receiver_status -eq 0 ] && [ $bound_status -eq 0 ]; then
    echo "$name: pass"
    rm -f "$output.run"
    passed=$((passed + 1))
  else
    echo "$name: fail (sender $sender_status, receiver $receiver_status, check $check_status, bound $bound_status)"
    tail -n 5 "$output.sender.log" "$output.receive.log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
