# Narok-TAD

Narok-TAD is the traffic entropy anomaly detector of one 400GbE ingress pipe of
a scrubbing ASIC. It takes one 302-bit descriptor per cycle, hashes it to one of
64 destination groups and to one of 16 bins in each of three feature lanes
(source address, source port, length class), keeps per-group bin counts and the
entropy sum of the current window in nine SRAM macros, and returns a verdict
with one alarm bit per lane for every descriptor. It is one flat block on
ASAP7, targeted at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed narok_tad: the die L with the parser's notch in the upper right, the nine macros in dark grey, lane 0 blue, lane 1 green, lane 2 red, ingress and hash orange, register block purple, clock tree brown](doc/figures/narok_tad_routed.png)

The picture is the final database of release 1.1 (ECO run E12 on the
database of release 1.0), cells coloured by block. The die is the L itself,
174.96 x 116.64 um in its box.

## Status

Release 1.1 is **signed off**. It is release 1.0 with a driver at each
output pin, made as an ECO on the release 1.0 database so that the Liberty
views time the outputs as the block does (doc/design_review.rst, F5).
`make signoff` rebuilds the release 1.0 database from the committed files,
applies the ECO to it, and signs off both. In runs S8 and S9 both read
`SIGNOFF PASS` with every own check passing, and the views of the ECO read
back within 2 ps. Run S10 repeated all of it on a clean clone of the release
commit 8e3001b, with the stages taken up to date from a copy of the build
folder. The runs are recorded in [runs/runs.rst](runs/runs.rst),
records 2.23 to 2.27, and the read-back in
[runs/readback.rst](runs/readback.rst).

Release 1.2, a new place and route of the frozen netlist with a clock tree
rebuilt for power, is **routed but not signed off**. Its flow variant
`tree` (`flow/tree/`, `make tree-finish`, `make signoff-tree`, sign-off
configuration `signoff/narok_tad_tree.toml` with its power goals) starts
from release 1.0's placement. Its first routed database (run E13, from
commit c79a60c) met every power target: clock network 5.55 mW against 9.55
in release 1.1, 19.19 mW outside the macros, 98.90 mW in all. Sign-off (run
S11) failed on clock slew, 75.8 ps at TT against 60 on 706 clock pins
behind the new BUFx4f leaves, and on the missing record row; its other 27
checks passed, setup +10.1 ps at SS and hold +10.0 ps at FF among them. The
tree targets were missed: insertion 460.9 ps (360), skew 115.6 ps (70),
1,324 hold cells (600), and one macro lead of 64.5 ps. Each miss is listed
in `signoff/pending` with its cause; [runs/runs.rst](runs/runs.rst),
records 2.28 and 2.29, gives the breakdown, the trials and the figures.
Release 1.1 stays the release to integrate.

![Release 1.2 candidate E13: cells coloured by block as above, clock tree cells brown](doc/figures/narok_tad_tree_final.png)

The second picture is E13's final database, drawn by
`scripts/placement_picture.py` from its DEF.

The following table gives the targets against release 1.0 (run S5, rebuilt
on a new machine as S8 with the same figures) and release 1.1 (ECO run E12,
signed off in S9).

| Target | Specification | Release 1.0, S5 (S8) | Release 1.1, E12 (S9) |
|---|---|---|---|
| core_clk setup at SS | 889 ps, slack >= 0 | +11.14 ps (func), +7.34 ns (shift) | +11.14 ps (func), +7.34 ns (shift) |
| Setup at FF | slack >= 0 | +237.5 ps (func), +7.68 ns (shift) | +233.0 ps (func), +7.68 ns (shift) |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +7.70 ps, both modes | +7.71 ps, both modes |
| Outputs driven from within 10 um of the pin (specification 14.4) | every output | 43 of 62 | 62 of 62 |
| Liberty views against the block, late clock-to-output | within 2 ps | 2.0 to 8.7 ps short on 6 to 11 outputs | within 2 ps on every figure of all four views (790 each) |
| ECO changes (frozen start: the release 1.0 database) | one driver per far output, nothing else | - | 19 cells added, 0 moved, resized or removed, 38 nets rerouted |
| Standard cells | about 49,000 (estimate) | 39,276 synthesised at `SEGMENTS` = 128, the corrected planned size; 40,929 placed logic cells | 40,948 placed logic cells |
| Macros | nine | nine | nine |
| Outline | L, 3:2 box, notch 40% x 50% upper right | die L, box 174.96 x 116.64 um, notch 69.984 x 58.32 um | unchanged |
| Die box | <= 20,500 um2 | 20,407.3 um2 | unchanged |
| Utilisation, synthesised netlist | 52% | 51.66% of the core L | unchanged |
| Signal layers | M1 to M7 | M2 to M7, no global-route overflow | unchanged |
| Router markers | none | 0 after the route and after the ECO route | 0 after the output driver route |
| Clock slew at TT | 60 ps (sign-off) | 53.6 ps | 53.6 ps |
| Register skew and insertion at SS | own limits 111 ps and 500 ps | 86.4 ps, 342.0 to 428.5 ps | 86.5 ps, 341.9 to 428.5 ps |
| Static IR drop | <= 2% per rail | VSS 1.82% (12.7 mV), VDD 1.54% (10.8 mV) | VSS 1.82% (12.7 mV), VDD 1.54% (10.8 mV) |
| Vt mix | SLVT <= 32%, RVT >= 35% | SLVT 0.74%, LVT 3.02%, RVT 96.24% | SLVT 0.74%, LVT 3.02%, RVT 96.24% |
| DRC, LVS, routing rules | clean | pass | pass |
| Descriptor rate | >= 0.999 of one per cycle less 4 per close | 1.000 (bench) | 1.000 (bench) |
| Latency, input to verdict register | <= 16 cycles | 14 (bench) | 14 (bench) |
| Coverage | 90% lines and branches | 98.19% lines, 95.98% branches | 98.19% lines, 95.98% branches |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Scan shift, every chain | passes | passes, 16 chains | passes, 16 chains |
| Four-state reset simulation | no control output unknown | passes on the RTL and the final netlist | passes on the RTL and the final netlist |
| Power at the bench's workload | (reported) | 102.9 mW, 79.7 mW of it in the macros, 1.17 mW leakage at TT | 102.9 mW, 79.7 mW in the macros, 1.17 mW leakage at TT |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed in S8) | SIGNOFF PASS (29 passed, frozen included) |

Closed: specification, interface and review documents (F1 to F5 fixed),
reference model, RTL at `SEGMENTS` = 128 with the power-up and bridge reset
runs, constraints for both modes, the L die and its outline sizing, the
floorplan and scan target check, the grid and its IR drop, placement, the
clock tree with delay cells for hold, global and detailed routing, the ECO
route at zero markers, threshold recovery with its setup margin, sign-off
of release 1.0 and of the output driver ECO, the hand-off views of both and
their read-back, the integration notes, and CI.

Open and not attempted:

- Register skew and insertion delay pass the project's own limits, but the
  tree was not rebuilt as the review of F4 proposed (a balanced trunk from the
  clock pin, clock gates among their registers, port registers near the mean
  arrival). The long-leaf copies stay 12 to 36 ps late at SS.
- The setup margin of 10 ps in the recovery stage covers the 4 ps by which
  sign-off timed S4 tighter than the flow's own session at one input port.
  The cause of that difference was not traced.
- Hold at FF is +7.71 ps on the block alone. A top that times the block flat
  with its own wiring may read it some picoseconds worse; no flat timing of a
  top has been run.
- Release 1.0's own views still fail their read-back on the late
  clock-to-output (F5); they are kept only to rebuild that release. Release
  1.1 is the one to integrate.
- The views have no typical corner, so no plain SDC is written or checked at
  TT, where sign-off also times the block.
- The GDS is judged by sign-off's DRC and LVS only and is not read back on
  its own.
- Release 1.2 is not signed off (above). `make signoff` still builds and
  signs off release 1.1 with its release 1.0 database; it is to build
  release 1.2 once that passes. Release 1.2's views were not written, and
  no clean-clone run of it has been made. The next run sizes the leaf
  drivers from the slew before the pads (trial z3: skew 109.9 ps on
  placement parasitics, 907 hold cells at the tree step). Copying each clock
  gate per register group (trial x4) raised clock power by half with the
  builder's roots and was dropped. Late insertion has not been attacked.
- E13's detailed route began with ten times release 1.0's markers, mostly on
  M2, and converged to zero; the cause was not located.
- The read-back's netlist check now compares each net's drivers and each
  port's net with the database, and fails on a netlist built like S9a's
  (19 port nets with two drivers; the bad input is generated from the good
  netlist by `tests/cases/readback_double_driver.tcl`). It does not compare
  loads. The SDC bad-input cases now take the reference register of the
  release under test from its sign-off run. The read-back record
  (runs/readback.rst) does not describe these checks yet, and the whole
  read-back was not run again after the change.
- No `make signoff` has run from an empty build folder in one go since the
  ECO was added; release 1.0 (S8) and the ECO on it (E12) each ran from
  empty on this machine.

## Releases

Each release is named by its commit and by the run whose database it
carries. The tags `v1.0` and `v1.1` name the same commits where they exist.

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| Commit | 10a3e62 | 8e3001b; later commits change only documents and run records |
| Database | `6_final.odb` of run S5 (flow commit 4b6b21f), rebuilt unchanged as S8 | the release 1.0 database with the output driver ECO of run E12 (`eco/output_drivers.tcl`) |
| Verdict | SIGNOFF PASS (S5, S6, S7; S8 on a new machine), every own check passing | SIGNOFF PASS (S9) for the ECO and for the release 1.0 database it starts from, every own check passing on both |
| Release bars | `signoff run signoff/narok_tad.toml --release` passed (S7) | `signoff run signoff/narok_tad_eco.toml --release` passed on a clean clone of 8e3001b (run S10, 30 passed, record 20 of 20), beside a `make signoff` that passed for both databases |
| Views | `make views`, in `build/handoff/` | `make eco-views`, in `build/handoff_eco/` |
| View read-back | fails: late clock-to-output of 6 to 11 outputs 2.0 to 8.7 ps short (the cause of F5) | passes: LEF and netlist, four Liberty views (790 figures each, 0 beyond 2 ps), both SPEF files, four plain SDC files (1,720 budgets each against sign-off) |

The views of each release are `6_final.gds`, `narok_tad.lef` (the L as
OVERLAP), `6_final.v`, the Liberty of each mode at SS and FF
(`narok_tad_slow.lib`, `narok_tad_fast.lib`, `narok_tad_shift_slow.lib`,
`narok_tad_shift_fast.lib`), `narok_tad_slow.spef` and
`narok_tad_fast.spef`, the mode SDCs `narok_tad.sdc` and
`narok_tad_shift.sdc`, one plain SDC for each mode and corner with the
budgets' reference pins written out (`narok_tad_MODE_CORNER_resolved.sdc`),
and `vt_mix.rpt`. Chip integration is described in
[doc/integration.rst](doc/integration.rst).

### RTL freeze

The RTL is frozen at `SEGMENTS` = 128 (doc/plan.rst, section 18). Synthesis
gives 39,276 standard cells of 5,405.3 um2, and the die was sized from it for
52%. At 64 segments synthesis gave 38,706 cells, so the accepted range cannot
reach the estimate of about 49,000; the measured count is the corrected
planned size, and nothing is padded or cut. An RTL change needs a reason from
a report, a review or a failing test, given in its commit message. The ECO of
release 1.1 changes no RTL.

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
`signoff run --early` on the placed database. On a clean clone of commit bc2f373 with an
empty build folder and an empty HOME, `.ci/run` passed in 15 minutes at 8
threads.

The whole build and sign-off is:

    make signoff

It runs every stage of release 1.0 to GDS and its views, applies the output
driver ECO to that database and writes the ECO's views, then judges both
databases side by side: `signoff run signoff/narok_tad.toml` and
`signoff run signoff/narok_tad_eco.toml`, each with the project's own
checks (the floorplan and scan targets on the final database, insertion
delay and skew with `make clock-tree`, the Vt mix, the four-state reset
simulation of the RTL and of the final netlist, and the scan shift
simulation through every chain), and for the ECO the read-back of its views
(`make eco-views-readback`). It fails when any of them fails. `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, the figures that
sign-off's record check compares later runs with; the file is committed.

The stages of release 1.0 are `synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `eco` (port buffers and timing ECO on the routed database),
`recover` (threshold recovery, the setup margin and fillers, by flavour swaps
that keep every wire) and `finish` (fill, extraction, final report and GDS).
The ECO of release 1.1 adds `eco-drivers` (`eco/output_drivers.tcl` and
`eco/timing.tcl` on the release 1.0 final database), `eco-finish` and
`eco-views`, in the flow variant `output_drivers`. A stage runs again only
when the content of its inputs or of an earlier stage changes, so a new
checkout reuses `build/`. `make views` and `make eco-views` write the
hand-off views to `build/handoff/` and `build/handoff_eco/`: GDS, the LEF
abstract with the L as OVERLAP rectangles, the Liberty of each mode at SS
and at FF (each written with only its corner loaded and without the SDC's
driving cell), the final netlist, SPEF, the SDC of both modes, a plain copy
of each mode's SDC for each corner with the port budgets' reference pins
written out, and the Vt mix report. `make views-readback` (release 1.0) and
`make eco-views-readback` read them back into fresh sessions, time each
Liberty view against the flat block, read each SPEF onto the netlist and
hold each plain SDC to sign-off's reference registers and budgets, and
`make readback-cases` shows each of those checks failing on a bad input.
`make clock-power` breaks the clock network power of a sign-off run down
by part from the inputs of sign-off's own power check, and `make
hold-buffers` counts the hold and delay cells of a database by cause; both
run in every `signoff-database` pass, and `make clock-cases` shows them and
the clock tree check failing on bad inputs and tightened limits. `make
signoff-tree` signs off release 1.2 with its own limits (insertion 360 ps,
skew 70 ps, 600 hold cells). `make power-sources` writes the IR feed points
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
| `scripts/` | Own checks (floorplan and scan targets, clock tree, Vt mix, hold cells by cause), outline sizing, IR feed points and drop maps, view outline and read-back, output arc trace, stage runner, pictures |
| `eco/` | The output driver ECO of release 1.1 and its timing session |
| `signoff/` | Sign-off configurations of release 1.0 and of the ECO, their shared settings, locked limits and open items |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | Run table and records |
