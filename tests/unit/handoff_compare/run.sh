#!/bin/sh
# scripts/compare_handoff.py: passes on read-backs that match a sign-off report, and fails on
# a slack out of tolerance, a figure that sign-off lacks and a line it cannot parse
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit_work/handoff_compare
rm -rf "$build" && mkdir -p "$build"
cat > "$build/report.json" <<'JSON'
{"figures": {"setup_slack_full_ss_100C_1v60_ns": 0.9686, "hold_slack_full_ss_100C_1v60_ns": 0.2162}}
JSON
compare() {
  python3 "$root/scripts/compare_handoff.py" --signoff "$build/report.json" --tolerance 0.010 "$@"
}
errors=0
expect() {
  want=$1
  name=$2
  shift 2
  if compare "$@" > "$build/$name.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "handoff_compare $name: $got as expected"
  else
    echo "handoff_compare $name: $got, expected $want"
    cat "$build/$name.log"
    errors=$((errors + 1))
  fi
}
echo "readback full ss_100C_1v60: setup 0.9653 ns, hold 0.2152 ns" > "$build/good.rpt"
echo "readback full ss_100C_1v60: setup 0.9400 ns, hold 0.2162 ns" > "$build/off.rpt"
echo "readback full tt_025C_1v80: setup 0.9686 ns, hold 0.2162 ns" > "$build/missing.rpt"
echo "readback full ss_100C_1v60: setup nan" > "$build/garbage.rpt"
: > "$build/empty.rpt"
expect pass good "$build/good.rpt"
expect fail off "$build/off.rpt"
expect fail missing "$build/missing.rpt"
expect fail garbage "$build/garbage.rpt"
expect fail empty "$build/empty.rpt"
[ "$errors" -eq 0 ] && echo "handoff_compare: PASS" || { echo "handoff_compare: FAIL"; exit 1; }
