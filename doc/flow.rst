==============
Narok-TAD Flow
==============

Narok-TAD is built from its RTL to the hand-off views by
OpenROAD-flow-scripts, with the project's own floorplan, power grid, clock,
repair and ECO scripts as Tcl hooks, and it is judged by the sign-off command
``signoff``. Every step is a make target. Release 1.0 is the base flow, and
each later release is a flow variant or an ECO that starts from a database
of an earlier release, so that the frozen scripts of every release still
rebuild its database. Builds go to ``build/narok_tad/``.

A stage runs again only when the content of its inputs, or of an earlier
stage, has changed (``scripts/run_stage.sh``). File dates are not used, so a
new checkout reuses the results in ``build/``.


1 Stages of release 1.0
=======================

The stages of release 1.0 are given in the following table, in the order in
which they run. Their settings are in ``flow/config.mk`` and their hooks in
``flow/``.

===============  ===============================================================
Target           Work
===============  ===============================================================
``synth``        Synthesis of ``rtl/`` at ``SEGMENTS`` = 128
``outline``      ``flow/outline.mk`` from the first synthesis, once, then frozen
                 (Narok-TAD Specification, section 13)
``floorplan``    L die, macros, pins, power grid and scan flops
``place``        Placement, scan chains and detailed placement
``cts``          Clock tree and its repair
``grt``          Global route
``route``        Detailed route
``eco``          Port buffers and timing ECO on the routed database, which is
                 extracted before and after in sessions of its own
``recover``      Threshold recovery, the setup margin and fillers, by flavour
                 swaps that keep every wire
``finish``       Metal fill, extraction, final report and GDS
``views``        Hand-off views in ``build/handoff/`` (section 5)
===============  ===============================================================


2 Stages of release 1.1
=======================

Release 1.1 is the output driver ECO on the final database of release 1.0,
in the flow variant ``output_drivers``. Its stages are given in the following
table.

========================  ======================================================
Target                    Work
========================  ======================================================
``eco-drivers``           ``eco/output_drivers.tcl`` and ``eco/timing.tcl`` on
                          the release 1.0 final database, with an extraction in
                          a session of its own
``eco-finish``            Fill, final report and GDS
``eco-views``             Hand-off views in ``build/handoff_eco/``
``eco-views-readback``    Read-back of those views (section 5.2)
========================  ======================================================


3 Stages of release 1.2
=======================

Release 1.2 is a new place and route of the frozen netlist from release
1.0's placement, with the clock tree built again for power, in the flow
variant ``tree`` (``flow/tree/``). The stages after the tree are those of
release 1.0, run with the variant's settings. They are given in the
following table.

=========================  =====================================================
Target                     Work
=========================  =====================================================
``tree-cts``               Clock tree and output drivers from release 1.0's
                           placement (Narok-TAD Specification, section 10.4)
``tree-grt``               Global route
``tree-route``             Detailed route
``tree-eco``               Port buffers and timing ECO, as ``eco``
``tree-recover``           Threshold recovery, setup margin and fillers
``tree-finish``            Fill, extraction, final report and GDS
``tree-views``             Hand-off views in ``build/handoff_tree/``
``tree-views-readback``    Read-back of those views (section 5.2)
=========================  =====================================================


4 Stages of releases 1.3 and 1.4
=================================

4.1 Targets
-----------

Release 1.3 adds the alarm hold-off as an ECO on the final database of
release 1.2, that of run E14, in the flow variant ``holdoff``
(``flow/holdoff/``). The RTL, model, testbench and flow scripts of release
1.2 stay as they are. The function and the cell estimate are given in the
Narok-TAD Specification, section 19. The stages are given in the following
table.

============================  ==================================================
Target                        Work
============================  ==================================================
``holdoff-source``            Copy of the RTL, model, testbench and test cases
                              in ``build/holdoff/source``, patched with
                              ``eco/alarm_holdoff.patch``, and a design
                              description whose paths lead into the copy
``holdoff-synth``             Synthesis of the patched copy, the netlist that
                              sign-off's equivalence check proves the ECO
                              against
``holdoff-delta``             The two modules of ``eco/alarm_holdoff_delta.v``
                              (register block and one lane) mapped by Yosys
                              and ABC to RVT cells at SS
``holdoff-edit``              ``eco/alarm_holdoff.tcl`` on release 1.2's final
                              database, then an extraction in a session of its
                              own
``holdoff-repair``            ``eco/holdoff_repair.tcl``, timing repair and
                              fillers
``holdoff-finish``            Fill, extraction, final report and GDS
``holdoff-views``             Hand-off views in ``build/handoff_holdoff/``
``holdoff-views-readback``    Read-back of those views (section 5.2)
``signoff-holdoff``           Sign-off of the ECO's database (section 6.2)
============================  ==================================================

4.2 Edit
--------

``eco/alarm_holdoff.tcl`` locks every cell of the start database and adds
28 scan flops, one clock gate, the 157 mapped cells of the two delta
modules and 12 tap buffers. The MIN_N flops are SDFHx4, since each drives
all three lanes, and an added cell that drives eight pins or more takes a
larger size of its kind. The register block's decode reads
``held_address``, ``held_write`` and EXECUTE through the tap buffers, one
next to each register, so that those nets of the read path gain one small
load. The flops carry the names that the patched RTL's synthesis gives
them, ``u_core_regs/min_n[i]`` and admit_a, admit_m1, admit_m2 and
admit_c1 in each lane's ``u_entropy_check``. The gate,
``u_core_regs/u_min_n_gate.u_cell``, is an ``ICGx4_ASAP7_75t_R`` on the
clock of the register block's nearest gate, with a leaf buffer (BUFx4f,
LVT) after it, as the block's other gated registers have. Each added cell starts at the
mean of the cells that it connects to, and only the added cells are
legalised, in free sites a site apart from their neighbours. Each new flop
enters the ``core_clk`` scan chain of its nearest scan flop, just ahead of
it.

The same script swaps the buffer that feeds the ``wclk`` pin of
``u_lane0/u_state_mem``, and the pad ahead of it, to their SLVT twins,
which keep footprint, place and wires. This is the third attempt at release
1.2's open macro clock lead, after a move of the pin to the feed buffer's
input net made it trail its registers (record 2.36). Every new net is
checked for one driver and at least one load before the route.

The fillers are removed first, and the repair stage puts them back. Every
net with a new or rewired pin loses its wires and is routed again, and the
other nets keep theirs. As in release 1.1's ECO, M5 to M7 obstructions over each macro
and its halo steer the new guides and are removed before the detailed route,
and the tree's non-default rule is taken off, so that every wire is judged at
the technology's spacing. When the router stops on a pin without an access
point or leaves markers, the nets of that pin's cell or of the markers are
routed again, up to three attempts, and the stage fails when markers
remain.

4.3 Repair
----------

``eco/holdoff_repair.tcl`` reads the routed edit with its parasitics and
repairs setup only on paths below 10 ps of slack and hold only on paths
below 2 ps. Release 1.2 left 10.1 ps of setup and 9.5 ps of hold, but the
edit also slows start paths, where it adds loads to their nets or a gate
before their registers, so those can be repaired too. Setup is repaired in
two passes, one with every start cell held, which may size and buffer the
edit's own cells, and one that may only swap the flavour of start cells,
which keeps their footprint. Hold repair adds delay cells. Only the added cells are legalised, a site apart,
while every start cell stays locked, and the stage fails when a start cell
changed its width or moved. The added cells' nets are routed again with the
same steering and attempts as the edit, and the fillers are put back.


4.4 Release 1.4
---------------

Release 1.4 holds ``desc_ready`` and the APB answer low while their domain
is in reset, as an ECO on the final database of release 1.3 in the flow
variant ``entry`` (``flow/entry/``). Its patch ``eco/reset_entry.patch``
goes on top of release 1.3's. Both of its modes read
``flow/macro_checks.sdc`` after the mode SDC, which derates the register
files' setup and hold checks by 10%. The function and the cell estimate are
given in the Narok-TAD Specification, section 20. The stages are given in
the following table.

============================  ==================================================
Target                        Work
============================  ==================================================
``entry-source``              Copy in ``build/entry/source`` with both patches
                              and its design description
``entry-synth``               Synthesis of that copy, which sign-off proves the
                              ECO against
``entry-edit``                ``eco/reset_entry.tcl`` on release 1.3's final
                              database and SDC, with the check derate added,
                              then an extraction in a session of its own
``entry-repair``              ``eco/entry_repair.tcl``, timing repair and
                              fillers, as in section 4.3
``entry-finish``              Fill, extraction, final report and GDS
``entry-views``               Hand-off views in ``build/handoff_entry/``, from
                              mode SDCs with the check derate
                              (``build/entry/sdc/``)
``entry-views-readback``      Read-back of those views (section 5.2)
``signoff-entry``             Sign-off of the ECO's database (section 6.2)
``entry-mutants``             Five mutants of the reset gates on the patched
                              bench, each of which must fail a test
============================  ==================================================

``eco/reset_entry.tcl`` adds an AND2 between each of the 35 registers and
its output buffer, next to the buffer. ``desc_ready``'s gate reads the
net of the core's reset tree whose driver stands nearest. The 34 gates of
the APB answer read the APB side's reset through three BUFx4f taps, one for
each group of up to 12 neighbouring pins. Placement and route follow
section 4.2.


5 Hand-off views
================

5.1 Views
---------

The views of each release are written from its final database, which
sign-off judges, to the folder given in the following table.

=============  ========================  ==================================
Release        Target                    Folder
=============  ========================  ==================================
1.0            ``make views``            ``build/handoff/``
1.1            ``make eco-views``        ``build/handoff_eco/``
1.2            ``make tree-views``       ``build/handoff_tree/``
1.3            ``make holdoff-views``    ``build/handoff_holdoff/``
1.4            ``make entry-views``      ``build/handoff_entry/``
=============  ========================  ==================================

Each folder holds the files given in the following table.

==========================================  ====================================
File                                        Content
==========================================  ====================================
``6_final.gds``                             Layout
``narok_tad.lef``                           Abstract, with the L as ``OVERLAP``
                                            rectangles
``narok_tad_slow.lib``,                     Timing views of mode ``func`` at SS
``narok_tad_fast.lib``                      and FF
``narok_tad_shift_slow.lib``,               Timing views of mode ``shift`` at
``narok_tad_shift_fast.lib``                SS and FF
``6_final.v``                               Final netlist
``narok_tad_slow.spef``,                    Parasitics
``narok_tad_fast.spef``
``narok_tad.sdc``, ``narok_tad_shift.sdc``  Constraints of both modes
``narok_tad_MODE_CORNER_resolved.sdc``      Plain SDC of each mode and corner,
                                            with the port budgets' reference
                                            pins written out
``vt_mix.rpt``                              Threshold mix
==========================================  ====================================

Each Liberty view is written with only its corner loaded and without the
SDC's driving cell. The Narok-TAD Integration Notes, section 11, give how
each view is made and why.

5.2 Read-back
-------------

``make views-readback`` (release 1.0), ``make eco-views-readback``, ``make
tree-views-readback``, ``make holdoff-views-readback`` and ``make
entry-views-readback`` read the views of
their release back into fresh sessions. They time each Liberty view against
the flat block, read each SPEF onto the netlist, and hold each plain SDC to
sign-off's reference registers and budgets. ``make readback-cases`` shows
each of these checks failing on a bad input.


6 Checks and sign-off
=====================

6.1 Continuous integration
--------------------------

CI runs ``make ci`` through ``.ci/run``. It runs the model tests, the
four-state reset simulation of the RTL (``tests/reset_x/run.sh``, Icarus),
the flow through detailed placement, the floorplan and scan target check
(``scripts/check_floorplan.tcl``), the Vt mix, the function group of
sign-off (``signoff run signoff/narok_tad.toml --only
lock,design,bench,coverage,mutants``, coverage and mutants included) and
``signoff run --early`` on the placed database. It also writes release
1.4's patched copy and runs its four-state reset simulation and the same
function group with ``narok_tad_entry.toml``.

One mutant survives. Inverting one bit of lane 1's bin relabels that lane's
bins consistently, and since entropy does not depend on bin labels no port
can show it.

6.2 Sign-off of a database
--------------------------

Each release's database is judged by ``signoff run`` with its own
configuration in ``signoff/`` and by the project's own checks, which are
given in the following table. The sign-off of a database fails when any of
them fails.

=====================  =========================================================
Target                 Check
=====================  =========================================================
``check-floorplan``    Floorplan and scan targets on the final database
``clock-tree``         Insertion delay, skew and macro clock lead
``vt-mix``             Threshold mix against 32% SLVT and 35% RVT
``reset-x``            Four-state reset simulation of the RTL
``reset-x-final``      Four-state reset simulation of the final netlist
``scan-shift``         Shift through every scan chain of the final netlist
``hold-buffers``       Hold and delay cells by cause, against a limit
``clock-power``        Clock network power by part, from the inputs of
                       sign-off's own power check
=====================  =========================================================

The configurations and the limits of the own checks are given in the
following table.

=======  ==============================  =============================================
Release  Configuration                   Own checks
=======  ==============================  =============================================
1.0      ``narok_tad.toml``              Default limits
1.1      ``narok_tad_eco.toml``          Default limits, and the read-back of its views
1.2      ``narok_tad_tree.toml``         Insertion 360 ps, skew 70 ps, 600 hold cells,
                                         and the read-back of its views
1.3      ``narok_tad_holdoff.toml``      As release 1.2, the reset simulation on the
                                         patched copy, and the read-back of its views
1.4      ``narok_tad_entry.toml``        As release 1.3, on release 1.4's copy
=======  ==============================  =============================================

A release target that three attempts missed stands in ``signoff/pending``
under a key of the project's own, and its check reads OPEN with the row's
reason. A listed target that is met fails, as sign-off does with its own
rows (``scripts/pending.tcl``). ``make clock-cases`` shows the clock tree,
clock power and hold cell checks failing on bad inputs, tightened limits and
pending rows that are missing, unreadable or met.

``make signoff SIGNOFF_FLAGS=--record`` also renews ``runs/signoff.csv``,
the figures with which sign-off's record check compares later runs. The file
is committed.

6.3 Whole builds
----------------

``make signoff`` builds and signs off release 1.4. It runs release 1.0's
stages up to placement, the stages of section 3 to GDS, the stages of
section 4 to release 1.3's GDS, then the stages of section 4.4 and the
sign-off of section 6.2 with ``narok_tad_entry.toml``. ``make
signoff-tree`` and ``make signoff-holdoff`` sign off releases 1.2 and 1.3
as before.

``make signoff-1.1`` builds and signs off release 1.1 as before. It runs
every stage of release 1.0 to GDS and its views, the output driver ECO on
that database and its views, and judges both databases side by side with
``narok_tad.toml`` and ``narok_tad_eco.toml``.


7 Pictures and maps
===================

The targets that draw the layout and the IR drop are given in the following
table.

=====================  =========================================================
Target                 Output
=====================  =========================================================
``power-sources``      IR feed points (``signoff/narok_tad.sources.toml``) from
                       the floorplan
``drop-map``           Drop maps of the last sign-off run
``picture``            Placed cells coloured by block
``final-picture``      Final cells coloured by block over the die L
``layout-picture``     Routed layout, M4 to M7
=====================  =========================================================


8 Repository
============

The folders of the repository are given in the following table.

=============  =================================================================
Folder         Contents
=============  =================================================================
``rtl/``       SystemVerilog RTL, one module per file. ``tad_inc_table.sv`` and
               ``tad_log2_table.sv`` are generated by ``model/gen_tables.py``
``tb/``        Testbench. ``tb/models/`` holds the behavioural models of the
               two SRAM macros
``model/``     Bit-exact reference model, table and vector generators
``tests/``     Model tests. ``tests/cases/`` holds vector cases written by
               ``model/gen_vectors.py``
``flow/``      Flow settings, constraints by mode and Tcl hooks by stage.
               ``flow/tree/`` holds the flow variant of release 1.2 and
               ``flow/holdoff/`` that of release 1.3
``scripts/``   Own checks (floorplan and scan targets, clock tree, Vt mix, hold
               cells by cause), outline sizing, IR feed points and drop maps,
               view outline and read-back, output arc trace, stage runner,
               pictures
``eco/``       The output driver ECO of release 1.1 and its timing session,
               and the alarm hold-off ECO of release 1.3 (patch, added logic,
               edit and repair)
``signoff/``   Sign-off configurations of each release, their shared settings,
               locked limits and open items
``doc/``       Specification, interface, design review, integration notes and
               this flow
``runs/``      Run table and records
=============  =================================================================
