#!/bin/bash
# the whole sign-off: layout to GDS, the sign-off command on the final layout (SIGNOFF_FLAGS
# adds --release or --record), the project's own checks that it does not make, and the
# hand-off views with their read-back against this run's sign-off figures; each step's log
# is in build/signoff_steps/
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_steps
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/signoff_steps/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL ($((SECONDS - start)) s); last lines of build/signoff_steps/$name.log:"
    tail -40 "build/signoff_steps/$name.log" | sed 's/^/   | /'
  fi
}

step layout make finish
step signoff signoff run signoff/milbank_rx.toml -j 12 --out build/signoff/milbank_rx ${SIGNOFF_FLAGS:-}
step insertion make eco
step duty make clock-duty
step equivalence make equivalence EQ_STAGE=final
step scan make scan-sim
step xsim make xsim
step switch make switch-test
step utilization make utilization
step views make views

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
