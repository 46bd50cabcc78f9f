#!/bin/sh
# usage: run_sweep.sh short|full SWEEP SIMULATOR DIRECTORY [KNOWN]
kind=$1
sweep=$2
simulator=$3
directory=$4
known=${5:+--known $5}
mkdir -p "$directory" || exit 1
rm -f "$directory/sweep.samples" "$directory/sweep.dump"

"$sweep" "$kind" --write "$directory" > "$directory/write.log" || { cat "$directory/write.log"; exit 1; }
$simulator +line="$directory/sweep.samples" +dump="$directory/sweep.dump" +limit=4 > "$directory/bench.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^PASS' "$directory/bench.log"; then
  tail -5 "$directory/bench.log"
  echo "FAIL phase step sweep: the testbench failed (status $status)"
  exit 1
fi
"$sweep" "$kind" --score "$directory" --misses "$directory/misses.txt" $known > "$directory/sweep.log"
status=$?
grep -E '^[0-9]+ points|^testbench|^error|^ +all|fail under|listed in' "$directory/sweep.log"
if [ $status -ne 0 ]; then
  echo "FAIL phase step sweep (see $directory/sweep.log)"
  exit 1
fi
echo "pass phase step sweep, $kind: $(wc -l < "$directory/misses.txt") failing points written to $directory/misses.txt"
