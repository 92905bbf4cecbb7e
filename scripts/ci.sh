#!/usr/bin/env bash
# steps of continuous integration; each step is a command that must exit 0
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

count() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAILED $name ($seconds s)"
  fi
  tail -n 5 "build/ci/$name.log"
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  "$@" >"build/ci/$name.log" 2>&1
  count "$name" $? $((SECONDS - start))
}

# a step that runs beside the others writes its exit status and time when it ends
background() {
  local name=$1
  shift
  rm -f "build/ci/$name.status"
  (
    start=$SECONDS
    "$@" >"build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" >"build/ci/$name.status"
  ) &
}

# a step that left no status has failed
collect() {
  local name=$1
  echo "=== $name"
  local status=1 seconds=0
  if [ -s "build/ci/$name.status" ]; then
    read -r status seconds <"build/ci/$name.status"
  fi
  count "$name" "$status" "$seconds"
}

# a run with --only must end in PARTIAL or OPEN
verdict() {
  local log=$1
  shift
  "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

background function verdict build/ci/function.txt signoff run signoff/sse.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_function

# flow through global placement
step flow make gpl

# the early run is the longest step on the placed database, so the others run beside it
background early verdict build/ci/early.txt signoff run signoff/sse.toml --early build/sse/4_gpl.odb --out build/ci/signoff_early
step flow_bad_input make CHECK_STAGE=global check-place-bad
step targets make CHECK_STAGE=global check-targets
step targets_bad_input make check-targets-bad

wait
collect early
collect function

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
