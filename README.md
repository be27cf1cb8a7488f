# Narok-TAD

Narok-TAD is the traffic entropy anomaly detector of one 400GbE ingress pipe of
a scrubbing ASIC. It takes one 302-bit descriptor per cycle, hashes it to one of
64 destination groups and to one of 16 bins in each of three feature lanes
(source address, source port, length class), keeps per-group bin counts and the
entropy sum of the current window in nine SRAM macros, and returns a verdict
with one alarm bit per lane for every descriptor. It is one flat block on
ASAP7, targeted at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Release 1.2, run E14: the die L with the parser's notch in the upper right, the nine macros in dark grey, lane 0 blue, lane 1 green, lane 2 red, ingress and hash orange, register block purple, clock tree brown](doc/figures/narok_tad_tree_final.png)

The picture is the final database of release 1.2 (run E14), cells coloured
by block and the clock tree's cells brown, drawn by
`scripts/placement_picture.py` from its DEF. The die is the L itself,
174.96 x 116.64 um in its box.

## Status

Release 1.2 is **signed off** and is the release to integrate. It is a new
place and route of the frozen netlist from release 1.0's placement, with the
clock tree built again for power (flow variant `tree`, `flow/tree/`,
sign-off configuration `signoff/narok_tad_tree.toml`). Its database E14
(flow commit 69351f9) read `SIGNOFF PASS` (29 passed) in run S12, with every
own check passing or open under its listed row, and its views read back
within 0.7 ps. The clock network draws 6.26 mW at the bench's workload,
against 9.55 mW in release 1.1, and the block draws 99.55 mW, 19.84 mW of it
outside the macros. The tree reaches the registers 271.6 to 328.9 ps after
the pin at SS with 57.3 ps of skew. At the release commit 7f51a5f, where
`make signoff` built and signed off release 1.2 alone, a clean clone with an
empty build folder passed it in one go in 1 h 55 min (6,908 s, run S13, 8
threads), with the same final netlist as E14, and `signoff run
signoff/narok_tad_tree.toml --release` then passed on that clone. The runs
are recorded in the [Narok-TAD Run Log](runs/runs.rst), records 2.28 to
2.31, S13 in record 2.33, and the read-back in the
[Narok-TAD View Read-back](runs/readback.rst).

Release 1.1 (commit 8e3001b, ECO run E12 on the release 1.0 database,
signed off in S9 and S10) still builds and signs off with `make
signoff-1.1`. In run S14, after the switch to release 1.2, both of its
databases read SIGNOFF PASS again with every stage up to date (record
2.32).

Release 1.3 adds an alarm hold-off, the register ALARM_HOLDOFF at offset
0x018, because in release 1.2 a group whose baseline exceeds its band, the
normal case for a written baseline, alarms on its first descriptors of every
window (record 2.34). It is an ECO on the database of E14. The RTL change is
a patch that make applies to a copy, and a script adds the new logic to the
routed database and routes only the nets that it touches (Narok-TAD
Specification, section 19). Its database E17 (edit of 85023d9, repair
stage of 207c483) read **SIGNOFF PASS** (29 passed) in run S16, built in
the working build folder. It adds 202 cells to E14 and moves and removes
none, with setup +14.01 ps at SS and hold +3.90 ps at FF. An earlier
sign-off, S15, failed on one pin of release 1.2's scan links at 320.5 ps of
slew beside new wires, and the repair stage now gives the driver of every
net above 300 ps its LVT twin. Release 1.3 is not yet released: its
clean-clone run, release bars, scan shift and view read-back are open. The macro clock
lead that release 1.2 missed is met at 36.7 to 56.6 ps (record 2.36). The
ECO's cells are marked on the layout in
[doc/figures/narok_tad_holdoff_final.png](doc/figures/narok_tad_holdoff_final.png).

The RTL is frozen at `SEGMENTS` = 128 (Narok-TAD Specification, section
18). Synthesis gives 39,276 standard cells of 5,405.3 um2, and the die was
sized from it for 52%. At 64 segments synthesis gave 38,706 cells, so the
accepted range cannot reach the estimate of about 49,000. The measured count
is the corrected planned size, and nothing is padded or cut. An RTL change
needs a reason from a report, a review or a failing test, given in its
commit message. Releases 1.1 and 1.2 change no RTL, and release 1.3 changes
it only through its patch.

Two targets of release 1.2 are open and listed in `signoff/pending` with
their best figures.

- Hold and delay cells: 816 against 600 (1,179 in release 1.1), after
  three attempts (E13 1,324, E14 816, and the descriptor port registers on
  early leaves, trials z12 and z13, which raised the count at the tree
  step). 416 are at the descriptor ports, whose minimum input delay of 0
  counts from the mean arrival, so each port register needs about one
  HB4xp67 at FF even at the mean. 293 are between registers of different
  gates.
- Macro clock lead: `u_lane0/u_state_mem/u_macro/wclk` leads its registers
  by 17.7 ps at SS, below 20 to 60 (the other 17 pins read 35.8 to
  56.5 ps). The tree step places the macro feeds on placement parasitics,
  and the routed tree moved this one. Two routed runs missed it (E13 on
  the high side). A routed ECO that feeds the pin from an earlier buffer
  was not tried in release 1.2. The ECO of release 1.3 makes that attempt,
  the third.

The following table gives the targets against release 1.0 (run S5, rebuilt
on a new machine as S8 with the same figures), release 1.1 (ECO run E12,
signed off in S9), release 1.2 (run E14, signed off in S12) and release
1.3 (run E17, signed off in S16).

| Target | Specification | Release 1.0, S5 (S8) | Release 1.1, E12 (S9) | Release 1.2, E14 (S12) | Release 1.3 |
|---|---|---|---|---|---|
| core_clk setup at SS | 889 ps, slack >= 0 | +11.14 ps (func), +7.34 ns (shift) | +11.14 ps (func), +7.34 ns (shift) | +10.10 ps (func), +7.39 ns (shift) | +14.01 ps (func), +7.38 ns (shift) |
| Setup at FF | slack >= 0 | +237.5 ps (func), +7.68 ns (shift) | +233.0 ps (func), +7.68 ns (shift) | +251 ps (func), +7.70 ns (shift) | +247 ps (func) |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +7.70 ps, both modes | +7.71 ps, both modes | +9.49 ps, both modes | +3.90 ps, both modes |
| Clock network power at the bench's workload | from release 1.2: <= 7.0 mW | 9.55 mW | 9.55 mW | 6.26 mW | 6.26 mW |
| Power outside the macros | from release 1.2: <= 20.5 mW | 23.2 mW | 23.24 mW | 19.84 mW | 19.82 mW |
| Total power at the bench's workload | from release 1.2: <= 100.0 mW | 102.9 mW, 79.7 mW in the macros | 102.95 mW, 79.7 mW in the macros | 99.55 mW, 79.71 mW in the macros | 99.53 mW, 79.71 mW in the macros |
| Hold and delay cells, every step | from release 1.2: <= 600 | 1,143 before the ECO | 1,179 | 816 (open) | 819 (open) |
| Cells added by an ECO | release 1.3: <= 400, twice the ECO's estimate, no start cell moved or removed | not an ECO | 19 added, none moved, resized or removed (S9a) | not an ECO | 202 added, none moved or removed, 21 start cells swapped to another flavour, 547 nets routed again |
| Late insertion and register skew at SS | own limits 500 and 111 ps; from release 1.2: 360 and 70 ps | 342.0 to 428.5 ps, 86.4 ps | 341.9 to 428.5 ps, 86.5 ps | 271.6 to 328.9 ps, 57.3 ps | 260.9 to 328.8 ps, 67.9 ps |
| Macro clock lead over its registers | 20 to 60 ps | 27.5 to 47.3 ps | 27.5 to 47.3 ps | 17.7 to 56.5 ps (open) | 36.7 to 56.6 ps |
| Clock slew at TT | 60 ps (sign-off) | 53.6 ps | 53.6 ps | 52.2 ps | 52.2 ps |
| Outputs driven from within 10 um of the pin (specification 14.4) | every output | 43 of 62 | 62 of 62 | 62 of 62, placed by the tree step | 62 of 62, read from the final database |
| Liberty views against the block, late clock-to-output | within 2 ps | 2.0 to 8.7 ps short on 6 to 11 outputs | within 2 ps on every figure of all four views (790 each) | within 0.7 ps on every figure of all four views (790 each) | not run on E17 |
| Standard cells | about 49,000 (estimate) | 39,276 synthesised at `SEGMENTS` = 128, the corrected planned size; 40,929 placed logic cells | 40,948 placed logic cells | 39,808 placed logic cells | 40,010 placed cells, 36,591 logic cells |
| Macros | nine | nine | nine | nine | nine |
| Outline | L, 3:2 box, notch 40% x 50% upper right | die L, box 174.96 x 116.64 um, notch 69.984 x 58.32 um | unchanged | unchanged | unchanged |
| Die box | <= 20,500 um2 | 20,407.3 um2 | unchanged | unchanged | unchanged |
| Utilisation, synthesised netlist | 52% | 51.66% of the core L | unchanged | unchanged | unchanged |
| Signal layers | M1 to M7 | M2 to M7, no global-route overflow | unchanged | M2 to M7, no global-route overflow | M2 to M7 |
| Router markers | none | 0 after the route and after the ECO route | 0 after the output driver route | 0 after the route and after the ECO route | 0 after the edit's route and after the repair's |
| Static IR drop | <= 2% per rail | VSS 1.82% (12.7 mV), VDD 1.54% (10.8 mV) | VSS 1.82% (12.7 mV), VDD 1.54% (10.8 mV) | 1.74% (12.2 mV) at most | 1.74% (12.2 mV) at most |
| Vt mix | SLVT <= 32%, RVT >= 35% | SLVT 0.74%, LVT 3.02%, RVT 96.24% | SLVT 0.74%, LVT 3.02%, RVT 96.24% | SLVT 0.61%, LVT 3.67%, RVT 95.72% | SLVT 0.66%, RVT 95.69% |
| DRC, LVS, routing rules | clean | pass | pass | pass | pass |
| Descriptor rate | >= 0.999 of one per cycle less 4 per close | 1.000 (bench) | 1.000 (bench) | 1.000 (bench) | 1.000 (bench) |
| Latency, input to verdict register | <= 16 cycles | 14 (bench) | 14 (bench) | 14 (bench) | 14 (bench) |
| Coverage | 90% lines and branches | 98.19% lines, 95.98% branches | 98.19% lines, 95.98% branches | 98.19% lines, 95.98% branches | 98.21% lines, 96.01% branches |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20; 14 of 15 on the new logic, one equivalent |
| Scan shift, every chain | passes | passes, 16 chains | passes, 16 chains | passes, 16 chains | not run on E17 |
| Four-state reset simulation | no control output unknown | passes on the RTL and the final netlist | passes on the RTL and the final netlist | passes on the RTL and the final netlist | passes on the patched RTL and the final netlist |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed in S8) | SIGNOFF PASS (29 passed, frozen included) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed, S16; S15 failed on one pin's slew) |

Closed: specification, interface and review documents (F1 to F6 fixed, F6
with two targets open), reference model, RTL at `SEGMENTS` = 128 with the
power-up and bridge reset runs, constraints for both modes, the L die and
its outline sizing, the floorplan and scan target check, the grid and its
IR drop, placement, the clock tree of release 1.2 with its power, slew,
insertion and skew targets, global and detailed routing, the ECO route at
zero markers, threshold recovery with its setup margin, sign-off of
releases 1.0, 1.1 and 1.2, the hand-off views of each and the read-back of
releases 1.1 and 1.2, the integration notes, and CI.

Open:

- Release 1.3 is signed off in the build folder (S16) but not released.
  On its database the scan shift simulation, the hold cell and clock power
  checks and the read-back of the views have not completed. A clean-clone
  `make signoff` and `signoff run --release` of release 1.3 have not been
  run, and release 1.2's `make signoff-tree` has not been run again since
  the Makefile changed (release 1.1's floorplan check was run on both of
  its databases and passed).
- Release 1.3's hold and delay cells: 819 against 600, release 1.2's 816
  and 3 from the ECO's repair (listed as `holdoff_hold_cells`).
- The four-state reset simulation sends no descriptor, so it never clocks
  the hold-off flops (review H5).
- Release 1.2's hold cells and one macro clock lead (above, and
  `signoff/pending`).
- In a clone outside the project's folder, sign-off's lock check has no
  locked copy to compare and reads N/A (S13). It passed in S12 and with
  `signoff lock` in the working folder. A first clean-clone run, of
  567d328, lost its ECO stage to the out-of-memory killer while release
  1.1 was signed off beside it (record 2.32). S13 ran alone.
- The setup margin of 10 ps in the recovery stage covers the 4 ps by which
  sign-off timed S4 tighter than the flow's own session at one input port.
  The cause of that difference was not traced. In S12 the flow and sign-off
  both read +10.1 ps.
- Hold at FF is +9.49 ps on the block alone. A top that times the block flat
  with its own wiring may read it some picoseconds worse. No flat timing of
  a top has been run.
- Release 1.0's own views still fail their read-back on the late
  clock-to-output (F5). They are kept only to rebuild that release.
- The views have no typical corner, so no plain SDC is written or checked at
  TT, where sign-off also times the block.
- The GDS is judged by sign-off's DRC and LVS only and is not read back on
  its own.
- The detailed routes of release 1.2 begin with ten times release 1.0's
  markers (12,021 in R10), mostly on M2, and converge to zero in about 35
  min. The cause was not located.
- The tree step checks that each output driver stands within 10 um of its
  pin and fixes its placement. No check reads the final database for it.
- The read-back's netlist check compares each net's drivers and each
  port's net with the database, not its loads.

## Releases

Each release is named by its commit and by the run whose database it
carries. The tags `v1.0` and `v1.1` name the same commits where they exist.

| Item | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|
| Commit | 10a3e62 | 8e3001b; later commits change only documents and run records | 7f51a5f (flow files as at 567d328, run in S12); later commits change only documents, run records and the reset simulation's folder for `make signoff-1.1`, up to those of release 1.3, which add its ECO and change the Makefile | not yet released; E17 from 85023d9 |
| Database | `6_final.odb` of run S5 (flow commit 4b6b21f), rebuilt unchanged as S8 | the release 1.0 database with the output driver ECO of run E12 (`eco/output_drivers.tcl`) | `6_final.odb` of run E14 (flow commit 69351f9), variant `tree` from release 1.0's placement | the E14 database with the alarm hold-off ECO (`eco/alarm_holdoff.tcl`, `eco/holdoff_repair.tcl`), flow variant `holdoff` |
| Verdict | SIGNOFF PASS (S5, S6, S7; S8 on a new machine), every own check passing | SIGNOFF PASS (S9) for the ECO and for the release 1.0 database it starts from, every own check passing on both | SIGNOFF PASS (S12), every own check passing but the two listed targets, which read OPEN | SIGNOFF PASS (S16) in the build folder; S15 failed on one pin's slew |
| Release bars | `signoff run signoff/narok_tad.toml --release` passed (S7) | `signoff run signoff/narok_tad_eco.toml --release` passed on a clean clone of 8e3001b (run S10, 30 passed, record 20 of 20), beside a `make signoff` that passed for both databases | `make signoff` passed in one go on a clean clone of 7f51a5f with an empty build folder in 1 h 55 min (run S13), and `signoff run signoff/narok_tad_tree.toml --release` passed on that clone (28 passed, lock N/A there) and on E14 in the build folder of S12 (29 passed) | not yet run |
| Views | `make views`, in `build/handoff/` | `make eco-views`, in `build/handoff_eco/` | `make tree-views`, in `build/handoff_tree/` | `make holdoff-views`, in `build/handoff_holdoff/` |
| View read-back | fails: late clock-to-output of 6 to 11 outputs 2.0 to 8.7 ps short (the cause of F5) | passes: LEF and netlist, four Liberty views (790 figures each, 0 beyond 2 ps), both SPEF files, four plain SDC files (1,720 budgets each against sign-off) | passes (R3): LEF and netlist with each net's drivers, four Liberty views (0.7 ps at most), both SPEF files, four plain SDC files (1,720 budgets each, 0.000 ps) | not run on E17 |

The views and their files are described in the
[Narok-TAD Flow](doc/flow.rst), section 5. Chip integration is described in
the [Narok-TAD Integration Notes](doc/integration.rst). Release 1.2's clock
insertion delays and mean arrivals, about 70 ps below release 1.1's, are in
their section 0, and the register map of release 1.3 in their section 12.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of the flow.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the four-state reset simulation of the RTL, the
flow through detailed placement with the floorplan and scan target check,
the Vt mix, the function group of sign-off with coverage and mutants, and
`signoff run --early` on the placed database. On a clean clone of commit
bc2f373 with an empty build folder and an empty HOME, `.ci/run` passed in 15
minutes at 8 threads.

The whole build and sign-off is:

    make signoff

It builds release 1.2 to GDS and its views and signs it off, then builds the
ECO of release 1.3 on that database and signs it off, one after the other,
each with the project's own checks and the read-back of its views. It fails
when either fails.

    make signoff-1.1

builds and signs off release 1.1 as before, with release 1.0's database
beside it.

The stages of release 1.3 can also be run one at a time, from `make
holdoff-source` (the patched copy) through `holdoff-synth`,
`holdoff-delta`, `holdoff-edit`, `holdoff-repair`, `holdoff-finish` and
`holdoff-views` to `make signoff-holdoff`. `make holdoff-mutants` runs 15
mutants of the hold-off logic on the patched testbench, and `make
floorplan-cases` moves one output driver of a final database away and
expects the floorplan check to fail. Every stage, target and check of the
flow is described in the [Narok-TAD Flow](doc/flow.rst).
