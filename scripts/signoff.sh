#!/usr/bin/env bash
# Builds release 1.4's layout to GDS, then release 1.5's metal-only change on it, runs the sign-off command on the
# changed layout with its frozen start, then the project's own checks on the changed layout. One line a step, and a
# non-zero exit when any step fails. SIGNOFF_ARGS goes to the sign-off command (for example --record).
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${SIGNOFF_THREADS:-8}
logs=build/signoff_steps
mkdir -p "$logs"
source scripts/steps.sh

# The sign-off command reads the committed feed points, which must match the grid of this build.
feed_points() {
  make power_sources && git diff --exit-code -- signoff/fbe_power.toml
}

# Only SIGNOFF PASS passes.
sign_off() {
  signoff run signoff/fbe_metal_eco.toml --out build/signoff/fbe_metal_eco ${SIGNOFF_ARGS:-}
  grep -q '^SIGNOFF PASS' "$logs/signoff.log"
}

# BUILD
step build make gds LAYOUT_THREADS="$threads" SYNTH_THREADS=4
if [ "$failed" -ne 0 ]; then
  echo "signoff: the build failed, no check was run"
  exit 1
fi
step feed_points feed_points
step metal_eco make metal_eco LAYOUT_THREADS="$threads" SYNTH_THREADS=4
if [ "$failed" -ne 0 ]; then
  echo "signoff: the metal-only change failed, no check was run"
  exit 1
fi
step eco_paths make eco_paths LAYOUT_THREADS="$threads"

# SIGN-OFF COMMAND
step signoff sign_off

# OWN CHECKS ON THE CHANGED LAYOUT
# Its build folder holds only what the change wrote, so the stage rules stay out.
changed=(BUILD=build/fbe_eco STAGES=off VERIFY_BUILD=build/verif_eco)
eco_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("build/eco/src/design.json"))["files"]))')
step clock_tree make clock_tree_check "${changed[@]}" LAYOUT_THREADS="$threads"
step trunks make trunk_check "${changed[@]}" LAYOUT_THREADS="$threads"
step current_density make current_check "${changed[@]}" CURRENT_DIR=build/signoff/fbe_metal_eco/ir
step floorplan_and_scan make floorplan_check "${changed[@]}"
step scan_shift make scan_sim "${changed[@]}" SCAN_NETLIST=build/verif_eco/netlist/final.v
step reset make reset_sim "${changed[@]}" VERIFY_RTL="$eco_rtl" RESET_TB=build/eco/src/tests/reset/reset_tb.sv \
  RESET_NETLISTS="build/fbe_eco/synth.v build/verif_eco/netlist/final.v"
step views make views "${changed[@]}" LAYOUT_THREADS="$threads" VERIFY_RTL="$eco_rtl"

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
