# Narok-TAD

Narok-TAD is the traffic entropy anomaly detector of one 400GbE ingress pipe of
a scrubbing ASIC. It takes one 302-bit descriptor per cycle, hashes it to one of
64 destination groups and to one of 16 bins in each of three feature lanes
(source address, source port, length class), keeps per-group bin counts and the
entropy sum of the current window in nine SRAM macros, and returns a verdict
with one alarm bit per lane for every descriptor. It is one flat block on
ASAP7, targeted at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed narok_tad: the die L with the parser's notch in the upper right, the nine macros in dark grey, lane 0 blue, lane 1 green, lane 2 red, ingress and hash orange, register block purple, clock tree brown](doc/figures/narok_tad_routed.png)

The picture is the final database of run S5 (flow commit 4b6b21f), cells
coloured by block. The die is the L itself, 174.96 x 116.64 um in its box.

## Status

The design is **signed off**: `make signoff SIGNOFF_FLAGS=--record` from a
clean clone (run S5) read `SIGNOFF PASS narok_tad: 28 passed`, and every
own check passed on the same database. The clean clone's build folder began
empty. Its stages through detailed routing ran at commit 648a71e, and the
ECO, recovery, finish, views, sign-off and own checks at commit 4b6b21f,
whose inputs to the earlier stages are the same (each stage is keyed by the
content of its inputs). Release 1.0 is cut from that database (section
"Release 1.0"). The runs are recorded in [runs/runs.rst](runs/runs.rst),
records 2.19 to 2.22.

The following table gives the targets against run S5, and against S3, the
last sign-off of the previous outline at `SEGMENTS` = 64 (flow commit
cdfadd8).

| Target | Specification | S5, release database | S3, previous outline |
|---|---|---|---|
| core_clk setup at SS | 889 ps, slack >= 0 | +11.14 ps (func), +7.34 ns (shift) | +8.63 ps |
| Setup at FF | slack >= 0 | +237.5 ps (func), +7.68 ns (shift) | met |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +7.70 ps, both modes | +9.07 ps, both modes |
| Standard cells | about 49,000 (estimate) | 39,276 synthesised at `SEGMENTS` = 128, the corrected planned size; 40,929 placed logic cells | 38,706 at 64 |
| Macros | nine | nine | nine |
| Outline | L, 3:2 box, notch 40% x 50% upper right | die L, box 174.96 x 116.64 um, notch 69.984 x 58.32 um | rectangle 171.18 x 115.56 um |
| Die box | <= 20,500 um2 | 20,407.3 um2 | 19,781.6 um2 |
| Utilisation, synthesised netlist | 52% | 51.66% of the core L | 51.99% |
| Signal layers | M1 to M7 | M2 to M7, no global-route overflow | same |
| Router markers | none | 0 after the route and 0 after the ECO route | 645 after the ECO |
| Hold cells at the tree step | (review F4) | 880 HB4xp67 | 2,117 BUFx2 |
| Clock slew at TT | 60 ps (sign-off) | 53.6 ps | 50.7 ps |
| Register skew and insertion at SS | own limits 111 ps and 500 ps | 86.4 ps, 342.0 to 428.5 ps | 83.5 ps, 432.4 ps |
| Static IR drop | <= 2% per rail | VSS 1.82% (12.7 mV), VDD 1.54% (10.8 mV) | VSS 2.43%, VDD 2.14% |
| Vt mix | SLVT <= 32%, RVT >= 35% | SLVT 0.74%, LVT 3.02%, RVT 96.24% | SLVT 0.72%, RVT 96.57% |
| DRC, LVS, routing rules | clean | pass | pass |
| Descriptor rate | >= 0.999 of one per cycle less 4 per close | 1.000 (bench) | 1.000 |
| Latency, input to verdict register | <= 16 cycles | 14 (bench) | 14 |
| Coverage | 90% lines and branches | 98.19% lines, 95.98% branches | 99.4%, 98.0% |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Scan shift, every chain | passes | passes, 16 chains | passes |
| Four-state reset simulation | no control output unknown | passes on the RTL and the final netlist | passes |
| Power at the bench's workload | (reported) | 102.9 mW, 79.7 mW of it in the macros, 1.17 mW leakage at TT | not compared |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | OPEN on IR drop |

The static drop maps of S3 (before the grid was redesigned) and of S5 are
[doc/figures/ir_vss_s3.png](doc/figures/ir_vss_s3.png) and
[doc/figures/ir_vss_s5.png](doc/figures/ir_vss_s5.png) for VSS, with the
VDD maps beside them, on one colour scale (full red at 14 mV, 2% of 0.7 V).

Closed: specification, interface and review documents (F1 to F4 fixed),
reference model, RTL at `SEGMENTS` = 128 with the power-up and bridge reset
runs, constraints for both modes, the L die and its outline sizing, the
floorplan and scan target check, the grid and its IR drop, placement, the
clock tree with delay cells for hold, global and detailed routing, the ECO
route at zero markers, threshold recovery with its setup margin, sign-off,
the hand-off views, the integration notes, and CI
(`make ci` passed on a clean clone of commit 872b72b in about 21 minutes).

Open and not attempted:

- Register skew and insertion delay pass the project's own limits, but the
  tree was not rebuilt as the review of F4 proposed (a balanced trunk from the
  clock pin, clock gates among their registers, port registers near the mean
  arrival). The long-leaf copies stay 12 to 36 ps late at SS.
- The setup margin of 10 ps in the recovery stage covers the 4 ps by which
  sign-off timed S4 tighter than the flow's own session at one input port.
  The cause of that difference was not traced.
- Hold at FF is +7.70 ps on the block alone. A top that times the block flat
  with its own wiring may read it some picoseconds worse; no flat timing of a
  top has been run.
- The views' read-back (`make views-readback`, runs/readback.rst) fails: the
  LEF and the netlist agree with the database, and setup and hold arcs of
  every Liberty view agree within 0.002 ps, but each view gives the late
  clock-to-output of 6 to 11 outputs 2.0 to 8.7 ps shorter than the block
  (worst `verdict_alarm[1]`, -6.1 ps at SS and -8.7 ps at FF), on outputs
  driven across 50 to 111 um of wire. A top should add that margin at those
  outputs (doc/integration.rst, section 11). The cause was not traced.
- The read-back compares no figure for `scan_in[0:10]` and `scan_out[0:9]` in
  mode `shift` on either side, and does not report it; sign-off times them.
- The plain `*_resolved.sdc` copies take another `core_clk` reference register
  than sign-off does, so their budgets start 0.1 to 1.1 ps earlier in mode
  `func` and 3.1 to 4.9 ps later in mode `shift`; the committed SDCs with the
  sign-off's SDC library are the reference.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, cut from the database of run S5.

| Item | Release 1.0 |
|---|---|
| Database | `6_final.odb` of run S5, `make signoff SIGNOFF_FLAGS=--record` from a clean clone, flow commit 4b6b21f |
| Verdict | SIGNOFF PASS (28 passed; frozen, antenna, rebuilt, levels and faults not applicable; record written by the run), every own check passing |
| Release commit | differs from 4b6b21f only in documents, run records, pictures and `runs/signoff.csv`, the figures that S5 recorded, so every stage of a clean clone keys as in S5 |
| Release bars | `signoff run signoff/narok_tad.toml --release` passed on a clean clone of the release commit (run S7, `SIGNOFF PASS`, record 20 of 20), beside a `make signoff` with every own check passing; S6 did the same on commit d43e5fd |
| Views | `make views` writes them from that database to `build/handoff/`: `6_final.gds`, `narok_tad.lef` (the L as OVERLAP), `6_final.v`, `narok_tad_slow.lib`, `narok_tad_fast.lib`, `narok_tad_shift_slow.lib`, `narok_tad_shift_fast.lib`, `narok_tad_slow.spef`, `narok_tad_fast.spef`, `narok_tad.sdc`, `narok_tad_shift.sdc`, `narok_tad_func_resolved.sdc`, `narok_tad_shift_resolved.sdc` and `vt_mix.rpt` |
| Integration | [doc/integration.rst](doc/integration.rst), with the read-back of the views in [runs/readback.rst](runs/readback.rst) |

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
(port buffers and timing ECO on the routed database), `recover` (threshold
recovery, the setup margin and fillers, by flavour swaps that keep every
wire) and `finish` (fill, extraction, final report and GDS). A stage runs
again only when the content of its inputs or of an earlier stage changes, so
a new checkout reuses `build/`. `make views` writes the hand-off views to
`build/handoff/`: GDS, the LEF abstract with the L as OVERLAP rectangles, the
Liberty of each mode at SS and at FF (each written with only its corner
loaded and without the SDC's driving cell), the final netlist, SPEF, the SDC
of both modes, a plain copy of each mode's SDC with the port budgets'
reference pins written out (`*_resolved.sdc`), and the Vt mix report. `make views-readback` reads them back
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
