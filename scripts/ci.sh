#!/bin/bash
# steps of the continuous integration run; each step's log is in build/ci/
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL ($((SECONDS - start)) s); last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

function_checks() {
  signoff run signoff/milbank_rx.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
}

early_checks() {
  signoff run signoff/milbank_rx.toml -j 8 --early build/flow/place.def --out build/signoff/ci_early
}

step function function_checks
step place make place
step equivalence make equivalence
step early early_checks
step floorplan make check-floorplan

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
