# Narok-TAD

Narok-TAD is the traffic entropy anomaly detector of one 400GbE ingress pipe of
a scrubbing ASIC. It takes one 302-bit descriptor per cycle, hashes it to one of
64 destination groups and to one of 16 bins in each of three feature lanes
(source address, source port, length class), keeps per-group bin counts and the
entropy sum of the current window in nine SRAM macros, and returns a verdict
with one alarm bit per lane for every descriptor. It is one flat block on
ASAP7, targeted at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Release 1.4, run E18: the die L with the parser's notch in the upper right, the nine macros in dark grey, lane 0 blue, lane 1 green, lane 2 red, ingress and hash orange, register block purple, clock tree brown, and the 38 cells of the reset entry ECO in yellow at the APB pins on the left edge and at desc_ready in the notch's corner](doc/figures/narok_tad_entry_final.png)

The picture is the final database of release 1.4 (run E18), cells coloured
by block, the clock tree's cells brown and the cells that its ECO added to
release 1.3 yellow, drawn by `make entry-picture`. The die is the L itself,
174.96 x 116.64 um in its box.

## Status

Release 1.4 is the release to integrate. It holds `desc_ready` low in
every cycle in which the core's synchronised reset is asserted, and
`apb_pready`, `apb_pslverr` and `apb_prdata` low in every cycle in which the
APB side's is asserted, so no descriptor is transferred and no access is
answered while a domain is in reset (Narok-TAD Specification, section 20).
Both modes now also derate the register files' setup and hold checks by
10%, so every macro input is signed off against 55 ps. It is an ECO on the
database of release 1.3 (run E17), made by `eco/reset_entry.tcl` and
`eco/entry_repair.tcl`, with its RTL and test change as
`eco/reset_entry.patch` on top of release 1.3's patch. Its database E18
(flow commit e7cfee8) read SIGNOFF PASS in run S21, with every own check
passing or open under its listed row, and its views read back (R5). It adds
38 cells to E17, resizes three to another flavour and moves and removes
none. Setup at SS is +11.02 ps, on the S loop into `u_lane0/u_state_mem`,
which ends at a macro pin and is therefore an estimate, and hold at FF
+3.90 ps. `signoff run signoff/narok_tad_entry.toml --release` passed in
the same build folder (S22, 30 passed), but release 1.4 has not yet been
built and signed off from a clean clone.

Release 1.3, the alarm hold-off register ALARM_HOLDOFF at 0x018 (section
19), is released at commit f1b9774. On a clean clone of that commit with an
empty build folder, `make signoff` built release 1.2, signed it off, built
the ECO of release 1.3 and signed it off with every own check passing or
open under its row, in 3 h 21 min (12,089 s, run S18) at 8 threads, beside
the work on release 1.4 on the same machine, and `signoff run
signoff/narok_tad_holdoff.toml --release` then passed on that clone (29
passed, record 21 of 21, lock N/A on a clone). Its database was the same as
E17 (setup +14.01 ps, hold +3.90 ps, 99.525 mW). Release 1.2 (commit
7f51a5f) and release 1.1 (commit 8e3001b) still build and sign off with
`make signoff-tree` and `make signoff-1.1`, and S18 signed off release 1.2
again unchanged.

The RTL is frozen at `SEGMENTS` = 128 (Narok-TAD Specification, section
18). Synthesis gives 39,276 standard cells of 5,405.3 um2, and the die was
sized from it for 52%. At 64 segments synthesis gave 38,706 cells, so the
accepted range cannot reach the estimate of about 49,000. The measured count
is the corrected planned size, and nothing is padded or cut. Releases 1.1
and 1.2 change no RTL, and releases 1.3 and 1.4 change it only through their
patches, which make applies to a copy.

Two targets of release 1.2 are open and listed in `signoff/pending` with
their best figures. The hold cells stay open in releases 1.3 and 1.4, and
the macro clock lead is met from release 1.3 on.

- Hold and delay cells: 816 against 600 in release 1.2, after three
  attempts (E13 1,324, E14 816, and the descriptor port registers on early
  leaves, trials z12 and z13, which raised the count at the tree step). 416
  are at the descriptor ports, whose minimum input delay of 0 counts from
  the mean arrival, so each port register needs about one HB4xp67 at FF
  even at the mean. 293 are between registers of different gates. Release
  1.3's repair added 3 and release 1.4's none, so both stand at 819.
- Macro clock lead: in release 1.2 `u_lane0/u_state_mem/u_macro/wclk` leads
  its registers by 17.7 ps at SS, below 20 to 60. Release 1.3's ECO met it
  on the third attempt (36.7 to 56.6 ps).

The following table gives the targets against release 1.2 (run E14, signed
off in S12 and again in S18), release 1.3 (run E17, signed off in S16 and
on a clean clone in S18) and release 1.4 (run E18, signed off in S21).
Setup and hold at the macros' pins, the power and the IR drop rest on the
macros' typical-only view and are estimates (Narok-TAD Integration Notes,
section 10). In releases 1.2 and 1.3 the macros' checks are the bare
typical 50 ps, and in release 1.4 they are 55 ps.

| Target | Specification | Release 1.2, E14 | Release 1.3, E17 | Release 1.4, E18 |
|---|---|---|---|---|
| core_clk setup at SS | 889 ps, slack >= 0 | +10.10 ps (func), +7.39 ns (shift) | +14.01 ps (func), +7.38 ns (shift) | +11.02 ps (func, an estimate: the S loop into a macro), +7.38 ns (shift) |
| Setup at FF | slack >= 0 | +251 ps (func), +7.70 ns (shift) | +247 ps (func) | +203.5 ps (func, `desc_ready` from the core's reset synchroniser), +7.70 ns (shift) |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +9.49 ps, both modes | +3.90 ps, both modes | +3.90 ps, both modes |
| Setup and hold checks at the macros' pins | 10% derate on the typical view | delays derated, checks 50 ps | delays derated, checks 50 ps | delays and checks derated, checks 55 ps |
| Clock network power at the bench's workload | from release 1.2: <= 7.0 mW | 6.26 mW | 6.26 mW | 6.26 mW |
| Power outside the macros | from release 1.2: <= 20.5 mW | 19.84 mW | 19.82 mW | 19.82 mW |
| Total power at the bench's workload (estimate) | from release 1.2: <= 100.0 mW | 99.55 mW, 79.71 mW in the macros | 99.53 mW, 79.71 mW in the macros | 99.52 mW, 79.71 mW in the macros |
| Hold and delay cells, every step | from release 1.2: <= 600 | 816 (open) | 819 (open) | 819 (open) |
| Cells added by an ECO | release 1.3: <= 400; release 1.4: <= 100; twice the ECO's estimate, no start cell moved or removed | not an ECO | 202 added, none moved or removed, 21 start cells swapped to another flavour, 547 nets routed again | 38 added, none moved or removed, 3 start cells swapped to another flavour, 79 nets routed again |
| Late insertion and register skew at SS | own limits 500 and 111 ps; from release 1.2: 360 and 70 ps | 271.6 to 328.9 ps, 57.3 ps | 260.9 to 328.8 ps, 67.9 ps | 260.9 to 328.8 ps, 67.9 ps |
| Macro clock lead over its registers | 20 to 60 ps | 17.7 to 56.5 ps (open) | 36.7 to 56.6 ps | 36.5 to 56.8 ps |
| Clock slew at TT | 60 ps (sign-off) | 52.2 ps | 52.2 ps | 52.2 ps |
| Outputs driven from within 10 um of the pin (specification 14.4) | every output | 62 of 62, placed by the tree step | 62 of 62, read from the final database | 62 of 62, read from the final database |
| Liberty views against the block, late clock-to-output | within 2 ps | within 0.7 ps on every figure of all four views (790 each) | within 0.7 ps on every figure of all four views (R4, on the clean clone of S18) | within 0.7 ps on every figure of all four views (R5) |
| Standard cells | about 49,000 (estimate) | 39,808 placed logic cells | 40,010 placed cells, 36,591 logic cells | 40,048 placed cells, 36,719 logic cells |
| Macros | nine | nine | nine | nine |
| Outline, die box, utilisation | L, 3:2 box, notch 40% x 50% upper right; <= 20,500 um2; 52% | die L, box 174.96 x 116.64 um (20,407.3 um2), notch 69.984 x 58.32 um, 51.66% of the core L at synthesis | unchanged | unchanged |
| Signal layers | M1 to M7 | M2 to M7, no global-route overflow | M2 to M7 | M2 to M7 |
| Router markers | none | 0 after the route and after the ECO route | 0 after the edit's route and after the repair's | 0 after the edit's route and after the repair's |
| Static IR drop (estimate) | <= 2% per rail | 1.74% (12.2 mV) at most | 1.74% (12.2 mV) at most | 1.74% (12.2 mV) at most |
| Vt mix | SLVT <= 32%, RVT >= 35% | SLVT 0.61%, LVT 3.67%, RVT 95.72% | SLVT 0.66%, RVT 95.69% | SLVT 0.66%, RVT 95.69% |
| DRC, LVS, routing rules | clean | pass | pass | pass |
| Descriptor rate | >= 0.999 of one per cycle less 4 per close | 1.000 (bench) | 1.000 (bench) | 1.000 (bench) |
| Latency, input to verdict register | <= 16 cycles | 14 (bench) | 14 (bench) | 14 (bench) |
| No transfer or answer while a domain is in reset | requirements; Interface Specification 3, 9.1 to 9.3 | as release 1.3 | missed: release 1.4's tests on this RTL count 8 descriptors in 8 core resets and 40 answers in 220 APB resets | none (core_entry, apb_entry) |
| Coverage | 90% lines and branches | 98.19% lines, 95.98% branches | 98.21% lines, 96.01% branches | 98.21% lines, 96.01% branches |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20; 14 of 15 on the new logic, one equivalent | 29 of 30, 20 of 20; 5 of 5 on the reset gates |
| Scan shift, every chain | passes | passes, 16 chains | passes, 16 chains (S17, S18) | passes, 16 chains (S19, S21) |
| Four-state reset simulation | no control output unknown | passes on the RTL and the final netlist | passes on the patched RTL and the final netlist | passes on the patched RTL and the final netlist |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (S12; 28 passed in S13 and S18, lock N/A on a clone) | SIGNOFF PASS (S16, S17; 29 passed in S18, lock N/A on a clone) | SIGNOFF PASS (S21) |

Closed: specification, interface and review documents, reference model,
RTL at `SEGMENTS` = 128 with the power-up and bridge reset runs,
constraints for both modes with the macros' check derate, the L die and
its outline sizing, the floorplan and scan target check, the grid and its
IR drop, placement, the clock tree of release 1.2 with its power, slew,
insertion and skew targets, global and detailed routing, the ECO routes at
zero markers, threshold recovery with its setup margin, sign-off of
releases 1.0 to 1.4, the hand-off views of each and the read-back of
releases 1.1 to 1.4, the alarm hold-off and the reset entry, the
integration notes, and CI, which also checks release 1.4's patched copy.

Open:

- Release 1.4 has not been built and signed off from a clean clone (about
  3 h 20 min at 8 threads). Its release check passed in the build folder
  (S22). Release 1.4's figures come from the working build folder, in which
  release 1.2's database was copied from the clean clone of S18 and
  release 1.3's ECO was built again with the same figures as E17.
- Hold and delay cells: 819 against 600 in releases 1.3 and 1.4 (listed as
  `holdoff_hold_cells` and `entry_hold_cells`), and 816 in release 1.2
  (`hold_cells`).
- Release 1.4's setup margin at SS is +11.02 ps on the S loop into
  `u_lane0/u_state_mem`, which now meets 55 ps at the macro. That figure,
  like every check at a macro pin, rests on the typical-only view.
- The reset entry tests run in a two-state simulator with zero-delay pins.
  The case of Interface Specification 9.1 in which the first sample is
  metastable and the reset asserts at the second edge is covered by the
  design (the gate follows the synchroniser's output) but not simulated.
  The CORE_READY fall while an access waits at the bridge is not swept.
- `desc_ready`'s gate reads the core reset from the reset tree, whose root
  net has about 220 ps of slew at SS. The repair swapped two of its
  buffers to SLVT to meet `desc_ready`'s output budget (E18).
- The four-state reset simulation sends no descriptor, so it never clocks
  the hold-off flops (review H5).
- In a clone outside the project's folder, sign-off's lock check has no
  locked copy to compare and reads N/A (S13, S18). It passed in the
  working folder (S21).
- The setup margin of 10 ps in the recovery and repair stages covers the
  4 ps by which sign-off timed S4 tighter than the flow's own session at
  one input port. The cause of that difference was not traced. In S12,
  S16 and S21 the flow and sign-off read the same worst slack.
- Hold at FF is +3.90 ps on the block alone. A top that times the block
  flat with its own wiring may read it some picoseconds worse. No flat
  timing of a top has been run.
- Release 1.0's own views still fail their read-back on the late
  clock-to-output (F5). They are kept only to rebuild that release.
- The views have no typical corner, so no plain SDC is written or checked at
  TT, where sign-off also times the block.
- The GDS is judged by sign-off's DRC and LVS only and is not read back on
  its own.
- The detailed routes of release 1.2 begin with ten times release 1.0's
  markers (12,021 in R10), mostly on M2, and converge to zero in about 35
  min. The cause was not located.
- The read-back's netlist check compares each net's drivers and each
  port's net with the database, not its loads.
- Release 1.3's repair script runs its detailed route only when it added
  cells, so a flavour swap alone would leave the swapped cells' nets
  without wires, as in E18's first finish. Release 1.3's repair added
  cells, so its database is whole; release 1.4's repair routes every net
  left without wires and fails when one remains.

## Releases

Each release is named by its commit and by the run whose database it
carries. The tags `v1.0` and `v1.1` name the same commits where they exist.
Releases 1.0 to 1.2 are given in the [Narok-TAD Run Log](runs/runs.rst),
records 2.1 to 2.33 (1.0 at 10a3e62, run S5; 1.1 at 8e3001b, E12 and S9;
1.2 at 7f51a5f, E14 and S12). Their scripts stay in the tree outside CI, and
`make signoff-1.1` and `make signoff-tree` still rebuild and sign them off.

| Item | Release 1.3 | Release 1.4 |
|---|---|---|
| Commit | f1b9774; its ECO scripts and patch are unchanged in later commits, which add release 1.4 and change the Makefile | e7cfee8 (flow files of E18); later commits change only documents and run records |
| Database | the E14 database with the alarm hold-off ECO (`eco/alarm_holdoff.tcl`, `eco/holdoff_repair.tcl`), flow variant `holdoff`, run E17 | the E17 database with the reset entry ECO (`eco/reset_entry.tcl`, `eco/entry_repair.tcl`), flow variant `entry`, run E18 |
| Verdict | SIGNOFF PASS (S16, S17 in the build folder; S18 on a clean clone) | SIGNOFF PASS (S21 in the build folder) |
| Release bars | `make signoff` passed on a clean clone of f1b9774 with an empty build folder (run S18), and `signoff run signoff/narok_tad_holdoff.toml --release` passed on that clone | `signoff run signoff/narok_tad_entry.toml --release` passed in the build folder of S21 (S22, 30 passed); no clean clone yet |
| Views | `make holdoff-views`, in `build/handoff_holdoff/` | `make entry-views`, in `build/handoff_entry/`, with both mode SDCs carrying the check derate |
| View read-back | passes (R4, on the clean clone of S18): LEF and netlist with each net's drivers, four Liberty views (0.683 ps at most), both SPEF files, four plain SDC files (1,720 budgets each, 0 beyond 2 ps) | passes (R5, S19): the same checks, 0.683 ps at most on the Liberty views, 1,720 budgets each within 2 ps |

The views and their files are described in the
[Narok-TAD Flow](doc/flow.rst), section 5. Chip integration is described in
the [Narok-TAD Integration Notes](doc/integration.rst). Release 1.2's clock
insertion delays and mean arrivals are in their section 0, the register map
of release 1.3 in their section 12 and the changes of release 1.4 in their
section 13.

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
`signoff run --early` on the placed database. It then writes release 1.4's
patched copy and runs its four-state reset simulation and the same function
group on it with `signoff/narok_tad_entry.toml`. On a clean clone of
commit 189a727 with an empty build folder and an empty HOME, `.ci/run`
passed in 893 s at 8 threads, the patched copy's part included.

The whole build and sign-off is:

    make signoff

It builds release 1.2 to GDS, the ECO of release 1.3 on that database and
the ECO of release 1.4 on that one, writes release 1.4's views, and signs
release 1.4 off with the project's own checks and the read-back of its
views. `make signoff-tree` and `make signoff-holdoff` sign off releases 1.2
and 1.3 as before, and `make signoff-1.1` release 1.1.

The stages of release 1.4 can also be run one at a time, from `make
entry-source` (the copy with both patches) through `entry-synth`,
`entry-edit`, `entry-repair`, `entry-finish` and `entry-views` to `make
signoff-entry`. `make entry-mutants` runs five mutants of the reset gates
on the patched testbench and `make holdoff-mutants` fifteen of the hold-off
logic, and `make floorplan-cases` moves one output driver of a final
database away and expects the floorplan check to fail. Every stage, target
and check of the flow is described in the [Narok-TAD Flow](doc/flow.rst).
