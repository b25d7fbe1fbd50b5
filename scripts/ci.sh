#!/bin/bash
# steps of the continuous integration run; each step's log is in build/ci/
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
ulimit -s 1048576 || { echo "ci.sh: cannot raise the stack limit"; exit 1; }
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

# The RTL reader inside the sign-off run (Yosys with read_slang) is not stable on these sources:
# it stopped once with a heap error ("malloc(): unaligned tcache chunk detected"), once with a
# segfault below its stack pointer, and once gave a netlist without one of the RTL's memories,
# so that the mutants check's runs with no mutant on failed while the same bench passed on the
# RTL itself; 18 runs of the same read by hand were all alike and whole. Every step runs with a
# 1 GB stack. When mutants is the only check that failed, bench passed, and the failure lies in
# the reader (its heap error, "Yosys cannot read the RTL", or a run that fails "on the RTL as
# Yosys reads it"), the function checks run once more; any other failure, and a second one of
# these, fail the step.
# exit 0 when a failed first run of the function checks failed only in the RTL reader
reader_failure() {
  local first=$1 out=$2
  grep -qs 'malloc(): unaligned tcache chunk detected' $out/mutants/read_slang.log $out/coverage/*.log \
    && return 0
  grep -q '^PASS  bench' $first || return 1
  [ "$(grep -cE '^(FAIL|ERROR) ' $first)" = 1 ] && grep -qE '^(FAIL|ERROR) +mutants' $first || return 1
  grep -qE 'Yosys cannot read the RTL|on the RTL as Yosys reads it' $first
}

function_checks() {
  local out=build/signoff/ci_function
  local first=build/ci/function_first.log
  signoff run signoff/milbank_rx.toml -j 8 --only lock,design,bench,coverage,mutants --out $out > $first 2>&1
  local status=$?
  cat $first
  [ $status -eq 0 ] && return 0
  reader_failure $first $out || return 1
  echo "the RTL reader failed in the mutants check; the function checks run once more"
  signoff run signoff/milbank_rx.toml -j 8 --only lock,design,bench,coverage,mutants --out $out
}

early_checks() {
  signoff run signoff/milbank_rx.toml -j 8 --early build/flow/place.def --out build/signoff/ci_early
}

step function function_checks
step unit make unit
step source_tests make revision-source static-config
step reset_assertion make reset-assertion reset-assertion-bad
step place make place
step reset_release make reset-release reset-release-bad RESET_RELEASE_STAGE=place CHECKS=build/flow/checks_place
step equivalence make equivalence
step early early_checks
step floorplan make check-floorplan

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
