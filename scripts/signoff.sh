#!/bin/bash
# the whole sign-off of release 1.2: release 1.0's layout rebuilt from its frozen sources and
# held to its release's DEF and netlist, release 1.1's ECO on it, held likewise, the metal-only
# ECO of release 1.2 on that, the sign-off command on the 1.2 configuration (SIGNOFF_FLAGS adds
# --release or --record), the project's own checks of the 1.2 layout, and the views with their
# read-back; each step's log is in build/signoff_steps/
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
step release_1.0 sha256sum --strict -c eco/release_1.0.sha256
step release_1.1 make release-1.1
step metal make metal-source metal-layout

# The sign-off command runs beside the own checks, which read only the layout; the views then
# wait for its report.
echo "== signoff (beside the own checks): signoff run eco/milbank_rx_1.2.toml ${SIGNOFF_FLAGS:-}"
signoff_start=$SECONDS
( signoff run eco/milbank_rx_1.2.toml -j 8 --out build/signoff/milbank_rx-1.2 ${SIGNOFF_FLAGS:-} \
    > build/signoff_steps/signoff.log 2>&1
  echo $? > build/signoff_steps/signoff.status ) &
signoff_job=$!

step change make metal-change
step insertion make metal-insertion
step insertion_slew make metal-insertion-slew
step duty make metal-duty
step timing make metal-timing
step equivalence make metal-equivalence
step unit make metal-unit
step spares make metal-spares
step scan make metal-scan
step xsim make metal-xsim
step switch make metal-switch
step clockloss make metal-clockloss
step revision make metal-revision
step static_config make metal-static-config
step id_mutants make metal-id-mutants
step utilization make metal-utilization
step views_1.1 make views-before

wait $signoff_job
if [ "$(cat build/signoff_steps/signoff.status 2>/dev/null)" = 0 ]; then
  passed=$((passed + 1))
  echo "== signoff: pass ($((SECONDS - signoff_start)) s)"
else
  failed=$((failed + 1))
  failures="$failures signoff"
  echo "== signoff: FAIL ($((SECONDS - signoff_start)) s); last lines of build/signoff_steps/signoff.log:"
  tail -40 build/signoff_steps/signoff.log | sed 's/^/   | /'
fi
step views make views-metal
step views_compare make views-compare

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
