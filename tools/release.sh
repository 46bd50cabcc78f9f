#!/bin/sh
# every full-size result from the committed files; groups run side by side after synthesis
set -u

out=build/release
rm -rf "$out"
mkdir -p "$out"
began=$(date +%s)

# tools and commit
{
  echo "commit $(git rev-parse HEAD)"
  git status --porcelain | grep -q . && echo "working tree modified"
  yosys -V
  nextpnr-ecp5 --version 2>&1 | head -n 1
  verilator --version
  iverilog -V 2>/dev/null | head -n 1
  g++ --version | head -n 1
  command -v rumur > /dev/null && echo "rumur $(rumur --version 2>&1 | head -n 1)"
} > "$out/versions.txt" 2>&1

run_group() {
  name=$1
  shift
  start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "$out/$name.status"
}

# synthesis, the reference model and both testbench models first, since the groups share them
run_group synth make synth &
run_group models sh -c 'make -f model/reference/reference.mk reference && make -f tests/tb.mk tb-model &&
  make -f tests/coverage.mk tb-model' &
wait

# one core per seed, four for the cases, four for coverage
run_group pnr sh -c 'make release-pnr && make pack picture' &
run_group cases make -f tests/tb.mk tb-cases TB_PARALLEL=4 &
run_group coverage make -f tests/coverage.mk tb-coverage COVERAGE_JOBS=3 &
run_group long make -f tests/tb.mk tb-long &
run_group gate make -f tests/gate.mk gate-smoke gate-fault &
run_group icarus make -f tests/tb.mk tb-icarus &
run_group model make model &
run_group sdram-mix make unit-sdram-mix unit-sdram-mix-lags &
run_group host make host host-registers-check host-test &
wait

# the loopback rate test on a quiet machine, since its latency bound is the host's own
run_group host-loopback make host-loopback

# bitstream of the committed seed
bitstream=build/flow/concentrator_seed1.bit
if [ -f "$bitstream" ]; then
  sha256sum "$bitstream" | sed 's| .*||' > "$out/bitstream.sha256"
fi

failed=0
{
  for name in synth models pnr cases coverage long gate icarus model sdram-mix host host-loopback; do
    status=1
    seconds=0
    [ -f "$out/$name.status" ] && read status seconds < "$out/$name.status"
    [ "$status" -eq 0 ] && result=passed || { result=FAILED; failed=$((failed + 1)); }
    echo "$name: $result, $seconds s"
  done
  for seed in 1 2 3 4; do
    file=build/flow/concentrator_seed$seed.timing.txt
    [ -f "$file" ] && sed "s/^/seed $seed: /" "$file" | grep -i -E "passed|failed|mhz" | head -n 20
  done
  grep -h -E "^[0-9]+ passed, [0-9]+ failed" "$out/cases.log" "$out/long.log" 2>/dev/null
  grep -h "all, target" "$out/coverage.log" 2>/dev/null
  [ -f "$out/bitstream.sha256" ] && echo "bitstream sha256 $(cat "$out/bitstream.sha256")"
  echo "wall time $(( $(date +%s) - began )) s"
} > "$out/summary.txt"
cat "$out/summary.txt"
[ $failed -eq 0 ]
