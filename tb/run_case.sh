#!/bin/sh
set -u

if [ $# -lt 2 ]; then
  echo "usage: run_case.sh NAME SIMULATOR [PLUSARG...]"
  exit 2
fi

name=$1
simulator=$2
shift 2

bin=build/reference/bin
scenario=tests/cases/$name.scenario
# TB_WORK lets runs of one case side by side keep apart
work=${TB_WORK:-build/tb/cases}/$name
stimulus=$work/stimulus
output=$work/output
resolved=$work/resolved

verdict() {
  echo "case $name: $1"
  [ "$1" = passed ]
  exit $?
}

[ -f "$scenario" ] || verdict "failed, no $scenario"
for tool in stimulus reference compare; do
  [ -x "$bin/$tool" ] || verdict "failed, no $bin/$tool"
done
command -v "${simulator%% *}" > /dev/null || verdict "failed, no simulator ${simulator%% *}"

rm -rf "$work"
mkdir -p "$stimulus" "$output" "$resolved"

# host behaviour of the case, one plusarg a line
options=""
if [ -f "tests/cases/$name.tb" ]; then
  options=$(sed -e 's/#.*//' "tests/cases/$name.tb" | tr '\n' ' ')
fi

# simulation, bounded in wall-clock time as well
limit=${TB_WALL_LIMIT:-3600}

"$bin/stimulus" "$scenario" "$stimulus" > "$work/stimulus.log" 2>&1 || verdict "failed, stimulus generator"

# A transfer in the first cycle after a reset of sclk, trk or mach is placed on the pins from the release that a
# first pass of the same stimulus saw, which stops after the last such release. A placed transfer can move the
# host's traffic and with it a later reset, so the passes are repeated on the placed stimulus until every
# release stays where the stimulus put its transfer.
placements=$(grep -c ' reset \(sclk_l\|sclk_r\|trk_l\|trk_r\|mach\) .*first' "$stimulus/actions.txt")
if [ "$placements" -gt 0 ]; then
  mkdir -p "$work/first_pass"
  placed=""
  pass=1
  while :; do
    timeout "$limit" $simulator +case="$stimulus" +output="$work/first_pass" +first_pass $options "$@" \
      > "$work/first_pass.log" 2>&1 || verdict "failed, first pass $pass"
    grep -q '^tb: first pass ends' "$work/first_pass.log" || verdict "failed, first pass $pass saw no release"
    releases=$(awk '$1 == "reset" { print $2, $4 }' "$work/first_pass/resets.txt")
    [ "$releases" = "$placed" ] && break
    [ $pass -lt 4 ] || verdict "failed, the releases still moved after $pass first passes"
    "$bin/stimulus" "$scenario" "$stimulus" --resets "$work/first_pass/resets.txt" > "$work/stimulus.log" 2>&1 \
      || verdict "failed, stimulus generator with the observed releases"
    placed=$releases

    # nothing is placed ahead of a single placed reset, so its release cannot move
    [ "$placements" -eq 1 ] && break
    pass=$((pass + 1))
  done
  echo "run_case: transfers placed after $pass first passes"
  grep '^stimulus: first' "$work/stimulus.log"
fi

# the first pass saw the resets that the stimulus was placed on
observed=""
[ -f "$work/first_pass/resets.txt" ] && observed="--resets $work/first_pass/resets.txt"
bench=/dev/null
[ -f "tests/cases/$name.tb" ] && bench=tests/cases/$name.tb
# A reset in flight is predicted from the cuts and restarts of the checked run's own resets.txt, which the
# first pass gives only up to its first placed transfer, so such a case is decided after the simulation.
if ! "$bin/reference" --input "$stimulus" --output "$stimulus" --bench "$bench" $observed > "$work/reference.log" 2>&1; then
  grep -q ' reset [a-z_]* .*inflight' "$stimulus/actions.txt" || verdict "failed, reference model"
  echo "run_case: the prediction before the simulation has problems, the checked run decides"
fi
# the device emulator stands in for the design only while the testbench itself is tested
if [ -n "${TB_EMULATOR:-}" ]; then
  "$bin/compare" --realize "$stimulus/prediction.txt" > "$stimulus/realized.txt" || verdict "failed, compare --realize"
  options="$options +emulator_data=$stimulus/realized.txt +emulator_counters=$stimulus/counters.txt"
fi

timeout "$limit" $simulator +case="$stimulus" +output="$output" \
  +datagram_log="$output/datagrams.log" +register_log="$output/registers.log" \
  +spy_log="$output/spy.log" +datagram_times="$output/times.log" \
  $options "$@" > "$work/simulation.log" 2>&1
status=$?
tail -n 6 "$work/simulation.log"
[ $status -eq 124 ] && verdict "failed, simulation time-out after $limit s"

# a case with a .fails file passes only when its simulation fails and shows
# the line that the file gives, so that it fails on the check it was made for
if [ -f "tests/cases/$name.fails" ]; then
  expected=$(sed -e 's/#.*//' -e '/^ *$/d' "tests/cases/$name.fails" | head -n 1)
  [ -n "$expected" ] || verdict "failed, no expected line in tests/cases/$name.fails"
  [ $status -ne 0 ] || verdict "failed, the simulation passed where it must fail"
  grep -q -- "$expected" "$work/simulation.log" || verdict "failed, the simulation failed without a line matching $expected"
  echo "run_case: the simulation failed as expected, on $expected"
  verdict passed
fi
[ $status -eq 0 ] || verdict "failed, simulation exit status $status"
grep -q '^tb: PASS' "$work/simulation.log" || verdict "failed, no pass line from the testbench"
[ -s "$output/datagrams.log" ] || verdict "failed, no datagram log"
[ -f "$output/resets.txt" ] || verdict "failed, no resets.txt"

# every event that the front ends sent, word for word, where the case lists them; the prediction alone cannot
# show this when the model's receiver loses the same bits as the design
if [ -f "$stimulus/sent.txt" ]; then
  "$bin/compare" --intact "$stimulus/sent.txt" "$output/datagrams.log" > "$work/intact.log" 2>&1
  status=$?
  cat "$work/intact.log"
  [ $status -eq 0 ] || verdict "failed, sent events not delivered intact"
fi

# timing decisions of the builder resolved from what was seen
"$bin/reference" --input "$stimulus" --output "$resolved" --observe "$output/datagrams.log" --bench "$bench" \
  --spy "$output/spy.log" --resets "$output/resets.txt" --registers "$output/registers.log" > "$work/resolved.log" 2>&1 \
  || { cat "$work/resolved.log"; verdict "failed, reference model with the observed fragments"; }

"$bin/compare" "$resolved/prediction.txt" "$output/datagrams.log" "$resolved/counters.txt" "$output/counters.txt" \
  > "$work/compare.log" 2>&1
status=$?
cat "$work/compare.log"
[ $status -eq 0 ] || verdict "failed, compare"
grep -q '^compare: [1-9][0-9]* datagrams' "$work/compare.log" || verdict "failed, no datagram compared"

# the run file that the host cores wrote, read back, against the same prediction
case " $options " in
  *" +run_file "*)
    [ -s "$output/run_file.log" ] || verdict "failed, no run file read back"
    "$bin/compare" "$resolved/prediction.txt" "$output/run_file.log" > "$work/run_file_compare.log" 2>&1
    status=$?
    sed 's/^compare:/compare: run file,/' "$work/run_file_compare.log"
    [ $status -eq 0 ] || verdict "failed, run file compare"
    ;;
esac

# every register read of the run against its rule
"$bin/compare" --registers "$resolved/register_prediction.txt" "$output/registers.log" > "$work/register_compare.log" 2>&1
status=$?
cat "$work/register_compare.log"
[ $status -eq 0 ] || verdict "failed, register compare"
grep -q '^compare: [1-9][0-9]* register reads match' "$work/register_compare.log" || verdict "failed, no register read compared"

# spy readback and playback spacing, where the case has them
if [ -s "$resolved/spy_prediction.txt" ]; then
  [ -s "$output/spy.log" ] || verdict "failed, no spy readback log"
  "$bin/compare" --spy "$resolved/spy_prediction.txt" "$output/spy.log" > "$work/spy_compare.log" 2>&1
  status=$?
  cat "$work/spy_compare.log"
  [ $status -eq 0 ] || verdict "failed, spy readback compare"
fi
if [ -s "$resolved/spacing.txt" ]; then
  "$bin/compare" --spacing "$resolved/spacing.txt" "$output/times.log" > "$work/spacing.log" 2>&1
  status=$?
  cat "$work/spacing.log"
  [ $status -eq 0 ] || verdict "failed, playback spacing"
fi
verdict passed
