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

# The RTL reader inside the sign-off run was seen to stop once with a heap error
# ("malloc(): unaligned tcache chunk detected") on RTL that it read cleanly in 18 other
# runs. Only that message, in the reader's own log, earns one more whole run; any other
# failure, and a second crash, fail the step.
function_checks() {
  local out=build/signoff/ci_function
  signoff run signoff/milbank_rx.toml -j 8 --only lock,design,bench,coverage,mutants --out $out && return 0
  grep -qs 'malloc(): unaligned tcache chunk detected' $out/mutants/read_slang.log $out/coverage/*.log || return 1
  echo "the RTL reader crashed with a heap error; the function checks run once more"
  signoff run signoff/milbank_rx.toml -j 8 --only lock,design,bench,coverage,mutants --out $out
}

early_checks() {
  signoff run signoff/milbank_rx.toml -j 8 --early build/flow/place.def --out build/signoff/ci_early
}

step function function_checks
step unit make unit
step source_tests make revision-source static-config
step place make place
step equivalence make equivalence
step early early_checks
step floorplan make check-floorplan

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
