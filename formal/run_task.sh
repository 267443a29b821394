#!/bin/bash
# Proof task runner

set -u

if [ $# -ne 4 ]; then
  echo "usage: run_task.sh SBY_FILE TASK pass|reach|fail WORK_DIR"
  exit 1
fi
sby_file=$1
task=$2
expect=$3
work=$4
log=$work.log

# run the task
echo "formal: $task of $sby_file, which must $expect"
mkdir -p "$(dirname "$work")"
start=$(date +%s)
sby -f "$sby_file" -d "$work" "$task" > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
result=$(cut -d ' ' -f 1 "$work/status" 2>/dev/null)
result=${result:-no status}
grep -E 'summary: (engine_|  failed|  reached|unreached|successful|counterexample)' "$log" | sed 's/^SBY *[0-9:]* //'
echo "formal: $task ended $result (sby status $code) after $seconds s, log $log"

# judge the end
# A pass needs an unbounded proof, k-induction or PDR, a reach needs every cover statement reached, and a
# failure needs a counterexample. A bounded pass, an unknown end, a time-out or an error fails all three.
if [ "$expect" = pass ]; then
  if [ $code -eq 0 ] && [ "$result" = PASS ]; then
    if grep -q 'successful proof by k-induction' "$log"; then
      echo "formal: $task PASS, proved by k-induction"
      exit 0
    fi
    if grep -q '(abc pdr) returned PASS' "$log"; then
      echo "formal: $task PASS, proved by PDR"
      exit 0
    fi
  fi
  echo "formal: $task FAIL, no complete proof"
  exit 1
fi
if [ "$expect" = reach ]; then
  reached=$(grep -c 'Reached cover statement in step' "$log")
  if [ $code -eq 0 ] && [ "$result" = PASS ] && [ "$reached" -gt 0 ] && ! grep -qi 'unreached cover statement' "$log"; then
    echo "formal: $task PASS, all $reached cover statements reached"
    exit 0
  fi
  echo "formal: $task FAIL, a cover statement was not reached"
  exit 1
fi
if [ $code -eq 2 ] && [ "$result" = FAIL ] && [ -s "$work/engine_0/trace.vcd" ]; then
  echo "formal: $task failed with a counterexample, as it must ($work/engine_0/trace.vcd)"
  exit 0
fi
echo "formal: $task FAIL, it ended without a counterexample"
exit 1
