# Narok-TAD

Narok-TAD is the traffic entropy anomaly detector of one 400GbE ingress pipe of
a scrubbing ASIC. It takes one 302-bit descriptor per cycle, hashes it to one of
64 destination groups and to one of 16 bins in each of three feature lanes
(source address, source port, length class), keeps per-group bin counts and the
entropy sum of the current window in nine SRAM macros, and returns a verdict
with one alarm bit per lane for every descriptor. It is one flat block on
ASAP7, targeted at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Placed narok_tad: lane 0 blue, lane 1 green, lane 2 red, ingress and hash orange, registers purple](doc/figures/narok_tad_placed.png)

The picture is the placed database of run P5 (RTL of commit 82bce65): the L
outline with the parser's notch in the upper right, the three lanes in their
regions and their macros on the outer core edges.

## Status

The design is **not signed off**. It has landed through detailed placement.
The clock tree, routing, GDS and the whole sign-off run are open. The figures
below come from the runs recorded in [runs/runs.rst](runs/runs.rst) and from
the testbench and sign-off checks that CI runs. P5 is the RTL of commit 82bce65
with chains stitched by location, where setup at SS is met after placement.
P6 is the same RTL with the current flow (commit 717f1aa), whose chains are
ordered by clock gate, and it misses by 51.9 ps on the same path family. C6 is
the clock-tree stage of the current flow on P6, where setup and hold close in
the stage's report; they are confirmed only after routing and extraction.

The targets are compared with the measured results in the following table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at SS | 889 ps, slack >= 0 | +0.7 ps after detailed placement (ideal clocks, placement parasitics); -51.9 ps with the current flow | P5, P6 |
| Hold at FF (8 ps uncertainty) | slack >= 0 | -8.6 ps before the clock tree | P5 |
| Standard cells | about 49,000 (estimate) | 38,706 synthesised, 37,588 placed logic cells before the clock tree | P5 |
| Macros | nine | nine placed, 2,387.6 um2 | P5 |
| Utilisation over the L | 52% | 51.99% at the first synthesis, 54.96% placed (scan flops add 514 um2) | P5 |
| Outline | L, 3:2 box, notch 40% x 50% upper right | core 166.86 x 111.24 um, notch 66.74 x 55.62 um | P5 |
| Signal layers | M1 to M7 | trial global route of P4: no overflow, M7 at 0.36%, setup -57.0 ps with its parasitics | P4 |
| Loops (count, N, S) | one cycle each | worst slack 400.2, 247.5 and 656.5 ps | P5 |
| After the clock tree | setup and hold >= 0 | setup +0.77 ps at SS, no hold violation at FF (stage report), 40,926 cells with 1,347 hold buffers; register skew 81 ps on the earlier RTL (C5) | C6 |
| Descriptor rate | >= 0.999 of one per cycle less 4 per close | 1.000 (10,300 accepted in 10,560 cycles, 65 closes) | bench workload |
| Latency, input to verdict register | <= 16 cycles | 14 | bench workload |
| Coverage | 90% lines and branches | 99.4% lines, 98.0% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | signoff mutants |
| Static IR drop | <= 2% per rail | not run | |
| Vt mix, signed-off database | SLVT <= 32%, RVT >= 35% | clock-tree stage only: SLVT 0.54%, RVT 80.93% | scripts/vt_mix.tcl on C6 |
| DRC, LVS, antennas | clean | not run | |
| Sign-off | SIGNOFF PASS | not run as a whole; function group and `--early` pass | |

Closed: specification, interface and review documents, reference model, full
RTL at `SEGMENTS` = 64, testbench with seven runs, constraints for both modes,
floorplan, power grid, scan insertion (16 chains), placement, the scan shift
simulation on the placed netlist, and CI.

Open (each listed in `signoff/pending`): timing after routing (the clock tree
with the macro clock pins joined after it is built by the flow), routing, GDS, hand-off views,
the whole sign-off run, the scan shift simulation, the four-state reset
simulation of the final netlist (it passes on the RTL in CI), skew and
insertion delay, and the Vt mix on a signed-off database.

One mutant survives: inverting one bit of lane 1's bin relabels that lane's
bins consistently, and since entropy does not depend on bin labels no port can
show it.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of the flow.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the four-state reset simulation of the RTL
(`tests/reset_x/run.sh`, Icarus), the flow through detailed placement, the floorplan and
scan target check (`scripts/check_floorplan.tcl`), the Vt mix, the function
group of sign-off (`signoff run signoff/narok_tad.toml --only
lock,design,bench,coverage,mutants`) and `signoff run --early` on the placed
database. Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`,
`final`, `picture`, `vt-mix`, `loop-slack`, `reset-x`, `scan-shift`. Builds go to `build/narok_tad/`.
On a clean clone `make ci` took about 22 minutes at 8 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `tad_inc_table.sv` and `tad_log2_table.sv` are generated by `model/gen_tables.py` |
| `tb/` | Testbench; `tb/models/` holds the behavioural models of the two SRAM macros |
| `model/` | Bit-exact reference model, table and vector generators |
| `tests/` | Model tests; `tests/cases/` holds vector cases written by `model/gen_vectors.py` |
| `flow/` | Flow settings, constraints by mode and Tcl hooks by stage |
| `scripts/` | Own checks: floorplan and scan targets, outline sizing, Vt mix, layout picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | Run table and records |
