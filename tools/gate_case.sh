#!/bin/sh
set -u

if [ $# -ne 2 ]; then
  echo "usage: gate_case.sh MODEL DESTINATION"
  exit 2
fi

model=$1
destination=$2

# a work folder of its own, so that an RTL smoke run can go on beside it
work=$destination.work
rm -rf "$work" "$destination"
mkdir -p "$work"

TB_WORK=$work sh tb/run_case.sh smoke "$model"
status=$?

if [ -d "$work/smoke" ]; then
  mv "$work/smoke" "$destination"
fi
rm -rf "$work"
exit $status
