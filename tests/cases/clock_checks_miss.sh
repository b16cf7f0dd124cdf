#!/bin/sh
# Runs the clock tree check and the trunk check on edited databases and passes only if each check fails with the
# misses that its .expect file lists. LAYOUT is the command that runs a layout script.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FLOW_BUILD:-$root/build/fbe}
cases=$root/tests/cases
out=$build/cases
mkdir -p "$out"
failed=0
passed=0

check() {
  name=$1
  script=$2
  database=$3
  if ! EDIT_FROM="$database" EDIT_TO="$out/$name.def" env $LAYOUT "$cases/$name.tcl" > "$out/${name}_edit.log" 2>&1; then
    echo "$name: the edit did not run, see $out/${name}_edit.log"
    failed=$((failed + 1))
    return
  fi
  CHECK_DB="$out/$name.def" env $LAYOUT "$root/scripts/$script" > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 1 ] || ! grep -q 'check: [0-9]* misses' "$out/$name.log"; then
    echo "$name: the check did not report misses (exit $status), see $out/$name.log"
    failed=$((failed + 1))
    return
  fi
  while IFS= read -r line; do
    if ! grep -F -q -- "$line" "$out/$name.log"; then
      echo "$name: no miss '$line', see $out/$name.log"
      failed=$((failed + 1))
      return
    fi
  done < "$cases/$name.expect"
  echo "$name: failed as expected"
  passed=$((passed + 1))
}

check clock_tree_edit check_clock_tree.tcl "$build/5_cts.odb"
check trunks_edit check_trunks.tcl "$build/6_1_eco.odb"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
