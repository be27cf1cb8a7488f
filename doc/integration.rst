===========================
Narok-TAD Integration Notes
===========================

Narok-TAD is the traffic entropy anomaly detector of one 400GbE ingress pipe,
and the scrubbing ASIC carries eight of them. It is delivered as one hardened
ASAP7 block, ``narok_tad``, with its nine SRAM macros inside. These notes give
what chip integration needs to place, connect, clock, power and test it.
Figures that come from runs are kept in the README, which also states whether
the delivered database is signed off.


1 Outline
=========

The outline is an L. Its bounding box is 3:2, width to height, and the notch
in the upper right is 40% of the width by 50% of the height. The notch is not
part of the block. It holds the parser's flow-hash block, which drives the
descriptor pins on the two inner edges of the notch. The dimensions of the
frozen outline, and the way the LEF expresses the notch, are given in the
README.


2 Pins
======

The pins are grouped by edge in the following table. Vertical edges carry their
pins on M4 and horizontal edges on M5, and the LEF gives every position.

=================  ===================================================  ======================
Edge               Ports                                                Neighbour
=================  ===================================================  ======================
Notch, lower edge  ``desc_src_addr``                                    Parser, in the notch
Notch, left edge   ``desc_valid``, ``desc_ready``, ``desc_dst_addr``,   Parser, in the notch
                   ``desc_src_port``, ``desc_dst_port``,
                   ``desc_length``
Bottom, middle     ``verdict_valid``, ``verdict_group``,                Steering stage, across
                   ``verdict_alarm``, ``core_clk``, ``core_rst_n``      the pipe
Left               APB, ``irq``, ``apb_clk``, ``apb_rst_n``,            APB fabric, test
                   ``test_mode``, ``scan_en``, ``scan_in``,             controller
                   ``scan_out``
=================  ===================================================  ======================

The timing of each interface is given in the following table, at 889 ps for
``core_clk`` and 10 ns for ``apb_clk``. It is counted from the mean arrival of
the clock at the block's registers, and the descriptor and verdict ports meet
registers at the block edge.

=========================  ==========================================  ==================
Interface                  Timing                                      Load or driver
=========================  ==========================================  ==================
Descriptor inputs          Arrive within 400 ps of the clock edge      ``BUFx2_ASAP7_75t_R``
``desc_ready``             Leaves within 489 ps, 400 ps left outside   2 fF
Verdict outputs            Leave within 444 ps, 445 ps left outside    8 fF
APB inputs and outputs     5 ns each way                               4 fF
``irq``                    5 ns                                        4 fF
=========================  ==========================================  ==================

The verdict port has no ready. The steering stage must take a verdict in every
cycle in which ``verdict_valid`` is high.


3 Clocks
========

``core_clk`` runs at 1.125 GHz (889 ps) and enters at the middle of the bottom
edge. ``apb_clk`` runs at 100 MHz (10 ns), enters on the left edge and is
asynchronous to ``core_clk``. Both run at 10 ns in scan shift. The block has no
generated clock and drives no clock out. Its insertion delay and skew are
given in the README, and the parser's and steering stage's clocks should be
balanced to the mean insertion delay, because the budgets of section 2 count
from it.


4 Resets
========

``core_rst_n`` and ``apb_rst_n`` are raw, active-low, asynchronous inputs, each
synchronised inside the block on its own clock. Their minimum lengths, and the
effect of each at the ports, are given in the Narok-TAD Interface
Specification, section 9. At power-up both must be asserted together. A core
reset zeroes every count, N, S, baseline and band, and returns every register
to its reset value, so software must write the baselines again. ``test_mode``
bypasses the reset synchronisers and must be low in function.


5 Power
=======

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M7
straps, which run vertically, and nothing of the block is drawn on M8 or M9.
The block's IR analysis assumes that the chip's M8 straps run horizontally
across the block at about 20 um for each net, with vias down to the M7 straps
at every crossing. The chip must keep to that pitch or closer.

The limit of 2% of the supply on each rail is the block's share, from the M8
crossings down, and the drop in the chip's grid above adds to it. The analysis
uses 3 mW for each count macro and 2 mW for each state macro. The block's
power from the workload run, and its measured drop, are given in the README.


6 Macros
========

The block holds six ``fakeregfile_128x64`` and three ``fakeregfile_64x64`` of
the ASAP7 platform, three for each lane, with a halo of 2 um. They stand inside
the block's obstructions, and the chip has no action on them. Their Liberty is
typical only, so the block's timing around them is an estimate, with a 10%
derate on their delays. The platform ships no layout for them, so the block's
GDS holds each macro as an empty cell of its name, to be replaced by the
memory's own GDS when the chip is streamed. A chip flow that flattens the block needs the
platform's views of both macros, and finds each as ``u_macro`` inside
``u_count_mem_lo``, ``u_count_mem_hi`` or ``u_state_mem`` of ``u_lane0`` to
``u_lane2``.


7 Test
======

The block is full scan with 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]``, 15 on ``core_clk`` and one on ``apb_clk``. Shift runs at
100 MHz with both clocks at 10 ns, ``scan_en`` and ``test_mode`` high, and
both reset pins held high. The synchroniser flops are not in the chains, and
the macros are not scanned. The chain lengths are given in the README. In function ``scan_en`` and
``test_mode`` must be low.


8 Delivered views
=================

The Makefile builds every view from a clean checkout and the signed-off
database. The views are listed in the following table, and their locations are
given in the README.

=====================  ==============================================================
View                   Content
=====================  ==============================================================
GDS                    Layout of the block, macros included
LEF                    Abstract with the outline, pins, obstructions on M1 to M7, and
                       the M7 supply pins
Liberty                Timing model of the block at SS and at FF, each written in a
                       session with only its corner loaded
Netlist                Final Verilog netlist, with scan
SPEF                   Parasitics extracted from the final layout
SDC                    Constraints of the modes ``func`` and ``shift``
Vt mix report          Cells by threshold flavour, at most 32% SLVT and at least 35%
                       RVT
=====================  ==============================================================
