#!/bin/sh
# Runs the views check on each bad case and passes only if the check fails with the lines that the case's .expect
# file lists: an abstract with a pin moved, a fast model written with the slow libraries loaded too, and written
# constraints whose outputs claim more time than the mode's constraints give. LAYOUT is the command that runs a
# layout script, settings first, and VIEWS and VIEWS_WORK are the folders that views_check has filled.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
figures=$VIEWS_WORK/check
out=$VIEWS_WORK/cases
rm -rf "$out"
mkdir -p "$out"
failed=0
passed=0

check() {
  name=$1
  shift
  python3 "$root/scripts/check_views.py" --views "$VIEWS" --figures "$figures" --work "$VIEWS_WORK" "$@" \
    > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 1 ] || ! grep -q '^views check: FAIL' "$out/$name.log"; then
    echo "$name: the check did not fail (exit $status), see $out/$name.log"
    failed=$((failed + 1))
    return
  fi
  while IFS= read -r line; do
    if ! grep -F -q -- "$line" "$out/$name.log"; then
      echo "$name: no line '$line', see $out/$name.log"
      failed=$((failed + 1))
      return
    fi
  done < "$cases/$name.expect"
  echo "$name: failed as expected"
  passed=$((passed + 1))
}

for move in edge layer; do
  if python3 "$cases/views_pin_moved.py" "$VIEWS/fbe.lef" "$out/pin_$move.lef" rd_valid --move $move; then
    check views_pin_$move --lef "$out/pin_$move.lef"
  else
    echo "views_pin_$move: the edit did not run"
    failed=$((failed + 1))
  fi
done

mkdir -p "$out/two_corners"
ln -s "$VIEWS/fbe_func_fast.sdc" "$VIEWS/fbe_fast.spef" "$out/two_corners/"
if env VIEWS_DB="$VIEWS_DB" VIEWS_DIR="$out/two_corners" VIEWS_WORK="$out/two_corners" \
    $LAYOUT "$cases/views_two_corners.tcl" > "$out/two_corners.log" 2>&1; then
  check views_two_corners --corners fast --liberty "fast=$out/two_corners/fbe_fast.lib"
else
  echo "views_two_corners: the model was not written, see $out/two_corners.log"
  failed=$((failed + 1))
fi

mkdir -p "$out/sdc_loosened/figures"
cp "$figures"/* "$out/sdc_loosened/figures/"
ln -s "$VIEWS/fbe_slow.spef" "$out/sdc_loosened/"
if python3 "$cases/views_sdc_loosened.py" "$VIEWS/fbe_func_slow.sdc" "$out/sdc_loosened/fbe_func_slow.sdc" \
    && env VIEWS_DIR="$out/sdc_loosened" CHECK_FIGURES="$out/sdc_loosened/figures" CHECK_STEP=sdc CHECK_DB="$VIEWS_DB" \
      CHECK_CORNER=slow CHECK_MODE=func CHECK_SOURCE=view $LAYOUT "$root/scripts/check_views.tcl" \
      > "$out/sdc_loosened.log" 2>&1; then
  figures=$out/sdc_loosened/figures
  check views_sdc_loosened
else
  echo "views_sdc_loosened: the port slack was not written, see $out/sdc_loosened.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
