#!/bin/sh
# each fault planted in the testbench's own checks must make a step fail
simulation=$1
caught=0
missed=0
for fault in crc ip_checksum length payload arp register block timeout priority destination; do
  log=$("$simulation" +fault=$fault 2>&1)
  result=$(echo "$log" | grep '^ethernet: ')
  failing=$(echo "$log" | grep ' FAIL ' | sed 's/.* FAIL //' | paste -sd, -)
  case "$result" in
    *" 0 failed") echo "$fault: NOT CAUGHT"; missed=$((missed + 1)) ;;
    *) echo "$fault: caught by $failing"; caught=$((caught + 1)) ;;
  esac
done
echo "faults: $caught passed, $missed failed"
test $missed -eq 0
