#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Four-state reset simulation in Icarus Verilog
# ----------------------------------------------------------------------------
# Usage: tests/reset_x/run.sh [RTL_DIR | NETLIST.v]   (default rtl)
set -euo pipefail
cd "$(dirname "$0")/../.."

design="${1:-rtl}"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
libraries=(SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020)
for library in "${libraries[@]}"; do
  [ -f "$cells/asap7sc7p5t_$library.v" ] || { echo "RESET_X FAIL missing $cells/asap7sc7p5t_$library.v"; exit 1; }
done

if [ "${design##*.}" = "v" ]; then
  # Gate-level netlist. The kit models RVT cells only, and the LVT and SLVT
  # cells have the same function, so their RVT twins stand in. Each netlist
  # gets a folder named after its own folder (the flow variant), because
  # make signoff-1.1 simulates two netlists at once.
  work="build/reset_x/netlist/$(basename "$(dirname "$design")")"
  mkdir -p "$work"
  [ -f "$design" ] || { echo "RESET_X FAIL missing $design"; exit 1; }
  sed -E 's/(_ASAP7_75t_)(SL|L) /\1R /' "$design" > "$work/netlist_rvt.v"
  sources=("$work/netlist_rvt.v")
else
  work="build/reset_x/rtl"
  mkdir -p "$work"
  [ -f "$design/tad_pkg.sv" ] || { echo "RESET_X FAIL missing $design/tad_pkg.sv"; exit 1; }
  sources=("$design/tad_pkg.sv")
  for file in "$design"/*.sv; do
    [ "$file" = "$design/tad_pkg.sv" ] || sources+=("$file")
  done
fi

# The clock gate cell and the netlist's cells come from the platform's models
cell_models=()
for library in "${libraries[@]}"; do
  cell_models+=(-l "$cells/asap7sc7p5t_$library.v")
done

iverilog -g2012 -o "$work/sim" -s tad_reset_x_tb \
  "${sources[@]}" tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv \
  "${cell_models[@]}" tests/reset_x/tad_reset_x_tb.sv > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "RESET_X FAIL compile"; exit 1; }

timeout 900 vvp -n "$work/sim" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log" | grep -E "RESET_X" || true
grep -q "^RESET_X PASS" "$work/sim.log" && ! grep -q "RESET_X FAIL" "$work/sim.log"
