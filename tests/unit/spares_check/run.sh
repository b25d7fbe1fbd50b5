#!/bin/sh
# scripts/check_spares.py: passes on a layout whose clusters follow the plan, and fails on each
# way a spare can leave it, on a layout it cannot read and on a missing file
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit_work/spares_check
lef=${CELL_LEF:-${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef}
rm -rf "$build" && mkdir -p "$build"
errors=0
expect() {
  want=$1
  name=$2
  shift 2
  if python3 "$root/scripts/check_spares.py" --def "$build/$name.def" --lef "$lef" "$@" > "$build/$name.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$want" ]; then
    echo "spares_check $name: $got as expected"
  else
    echo "spares_check $name: $got, expected $want"
    cat "$build/$name.log"
    errors=$((errors + 1))
  fi
}
for fault in none rewired output_used clock scan open_input missing diluted truncated; do
  python3 "$here/make_layout.py" --fault $fault > "$build/$fault.def" || errors=$((errors + 1))
done
expect pass none
for fault in rewired output_used clock scan open_input missing diluted truncated absent; do
  expect fail $fault
done

# a spare that a metal change uses passes only when it is listed as used
echo spare_decoder_0_buf_0 > "$build/used.txt"
expect pass output_used --used "$build/used.txt"
expect fail none --used "$build/used.txt"
[ "$errors" -eq 0 ] && echo "spares_check: PASS" || { echo "spares_check: FAIL"; exit 1; }
