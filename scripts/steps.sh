# Step runner for scripts/ci.sh and scripts/signoff.sh: each step's output goes to its own log, and the step counts
# as passed or failed by its exit status.
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), see $logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}
