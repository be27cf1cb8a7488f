#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Scan shift simulation through every chain of a stage netlist
# ----------------------------------------------------------------------------
# Usage: tests/scan_shift/run.sh [STAGE_ODB]   (default: the placed database)
set -euo pipefail
cd "$(dirname "$0")/../.."

database="${1:-build/narok_tad/results/asap7/narok_tad/base/3_place.odb}"
work="build/scan_shift"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$work"
[ -f "$database" ] || { echo "SCAN_SHIFT FAIL missing $database"; exit 1; }

SCAN_ODB="$database" SCAN_WORK="$work" openroad -no_splash -exit tests/scan_shift/netlist.tcl > "$work/netlist.log" 2>&1 \
  || { cat "$work/netlist.log"; echo "SCAN_SHIFT FAIL netlist"; exit 1; }
grep "traced" "$work/netlist.log"

# The kit ships simulation models of RVT cells only; LVT and SLVT cells have
# the same function, so the simulation netlist names their RVT twins.
sed -E 's/(_ASAP7_75t_)(SL|L) /\1R /' "$work/netlist.v" > "$work/netlist_rvt.v"

iverilog -g2012 -o "$work/sim" -s tad_scan_shift_tb \
  "$work/netlist_rvt.v" tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv \
  -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  tests/scan_shift/tad_scan_shift_tb.sv > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "SCAN_SHIFT FAIL compile"; exit 1; }

timeout 1200 vvp -n "$work/sim" +lengths="$work/lengths.hex" > "$work/sim.log" 2>&1 || true
grep -E "chain|SCAN_SHIFT" "$work/sim.log" || true
grep -q "^SCAN_SHIFT PASS" "$work/sim.log" && ! grep -q "SCAN_SHIFT FAIL" "$work/sim.log"
