#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Four-state reset simulation in Icarus Verilog
# ----------------------------------------------------------------------------
# Usage: tests/reset_x/run.sh [RTL_DIR]   (default rtl)
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir="${1:-rtl}"
work="build/reset_x"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$work"

for needed in "$rtl_dir/tad_pkg.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"; do
  [ -f "$needed" ] || { echo "RESET_X FAIL missing $needed"; exit 1; }
done

# The clock gate cell and its latch primitive come from the platform's models
sources=("$rtl_dir/tad_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/tad_pkg.sv" ] || sources+=("$file")
done

iverilog -g2012 -o "$work/sim" -s tad_reset_x_tb \
  "${sources[@]}" tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv \
  -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  tests/reset_x/tad_reset_x_tb.sv > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "RESET_X FAIL compile"; exit 1; }

timeout 300 vvp -n "$work/sim" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log" | grep -E "RESET_X" || true
grep -q "^RESET_X PASS" "$work/sim.log" && ! grep -q "RESET_X FAIL" "$work/sim.log"
