#!/bin/sh
# Fail a layout log on constraints that match nothing or were dropped
log=$1
if [ ! -s "$log" ]; then
  echo "check_log: $log is missing or empty"
  exit 1
fi

# messages that mean a constraint names nothing
codes='STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472|STA-0473|STA-3294'
if grep -E "\[(WARNING|ERROR) ($codes)\]" "$log"; then
  echo "check_log: $log has constraints that match nothing"
  exit 1
fi
if grep -E '^\[ERROR|^Error:' "$log"; then
  echo "check_log: $log has errors"
  exit 1
fi
echo "check_log: $log clean"
