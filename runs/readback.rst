=========================
Narok-TAD View Read-back
=========================

R5 is the read-back of the views of release 1.4 and R4 that of release
1.3, both recorded in section 0.1. R3 is the read-back of the views of
release 1.2 and is recorded in section 0. R2 is the read-back of the views of release 1.1, written by
``make eco-views`` from the database of ECO run E12 into
``build/handoff_eco/``. ``make eco-views-readback`` read them back against
that database and its sign-off run S9, with nothing rebuilt, as part of
``make signoff-eco``. All checks passed. The 11 outputs whose late
clock-to-output fell 2.0 to 8.7 ps short in the views of release 1.0 now
agree within 0.8 ps, and the ``shift`` views carry every scan port.

The read-back R1 of the views of release 1.0 came first and is recorded in
section 4. It found the cause of the missing scan-port figures of mode
``shift`` and the wrong reference registers of the resolved SDC, and both
were mended before E12's views were written.


0 Releases 1.2 to 1.4, R3 to R5
===============================

R3 read back the views of release 1.2, written by ``make tree-views`` from
the database of run E14 into ``build/handoff_tree/``, against that database
and its sign-off run S12, as part of ``make signoff-tree`` (the checks of
section 1). Every check passed::

    Pins: 436, matching the database's ports in direction, layer and shape
    Netlist: 39817 instances linked, 9 macros, 434 ports
    Nets: 40756 of 40756 compared by driver, 0 differing, 0 with more than one driver, 0 ports on another net
    readback_physical: PASS

The netlist check now also compares the driver of every net and the net of
every port with the database. The four Liberty views agreed with the flat
block on all 364 setup, 364 hold and 62 late clock-to-output figures, the
largest difference 0.682 ps (late, ``verdict_group[1]``). Both SPEF files
annotated all 40,754 nets, and the four resolved SDC files matched
sign-off's 1,720 budgets each with 0.000 ps of difference. The mean clock
arrivals at the registers, with an ideal edge at the pin and the sign-off
derates, were 236.1 ps at SS and 149.3 ps at FF on ``core_clk`` and 56.7
and 37.1 ps on ``apb_clk``.

``make readback-cases`` then ran on the same views and sign-off run, and
each bad input failed as the case expects, with the resolved SDC cases
filled with S12's reference register
(``u_lane2/u_entropy_check/band_sum_m1[21]$_DFF_P_/CLK`` at SS). The
double-driven netlist is generated from the hand-off netlist by
``tests/cases/readback_double_driver.tcl``, which joins the input net of
the first three output drivers to their output net::

    fault: net u_lane0/u_clear_queue/_0010_ has 2 drivers in the netlist: output_driver_1/Y, u_lane0/u_clear_queue/allocate_pointer[0]$_SDFFE_PN0P_/QN
    fault: net u_lane0/u_state_update/_0170_ has 2 drivers in the netlist: output_driver_2/Y, u_lane0/u_state_update/history_sum[0][0]$_DFF_P_/QN
    fault: net u_lane1/u_count_update/_0157_ has 2 drivers in the netlist: output_driver_0/Y, u_lane1/u_count_update/u_word[96]$_DFF_P_/QN
    === failed as expected: case double_driver, every fault on 'fault: net '

In release 1.2 other cells read an output driver's input net too, so the
generator first matched an inverter that reads it; it now takes only the
driver instance of the same index, and ends an escaped net name with a
space. On release 1.1's netlist it joins the same three nets as before
(``apb_prdata[11]``, ``[15]`` and ``[16]``); the read-back cases were not
run again on release 1.1's views after that change.


0.1 Releases 1.3 and 1.4, R4 and R5
-----------------------------------

R4 read back the views of release 1.3, written by ``make holdoff-views``
from the rebuilt database E17 on the clean clone of run S18, against that
database and S18's sign-off of it, as part of ``make signoff-holdoff``. R5
read back the views of release 1.4, written by ``make entry-views`` from
the database of run E18 with both mode SDCs carrying the register files'
check derate, against that database and its sign-off run S19, as part of
``make signoff-entry``. Every check of both passed. The figures are given
in the following table.

==================================  ===========================  ===========================
Check                               R4, release 1.3              R5, release 1.4
==================================  ===========================  ===========================
Pins                                436                          436
Instances linked, macros            40,019, 9                    40,057, 9
Nets compared by driver             40,958, 0 differing          40,996, 0 differing
Liberty, four views                 364 setup, 364 hold and 62   364 setup, 364 hold and 62
                                    late figures each, largest   late figures each, largest
                                    difference 0.683 ps          difference 0.683 ps
SPEF, both corners                  40,956 nets annotated        40,994 nets annotated
Resolved SDC, four files            1,720 budgets each, none     1,720 budgets each, none
                                    beyond 2 ps                  beyond 2 ps
Mean core_clk arrival, SS and FF    236.6 and 149.6 ps           236.5 and 149.6 ps
==================================  ===========================  ===========================

The largest Liberty difference is at ``verdict_group[1]``'s late
clock-to-output in both. In release 1.4 the views' optimism over sign-off
is largest on ``apb_prdata[14]``'s early clock-to-output (153.8 ps at SS),
which now passes the APB side's reset synchroniser, and on ``desc_ready``'s
late clock-to-output (33.2 ps at SS). ``make readback-cases`` was not run on
either release's views.


1 What was run
==============

The read-back records the database's die polygon, ports and instance counts
in an OpenROAD session, then runs the checks given in the following table.
Every check runs, and the target fails when any of them finds a load error
or a difference.

==============================  ======================================================
Target                          Check
==============================  ======================================================
``readback-lef``                LEF abstract and netlist, read with the platform's
                                LEFs, against the database's die, ports and counts
``readback-MODE-CORNER``        Liberty view, timed in OpenSTA as the only cell of a
                                wrapper, against the flat block at its corner. Setup,
                                hold and late clock-to-output within 2 ps, no figure
                                on one side only, and every port without a figure
                                held constant by the mode or read by no cell
``readback-spef-CORNER``        SPEF read onto ``6_final.v`` in OpenSTA, every net
                                with a load annotated and no message from the reader
``readback-sdc-MODE-CORNER``    Resolved SDC read as plain SDC into a session of its
                                corner, with sign-off's reference register for each
                                clock and each budget's edge plus delay within 2 ps
                                of sign-off's
==============================  ======================================================

The flat sessions load the final database with one corner, that corner's
SPEF and the SDC copy that the view was written from, and read the kit's
Liberty with the clock gate's open falling arc mended as sign-off reads it
(section 4.1). The reference registers and budgets of sign-off come from the
``reference`` rows of ``timing/MODE/CORNER/sta.tsv`` and from
``effective.sdc`` in the sign-off run's folder.


2 Outcome
=========

The outcome of each check is given in the following table.

=========================  =======  ================================================
Check                      Result   Figures
=========================  =======  ================================================
LEF and netlist            Pass     436 pins, 2 ``OVERLAP`` rectangles of
                                    16,325.9 um2, 40,957 instances and 9 macros
                                    linked
``func`` at SS             Pass     364 setup and 364 hold within 0.001 ps, 62
                                    late clock-to-output within 0.803 ps
``func`` at FF             Pass     364 setup and 364 hold within 0.001 ps, 62
                                    late clock-to-output within 0.784 ps
``shift`` at SS            Pass     The same counts and largest differences as
                                    ``func`` at SS
``shift`` at FF            Pass     The same counts and largest differences as
                                    ``func`` at FF
SPEF, SS and FF            Pass     41,305 of 41,305 nets with a load annotated,
                                    0 reader messages
Resolved SDC, four files   Pass     S9's reference registers, 1,720 budgets each
                                    within 0.001 ps
=========================  =======  ================================================

The LEF session reported::

    Macro narok_tad: 174.960 x 116.640 um, OVERLAP 2 rectangles over 16325.9 um2 (die polygon 16325.9 um2)
    Obstruction rectangles by layer: LVTN 2 LVTP 2 RVTN 2 RVTP 2 SLVTN 2 SLVTP 2 M1 2 M2 2 M3 2 M4 2 M5 2 M6 2 M7 2
    Pins: 436, matching the database's ports in direction, layer and shape
    Netlist: 40957 instances linked, 9 macros, 434 ports
    readback_physical: PASS

and the SS view of mode ``func``::

    figure  compared   largest diff  at                                  optimism over  at
    setup        364          0.001  apb_penable (setup apb_clk)                31.071  desc_valid (setup core_clk)
    hold         364          0.001  apb_paddr[6] (hold apb_clk)                 26.82  desc_src_addr[72] (hold core_clk)
    late          62          0.803  apb_prdata[5] (late apb_clk)               35.359  scan_out[11] (late core_clk)
    early        not              -  -                                           87.28  desc_ready (early core_clk)
    ...
    Without a figure on either side: 4, 2 held constant, 2 read by no cell, 0 neither
    Beyond the tolerance: 0
    readback_model: PASS 790 figures compared, 0 beyond 2.0 ps, 0 on one side only, 0 ports without a figure on either side

In mode ``shift`` the flat session now times ``scan_in[0:10]`` and
``scan_out[0:9]``, and the view carries them::

    port                 figure            nominal   sign-off       view
    scan_in[0]           setup core_clk   -140.754   -118.148   -140.754
    scan_out[0]          late core_clk     500.807    525.848     500.67

The ports without a figure on either side are ``scan_en`` and ``test_mode``
(held at 0 in ``func`` and at 1 in ``shift``), the two raw resets in
``shift`` (held at 1) and ``apb_paddr[1:0]`` (read by no cell). In ``func``
the raw resets are timed only by their maximum delays, which the check
leaves out.

Each resolved SDC named exactly sign-off's registers, and the SS file of mode
``func`` reported::

    core_clk resolved u_lane0/u_state_update/e3_memory_sum[9]$_DFF_P_/CLK              365.368 / 365.368
    core_clk signoff  u_lane0/u_state_update/e3_memory_sum[9]$_DFF_P_/CLK              365.368 / 365.368
    readback_budgets: PASS 1720 budgets compared at slow, 0 beyond 2.0 ps, 0 on one side only

S9 chose other registers than S8 at SS for ``core_clk`` and at FF for
``apb_clk`` (``u_apb_slave/prdata[7]``). Its mean arrivals differ from those
of S8 by 0.1 ps at most, which is enough to change the nearest register. The
writer followed, because it makes the same choice in the same kind of
session.


3 Outputs with a new driver
===========================

The late clock-to-output of mode ``func`` at the outputs that were short in
R1 is given in the following table. The block's figure is the flat
session's nominal one, and R1's difference is the view less the block. R2
found every late figure within 0.8 ps, so its differences are not listed one
by one.

=====================  =========  ==========  =========  =========  ==========  =========
Output                 R1 block   R1 view     R2 block   R1 block   R1 view     R2 block
                       SS (ps)    less block  SS (ps)    FF (ps)    less block  FF (ps)
=====================  =========  ==========  =========  =========  ==========  =========
``verdict_alarm[0]``   555.0      -4.3        595.1      293.5      -5.4        312.0
``verdict_alarm[1]``   577.1      -6.1        604.6      308.8      -8.7        316.3
``verdict_alarm[2]``   570.5      -3.2        626.6      296.2      -2.6        325.2
``scan_out[3]``        458.9      -2.0        522.3      250.8      -2.3        291.6
``scan_out[4]``        488.4      -2.1        547.1      276.5      -2.3        311.6
``scan_out[5]``        491.2      -2.0        559.1      288.1      -2.2        332.0
``scan_out[6]``        541.5      within      604.5      305.9      -2.0        346.6
``scan_out[7]``        537.0      -3.6        587.1      298.6      -3.9        326.1
``scan_out[10]``       590.0      -4.1        631.4      337.5      -4.3        357.0
``scan_out[11]``       647.0      -2.4        704.7      358.9      -2.7        394.4
``scan_out[12]``       596.1      -4.2        631.4      338.7      -4.5        353.5
``desc_ready``         639.6      within      682.7      334.5      within      355.1
=====================  =========  ==========  =========  =========  ==========  =========

The new stage adds 27.6 to 67.9 ps at SS to these outputs, and S9 passed
them with the output setup slack given in the Narok-TAD Integration Notes,
section 2.4. The view now follows the block because the long wire lies
ahead of the last buffer, inside the arc that the view keeps whole.


4 Release 1.0 views, R1
=======================

R1 is the read-back of the views of release 1.0, on the final database of
run S8, the rebuild of release 1.0 (commit 10a3e62) from an empty build
folder. It ran ``make do-views-readback`` and ``make readback-cases`` into a
scratch folder, with ``READBACK_SIGNOFF`` at the sign-off run of S8. The
views were those that S8 wrote, except the resolved SDC, of which the four
files of section 4.2 were written into a scratch copy of the hand-off folder.
The two ``shift`` views were still written from the kit's Liberty. The
outcome is given in the following table.

=========================  =======  ================================================
Check                      Result   Figures
=========================  =======  ================================================
LEF and netlist            Pass     436 pins, 40,938 instances and 9 macros linked
``func`` at SS             Fail     364 setup and 364 hold within 0.001 ps, 10 of 62
                                    late clock-to-output 2.0 to 6.1 ps short
``func`` at FF             Fail     364 setup and 364 hold within 0.002 ps, 11 of 62
                                    late clock-to-output 2.0 to 8.7 ps short
``shift`` at SS            Fail     758 figures compared, 6 late clock-to-output
                                    2.4 to 6.1 ps short, 42 figures of 21 scan
                                    ports on the block's side only
``shift`` at FF            Fail     758 figures compared, 6 late clock-to-output
                                    2.6 to 8.7 ps short, the same 42 figures on the
                                    block's side only
SPEF, SS and FF            Pass     41,286 of 41,286 nets with a load annotated
Resolved SDC, four files   Pass     sign-off's reference registers, 1,720 budgets
                                    each within 0.001 ps
=========================  =======  ================================================

The short outputs are those of section 3, and trace T3 found their cause.

4.1 Scan ports of mode shift
----------------------------

In S5 the flat session of mode ``shift`` found no path from
``scan_in[0:10]`` or to ``scan_out[0:9]``, which sign-off times. The kit's
clock gate ``ICGx*_ASAP7_75t_*`` has three arcs from CLK to GCLK: a default
arc for both edges, and two falling arcs under the conditions
``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. OpenSTA disables a default arc
when case analysis makes the condition of another arc between the same pins
true. The ``shift`` SDC holds ``test_mode`` at 1, which sets SE on all 44
clock gates, so no rising edge passes a gate. A session on the final
database with the kit's Liberty, the slow SPEF and the ``shift`` SDC
reported::

    registers counted for core_clk: 1912 of 7058
    === from scan_in[0]
    No paths found.
    === to scan_out[0]
    No paths found.
    === clock gate u_core_regs/u_baseline_gate.u_cell ICGx1_ASAP7_75t_R
    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 28.49:32.60
      v -> v 27.17:30.46
    ...
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 26.83:30.05
    SE value 1

Chains 0 to 10 begin, and chains 0 to 9 end, at registers behind a clock
gate. With the condition of the first falling arc dropped from copies of the
SEQ Liberty, the default arc stays enabled and the same session reported::

    registers counted for core_clk: 6959 of 7058
    u_core_regs/held_address[9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 10288.73 2555.12 7733.61 (MET)
    scan_out[0] (output)                 8365.22  589.38 7775.84 (MET)

Sign-off reads the kit's Liberty mended in the same way and gives the same
slack::

    slack  max  setup         0  7.733609  u_core_regs/held_address[9]$_DFF_P_/SI  scan_in[0]
    slack  max  output setup  1  7.775839  scan_out[0]  u_lane1/u_count_update/u_word[96]$_DFF_P_/QN

The flat sessions, the resolved SDC writer and the budget read-back now read
such copies, written by ``scripts/readback_liberty.tcl``, which fails when a
Liberty file holds a clock gate whose arc it cannot mend. Mode ``func``
holds SE at 0, so its figures did not move. The ``shift`` views of release
1.0 had no arc for these ports, so R1 failed them::

    On one side only: 42
      scan_in[0]             hold core_clk  block 197.514    view none
      scan_in[0]             setup core_clk block -140.7     view none
      ...
      scan_out[0]            late core_clk  block 500.821    view none

The views recipe now writes the ``shift`` views from the mended copies.

4.2 Resolved SDC
----------------

The resolved SDC of release 1.0 named other ``core_clk`` registers than
sign-off. Its writer loaded both corners and read the slow SPEF without
naming a corner, and with the ``shift`` SDC the clock gates stopped the clock
as in section 4.1, so its mean covered 1,912 registers. Sign-off chooses a
register in each session of one mode and one corner. The writer now runs in
the same way, once for each mode and corner with that corner alone, its own
SPEF and the mended Liberty, and writes ``narok_tad_MODE_CORNER_resolved.sdc``.
The two files of the old writer were read back against S8, with the results
given in the following table.

==========  ======  ==================================  ==========  ======================
File        Corner  ``core_clk`` register               Largest     Result
                                                        difference
==========  ======  ==================================  ==========  ======================
``func``    SS      ``u_ingress/slot_dst_addr[62]``     0.137 ps    Fail, register
``func``    FF      ``u_ingress/slot_dst_addr[62]``     1.377 ps    Fail, registers of
                                                                    both clocks
``shift``   SS      ``u_core_regs/core_active``         4.908 ps    Fail, register,
                                                                    1,380 budgets
``shift``   FF      ``u_core_regs/core_active``         2.776 ps    Fail, registers of
                                                                    both clocks, 1,380
                                                                    budgets
==========  ======  ==================================  ==========  ======================

The ``shift`` file at SS, for example, reported::

    core_clk resolved u_core_regs/core_active$_DFF_P_/CLK                              370.341 / -
    core_clk signoff  u_lane1/u_clear_queue/entry_mask[1][11]$_SDFFCE_PN0P_/CLK        365.433 / 365.433
    Budgets compared 1720, largest difference 4.908 ps at core_rst_n input core_clk rise fall min
    readback_budgets: FAIL 1720 budgets compared at slow, 1380 beyond 2.0 ps, 0 on one side only

The four files of the new writer chose exactly sign-off's registers, given in
the following table, and every budget agreed within 0.001 ps.

======  ================================================  ============================
Corner  ``core_clk`` register, arrival                    ``apb_clk`` register, arrival
======  ================================================  ============================
SS      ``u_lane1/u_clear_queue/entry_mask[1][11]``,      ``u_apb_slave/``
        365.433 ps                                        ``request_write_data[9]``,
                                                          108.723 ps
FF      ``u_hash/_3324_``, 199.599 ps                     ``u_apb_slave/``
                                                          ``request_write_data[7]``,
                                                          59.066 ps
======  ================================================  ============================

4.3 SPEF
--------

Each SPEF was read onto the hand-off netlist in a fresh OpenSTA session with
the libraries of its corner. Both files gave::

    nets         41286 with a driver and a load, 41286 in the SPEF
    annotated    41286
    drivers without a load, not annotated: 591
    nets with a load, not annotated: 0, in part: 0
    reader messages 0

The 591 drivers without a load are the outputs of the tree's dummy loads,
which the netlist leaves unconnected, a few clock buffers and inverters whose
output drives nothing, and ``apb_paddr[1:0]``. They have no wire, so the
check counts them apart.

4.4 Bad inputs
--------------

Each new check was run once on a bad input by ``make readback-cases``, and
each failed as given in the following table. The cases are a port that one
cell reads, with no figure on either side, a view cut off inside its cell,
the slow hand-off SPEF less its first net (the repository holds no SPEF, so
this one is written at run time), a resolved SDC whose ``desc_valid`` budget
counts from the ``func`` register of release 1.0, and one whose
``desc_valid`` budget is 3 ps late. The case files are in ``tests/cases/``.

=================================  ===========  ============================================
Case                               Check        Line that failed it
=================================  ===========  ============================================
``readback_no_figure.tcl``         Liberty      ``apb_paddr[0] input value X, 1 readers
                                                NO FIGURE``
``readback_truncated.lib``         Liberty      ``readback_model: FAIL read_liberty:
                                                Error: 164 ... line 10, syntax error``
SPEF less its first net            SPEF, SS     ``spef_readback: FAIL 41285 nets
                                                annotated, 1 with a load not annotated``
``readback_other_reference.sdc``   SDC, SS      ``core_clk refers to
                                                u_ingress/slot_dst_addr[62]$_DFF_P_/CLK
                                                in the resolved SDC and to
                                                u_lane1/u_clear_queue/entry_mask[1][11]
                                                $_SDFFCE_PN0P_/CLK in sign-off``
``readback_budget_moved.sdc``      SDC, SS      ``2 budgets differ by more than 2.0 ps``,
                                                3.000 ps
=================================  ===========  ============================================

The two SDC cases hold only a few budgets, so both also reported 1,712
budgets on one side only. The register and the moved budget were each
reported on their own line, which is what the case looks for.


5 Open items
============

- ``make readback-cases`` ran in R1 only, on the views of release 1.0 and
  against S8. Its two resolved SDC cases name S8's ``core_clk`` register at
  SS, which S9 no longer chose, so against S9 the budget case would also
  fail on the register and would no longer show the moved budget alone.
- In R1 and R2 the netlist check compared counts of instances, macros and
  ports only, and the netlist of S9a, in which the 19 output nets had two
  drivers each, passed it. Since R3 it also compares each net's drivers
  and each port's net (section 0); it does not compare loads.
- The early clock-to-output is reported as optimism only, 87.3 ps at SS and
  41.6 ps at FF on ``desc_ready``, because a view has one table for both.
- Sign-off also times TT, at which no view or resolved file is written.
- The GDS is judged by sign-off's DRC and LVS only.
