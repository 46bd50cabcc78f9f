#!/bin/sh
set -u

if [ $# -ne 2 ]; then
  echo "usage: gate_case.sh MODEL DESTINATION"
  exit 2
fi

model=$1
destination=$2

# run_case.sh works in build/tb/cases/smoke, so two netlists take turns
mkdir -p build/tb
exec 9> build/tb/gate_smoke.lock
flock 9

sh tb/run_case.sh smoke "$model"
status=$?

rm -rf "$destination"
mkdir -p "$(dirname "$destination")"
if [ -d build/tb/cases/smoke ]; then
  mv build/tb/cases/smoke "$destination"
fi
exit $status
