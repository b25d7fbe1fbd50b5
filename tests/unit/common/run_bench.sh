# A pass needs exit status 0 and the PASS line, because the simulator exits 0
# when a $finish ends the run before the bench reaches its verdict.
run_bench() {
  log=$1
  shift
  status=0
  "$@" > "$log" 2>&1 || status=$?
  cat "$log"
  if [ "$status" -ne 0 ]; then
    echo "FAIL: $1 exit status $status"
    return 1
  fi
  if ! grep -q '^PASS' "$log"; then
    echo "FAIL: $1 ended without a PASS line"
    return 1
  fi
}
