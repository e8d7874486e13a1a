#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and ends with the tally line
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($seconds s)"
    tail -40 "build/ci/$name.log"
  fi
}

# Steps joined by '+' run side by side, each with its own log and verdict,
# because their runs share no build folder.
for group in $CI_STEPS; do
  started=$SECONDS
  names=${group//+/ }
  echo "=== $names"
  declare -A jobs=()
  for name in $names; do
    make "$name" > "build/ci/$name.log" 2>&1 &
    jobs[$name]=$!
  done
  for name in $names; do
    wait "${jobs[$name]}"
    report "$name" $? $((SECONDS - started))
  done
  unset jobs
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
