===========================
Narok-TAD Integration Notes
===========================

Narok-TAD is the traffic entropy anomaly detector of one 400GbE ingress pipe,
and the scrubbing ASIC carries eight of them. It is delivered as one hardened
ASAP7 block, ``narok_tad``, with its nine SRAM macros inside. These notes give
what chip integration needs to place, connect, clock, power and test it.

Every figure from a run names that run. Figures marked *old database* come
from the final database of run E8 and its sign-off run S3 (``SEGMENTS`` = 64,
rectangular die). The views of section 11 were written and read back from a
copy of that database whose die was set to its L (section 1.2, last column).
All these figures are to be refreshed from the re-closed block, whose die is
the L itself. The README
states whether the delivered database is signed off.


1 Outline
=========

1.1 Shape
---------

The die is an L polygon. Its bounding box is W wide and H high with W = 1.5 H,
and the notch in the upper right is 40% of the width by 50% of the height. The
core is the die's L inset by the margin m on every edge. Both edges of the
notch move inwards by m with it, so the core's notch has the size of the die's
notch. The origin is the lower left corner of the die, and the corners are
listed counter-clockwise in the following table.

======  ====================  ==========================
Corner  Die                   Core
======  ====================  ==========================
1       (0, 0)                (m, m)
2       (W, 0)                (W - m, m)
3       (W, H - Hn)           (W - m, H - Hn - m)
4       (W - Wn, H - Hn)      (W - Wn - m, H - Hn - m)
5       (W - Wn, H)           (W - Wn - m, H - m)
6       (0, H)                (m, H - m)
======  ====================  ==========================

The sizes follow from the formulas below, where A_L is the core area of the
L that the first synthesis sizes for 52% utilisation (Narok-TAD
Specification, section 13.1).

::

    W        = 1.5 H
    Wn       = 0.4 W = 0.6 H
    Hn       = 0.5 H
    A_die    = W H - Wn Hn = 1.2 H^2
    A_core   = (W - 2m)(H - 2m) - Wn Hn = 1.2 H^2 - 5 m H + 4 m^2 = A_L
    H        = (5 m + sqrt(25 m^2 - 4.8 (4 m^2 - A_L))) / 2.4

H is rounded up to a multiple of 0.54 um, two rows of 0.27 um, so that W,
Wn and Hn all fall on whole sites of 0.054 um and whole rows and the box is
exactly 3:2.

1.2 Figures
-----------

The figures are kept in this one table, which the other sections name by
symbol. The first column of values is that of ``flow/outline.mk``, sized from
the synthesis at RTL freeze for 52% utilisation, and it changes only with
that file. The second is the old database, whose die was the rectangle of
the box, with the core box held to 3:2 and its notch cut from the core box.

============================  ======  ==================  ===================  ====================
Figure                        Symbol  Formula             ``flow/outline.mk``  Old database
============================  ======  ==================  ===================  ====================
Die box width                 W       1.5 H               174.960 um           171.180 um
Die box height                H                           116.640 um           115.560 um
Margin, die to core           m                           2.160 um             2.160 um
Notch width                   Wn      0.4 W               69.984 um            68.904 um
Notch height                  Hn      0.5 H               58.320 um            57.780 um
Inside corner, die            -       (W - Wn, H - Hn)    (104.976, 58.320)    (102.276, 57.780)
Inside corner, core           -       (W - Wn - m,        (102.816, 56.160)    (102.276, 57.780)
                                      H - Hn - m)
Die area of the L             A_die   1.2 H^2             16,325.9 um2         15,800.3 um2
Core area of the L            A_core  A_L                 15,084.8 um2         14,849.2 um2
Utilisation at synthesis              cells / A_core      51.66%               51.99%
============================  ======  ==================  ===================  ====================

In the old database the box is 1.481 to 1, and its core's notch reaches the
die's notch, so its notch pins stand at the die's inside corner.

1.3 Notch and abstract
----------------------

The notch is not part of the block. It holds the parser's flow-hash block,
which drives the descriptor pins on the notch's two inner edges, and nothing
of the block is drawn in it. The LEF abstract gives the bounding box as
``SIZE W BY H`` and the L as two rectangles on the ``OVERLAP`` layer (LEF 5.8),
(0, 0) to (W, H - Hn) and (0, H - Hn) to (W - Wn, H). Its obstructions on the
other layers cover the same two rectangles.

The ASAP7 technology LEF of the platform has its ``OVERLAP`` layer commented
out. Read with that LEF, OpenROAD reports ODB-0176 and drops the outline,
and a tool that reads only ``SIZE`` takes the whole box as the block. The
chip's technology LEF must therefore define the layer::

    LAYER OVERLAP
      TYPE OVERLAP ;
    END OVERLAP

The ``OVERLAP`` rectangles stand last in the obstructions, so a reader that
lacks the layer still loads every other obstruction.


2 Pins
======

2.1 Pin map
-----------

Every signal pin is a 0.024 x 0.084 um rectangle on its edge of the die,
centred on a routing track, and pins on vertical edges use M4 and those on
horizontal edges use M5. The pins of an edge are spread evenly along it in
the order given in the following table, from its lower or left end, as the
floorplan script places them. The LEF gives every position.

==============  =====  ====  ==========================================================
Edge            Layer  Pins  Ports, in order
==============  =====  ====  ==========================================================
Notch, lower    M5     128   ``desc_src_addr[0]`` to ``[127]``, from 1 um right of the
                             inside corner to the core's right edge
Notch, left     M4     176   ``desc_valid``, ``desc_ready``, ``desc_dst_addr[0:127]``,
                             ``desc_dst_port[0:15]``, ``desc_src_port[0:15]``,
                             ``desc_length[0:13]``, from 1 um above the inside corner
Bottom, middle  M5     12    ``verdict_group[0:5]``, ``verdict_valid``, ``core_clk``,
                             ``core_rst_n``, ``verdict_alarm[0:2]``, at 1.08 um pitch
                             about the middle of the die
Left            M4     118   ``scan_in`` and ``scan_out`` of chains 0 to 7,
                             ``test_mode``, ``scan_en``, ``scan_in[15]``,
                             ``scan_out[15]``, ``apb_clk``, ``apb_rst_n``,
                             ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
                             ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``,
                             ``apb_prdata[0:31]``, ``apb_pready``, ``apb_pslverr``,
                             ``irq``, then chains 8 to 14, over the core's height
==============  =====  ====  ==========================================================

The top edge, the right edge and the outer edges of the notch carry no
signal pin. The supply pins are given in section 6. The views' check of
section 11 found all 434 signal pins on their edges and layers in the old
database.

2.2 Port budgets
----------------

The budgets of mode ``func`` are given in the following table. Each is the
time allowed outside the block, and it counts from the mean arrival of the
clock at the block's registers. The SDC expresses this with
``at_mean_arrival``, which refers each delay to the clock pin of the register
whose arrival is nearest that mean at every corner, so the chip sees the
block's clock edge at its mean insertion delay (section 3). Every minimum
delay is 0. The sign-off SDC drives every input with ``BUFx2_ASAP7_75t_R``.

======================================  =========  ============  ============  =====
Ports                                   Clock      Input delay   Output delay  Load
======================================  =========  ============  ============  =====
``desc_valid`` and the fields           core_clk   400 ps
``desc_ready``                          core_clk                 400 ps        2 fF
``verdict_*``                           core_clk                 445 ps        8 fF
``apb_p*``                              apb_clk    5 ns          5 ns          4 fF
``irq``                                 apb_clk                  5 ns          4 fF
``scan_in[0:14]``, ``scan_out[0:14]``   core_clk   177.8 ps      177.8 ps      2 fF
``scan_in[15]``, ``scan_out[15]``       apb_clk    2 ns          2 ns          2 fF
``core_rst_n``, ``apb_rst_n``           own clock  see below
======================================  =========  ============  ============  =====

The scan ports take a fifth of their clock's period in ``func``. In mode
``shift`` both clocks run at 10 ns and every port takes 2 ns outside. The raw
resets are asynchronous. Each must reach its synchroniser within one period of
its own clock, measured without clock latency, and has no hold check. The
verdict port has no ready, so the steering stage must take a verdict in every
cycle in which ``verdict_valid`` is high.

2.3 Liberty arcs and sign-off
-----------------------------

The Liberty views carry the block's port timing with nominal delays.
``write_timing_model`` leaves out the SDC's 5% timing derate, and it writes one
clock-to-output table, which then serves early analysis as well as late. The
read-back of section 11.2 measures how much more optimistic the view is than
the block's own sign-off timing of mode ``func``. The largest amounts on the old
database are given in the following table, with the port where each occurs.

============================  ========  ========  =====================================
Optimism of the view          SS        FF        Port
============================  ========  ========  =====================================
Input setup margin            32.0 ps   16.0 ps   ``apb_paddr[3]``
Input hold margin             25.9 ps   14.7 ps   ``desc_dst_addr[64]``, ``scan_in[1]``
Clock-to-output, late         34.9 ps   23.5 ps   ``verdict_alarm[1]``
Clock-to-output, early        83.2 ps   40.9 ps   ``desc_ready``
============================  ========  ========  =====================================

The chip must keep these margins at the block's ports, or time the ports
flat with the block's netlist and SPEF. The early figure matters most for
hold in the parser, because ``desc_ready`` has an early path 59 ps shorter
than its late one, which the single table does not show.

OpenSTA takes a block's internal clock latency out of its clock-to-output
while its clocks are ideal, so the views must be timed with propagated clocks.


3 Clocks
========

``core_clk`` runs at 1.125 GHz (889 ps) and enters at the middle of the bottom
edge on M5. ``apb_clk`` runs at 100 MHz (10 ns), enters on the left edge on M4
and is asynchronous to ``core_clk``. Both run at 10 ns in scan shift. The block
has no generated clock and drives no clock out.

The insertion delay from each clock pin to the block's registers is given in
the following table for the old database. The Liberty figures are the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the views, with an
ideal edge at the pin and nominal delays. The mean is the figure that the
port budgets count from, measured by the read-back with an ideal edge at the
pin and the sign-off derates.

==========  ======  ====================  ====================  ============
Clock       Corner  Liberty min, rise     Liberty max, rise     Mean arrival
==========  ======  ====================  ====================  ============
core_clk    SS      258.1 ps              357.5 ps              302.2 ps
core_clk    FF      145.7 ps              210.0 ps              174.3 ps
apb_clk     SS      71.5 ps               81.1 ps               76.1 ps
apb_clk     FF      42.5 ps               49.8 ps               45.8 ps
==========  ======  ====================  ====================  ============

In mode ``shift`` the read-back measured a mean arrival on ``core_clk`` of
308.8 ps at SS and 178.2 ps at FF.

The parser's and the steering stage's clocks must be balanced to the mean
arrival at the block's registers, the pin's own arrival added, because the
budgets of section 2.2 count from it. A driver on the clock pin adds its
delay and slew to every figure. With the sign-off SDC's
``BUFx2_ASAP7_75t_R`` on ``core_clk``, the clock-tree check on the old
database measured 348.8, 383.6 and 432.4 ps (minimum, mean, maximum) at SS
and 151.8, 171.0 and 200.4 ps at FF, with 83.5 ps of register skew at SS.


4 Resets
========

``core_rst_n`` and ``apb_rst_n`` are raw, active-low, asynchronous inputs. Each
passes a two-flop synchroniser on its own clock, and the synchroniser flops
are in no scan chain. The reset of each domain and its minimum length are
given in the following table, from the Narok-TAD Interface Specification,
section 9.6. A length is the pin's low time.

==============  =========  ==========================================  ==================
Reset           Clock      Effect                                      Minimum length
==============  =========  ==========================================  ==================
``core_rst_n``  core_clk   Core logic, counts, baselines and the       64 ``core_clk``
                           bridge's core side, then 128 cycles of      cycles and 4
                           initialisation                              ``apb_clk`` cycles,
                                                                       whichever is longer
``apb_rst_n``   apb_clk    APB slave, its bridge side and ``irq``      4 ``apb_clk``
                                                                       cycles
==============  =========  ==========================================  ==================

At power-up both must be asserted together, and they may be released in
either order. A core reset zeroes every count, N, S, baseline and band, so
software must write the baselines again. ``test_mode`` bypasses both
synchronisers and must be low in function.


5 Test
======

The block is full scan with 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]``. Shift runs at 100 MHz with both clocks at 10 ns,
``scan_en`` and ``test_mode`` high and both reset pins held high. In function
``scan_en`` and ``test_mode`` must be low, and the SDC of mode ``func`` holds
them there. The scan flops have only an inverted output, so a chain may invert
its data. The chains of the old database, as the scan shift simulation found
them, are given in the following table.

=================  =========  ==================  ==================
Chains             Clock      Length              Output
=================  =========  ==================  ==================
0 and 7            core_clk   464 flops each      true
1 to 6, 8 to 14    core_clk   465 flops each      inverted
15                 apb_clk    80 flops            true
=================  =========  ==================  ==================

The synchroniser flops are in no chain, and the macros are not scanned.


6 Power
=======

6.1 Supply pins
---------------

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M7
straps, which run vertically, 0.544 um wide, with a pitch of 10.8 um for each
net and ``VSS`` 5.4 um to the left of ``VDD``. They run over the core's height
in the upper arm and end below the notch elsewhere. The old database has 15
``VDD`` and 16 ``VSS`` straps. Nothing of the block is drawn on M8 or M9.

6.2 Chip grid and IR drop
-------------------------

The block's IR analysis assumes that the chip's M8 straps run horizontally
across the block, one of each net every 20 um, ``VDD`` at 10 um above the die's
lower edge and ``VSS`` half a pitch above it, with vias down to the M7 straps
of the same net at every crossing. The chip must keep to that pitch or closer.

The limit is 2% of the supply on each rail, 14 mV at the 0.7 V of the typical
corner. It is the block's share, counted from the M8 crossings down, and the
drop in the chip's grid above M8 adds to it, so the chip's own share must be
what is left of its budget. The requirements give 3 mW for each count macro
and 2 mW for each state macro, 24 mW for the nine. Sign-off adds these figures
to the 6.19 mW that each macro's Liberty already gives, so its analysis runs
with 79.7 mW of macro power, which is stricter. The figures of run S3 are
given in the following table.

=========================  ==================================
Figure                     Run S3, old database
=========================  ==================================
Power, workload            103.3 mW, 1.17 mW of leakage
Macro power in the IR run  79.7 mW for the nine macros
IR drop, ``VSS``           2.43% (17 mV), at a macro's pins
IR drop, ``VDD``           2.14% (15 mV), at a macro's pins
=========================  ==================================

Both drops exceed the limit, and they stay open items of the block.


7 Threshold voltage mix
=======================

The mix is counted over the placed standard cells, without fill, decap and
tap cells and without the macros, and is given in the following table for
the old database.

=======  ======  ======  ===============
Flavour  Cells   Share   Limit
=======  ======  ======  ===============
SLVT     302     0.72%   at most 32%
LVT      1,132   2.71%
RVT      40,350  96.57%  at least 35%
Total    41,784
=======  ======  ======  ===============


8 Keep-outs
===========

The LEF obstructs M1 to M7 and the threshold implant layers over the whole
L, so no cell or wire of the chip enters it. M8 and M9 stay free for the
chip's power straps of section 6.2, and the requirements leave those layers to
chip power alone. The notch holds no metal of the block, so the parser can
use every layer there. No cell of the block stands in the margin m along the
die's edges, so the chip's cells may abut the die, but the pins in that
margin must be reached from outside on their own layer, M4 on vertical edges
and M5 on horizontal ones.


9 Macros
========

The block holds six ``fakeregfile_128x64`` and three ``fakeregfile_64x64`` of
the ASAP7 platform, three for each lane, with a halo of 2 um, inside the
block's obstructions. The platform ships no layout for them, so the block's
GDS holds each as an empty cell of its name, to be replaced by the memory's
own GDS when the chip is streamed. A chip flow that flattens the block needs
the platform's views of both macros, and finds each as ``u_macro`` inside
``u_count_mem_lo``, ``u_count_mem_hi`` or ``u_state_mem`` of ``u_lane0`` to
``u_lane2``.


10 Estimates
============

The macros' Liberty is typical only, and the platform gives them no layout.
The figures that rest on them are therefore estimates, as listed below.

- Setup and hold at the macros' pins at SS and FF, which use the typical view
  with a 10% derate in place of a view at each corner.
- The power of the workload run and the IR drop of section 6.2, which take
  the macros' power from that view and the sign-off adder.
- DRC and LVS near the macros, whose cells are empty in the GDS.

The port timing of the Liberty views, the insertion delays and the port
budgets do not pass through a macro, so they are not estimates.


11 Delivered views
==================

11.1 Views
----------

``make views`` writes the views to ``build/handoff/`` from the final
database that sign-off judges, and nothing is rebuilt after it. They are
listed in the following table.

===============================  ==================================================
File                             Content
===============================  ==================================================
``6_final.gds``                  Layout of the block, macros as empty cells
``narok_tad.lef``                Abstract with the L outline of section 1.3, pins,
                                 obstructions and the M7 supply pins
``narok_tad_slow.lib``,          Timing views of mode ``func`` at SS and FF
``narok_tad_fast.lib``
``narok_tad_shift_slow.lib``,    Timing views of mode ``shift`` at SS and FF
``narok_tad_shift_fast.lib``
``6_final.v``                    Final netlist, with scan
``narok_tad_slow.spef``,         Parasitics of the final layout
``narok_tad_fast.spef``
``narok_tad.sdc``,               Constraints of the modes ``func`` and ``shift``
``narok_tad_shift.sdc``
``vt_mix.rpt``                   Threshold mix, with its counting rule and limits
===============================  ==================================================

Each timing view is written by the flow's abstract step in a session of its
own, with only its corner loaded, because with both loaded the fast view gets
the slow corner's clock-to-output. It is written from a copy of its mode's SDC
without ``set_driving_cell``, because ``write_timing_model`` counts the clock
pin's driving cell into every arc. In the old database that cell added
54.3 ps to the maximum ``core_clk`` insertion delay at SS.

ASAP7 has one extraction rule set, so the two SPEF files are both the flow's
own extraction of the final database, under the name of each corner, and are
identical. The SDC files source the sign-off procedure file that provides
``at_mean_arrival``, so a tool without it needs the reference pins written
out, as the flow's ``6_final.sdc`` has them.

The LEF is the flow's ``write_abstract_lef`` output with three changes made by
``scripts/abstract_outline.tcl`` from the database's die polygon. With a
polygon die the tool obstructs the whole box on every layer of the
technology, M8 and M9 included. The script keeps only the layers that the
block occupies, clips the obstructions to the L, and adds the ``OVERLAP``
rectangles. It fails when a signal pin is not on an edge of the outline or
not on that edge's layer.

11.2 Read-back
--------------

``make views-readback`` reads the views back and fails on any load error or
difference. The LEF is read into a fresh OpenROAD session with the
platform's LEFs, and its macro's size, outline, obstructions and pins are
compared with the database's die polygon and ports. The netlist is linked
there, and its instances and ports are compared with the database. Each
Liberty view is read into OpenSTA in a wrapper and timed against the flat
block at its corner, with the SDC copy that it was written from. Setup and
hold margins and the late clock-to-output must agree with the block's nominal
figures within 2 ps. The outcome on the old database is given in the
following table.

============================  =======================================================
Check                         Outcome on the old database
============================  =======================================================
LEF and netlist               Pass. 436 pins match the ports, the L loads as two
                              ``OVERLAP`` rectangles of 15,800.3 um2, obstructions
                              stand on M1 to M7 and the implant layers only, and
                              41,793 instances with 9 macros link
``func`` at SS and FF         Fail. Setup and hold agree within 0.001 ps on 364
                              figures each. The late clock-to-output of 5 outputs
                              at SS and 10 at FF is 2.1 to 7.8 ps short
``shift`` at SS and FF        Fail, on 4 and 5 late clock-to-output figures, for the
                              same reason
============================  =======================================================

The short figures belong to ``verdict_alarm`` and some ``scan_out`` pins,
whose port buffers drive a long wire inside the block, 11.5 fF to the pin of
``verdict_alarm[1]``. The view's table over load does not follow that wire's
delay, so it is optimistic by up to 7.8 ps, which the late row of section 2.3
includes. The check stays at 2 ps and fails on these ports until their port
buffers are placed at the pins.
