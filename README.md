# Narok-TAD

Narok-TAD is the traffic entropy anomaly detector of one 400GbE ingress pipe of
a scrubbing ASIC. It takes one 302-bit descriptor per cycle, hashes it to one of
64 destination groups and to one of 16 bins in each of three feature lanes
(source address, source port, length class), keeps per-group bin counts and the
entropy sum of the current window in nine SRAM macros, and returns a verdict
with one alarm bit per lane for every descriptor. It is one flat block on
ASAP7, targeted at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed narok_tad, M4 blue, M5 red, M6 green, M7 orange](doc/figures/narok_tad_routed.png)

The picture is the routed layout of run E6 (RTL of commit 82bce65, flow of
commit caa62bc; E7 differs by 75 buffers), M4 to M7 only: the L outline with the parser's notch in the
upper right, the M7 supply straps, and the lanes' macros on the top and bottom
core edges, which the platform ships without layout.

## Status

The design is **not signed off**. The RTL is frozen (see below). `make
signoff` has taken the full-size design from a clean clone to GDS, the
hand-off views and a whole sign-off run (S2, flow of commit af81270). S2 has
setup +12.03 ps at SS and hold +9.06 ps at FF in both modes, no DRC or router
marker, and LVS, equivalence, crossings, bench, coverage and mutants passing.
What stays open is clock slew at TT, static IR drop and the sign-off record,
each in `signoff/pending` with its figure, and three macro clock leads of the
project's own clock-tree check. S2 itself read SIGNOFF FAIL only because the
pending list of its commit still named five checks that it passed; with the
current list it reads SIGNOFF OPEN. The runs are recorded in
[runs/runs.rst](runs/runs.rst), records 2.7 to 2.13.

The flow at the head (commits 3128df1 to cdfadd8) carries the fixes for the
open items, and its build from a clean clone had reached detailed routing
when this was written: the top row under the notch is shortened so that no
cell takes VSS from the rail on the notch edge, and the tree step copies the
driver of a long leaf to its far registers and joins the macro clocks by the
measured lead (doc/plan.rst, sections 10.3 and 15). Its global route, G7, has
no overflow, +0.01 ps of setup and +9.45 ps of hold, and the worst clock slew
estimated at TT on its tree is 46.5 ps (records 2.14 and 2.15). The table
below still gives S2's figures until that run is signed off.

The targets are compared with the measured results in the following table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at SS | 889 ps, slack >= 0 | +12.03 ps, extracted | S2 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +9.06 ps, function and shift | S2 |
| Standard cells | about 49,000 (estimate) | 38,706 synthesised, 37,623 placed, 41,272 routed logic cells | synthesis, P6, E7 |
| Macros | nine | nine | S2 |
| Utilisation over the L | 52% | 51.54% placed without the scan surcharge (55.00% with it), 54.91% and 58.37% routed | P6, E7 |
| Outline | L, 3:2 box, notch 40% x 50% upper right | core 166.86 x 111.24 um, notch 66.744 x 55.62 um | check_floorplan |
| Signal layers | M1 to M7 | M2 to M7, no global-route overflow, 0 router markers | G6, S2 |
| Clock tree | own limits (plan 10.3) | insertion 438.3 ps, register skew 84.4 ps at SS; macro leads 19.5 to 60.4 ps, three just outside 20 to 60 ps | clock-tree script on E7 |
| Clock slew at TT | 60 ps (sign-off) | 85.6 ps on 35 pins of one gated leaf of lane 2 | S2 |
| Descriptor rate | >= 0.999 of one per cycle less 4 per close | 1.000 (10,300 accepted in 10,560 cycles, 65 closes) | S2 bench |
| Latency, input to verdict register | <= 16 cycles | 14 | S2 bench |
| Coverage | 90% lines and branches | 99.4% lines, 98.0% branches | S2 coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | S2 mutants |
| Power, workload | (figure) | 103.2 mW, 1.17 mW leakage; 79.7 mW is macros (Liberty plus the locked adder) | S2 |
| Static IR drop | <= 2% per rail | VSS 16.25% at the right end of the row under the notch, VDD 2.14% | S2 |
| Vt mix, signed-off database | SLVT <= 32%, RVT >= 35% | SLVT 0.61%, RVT 97.01% (final database, not signed off) | vt-mix on E7 |
| DRC, LVS, routing rules | clean | 0 DRC markers beyond a stock block's, LVS and router checks pass | S2 |
| Scan shift, every chain | passes | passes on all 16 chains of E6's final netlist | scan-shift on E6 |
| Four-state reset simulation | no control output unknown | passes on the RTL and on the final netlists of E6 and E7 | reset-x |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (stale pending rows), OPEN with the current list | S2 |

Closed: specification, interface and review documents, reference model, full
RTL at `SEGMENTS` = 64 (frozen), testbench with seven runs, constraints for
both modes, floorplan, power grid, scan insertion (16 chains), placement, the
clock tree with joined macro clocks, global and detailed routing, the ECO and
threshold-recovery stage, GDS, the hand-off views, `make signoff` from a clean
clone, and CI with coverage and mutants.

Open (in `signoff/pending`): clock slew at TT (fixed in the tree step at the
head, not yet confirmed after routing), IR drop on VSS at the notch edge
(fixed in the floorplan at the head, not yet confirmed) and on VDD by 0.14 points (the
locked macro adder also makes the macro power 79.7 mW where the requirements
give 24 mW), the sign-off record, and the macro clock leads.

### RTL freeze

The RTL is frozen at `SEGMENTS` = 64 (doc/plan.rst, section 18). Synthesis
gives 38,706 standard cells, placement 37,623 logic cells. The outline is a
core box of 166.86 x 111.24 um with a notch of 66.744 x 55.62 um in the upper
right, so the L's core area is 14,849.2 um2, and the die box is 171.18 x
115.56 um (19,781.6 um2, 15,800.3 um2 for the L). Placed utilisation over the
L is 55.00%, 51.54% without the scan surcharge. The cell count stays below
the estimate of about 49,000, because `SEGMENTS` moves a lane by only about 60
cells, and nothing is padded. From now on an RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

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
about 22 minutes at 8 threads.

The whole build and sign-off is:

    make signoff

It runs every stage to GDS and the hand-off views, then `signoff run
signoff/narok_tad.toml` and the project's own checks: the floorplan and scan
targets on the final database, insertion delay and skew (`make clock-tree`),
the Vt mix, the four-state reset simulation of the RTL and of the final
netlist, and the scan shift simulation through every chain of the final
netlist. It fails when any of them fails.

The stages are `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`
(port buffers, timing ECO, threshold recovery and fillers on the routed
database) and `finish` (fill, extraction, final report and GDS). A stage runs
again only when the content of its inputs or of an earlier stage changes, so a
new checkout reuses `build/`. `make views` writes the hand-off views to
`build/handoff/`: GDS, LEF, Liberty at SS and at FF (each written with only
its corner loaded), the final netlist, SPEF, the SDC of both modes and the Vt
mix report. `make power-sources` writes the IR feed points
(`signoff/narok_tad.sources.toml`) from the floorplan, and `make
layout-picture` draws the routed layout. Builds go to `build/narok_tad/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `tad_inc_table.sv` and `tad_log2_table.sv` are generated by `model/gen_tables.py` |
| `tb/` | Testbench; `tb/models/` holds the behavioural models of the two SRAM macros |
| `model/` | Bit-exact reference model, table and vector generators |
| `tests/` | Model tests; `tests/cases/` holds vector cases written by `model/gen_vectors.py` |
| `flow/` | Flow settings, constraints by mode and Tcl hooks by stage |
| `scripts/` | Own checks (floorplan and scan targets, clock tree, Vt mix), outline sizing, IR feed points, stage runner, pictures |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | Run table and records |
