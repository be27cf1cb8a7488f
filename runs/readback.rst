=============================
Narok-TAD View Read-back, S5
=============================

The hand-off views of run S5 were read back against the final database that
they were written from. S5 is ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone at commit 4b6b21f, which gave SIGNOFF PASS. The read-back is
``make do-views-readback`` in that clone, on its ``build/handoff/`` and its
final database, with nothing rebuilt. The LEF and the netlist passed. All four
Liberty views failed, on the late clock-to-output of 6 to 11 outputs each.


1 What was read
===============

The database was recorded first, in an OpenROAD session that read
``6_final.odb`` and wrote its die polygon, ports and instance counts::

    readback_physical: recorded 436 ports, 40938 logic instances and 9 macros of
      build/narok_tad/results/asap7/narok_tad/base/6_final.odb

The views were then read into the tools listed in the following table.

=================================  ==================================================
View                               Read into
=================================  ==================================================
``narok_tad.lef``                  A fresh OpenROAD session, after the platform's
                                   technology LEF (a copy with its ``OVERLAP`` layer
                                   defined), the R, SL and L cell LEFs and the two
                                   macro LEFs
``6_final.v``                      The same session, linked as ``narok_tad``
``narok_tad_slow.lib``,            OpenSTA, as the only cell of a wrapper module,
``narok_tad_fast.lib``             against the flat block's port timing of mode
                                   ``func`` at SS and FF
``narok_tad_shift_slow.lib``,      The same, against mode ``shift`` at SS and FF
``narok_tad_shift_fast.lib``
=================================  ==================================================

The flat block's figures come from a flow session for each mode and corner,
which loads the final database with only that corner, the SDC copy that the
view was written from (without ``set_driving_cell``), and that corner's SPEF.
Its clocks propagate from an ideal edge at the pin. It measures each port's
setup and hold margin and its early and late clock-to-output, once with the
sign-off derates and once nominal. The OpenSTA session gives the wrapper the
flat session's output loads and propagated clocks, and times every input
from 0 and every output to 0 for each clock in turn.

The checks are those of ``scripts/readback_physical.tcl`` and
``scripts/readback_model.tcl``. The LEF must match the die's size and L, stand
on no layer above the block's top pin layer, and carry every port with its
direction, layer and shape. The netlist must link with the database's count of
logic instances and macros. The view's setup margin, hold margin and late
clock-to-output must equal the nominal flat figures within 2 ps.


2 Outcome
=========

The outcome of each check is given in the following table.

=======================  =======  ======================================================
Check                    Result   Figures
=======================  =======  ======================================================
LEF and netlist          Pass     436 pins equal to the ports, 2 ``OVERLAP`` rectangles
                                  of 16,325.9 um2, 40,938 instances and 9 macros linked
``func`` at SS           Fail     364 setup and 364 hold figures within 0.001 ps, 10 of
                                  62 late clock-to-output figures 2.0 to 6.1 ps short
``func`` at FF           Fail     364 setup and 364 hold figures within 0.002 ps, 11 of
                                  62 late clock-to-output figures 2.0 to 8.7 ps short
``shift`` at SS          Fail     353 setup and 353 hold figures within 0.001 ps, 6 of
                                  52 late clock-to-output figures 2.4 to 6.1 ps short
``shift`` at FF          Fail     353 setup and 353 hold figures within 0.001 ps, 6 of
                                  52 late clock-to-output figures 2.6 to 8.7 ps short
=======================  =======  ======================================================

The LEF session reported::

    Macro narok_tad: 174.960 x 116.640 um, OVERLAP 2 rectangles over 16325.9 um2 (die polygon 16325.9 um2)
    Obstruction rectangles by layer: LVTN 2 LVTP 2 RVTN 2 RVTP 2 SLVTN 2 SLVTP 2 M1 2 M2 2 M3 2 M4 2 M5 2 M6 2 M7 2
    Pins: 436, matching the database's ports in direction, layer and shape
    Netlist: 40938 instances linked, 9 macros, 434 ports
    readback_physical: PASS

It also printed 177 warnings ORD-2011 that a LEF master has no Liberty cell.
The session times nothing, so they bear on no check.

In mode ``func`` the two raw resets were not compared, because their only
paths are the maximum delays of their synchronisers. No port had a figure on
one side only.

A port with no figure on either side is passed over without a word. The
figure files of the flat sessions show which ports that hit, as given in the
following table.

=====================================  ==========  ==================================
Ports without a figure                 Mode        Reason
=====================================  ==========  ==================================
``apb_paddr[1:0]``                     both        not read by the netlist
``scan_en``, ``test_mode``             both        held constant by the SDC
``core_rst_n``, ``apb_rst_n``          ``shift``   held constant by the SDC
``scan_in[0:10]``, ``scan_out[0:9]``   ``shift``   no path found, cause not traced
=====================================  ==========  ==================================

The last row is a gap in the check. Sign-off times those ports in mode
``shift``, for example::

    slack  max  output setup  1  7.775839  scan_out[0]  u_lane1/u_count_update/u_word[96]$_DFF_P_/QN
    slack  max  setup  0  7.580689  u_lane2/u_log2/sum_e2[23]$_DFF_P_/SI  scan_in[5]

but the flat session found no path for them and the view gave none either,
so 21 scan ports went uncompared in that mode and the check did not report
them.


3 Differences
=============

Every difference is on the late clock-to-output, and the view is always the
shorter. The SS view of mode ``func`` reported::

    figure  compared   largest diff  at                                  optimism over  at
    setup        364          0.001  apb_paddr[8] (setup apb_clk)               30.655  apb_paddr[3] (setup apb_clk)
    hold         364          0.001  desc_dst_addr[17] (hold core_clk)          26.821  desc_src_addr[72] (hold core_clk)
    late          62          6.129  verdict_alarm[1] (late core_clk)           34.983  verdict_alarm[1] (late core_clk)
    early        not              -  -                                          83.908  desc_ready (early core_clk)
    Beyond the tolerance: 10
      ...
      scan_out[10]           late core_clk  block   589.967 view   585.857 difference   -4.110
      ...
      verdict_alarm[1]       late core_clk  block   577.083 view   570.954 difference   -6.129
    readback_model: FAIL 790 figures compared, 10 beyond 2.0 ps, 0 on one side only

and the FF view::

    late          62          8.706  verdict_alarm[1] (late core_clk)           24.146  verdict_alarm[1] (late core_clk)
      ...
      verdict_alarm[0]       late core_clk  block   293.525 view   288.077 difference   -5.448
      verdict_alarm[1]       late core_clk  block   308.798 view   300.092 difference   -8.706
    readback_model: FAIL 790 figures compared, 11 beyond 2.0 ps, 0 on one side only

The outputs beyond 2 ps are given in the following table, as view less block
in ps. A figure that stays within the 2 ps is marked so.

=====================  ============  ============  ============  ============
Output                 ``func`` SS   ``func`` FF   ``shift`` SS  ``shift`` FF
=====================  ============  ============  ============  ============
``verdict_alarm[0]``   -4.291        -5.448        -4.291        -5.448
``verdict_alarm[1]``   -6.129        -8.706        -6.129        -8.706
``verdict_alarm[2]``   -3.231        -2.615        -3.231        -2.615
``scan_out[3]``        -2.005        -2.292        not compared  not compared
``scan_out[4]``        -2.147        -2.299        not compared  not compared
``scan_out[5]``        -2.019        -2.208        not compared  not compared
``scan_out[6]``        within        -2.013        not compared  not compared
``scan_out[7]``        -3.623        -3.913        not compared  not compared
``scan_out[10]``       -4.110        -4.342        -4.110        -4.342
``scan_out[11]``       -2.433        -2.660        -2.433        -2.660
``scan_out[12]``       -4.244        -4.479        -4.244        -4.479
=====================  ============  ============  ============  ============

Each of these outputs is driven across a long wire inside the block. The
``verdict_alarm`` bits come from BUFx2 port buffers 50 to 79 um from their
pins, and the net of ``verdict_alarm[1]`` holds 9.7 fF in the SPEF. The
``scan_out`` pins in the table are driven by BUFx16f buffers 101 to 111 um
away. The likely cause is that the view's clock-to-output table over load
does not follow the delay of that wire. Outputs driven from beside their pin agree, ``verdict_valid``
within 0.5 ps and ``scan_out[0]`` within 0.1 ps. ``desc_ready`` agrees within
0.7 ps although its buffer stands 59.5 um away, so distance alone does not
predict the miss. The cause was not traced further than this.

The previous read-back ran on a copy of E8's database whose die had been set
to the L. Its outcome is compared with that of S5 in the following table.

==============================  =========================  =========================
Figure                          E8 copy                    S5
==============================  =========================  =========================
LEF and netlist                 Pass, 41,793 instances     Pass, 40,938 instances
``func``, outputs short         5 at SS, 10 at FF          10 at SS, 11 at FF
Largest shortfall               7.8 ps                     8.7 ps
``shift``, outputs short        4 at SS, 5 at FF           6 at SS, 6 at FF
Late optimism over sign-off     34.9 ps SS, 23.5 ps FF     35.0 ps SS, 24.1 ps FF
==============================  =========================  =========================


4 Open items
============

The Liberty read-back stays failed at its 2 ps tolerance. The tolerance was
not widened, and the integration notes list the differences and carry them
in the view's late optimism. The fix is to place the drivers of
``verdict_alarm`` and of the long ``scan_out`` nets at their pins, which
changes the routed database and needs a new sign-off.

The following views or figures were not checked by the read-back.

- The GDS. Sign-off compares it with the database in its DRC and LVS checks.
- The SPEF files, apart from their use in the flat sessions.
- The resolved SDC files ``narok_tad_func_resolved.sdc`` and
  ``narok_tad_shift_resolved.sdc``. Only their own writer's check ran, which
  fails when a file names the sign-off's SDC procedures or holds no budget
  with a reference pin.
- The ports of the last row of the table in section 2, in mode ``shift``.
- The early clock-to-output, which the single table of a view cannot match.
  It is reported as optimism only, 83.9 ps at SS and 41.5 ps at FF on
  ``desc_ready``.

The resolved files were looked at once by hand. Their ``apb_clk`` reference
register is the one that sign-off used, but their ``core_clk`` register is
not. Sign-off referred both modes to
``u_lane1/u_clear_queue/entry_mask[1][11]$_SDFFCE_PN0P_/CLK``, and the
resolved files name ``u_ingress/slot_dst_addr[62]$_DFF_P_/CLK`` (``func``) and
``u_core_regs/core_active$_DFF_P_/CLK`` (``shift``). An OpenROAD session on
the S5 database with both corners, both SPEF files and the mode SDC measured
the arrivals at these registers, midway between early and late, as given in
the following table.

============================================  ========  ========
Reference register of ``core_clk``            SS        FF
============================================  ========  ========
Mean over the registers, mode ``func``        365.4 ps  199.6 ps
Mean over the registers, mode ``shift``       370.3 ps  202.5 ps
``u_lane1/u_clear_queue/entry_mask[1][11]``   365.4 ps  199.3 ps
``u_ingress/slot_dst_addr[62]``               365.3 ps  198.2 ps
``u_core_regs/core_active``                   370.3 ps  202.4 ps
============================================  ========  ========

The library picks the register whose largest distance from the mean over
the corners is smallest. Sign-off's register is within 0.3 ps at both
corners, and the writer's ``func`` register is 0.1 ps off at SS but 1.4 ps
at FF, so the writer's session, which reads the slow SPEF without naming a
corner, did not see the FF arrivals measured here. That cause was not
traced further. With the ``shift`` SDC read,
the library's mean covers only 1,912 of the 6,959 registers and comes to
370.3 ps at SS, where sign-off reports 365.4 ps for that mode, and the
writer's ``shift`` register stands at that mean. The resolved ``shift``
budgets therefore count from an edge 4.9 ps later at SS and 3.1 ps later at
FF than in sign-off. The integration notes list both. Neither the
writer nor the read-back compares the reference register with sign-off's.
