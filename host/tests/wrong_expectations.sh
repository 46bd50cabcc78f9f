#!/bin/sh
# Runs a test program once per check, with that check given a wrong expectation, and fails unless every run
# fails at the check it changed and every CHECK line of the source has failed at least once.
# usage: wrong_expectations.sh PROGRAM SOURCE [ARGUMENT...]
program=$1
source=$2
shift 2

total=$(CHECK_WRONG=0 "$program" "$@" | sed -n 's/^checks made: //p')
if [ -z "$total" ] || [ "$total" -eq 0 ]; then
  echo "$program: no count of checks"
  exit 1
fi

seen=$(mktemp)
missed=0
n=1
while [ "$n" -le "$total" ]; do
  output=$(CHECK_WRONG=$n "$program" "$@")
  status=$?
  at=$(printf '%s\n' "$output" | sed -n 's/^  \(.*:[0-9]*\): wrong expectation$/\1/p')
  if [ "$status" -eq 0 ] || [ -z "$at" ] || ! printf '%s\n' "$output" | grep "^  $at: " | grep -vq "wrong expectation$"; then
    echo "$program: check $n ($at) did not fail on a wrong expectation"
    missed=$((missed + 1))
  fi
  echo "${at##*:}" >> "$seen"
  n=$((n + 1))
done

lines=$(grep -n 'CHECK\(_EQUAL\)\?(' "$source" | grep -v '#define' | cut -d: -f1)
unchecked=0
for line in $lines; do
  if ! grep -qx "$line" "$seen"; then
    echo "$source:$line: check never made"
    unchecked=$((unchecked + 1))
  fi
done
rm -f "$seen"

echo "$(basename "$program"): $total checks made, $missed did not fail on a wrong expectation, $unchecked lines never checked"
[ "$missed" -eq 0 ] && [ "$unchecked" -eq 0 ]
