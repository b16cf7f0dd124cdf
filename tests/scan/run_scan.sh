#!/bin/bash
# Usage: run_scan.sh NETLIST SCAN_CHAINS OUT_DIR
set -euo pipefail

netlist=$1
chains=$2
out=$3
threads=${SCAN_THREADS:-4}
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$out"

# LISTED LENGTHS
# The header line of each chain gives its length, and the flop lines under it must agree. Every scan input of the
# netlist must have its chain.
msb=$(grep -m 1 -oE 'input +\[[0-9]+:0\] +scan_in *;' "$netlist" | grep -oE '[0-9]+' | head -1 || true)
if [ -z "$msb" ]; then
  echo "run_scan: no scan_in bus in $netlist"
  exit 1
fi
ports=$((msb + 1))
awk -v out="$out/lengths.hex" -v ports="$ports" '
  /^#/ { next }
  $1 == "chain" {
    if (chain != "" && count != length_of[chain]) bad = bad " " chain
    if ($2 !~ /^[0-9]+$/ || $2 >= ports || ($2 in length_of)) { print "run_scan: chain " $2 " is out of range or listed twice" > "/dev/stderr"; failed = 1 }
    chain = $2; length_of[chain] = $4; count = 0
    printf "@%x %x\n", $2, $4 > out
    chains++
    next
  }
  NF == 1 { count++; next }
  { print "run_scan: unread line " NR ": " $0 > "/dev/stderr"; failed = 1 }
  END {
    if (chain != "" && count != length_of[chain]) bad = bad " " chain
    if (bad != "") { print "run_scan: flop count differs from the header in chain" bad > "/dev/stderr"; failed = 1 }
    if (chains != ports) { print "run_scan: " chains " chains listed for " ports " scan inputs" > "/dev/stderr"; failed = 1 }
    exit failed
  }' "$chains"

# CELL MODELS
# Cells come from Liberty functions. The clock gate has none there and takes its own model. The SRAMs stay empty
# boxes, because no chain passes through them and shift mode never loads their outputs.
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=""
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
  sram_libs="$sram_libs read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib;"
done
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; $sram_libs write_verilog -noattr $out/cells.v; write_verilog -noattr -blackboxes $out/macros.v"

# BUILD AND RUN
# Flops start from random values, as after power-up.
rm -rf "$out/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --top-module scan_tb -GCHAINS="$ports" \
  -j "$threads" -Mdir "$out/obj" -CFLAGS -O1 \
  "$root/tests/scan/scan_tb.sv" "$root/tests/scan/sg13g2_slgcp_1.v" "$out/cells.v" "$out/macros.v" "$netlist" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "run_scan: the build failed, see $out/build.log"; exit 1; }

"$out/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+1 +lengths="$out/lengths.hex" 2>&1 | tee "$out/scan.log"
grep -q '^SCAN PASS' "$out/scan.log" && ! grep -q '^SCAN FAIL' "$out/scan.log"
