#!/usr/bin/env bash
# steps of continuous integration; each step is a command that must exit 0
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAILED $name ($((SECONDS - start)) s)"
  fi
  tail -n 5 "build/ci/$name.log"
}

# a run with --only must end in PARTIAL or OPEN
verdict() {
  local log=$1
  shift
  "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step function verdict build/ci/function.txt signoff run signoff/sse.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_function
step flow make place
step flow_bad_input make check-place-bad
step early verdict build/ci/early.txt signoff run signoff/sse.toml --early build/sse/4_place.odb --out build/ci/signoff_early
step targets make check-targets
step targets_bad_input make check-targets-bad

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
