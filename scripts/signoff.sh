#!/bin/bash
# the whole sign-off of release 1.1: release 1.0's layout rebuilt from its frozen sources and
# held to the release's DEF and netlist, the ECO on it, the sign-off command on the ECO's
# configuration (SIGNOFF_FLAGS adds --release or --record), the project's own checks of the ECO
# layout, the clock-loss test failing on release 1.0, and the views with their read-back; each
# step's log is in build/signoff_steps/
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
step eco make eco-source eco-layout frozen-except

# The sign-off command runs beside the own checks, which read only the layout; the views then
# wait for its report.
echo "== signoff (beside the own checks): signoff run eco/milbank_rx.toml ${SIGNOFF_FLAGS:-}"
signoff_start=$SECONDS
( signoff run eco/milbank_rx.toml -j 10 --out build/signoff/milbank_rx-eco ${SIGNOFF_FLAGS:-} \
    > build/signoff_steps/signoff.log 2>&1
  echo $? > build/signoff_steps/signoff.status ) &
signoff_job=$!

step insertion make eco-insertion
step duty make eco-duty
step equivalence make eco-equivalence
step unit make eco-unit
step spares make eco-spares
step scan make eco-scan
step xsim make eco-xsim
step switch make eco-switch
step clockloss make eco-clockloss
step clockloss_1.0 make release-1.0-clockloss
step utilization make eco-utilization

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
step views make views-eco

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
