# Narok-TAD

Narok-TAD is the traffic entropy anomaly detector of one 400GbE ingress pipe of
a scrubbing ASIC. It takes one 302-bit descriptor per cycle, hashes it to one of
64 destination groups and to one of 16 bins in each of three feature lanes
(source address, source port, length class), keeps per-group bin counts and the
entropy sum of the current window in nine SRAM macros, and returns a verdict
with one alarm bit per lane for every descriptor. It is one flat block on
ASAP7, targeted at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed narok_tad, M4 blue, M5 red, M6 green, M7 orange](doc/figures/narok_tad_routed.png)

The picture is the routed layout of run E8 (RTL of commit 82bce65, flow of
commit cdfadd8), M4 to M7 only: the L outline with the parser's notch in the
upper right, the M7 supply straps, and the lanes' macros on the top and bottom
core edges, which the platform ships without layout.

## Status

The design is **not signed off**. The RTL is frozen (see below). `make
signoff SIGNOFF_FLAGS=--record` took the full-size design in a clean clone
of commit cdfadd8 to GDS, the hand-off views and a whole sign-off run (S3),
and wrote `runs/signoff.csv`. S3 has setup +8.63 ps at SS, hold +9.07 ps at
FF in both modes, clock slew 50.7 ps at TT, and routing, DRC, LVS,
equivalence, crossings, bench, coverage and mutants passing. It read SIGNOFF
FAIL only because its pending list still named the clock slew and the record,
which it cleared; with the current list it reads SIGNOFF OPEN on static IR
drop alone. That drop lies at macro pins, where the locked macro adder
counts 79.7 mW for the nine macros against the 24 mW that the requirements
give (see Open). Two of the project's own findings stay open: the ECO
route's 645 router markers, which sign-off's checks did not see, and the
routed utilisation of 55.19% against 52 +/- 3. The runs are recorded in
[runs/runs.rst](runs/runs.rst), records 2.14 to 2.16; all figures below come
from S3 and the own checks on its database (E8) unless the row says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at SS | 889 ps, slack >= 0 | +8.63 ps, extracted | S3 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +9.07 ps, function and shift | S3 |
| Standard cells | about 49,000 (estimate) | 38,706 synthesised, 40,685 placed (scan and buffers), 41,784 routed logic cells | synthesis, P7, E8 |
| Macros | nine | nine | S3 |
| Utilisation over the L | 52% | 51.56% placed without the scan surcharge (55.03% with it); 55.19% and 58.65% routed, over the +/- 3 band | P7, E8 |
| Outline | L, 3:2 box, notch 40% x 50% upper right | core 166.86 x 111.24 um, notch 66.744 x 55.62 um | check_floorplan |
| Signal layers | M1 to M7 | M2 to M7, no global-route overflow | G7 |
| Router markers | none | 0 after R7's detailed route; 645 after E8's ECO route (open) | R7, E8 |
| Clock tree | own limits (plan 10.3) | insertion 432.4 ps, register skew 83.5 ps at SS, macro leads 24.7 to 48.3 ps | clock-tree script on E8 |
| Clock slew at TT | 60 ps (sign-off) | 50.7 ps, no pin over | S3 |
| Descriptor rate | >= 0.999 of one per cycle less 4 per close | 1.000 (10,300 accepted in 10,560 cycles, 65 closes) | S3 bench |
| Latency, input to verdict register | <= 16 cycles | 14 | S3 bench |
| Coverage | 90% lines and branches | 99.4% lines, 98.0% branches | S3 coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | S3 mutants |
| Power, workload | (figure) | 103.3 mW, 1.17 mW leakage; 79.7 mW is macros (Liberty plus the locked adder) | S3 |
| Static IR drop | <= 2% per rail | VSS 2.43%, VDD 2.14%, both at macro pins (S2: VSS 16.25% at the notch edge) | S3 |
| Vt mix, signed-off database | SLVT <= 32%, RVT >= 35% | SLVT 0.72%, RVT 96.57% (final database, not signed off) | vt-mix on E8 |
| DRC, LVS, routing rules | clean | sign-off DRC on 44 of 216 windows (and 44 more by seed 7), LVS and routing checks pass | S3 |
| Scan shift, every chain | passes | passes on all 16 chains of E8's final netlist | scan-shift on E8 |
| Four-state reset simulation | no control output unknown | passes on the RTL and on E8's final netlist | reset-x |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (stale pending rows), OPEN with the current list | S3 |

Closed: specification, interface and review documents, reference model, full
RTL at `SEGMENTS` = 64 (frozen), testbench with seven runs, constraints for
both modes, floorplan, power grid, scan insertion (16 chains), placement, the
clock tree with joined macro clocks and copied long-leaf drivers, clock slew,
the drop at the notch edge, global and detailed routing, the ECO and
threshold-recovery stage, GDS, the hand-off views, `make signoff` from a clean
clone, the sign-off record, and CI with coverage and mutants.

Open (in `signoff/pending`):

- IR drop on VSS (2.43%) and VDD (2.14%) at macro pins. The locked
  `macro_mw` is added by sign-off to the 6.19 mW per macro that the macros'
  Liberty already gives, so IR runs with 79.7 mW of macro power where the
  requirements give 3 mW per count macro and 2 mW per state macro as the
  whole figure. The limit misstates the requirements; a denser grid over the
  macros would be the design's own answer and needs a new floorplan run.
- The ECO route's 645 router markers (record 2.16): its fallback rerouted
  every net on the incremental guides and did not converge. Sign-off's
  routing and DRC checks, on the windows they ran, found none of them.
- Routed utilisation 55.19% over the L against 52 +/- 3 (own check), from
  the tree step's 2,117 hold buffers.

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
netlist. It fails when any of them fails. `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, the figures that
sign-off's record check compares later runs with; the file is committed.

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
