#!/bin/bash
# the whole sign-off of release 2.1: releases 1.0 to 1.2 rebuilt from release 1.2's commit and
# held to their digests, beside release 2.1's layout; the sign-off command on the 2.1
# configuration, whose [frozen] table starts from 1.2's final layout (SIGNOFF_FLAGS adds
# --release or --record), beside the project's own checks of the 2.1 layout; then the views,
# read back against the sign-off run and compared with release 1.2's; then the integration
# tables and the spare cell list of this layout (doc/integration_tables.rst, doc/spare_cells.rst).
# Each step's log is in build/signoff_steps/.
set -u
cd "$(dirname "$0")/.."

# The RTL reader inside the sign-off run (Yosys with read_slang) overflowed its 8 MB stack once on
# these sources (a segfault just below the stack pointer in the kernel log, in the release 2.0
# run of commit 582a5d5), and reads the same sources cleanly in other runs. Every process of
# this sequence gets a 1 GB stack, as the sign-off command gives its own simulations.
ulimit -s 1048576 || { echo "signoff.sh: cannot raise the stack limit"; exit 1; }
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

# a background step reports when it is collected
background() {
  local name=$1
  shift
  echo "== $name (in the background): $*"
  ( start=$SECONDS
    "$@" > "build/signoff_steps/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/signoff_steps/$name.status" ) &
}
collect() {
  local name=$1
  wait "$2"
  read -r status seconds < "build/signoff_steps/$name.status" || status=1
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "== $name: pass (${seconds:-?} s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL (${seconds:-?} s); last lines of build/signoff_steps/$name.log:"
    tail -40 "build/signoff_steps/$name.log" | sed 's/^/   | /'
  fi
}

rm -f build/signoff_steps/*.status
background release_1.2 make release-1.2
release_job=$!
step layout make finish
collect release_1.2 $release_job

echo "== signoff (beside the own checks): signoff run signoff/milbank_rx.toml ${SIGNOFF_FLAGS:-}"
background signoff signoff run signoff/milbank_rx.toml -j 8 --out build/signoff/milbank_rx-2.1 ${SIGNOFF_FLAGS:-}
signoff_job=$!

step insertion make range-insertion
step duty make range-duty
step timing make range-timing
step ports make range-ports
step equivalence make equivalence EQ_STAGE=final
step unit make unit
step cdr_rate_changes make cdr-rate-changes
step spares make spares
step scan make scan-sim
step xsim make xsim
step reset_assertion make reset-assertion reset-assertion-bad
step reset_release make -k reset-release reset-release-previous reset-release-bad
step switch make switch-test
step clockloss make clockloss-test
step revision make -k revision-test revision-previous REVISION_PREVIOUS=build/release_1.2/src/build/metal
step power_up make -k power-up-reset power-up-revision
step power_up_1.2 make power-up-previous
step power_up_bad make power-up-bad
step power_up_trace bash -c 'make power-up-trace POWER_UP_CORNER=ff && make power-up-trace POWER_UP_CORNER=ss'
step link_reset make -k link-reset-test reset-width
step static_config make static-config
step id_ties make id-ties id-ties-bad
step utilization make utilization
step views_1.2 make views-before

collect signoff $signoff_job
step views make views SIGNOFF_REPORT=build/signoff/milbank_rx-2.1/report.json
step views_compare make views-compare
step tables make integration-tables SIGNOFF_REPORT=build/signoff/milbank_rx-2.1/report.json \
  RUN="the release run of commit $(git rev-parse --short HEAD)"
step spare_list make spare-list

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
