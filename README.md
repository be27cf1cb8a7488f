# Narok-TAD

Narok-TAD is the traffic entropy anomaly detector of one 400GbE ingress pipe of
a scrubbing ASIC. It takes one 302-bit descriptor per cycle, hashes it to one of
64 destination groups and to one of 16 bins in each of three feature lanes
(source address, source port, length class), keeps per-group bin counts and the
entropy sum of the current window in nine SRAM macros, and returns a verdict
with one alarm bit per lane for every descriptor. It is one flat block on
ASAP7, targeted at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed narok_tad: the die L with the parser's notch in the upper right, the nine macros in dark grey, lane 0 blue, lane 1 green, lane 2 red, ingress and hash orange, register block purple](doc/figures/narok_tad_routed.png)

The picture is the detailed route R8 of the present design (flow commit
a46a53e), cells coloured by block. The die is the L itself, 174.96 x 116.64 um
in its box.

## Status

The design is **not signed off**. The RTL was reopened by a review of the
routed design (doc/design_review.rst, F1 to F4): `SEGMENTS` is now 128, the
die is the L polygon with a 3:2 box, the grid over the macros is denser, the
ECO stage fails on any router marker, and hold repair uses the HB delay cells.
The present design has been taken through detailed routing (run R8) with no
router violation, +1.95 ps of setup at SS and +5.27 ps of hold at FF on
extracted parasitics. Its ECO stage (E9) did not converge and wrote no
database, so no whole sign-off of the present design has run; the last one,
S3, is of the previous outline at `SEGMENTS` = 64 (flow commit cdfadd8). The
runs are recorded in [runs/runs.rst](runs/runs.rst), records 2.17 and 2.18.

The targets are given against the present design where it has been measured,
and against S3 otherwise.

| Target | Specification | Present design (runs P8 to R8) | S3, previous outline |
|---|---|---|---|
| core_clk setup at SS | 889 ps, slack >= 0 | +1.95 ps, R8 extracted (before ECO and recovery) | +8.63 ps |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +5.27 ps, R8 extracted | +9.07 ps, both modes |
| Standard cells | about 49,000 (estimate) | 39,276 synthesised at `SEGMENTS` = 128, the corrected planned size | 38,706 at 64 |
| Macros | nine | nine | nine |
| Outline | L, 3:2 box, notch 40% x 50% upper right | die L, box 174.96 x 116.64 um, notch 69.984 x 58.32 um | rectangle 171.18 x 115.56 um |
| Die box | <= 20,500 um2 | 20,407.3 um2 | 19,781.6 um2 |
| Utilisation, synthesised netlist | 52% | 51.66% (55.02% placed with the scan surcharge) | 51.99% |
| Signal layers | M1 to M7 | M2 to M7, no global-route overflow (G8) | same |
| Router markers | none | 0 after R8; E9 held at 572 and failed | 645 after E8 |
| Hold cells at the tree step | (review F4) | 880, HB4xp67 (C8) | 2,117 BUFx2 (C7) |
| Clock slew at TT | 60 ps (sign-off) | not measured | 50.7 ps |
| Descriptor rate | >= 0.999 of one per cycle less 4 per close | 1.000 at 128 (bench) | 1.000 |
| Latency, input to verdict register | <= 16 cycles | 14 (bench) | 14 |
| Coverage | 90% lines and branches | 98.19% lines, 95.98% branches at 128 | 99.4%, 98.0% |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 at 128 | 29 of 30, 20 of 20 |
| Static IR drop | <= 2% per rail | estimate on placement P8a: VSS 1.13%, VDD 0.86% (not sign-off) | VSS 2.43%, VDD 2.14% |
| Vt mix, signed-off database | SLVT <= 32%, RVT >= 35% | not measured (no final database) | SLVT 0.72%, RVT 96.57% |
| DRC, LVS, routing rules | clean | not run | pass |
| Scan shift, every chain | passes | 16 chains stitched (P8), not simulated on a final netlist | passes |
| Four-state reset simulation | no control output unknown | passes on the RTL at 128 | passes |
| Sign-off | SIGNOFF PASS | not run | OPEN on IR drop |

Closed: specification, interface and review documents, reference model, RTL
at `SEGMENTS` = 128 with the power-up and bridge reset runs, constraints for
both modes, the L die and its outline sizing, the floorplan and scan target
check on the new outline, the denser grid, placement, the clock tree with
delay cells for hold, global and detailed routing, the hand-off view scripts
with the L abstract and their read-back, and CI (`make ci` passed on a clean
clone of commit 3f66237 in about 24 minutes).

Open (in `signoff/pending` where sign-off names them):

- The ECO route on the routed database. E9 sent 6,944 nets to the router for
  299 changed cells and held at 572 markers. The stage now routes only the
  changed cells' nets, and takes the delay cells at the ports as their
  buffers, which removes 267 of the 277 port buffers that E9 added. Its
  rerun routed 91 nets and stopped on DRT-1231 at the same two scan flop
  pins, which no changed cell touched (record 2.18), and was cut off at the
  session's end.
- Static IR drop, measured by sign-off only on S3's grid (VSS 2.43%, VDD
  2.14%). Sign-off adds the specification's macro power to the macros'
  Liberty power, which is stricter than the specification and eases nothing;
  the new grid's estimate is under 1.2% on both rails.
- A whole `make signoff` of the present design from a clean checkout, with
  the Vt mix, clock slew, scan shift and reset checks on its final database.
- Register skew and insertion delay of the tree (S3: 83.5 ps and 432.4 ps at
  SS). C8 spreads the register arrivals over 377.9 to 471.7 ps at SS; a
  balanced trunk from the clock pin and clock gates among their registers
  have not been tried.

### RTL freeze

The RTL is frozen at `SEGMENTS` = 128 (doc/plan.rst, section 18). Synthesis
gives 39,276 standard cells of 5,405.3 um2, and the die was sized from it for
52%. At 64 segments synthesis gave 38,706 cells, so the accepted range cannot
reach the estimate of about 49,000; the measured count is the corrected
planned size, and nothing is padded or cut. An RTL change needs a reason from
a report, a review or a failing test, given in its commit message.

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
(`tests/reset_x/run.sh`, Icarus), the flow through detailed placement, the
floorplan and scan target check (`scripts/check_floorplan.tcl`), the Vt mix,
the function group of sign-off (`signoff run signoff/narok_tad.toml --only
lock,design,bench,coverage,mutants`, coverage and mutants included) and
`signoff run --early` on the placed database. On a clean clone `make ci` took
about 24 minutes at 8 threads.

The whole build and sign-off is:

    make signoff

It runs every stage to GDS and the hand-off views, then `signoff run
signoff/narok_tad.toml` and the project's own checks: the floorplan and scan
targets on the final database, insertion delay and skew (`make clock-tree`),
the Vt mix, the four-state reset simulation of the RTL and of the final
netlist, and the scan shift simulation through every chain of the final
netlist. It fails when any of them fails. `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, the figures that
sign-off's record check compares later runs with; the file is committed.

The stages are `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`
(port buffers, timing ECO, threshold recovery and fillers on the routed
database) and `finish` (fill, extraction, final report and GDS). A stage runs
again only when the content of its inputs or of an earlier stage changes, so a
new checkout reuses `build/`. `make views` writes the hand-off views to
`build/handoff/`: GDS, the LEF abstract with the L as OVERLAP rectangles, the
Liberty of each mode at SS and at FF (each written with only its corner
loaded and without the SDC's driving cell), the final netlist, SPEF, the SDC
of both modes and the Vt mix report. `make views-readback` reads them back
into fresh sessions and times each Liberty view against the flat block.
`make power-sources` writes the IR feed points
(`signoff/narok_tad.sources.toml`) from the floorplan, `make drop-map` draws
the drop maps of the last sign-off run, and `make final-picture` and `make
layout-picture` draw the final layout. Builds go to `build/narok_tad/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `tad_inc_table.sv` and `tad_log2_table.sv` are generated by `model/gen_tables.py` |
| `tb/` | Testbench; `tb/models/` holds the behavioural models of the two SRAM macros |
| `model/` | Bit-exact reference model, table and vector generators |
| `tests/` | Model tests; `tests/cases/` holds vector cases written by `model/gen_vectors.py` |
| `flow/` | Flow settings, constraints by mode and Tcl hooks by stage |
| `scripts/` | Own checks (floorplan and scan targets, clock tree, Vt mix, hold cells by cause), outline sizing, IR feed points and drop maps, view outline and read-back, stage runner, pictures |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | Run table and records |
