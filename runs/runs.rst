==================
Narok-TAD Run Log
==================

Every flow run that decided something is listed below, with its stage, timing
at the slow corner (SS, 0.63 V, 100 C, 889 ps, 27 ps setup uncertainty, 5%
derate), hold at the fast corner, global-route overflow, DRC count and area.
Placement figures use ideal clocks and placement parasitics unless stated.
Records of the runs follow the table.

1 Run table
===========

The runs are given in the following table. Area is standard-cell area without
macros.

=====  ==============================  ==========  ========  ==========  ==========  ========  =====  ==========
Run    Stage reached                   RTL         WNS (ps)  TNS (ns)    Hold (ps)   Overflow  DRC    Area (um2)
=====  ==============================  ==========  ========  ==========  ==========  ========  =====  ==========
P1     Detailed placement              6752d04     -86.7     -24.0       not read    not run   -      not read
P3     Detailed placement              6752d04     -58.4     -10.7       -8.3        not run   -      5,877
P4     Detailed placement              6752d04     -37.7     -4.10       -8.8        0         -      5,855
P4     Global route (trial)            6752d04     -57.0     -13.0       not read    0         -      5,855
C4     Clock tree (trial)              6752d04     -357.1    -40.0       +4.25       -         -      6,261
P5     Detailed placement              82bce65     +0.7      0.0         -8.6        not run   -      5,861
P6     Detailed placement              82bce65     -51.9     -0.78       0 viol.     not run   -      5,867
C6     Clock tree                      82bce65     +0.77     0.0         0 viol.     -         -      6,341
C5     Clock tree                      6752d04     -0.49     -0.0005     +8.1        -         -      not read
C5     Global route (trial)            6752d04     -59.0     -6.06       -12.5       0         -      not read
G6     Global route                    82bce65     +0.10     0.0         0 viol.     0         -      6,362
R6     Detailed route                  82bce65     not read  not read    not read    0         0      6,362
E6     ECO and recovery on R6          caa62bc     +10.77    0.0         +5.13       -         -      6,362
S1     Whole sign-off of E6            caa62bc     +10.77    0.0         -52.1       -         13,030 6,274
E7     ECO and recovery, clean clone   af81270     +12.03    0.0         +7.82       -         0      6,280
S2     Whole sign-off of E7            af81270     +12.03    0.0         +9.06       -         0      6,280
T1     Clock tree (trial) on P6        82bce65     not read  not read    not read    -         -      not read
T2     Clock tree (trial) on P6        82bce65     +1.44     0.0         +9.73       -         -      not read
P7     Detailed placement              82bce65     -39.5     -0.39       +2.73       not run   -      5,871
C7     Clock tree                      82bce65     -4.34     -0.0044     +2.27       -         -      6,378
G7     Global route                    82bce65     +0.01     0.0         +9.45       0         -      6,403
R7     Detailed route                  82bce65     +8.10     0.0         +5.79       0         0      6,403
E8     ECO and recovery on R7          cdfadd8     +8.63     0.0         +9.17       -         645    6,322
S3     Whole sign-off of E8            cdfadd8     +8.63     0.0         +9.07       -         0      6,322
P8a    Detailed placement (S3 grid)    0033bf6     -27.5     not read    not read    not run   -      5,989
C8a    Clock tree (trial) on P8a       a46a53e     -6.82     -0.044      +3.14       -         -      6,346
P8     Detailed placement              0033bf6     -36.6     -0.38       not read    not run   -      5,989
C8     Clock tree                      a46a53e     -3.72     -0.0040     +7.14       -         -      6,244
G8     Global route                    a46a53e     +0.48     0.0         not read    0         -      not read
R8     Detailed route                  a46a53e     +1.95     0.0         +5.27       0         0      not read
E9     ECO on R8 (failed)              263785e     not read  not read    not read    -         572    not read
E10    ECO on R8, two iterations       055e5c5     +1.95     0.0         not read    -         323    not read
E11    ECO and recovery on R8          7fcba93     +2.07     0.0         +10.05      -         0      not read
S4     Whole sign-off of E11           558c109     -1.91     -0.0037     +7.70       -         0      6,285
=====  ==============================  ==========  ========  ==========  ==========  ========  =====  ==========

P1 was timed again by a separate STA session on its database, since the flow's
own report of that run was read with a broken constraint set (WNS -2,522.9 ps
from the unswapped crossing exceptions). Area is the flow's design area less
the 2,387.6 um2 of the nine macros, taps included. Hold of P3 and P4 is at the
fast corner before the clock tree.

The clock-tree trial C4 was run on P4 to exercise the hook. It is not a landed
result, because the tree needs the fixes listed in its record.

2 Records
=========

2.1 P1 to P4, first placements
------------------------------

The first placement, P1, missed by 86.7 ps. Its worst paths ran from the macro
read data and the forwarding selects of the lanes into the clear queue, and a
share of them crossed between lane regions because the placer spread the
lanes' cells over the whole L. P3 added the region guidance of the plan (the
upper arm for lane 0 and the two halves of the lower band for lanes 1 and 2)
and the channel keep-outs between the count macros, which brought 99% of each
lane's cells into its own region and the slack to -58.4 ps. P4 read the SDC
again after the scan swap, because replacing each flop had dropped the
crossing exceptions that named it, and those paths were then timed as
ordinary paths. P4 also leaves ``scan_en`` free in the flow's SDC, so that
its 7,000 loads are buffered (a held net is skipped by repair and had a slew
of 65 ns).

The report lines of P4 after detailed placement::

    detailed place report_tns
    tns max -4096.90
    detailed place report_wns
    wns max -37.67
    Region density after placement
      upper arm             2900 um2 used of     5568 um2,  52.1%
      lower band left       2699 um2 used of     4640 um2,  58.2%
      lower band right      2557 um2 used of     4640 um2,  55.1%

139 of the 161 failing endpoints are in the clear queues. The path runs from
``u_laneN/u_state_update/r_select_count`` through the N + 1 window compare,
which decides a close, into the allocation of a clear-queue entry
(``entry_group``, ``entry_mask``, ``entry_valid``), with 868 ps of arrival
against 830 ps required. The fix is in the RTL: decide the close from the
selected N before the increment and keep the allocation fan-out off the loop.

The three one-cycle loops of each lane keep ample slack on P4 (``make
loop-slack``, placement parasitics), as the following table gives in ps.

==========  ==========  ======  ======
Lane        Count loop  N loop  S loop
==========  ==========  ======  ======
0           374.7       391.4   634.4
1           379.7       427.1   681.2
2           362.2       411.0   694.7
==========  ==========  ======  ======

A trial global route of P4 had no overflow::

    M2              334715        115150           34.40%             0 /  0 /  0
    M3              461736        124688           27.00%             0 /  0 /  0
    M7              260510           945            0.36%             0 /  0 /  0
    Total          2037156        324218           15.92%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 251588 um

With global-route parasitics the setup slack fell to -57.0 ps (TNS -13.0 ns).

The figures before and after are summarised in the following table.

==================================  =========  =========  =========
Figure                              P1         P3         P4
==================================  =========  =========  =========
WNS after detailed placement (ps)   -86.7      -58.4      -37.7
TNS after detailed placement (ns)   -24.0      -10.7      -4.10
Lane cells in own region            not read   96 to 99%  96 to 99.5%
==================================  =========  =========  =========

2.2 P5, close decided before the increment
-------------------------------------------

Every failing endpoint of P4 was driven by the close decision: the N select,
the increment, the compare with W and then the allocation of a clear-queue
entry, whose group, mask and flags (about 200 flops per lane) all waited for
the close. The RTL of commit 82bce65 decides the close as N_sel >= W - 1
before the increment, and the free entry at the allocation pointer loads its
group and clears its mask on every cycle, so only its valid bit and the
pointer wait for the close, which now drives about 26 flops per lane. The
behaviour at the ports is unchanged, and all seven bench runs pass.

The same flow settings then met setup at placement::

    detailed place report_tns
    tns max 0.00
    detailed place report_wns
    wns max 0.00
    worst slack max 0.68

The figures before and after are given in the following table.

========================================  =========  =========
Figure                                    P4         P5
========================================  =========  =========
WNS after detailed placement (ps)         -37.7      +0.7
TNS after detailed placement (ns)         -4.10      0.0
Hold at FF before the tree (ps)           -8.8       -8.6
Synthesised cells, macros included        38,487     38,715
Placed logic cells                        37,533     37,588
Count loop slack, worst lane (ps)         362.2      400.2
N loop slack, worst lane (ps)             391.4      247.5
S loop slack, worst lane (ps)             634.4      656.5
========================================  =========  =========

The N loop lost slack because the window compare now hangs on the N select,
which is still far from critical. Global routing of P5 has not been run.

2.3 C4, clock tree trial
------------------------

The tree was built on P4 with the flow's hook, which reads the SDC again with
the tree built and then repairs timing at both corners. Repair itself ended at
-9.0 ps of setup and +4.25 ps of hold, but the stage's final report, which
times every path group with the propagated tree, read -357.1 ps. Repair inserted 5,599
hold buffers (10.5% of the cell area), most of them on scan-in paths between
flops behind different clock gates and on the descriptor input flops, and took
23 minutes. The final report showed 360 ps of skew between the macro tree and
the register tree, and the gated branches arrived up to 115 ps later than the
free registers that they talk to::

    cts final report_wns
    wns max -357.14
    Startpoint: u_lane2/u_state_update/r_select_count[3]$_DFF_P_
    Endpoint: u_lane2/u_clear_queue/entry_group[4][1]$_DFFE_PP_
            -113.12   slack (VIOLATED)

The causes are three. The macros are put on a tree of their own, which the plan
avoids by joining their clock pins to the register tree after it is built. The
tree builder balances the branches behind the 44 clock gates only coarsely
against the free branches. The chains are stitched by location without regard
to clock gate, so neighbouring scan flops on different gated branches need
hold buffers. The next run joins the macro clock pins after the tree, orders
each chain by clock gate, and builds the gated branches as listed clock nets.

2.4 C5, clock tree with joined macro clocks
-------------------------------------------

C5 carries the three fixes of section 2.3 on the RTL of commit 6752d04, whose
placement with the new chain order read -56.8 ps. The macro clock pins leave
``core_clk`` before the tree and are joined after it, each through a
``BUFx6f`` beside the pin fed from the free tree at the point 40 ps ahead of
the mean arrival of the registers that drive its inputs. Joining the 25 fF
pins straight to tree buffers slowed those branches by up to 117 ps and ended
at -47.9 ps, so the buffer stays. The chains are ordered by clock net, gated
groups first, and then by location, so the clock net changes only 44 times
over all chains. The tree balances levels with RVT ``BUFx12`` buffers under a
``BUFx24`` root, and its wires are estimated on M5. The stage's final report is
now written after the hook's repair; the -357.1 ps of C4 came from a report
taken before it.

Clock arrivals of ``core_clk`` after the tree are given in the following table,
in ps.

=========================  ==================  ==================
Sinks                      SS min/mean/max     FF min/mean/max
=========================  ==================  ==================
Free registers (1,912)     402 / 423 / 435     187 / 198 / 206
Gated registers (5,065)    377 / 412 / 458     170 / 188 / 221
Macro clock pins (18)      347 / 381 / 393     159 / 174 / 181
=========================  ==================  ==================

Register skew is 81 ps at SS and 51 ps at FF. The figures before and after are
given in the following table.

=============================  ==============  ==============
Figure                         C4              C5
=============================  ==============  ==============
Hold buffers in the database   10,362          1,568
Cells                          51,210          41,129
Setup WNS at SS (ps)           -357.1          -0.49
Hold WNS at FF (ps)            +4.25           +8.1
Stage run time                 27 min 34 s     11 min 47 s
=============================  ==============  ==============

About 1,315 of the hold buffers sit on the descriptor input paths, whose
minimum input delay of 0 ps is counted from the mean clock arrival. A trial
global route of C5 (no database written, no repair) had no overflow and
290 mm of wire, with -59.0 ps of setup at SS (TNS -6.06 ns) and -12.5 ps of
hold at FF on a scan path inside one gated group. Its worst setup path runs
from the reset synchroniser into a clock gate's enable, because the gates'
clock pins arrive 150 to 250 ps before the registers. Sixty nets of lane 2's
reset tree break the slew limit (347 ps against 320 ps). These are the next
fixes, with the P5 RTL, before detailed routing.

2.5 P6, chains ordered by clock gate on the current RTL
-------------------------------------------------------

P6 is P5's RTL with the flow of section 2.4, so only the chain order and the
stage hooks differ. Setup after detailed placement fell from +0.7 ps to
-51.9 ps (TNS -0.78 ns). The worst path is again the close decision, now from
``u_lane2/u_state_update/e1_count`` through the window compare to
``u_lane2/u_clear_queue/entry_valid``, with 130 ps of wire buffers between the
state update and the clear queue, which the placer put apart in this run::

    637.58 ^ place2407/A (BUFx6f_ASAP7_75t_L)
    704.39 ^ place2406/Y (BUFx3_ASAP7_75t_L)
    767.21 ^ u_lane2/place2405/Y (BUFx3_ASAP7_75t_L)
    872.39   data arrival time
    -51.85   slack (VIOLATED)

On the earlier RTL the clock-tree stage's repair closed a placement WNS of
-56.8 ps (C5). The next change keeps the clear queue beside the state update
and takes the valid bits of the queue off the close.

2.6 C6, clock tree on the current RTL
-------------------------------------

C6 builds the tree on P6 with the current flow. The stage's final report,
written after the hook's repair, closes setup and hold, and the stage took
6 min 43 s::

    tns max 0.00
    wns max 0.00
    worst slack max 0.77
    hold violation count 0

The database holds 40,926 logic cells, 1,347 of them hold buffers, with SLVT at
0.54% and RVT at 80.93%. A separate timing session on the same database, which
estimates clock wires with the platform's resistance rather than M5's, reads
-32.6 ps of setup and -24.4 ps of hold, so the figures are confirmed only by
extraction after routing. Routing has not been run.

2.7 G6, global route of C6
--------------------------

G6 routes C6 globally with the flow's stock layer adjustment of 0.25 on M2 to
M7. Nothing overflows, and the busiest layers, M6 and M7, are a third used::

    M6         Horizontal     380624        258083          32.19%
    M7         Vertical       384476        260510          32.24%
    Total          2037165        384798           18.89%             0 /  0 /  0

With global-route parasitics the stage opened at -59.6 ps, again on the close
decision into the clear queue. Timing repair took it to +0.16 ps with 52
resized cells (45 of them a threshold swap) and 39 buffers, and hold repair
added 226 buffers. The stage's report closes setup (+0.10 ps) and hold, with
one slew violation of 13.7 ps on a repair buffer of lane 2, and took
10 min 14 s at 8 threads. The clock-tree script read on G6, with global-route
parasitics, 98.2 ps of register skew on ``core_clk`` at SS (insertion
395.5 to 493.7 ps) and macro clock leads of 24.5 to 45.5 ps.

The same commit rebuilt from a clean clone gave a byte-identical G6 database,
so runs at 8 threads repeat exactly.

2.8 R6, detailed route of G6
----------------------------

R6 routes G6 in detail on M2 to M7. The violations fell in twelve iterations to
none, and no antenna violation was found::

    [INFO DRT-0199]   Number of violations = 12176.
    [INFO DRT-0199]   Number of violations = 1195.
    [INFO DRT-0199]   Number of violations = 774.
    [INFO DRT-0199]   Number of violations = 38.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The stage took 65 min at 8 threads while another build ran beside it. Its
first database was deleted before the ECO stage, because the stage runner
clears a stage's output before it runs and it was called to record the stage
as built. The route was run again from the same G6 database.

2.9 E6, ECO and threshold recovery on R6
----------------------------------------

The ECO stage extracted R6 and found nothing to repair: setup +10.50 ps at SS
and hold +3.54 ps at FF, with the flow's extraction rules. The recovery then
swapped LVT and SLVT cells to RVT in batches. In its first version the timing
of the session drifted after swaps and swaps back: the stage reported
-573 ps after recovery, while a fresh session on the written database read
+10.77 ps of setup and +5.13 ps of hold with no slew or capacitance violation,
for 5,969 cells recovered. The recovery now reads the parasitics again before
each decision, and a rerun on R6 recovered 6,628 cells with +10.86 ps and
+5.13 ps reported in the session. The Vt mix of E6 is SLVT 0.63% and RVT 95.38%
of 41,197 logic cells.

The final stage of E6 (fill, extraction, report and GDS) took 6 min 30 s.

2.10 S1, first whole sign-off
-----------------------------

S1 is ``signoff run signoff/narok_tad.toml`` on the final database of E6,
both modes and the SS, TT and FF corners, and took 18 min 34 s. Its verdict
is SIGNOFF FAIL, with 21 checks passed::

    FAIL  electrical   fail port_buffers: 11 ports meet logic with no buffer or pad between
    FAIL  slack        fail hold/shift/SS: -0.052137 ns, core_rst_n to u_core_reset_sync.first_stage$_DFF_P_/D
    FAIL  lvs          fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS
    FAIL  drc          fail rule/V1.M2.EN.2: 12079 of 'enclosure of V1 by M2 on one side : 5nm'
    FAIL  clocks       fail slew/func/TT: 82.228 ps (at most 60), u_lane2/u_log2/sum_e2[18]$_DFF_P_/CLK; 36 of 7067 pins over
    FAIL  ir           fail drop/VSS: 16.254 % (at most 2), 114 mV at hold4940 (168.777, 57.78)
    FAIL  ir           fail drop/VDD: 2.1394 % (at most 2), 15 mV at u_lane0/u_state_mem/u_macro (68.602, 98.16)
    FAIL  routing      fail rules/Min_Area/M2: 15717
    SIGNOFF FAIL narok_tad (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, record

Setup at SS is +10.77 ps in function and hold at FF +6.4 ps (+4.4 ps at SS).
The diagnosis of each failure, and what follows, is given below.

- Routing and DRC. The tool notes that no wire has a patch. The ECO stage
  extracted parasitics in the session that wrote the database, and
  ``extract_parasitics`` drops the router's patches, so the minimum-area and
  enclosure patches were lost. Extraction now runs in sessions that write
  only SPEF.
- Port buffers. Eleven scan ports met a scan flop directly. The ECO stage now
  buffers every bare port at the port and routes the changed nets
  incrementally.
- Hold in shift. The raw reset pins were timed as synchronous inputs into the
  reset synchronisers. Shift mode now holds both reset pins high, as the
  tester does.
- Clock slew. One gated leaf of lane 2 reaches 82 ps at TT against 60 ps. The
  tree is built without a slew target of its own, so the next clock-tree run
  sets one.
- IR drop. The VSS figure is confined to the top row below the notch at the
  right edge, whose rail lies on the notch's edge and is fed from far away.
  Elsewhere VSS stays under 19 mV in 99.9% of the pins. The power of the run
  is 103.2 mW, of which 79.7 mW is the macros: their Liberty gives 6.19 mW
  each, and the locked limits add 3 mW and 2 mW to that, while the
  requirements give 3 mW and 2 mW as the whole figure for IR analysis. The
  grid at that edge is the next floorplan fix.
- LVS. Nine M2 shapes of the database are missing from the GDS. They are not
  in the DEF from which the GDS is streamed, and their source has not been
  found yet.
- Record. ``runs/signoff.csv`` needs a row from a run with ``--record``.

The project's own checks on E6 passed: insertion delay 437.3 ps and register
skew 83.8 ps for ``core_clk`` at SS (macro clock leads 20.7 to 59.3 ps), the
Vt mix, the floorplan and scan targets (54.87% over the L without the scan
surcharge, 58.33% with it), and the four-state reset simulation of the final
netlist.

2.11 Own checks on bad inputs
-----------------------------

Each new check of the project was run once on an input that must fail it.

========================  ==================================================  =====================================================
Check                     Bad input                                           Result
========================  ==================================================  =====================================================
Four-state reset, netlist G6 netlist with the ``core_rst_n`` buffer driven X  ``RESET_X FAIL``, ``desc_ready`` unknown, exit 1
Clock tree                G6 with its own skew limit of 89 ps at the time     ``CLOCK_TREE FAIL``, skew 98.2 ps, exit 1
Clock tree                A SPEF path that does not exist                     ``clock_tree: FAIL no readable SPEF``, exit 1
IR feed points            A database path that does not exist                 ``power_sources: FAIL``, exit 1
Stage runner              A stage whose input file does not exist             ``missing input``, exit 1
Scan shift                G6 traced by the first tracer, which lost chains    ``SCAN_SHIFT FAIL chain 1: length 465, expected 0``
========================  ==================================================  =====================================================

The scan shift simulation of the final netlist of E6 then passed on all 16
chains: 13 of 465 flops, which invert, and two of 464 and one of 80, which do not.

2.12 The ECO stage after S1, and the build from a clean clone
-------------------------------------------------------------

The ECO stage of commit e0e7c2c was first run on a copy of R6. It found 12
ports without a buffer, buffered them, and repaired 61 hold endpoints with 63
buffers. The hold misses were read on the ports' nets, whose extracted
parasitics the new buffers had replaced, so they are an artefact of the
session, and the buffers only add delay. Its incremental detailed route then
stopped twelve minutes in::

    [ERROR DRT-1231] Pin u_lane1/u_state_update/e3_band\[7\]$_DFF_P_/SE does not have access point

The pin belongs to a flop beside a new hold buffer, on the scan-enable net,
which the ECO had not touched. Since commit af81270 the nets of every cell
within 2 um of a changed cell are routed again as well (106 changed cells,
3,975 with their neighbours, 5,331 nets), and a router stop falls back to
routing every signal net again.

``make signoff`` was started at 03:14 on a clean clone of commit caa62bc at 8
threads, while the other runs of this record went on beside it. Its synthesis,
floorplan, placement, clock tree and global route repeated the earlier ones
exactly (the clock tree's arrivals and the global-route database were
identical), and its detailed route took 72 min 13 s. Its ECO stage then
stopped, because the clone had been brought to commit e0e7c2c, whose ECO
needs an extraction that the running make did not know. The clone was brought
to commit af81270 and ``make signoff`` started again at 05:02, reusing every
stage up to the route by their content keys. Its ECO route went from 6,561 violations
through 570, 416 and 9 to none. The ECO stage (E7) took 70 min, the final
stage 4 min 40 s and the views 1 min 38 s.

2.13 E7 and S2, the clean-clone build to sign-off
-------------------------------------------------

E7 is the ECO stage of the clean clone at commit af81270: 12 port buffers and
63 hold buffers, the ECO route clean, then 6,640 cells recovered to RVT. The
stage reported +12.03 ps of setup and +7.82 ps of hold after recovery. The Vt
mix of the final database is SLVT 0.61% and RVT 97.01% of 41,272 logic cells.

S2 is the sign-off run of ``make signoff`` on E7. Routing, DRC, LVS,
electrical and slack now pass, so the patches, the port buffers and the shift
constraints did what was intended, and the nine shapes missing from the GDS
in S1 were router patches as well. S2 failed only because the pending list of
that commit still named those five checks::

    fail pending/*: nothing fails under the pending row narok_tad:routing:*: remove the row
    OPEN  clocks       fail slew/func/TT: 85.645 ps (at most 60), u_lane2/u_log2/sum_e2[18]$_DFF_P_/CLK; 35 of 7067 pins over
    OPEN  ir           fail drop/VSS: 16.254 % (at most 2), 114 mV at hold4940 (168.777, 57.78)
    OPEN  record       error run: runs/signoff.csv has no row for narok_tad
    SIGNOFF FAIL narok_tad (not signed off): 20 passed; failed: routing, drc, lvs, slack, electrical; open: ir, clocks, record

Setup is +12.03 ps at SS and hold +9.06 ps at FF in both modes, with 0 DRC
and 0 router markers, and the workload power is 103.2 mW (1.17 mW leakage).
The pending list was then narrowed to the three open checks, under which S2
would read SIGNOFF OPEN. Of the project's own checks, the floorplan and scan
targets (54.91% over the L without the scan surcharge), the Vt mix and the
four-state reset simulation of the RTL and of E7's final netlist passed, and
the clock-tree script
failed on three macro clock leads just outside 20 to 60 ps (19.5, 19.8 and
60.4 ps), with insertion 438.3 ps and skew 84.4 ps passing. The scan shift
simulation of E7's netlist was still running when this record was written.

The wall time of ``make signoff`` from the clean clone was 106 min to the
stop at the ECO stage and 87 min from the restart to the sign-off verdict,
at 8 threads with other runs beside it for most of the first part.

2.14 T1 and T2, clock slew trials on P6
---------------------------------------

S2's clock slew came from two leaves of lane 2's ``clock_e2``. Before any
change, the slew at TT was read on C6's database with placement parasitics
(TT Liberty of the three thresholds, the platform's wire settings): 87.2 ps at
``u_lane2/u_log2/sum_e2[18]$_DFF_P_/CLK``, 30 of 7,111 clock pins over
60 ps, against 85.6 ps at the same pin in S2 after routing. The estimate at
the tree step is therefore a fair stand-in for the routed figure. The
worst leaf, ``clknet_4_2__leaf_u_lane2/clock_e2``, is driven by a BUFx24 at
(120.45, 37.94) um, and its 20 registers lie at x 82.8 to 91.7 and y 2.3 to
12.6 um: the driver stands at the builder's tap of the tree, 64 um from the
group's centre, not at the group.

T1 ran the tree step on P6 with ``-sink_clustering_max_diameter 20`` added.
The builder chose clusters of 30 at 20 um, and the worst slew was 87.2 ps at
the same pin, unchanged, since the leaf's wire runs from the tap to the group
and not within it. The option was not kept.

T2 ran the tree step on P6 with a buffer added behind the driver of every
clock net whose registers or clock gates lay beyond 20 um from it (68 nets,
78 buffers). The worst slew at TT fell to 30.9 ps, with no pin over 60 ps,
but the arrival rose by up to 73 ps (``u_lane1/d_config_band[0]``, 464.4 to
537.4 ps at SS), and the latest gated register reached 520 ps, above the
500 ps insertion limit, because clock gates had moved behind new buffers and
their registers then passed two more stages. That form was not kept either.

The tree step now copies the leaf's driver instead: on each leaf whose
estimated slew at SS exceeds 50 ps at a register clock pin, the registers
beyond 20 um from the driver are split into groups of at most 20 um, and
each group gets a copy of the driver at its centre, fed from the driver's
input, so that no register passes an extra stage and clock gates are left
alone. On P7's placement the worst leaf before the step read 110.5 ps at SS
(``clknet_3_2_0_u_lane2/clock_e3``, the flow's own estimate), and after it
the worst estimate at TT on C7's database was 46.5 ps
(``u_lane1/u_state_update/e2_band[7]$_DFF_P_/CLK``), with no pin over 60 ps.

2.15 P7 to G7, the row under the notch and the new tree step
------------------------------------------------------------

P7 is the placement of commit 3128df1, whose floorplan shortens the top row
under the notch to the notch's left edge. In S2 that row's upper VSS rail
lay on the notch's lower edge, where the M5 straps end at the keep-out: on
the floorplan database the rail at y = 57.78 um had no vias right of
x = 102.3 um, while the VDD rail below it, at 57.51 um, had its vias at
every M5 strap. The floorplan and scan target check passed on P7, at 51.56%
over the L without the scan surcharge (55.03% with it).

C7 is the tree step of commit cdfadd8. It copied the drivers of 14 leaves
(25 copies) and joined the 18 macro clock pins with leads of 28.7 to 52.4 ps
at the tree step, two of them through one pad each. One pad, on lane 2's
``u_count_mem_lo`` read clock, took a lead from above 60 ps to 28.7 ps and
was kept as the closer of the two; the pad stage costs about 25 to 33 ps,
which is the step left between choices. The register arrivals spread over
380.4 to 477.4 ps late at SS (C6: 381.0 to 465.9 ps). Repair inserted 45
buffers and 2,117 hold buffers and left -4.34 ps on one endpoint.

G7 is the global route of C7: no overflow, 292,522 um of wire, and after
repair (26 buffers, 290 hold buffers) +0.01 ps of setup and +9.45 ps of hold.

R7 is the detailed route of G7: 0 violations after its iterations, 223,340 um
of wire, 58 min at 8 threads. The ECO stage read it, extracted, at +8.10 ps
of setup at SS and +5.79 ps of hold at FF, with 13 ports still unbuffered.
Its hold repair added 79 buffers, and 591 changed cells with 6,270
neighbours sent 7,675 nets to be routed again.

2.16 E8 and S3, the fixed flow to sign-off
------------------------------------------

E8 is the ECO stage on R7, in the clean clone at commit cdfadd8. It buffered
the 13 bare ports and added 79 hold buffers. Its incremental detailed route
stopped on DRT-1231 (a pin without access point), and the fallback then
routed every signal net again on the incremental global route. That route
did not converge: it held at 646 and then 645 markers from its fifth
iteration to its last, and wrote the database with them::

    ECO route stopped (DRT-1231), every signal net is routed again
    [INFO DRT-0199]   Number of violations = 13123.
    [INFO DRT-0199]   Number of violations = 647.
    [INFO DRT-0199]   Number of violations = 645.

The 645 markers (251 metal spacing, 198 recheck, 130 end-of-line keep-out,
38 shorts, 22 end-of-line spacing, 6 cut spacing) are spread over the die;
145 of them involve a clock net. Recovery then moved 6,505 cells to RVT,
from +7.73 to +8.63 ps of setup and +8.91 to +9.17 ps of hold in the stage's
own timing. The E8 row's DRC column is the router's count.

S3 is the whole sign-off of E8 from ``make signoff SIGNOFF_FLAGS=--record``::

    FAIL  clocks       fail pending/slew/*: nothing fails under the pending row narok_tad:clocks:slew/*: remove the row
    OPEN  ir           fail drop/VSS: 2.433 % (at most 2), 17 mV at u_lane2/u_state_mem/u_macro (110.938, 16.08)
                       fail drop/VDD: 2.1413 % (at most 2), 15 mV at u_lane0/u_state_mem/u_macro (68.602, 98.16)
    FAIL  record       fail pending/*: nothing fails under the pending row narok_tad:record: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL narok_tad (not signed off): 26 passed; failed: clocks, record; open: ir

Clock slew at TT is now 50.7 ps at the worst pin
(``u_lane1/u_state_update/e2_count[2]$_DFF_P_/CLK``), no pin over 60 ps, so
the copied drivers held after routing. The drop on VSS fell from 114 mV at
the notch edge to 17 mV, and the worst point is now at a macro's pins, where
the locked macro adder counts 79.7 mW for the nine macros. Setup is +8.63 ps
at SS and hold +9.07 ps at FF in both modes; routing, DRC (44 of 216
windows, no marker beyond the 15,753 of the stock rules), LVS, equivalence,
crossings, bench, coverage and mutants pass. Workload power is 103.3 mW with
1.17 mW of leakage. S3 failed only on the two pending rows it had cleared;
with those rows removed it reads SIGNOFF OPEN on IR drop alone. The record
run wrote ``runs/signoff.csv``.

The project's own checks on E8:

- clock tree: passes, insertion 432.4 ps, register skew 83.5 ps at SS, macro
  leads 24.7 to 48.3 ps;
- Vt mix: passes, SLVT 0.72% and RVT 96.57% of 41,784 logic cells;
- four-state reset simulation of the RTL and of the final netlist: passes;
- scan shift through all 16 chains of the final netlist: passes;
- floorplan and scan targets on the final database: fails on utilisation,
  55.19% over the L without the scan surcharge (58.65% with it) against
  52 +/- 3. Placement was at 51.56%; the tree step's 2,117 hold buffers and
  the ECO's 79 make most of the growth (S2's final database read 54.91%).

A second DRC run of sign-off alone, ``--only drc --seed 7`` on another 44
windows, also passed (15,204 stock markers, none judged). The router's 645
markers are therefore not seen by sign-off's checks as run here, on 88 of
the 216 windows at most, and they stand as an open item. The cause to address next is the fallback: it
reroutes every net on the incremental guides, which did not converge here,
where destroying only the wires of the nets that DRT-1231 names and routing
again was the smaller step. In the clone, ``make place`` took 17 min
(synthesis, floorplan, placement), and ``make signoff`` then took 3 h 53 min
from the tree step to the last own check, at 8 threads.


2.17 P8a, C8a and P8, the L die at SEGMENTS = 128 and the grid
----------------------------------------------------------------

Synthesis at ``SEGMENTS`` = 128 gave 39,276 standard cells of 5,405.3 um2
(38,706 at 64). ``scripts/size_outline.py`` then sized the die as the L
itself: 174.96 x 116.64 um in its box (20,407.3 um2, exactly 3:2), notch
69.984 x 58.32 um, core L of 15,084.8 um2 inset by 2.16 um, 51.66% from the
synthesised netlist. ``initialize_floorplan`` took the six points::

    [INFO IFP-0106] Initializing floorplan in polygon mode.
    [INFO IFP-1002] Added 416 polygon-aware rows for site asap7sc7p5t.

No row, cell or grid shape reached into the notch on the floorplan database.
P8a is the placement of that floorplan with S3's grid, at -27.5 ps of setup.

The drop map of S3 (``scripts/drop_map.py`` on its ``ir/VSS.voltage.csv``)
shows the drop building up at the bottom macros and in the channels beside
them, and along the bottom edge, where VSS has no feed below y = 20 um. The
block takes a feed only where a chip M8 strap crosses an M7 strap of its net,
and with M7 at 10.8 um per net a state macro 8.36 um wide had at most one
strap of each net above it. Grid variants were judged on P8a by a scratch
OpenROAD session (not committed): the grid ripped up and rebuilt, uniform
cell power by area (24 mW in total), each macro at its Liberty power plus the
locked adder (9.19 mW a count macro, 8.19 mW a state macro), feeds by the
rule of ``scripts/power_sources.tcl``, and the kit's layer resistances. On
S3's final database the same session read 14.9 and 16.8 mV, against
sign-off's 15.0 and 17.0 mV, so the estimate follows sign-off there.

======================================================  =========  =========
Grid on P8a                                             VDD (mV)   VSS (mV)
======================================================  =========  =========
S3's grid (M7 10.8 um, M6 5.4 um, macro M5 0.12 um)     14.9       16.9
M7 at 5.4 um                                            9.8        11.7
M7 5.4 um, macro grid M6 at 2.7 um joined to M7         10.8       13.7
M7 5.4 um, M6 at 2.7 um                                 7.5        9.3
M7 5.4 um, M6 2.7 um, macro M5 straps 0.216 um          6.0        7.9
======================================================  =========  =========

The last line was kept. M6 and M7 carried 11.8% and 0.2% of their capacity in
G7, so the wider use of both by the grid costs little routing. The macro
grid with its own M6 straps was worse, and was not followed further.

C8a is a trial of the tree step on P8a, whose hold repair was given the HB
delay cells. It needed 839 hold cells, all HB4xp67, against 2,117 BUFx2 in
C7, and one on each descriptor bit (1,295 in C7). The long-leaf copies read
12 to 36 ps late against their drivers at SS; fed one stage up, most read 31
to 50 ps early, so a copy is moved only where that comes closer.

P8 is the placement with the new grid: -36.6 ps of setup and -0.38 ns of TNS
at placement, 55.02% over the core L with the scan surcharge and 51.62%
without it. ``signoff run --early`` on P8 passed (lock, sdc, constrained,
exceptions and taps) with the polygon die, and the floorplan and scan target
check passed on P8.

======================================  ==================  ==================
Hold cells by cause, tree step          C7 (S3)             C8
======================================  ==================  ==================
Descriptor ports                        1,295               380 (HB4xp67)
APB and scan ports                      44                  38
Scan shift, same and other gate         78                  63
Macro paths                             0                   7
Other, different gate                   699                 390
Other, same gate                        1                   2
Total                                   2,117               880
======================================  ==================  ==================

The C7 column was classified by ``scripts/hold_buffers.tcl`` on the database
of S3's clean clone. In C7 the 324 cells between ``u_e2_gate`` and
``u_e3_gate`` came mostly from registers on late long-leaf copies; in C8
that pair took 107. C8 ended at -3.72 ps of setup, -4.0 ps of TNS and
+7.14 ps of hold, with the registers' late arrival at SS between 377.9 and
471.7 ps (C7: 380.4 to 477.4).

2.18 G8, R8 and E9, the route of the new grid and an ECO that did not converge
--------------------------------------------------------------------------------

G8 is the global route of C8: no overflow on any layer, with M6 at 13.8% and
M7 at 0.5% of their capacity after the grid took its share, and +0.48 ps of
setup after repair, which added 30 buffers and 263 hold buffers (BUFx2, since
the flow's global-route step sets the platform's list of barred cells after
the hooks). R8 is its detailed route: 0 violations after its iterations, 62
min at 8 threads, 406,147 vias::

    [INFO DRT-0199]   Number of violations = 11835.
    [INFO DRT-0199]   Number of violations = 702.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage read R8, extracted, at +1.95 ps of setup at SS and +5.27 ps of
hold at FF, so neither repair was needed. It still found 277 ports "without
a buffer": the port test took only BUF masters as buffers, and the tree
step's hold repair had put an HB4xp67 delay cell right at most descriptor
inputs. E9 therefore added 277 port buffers and, at the 10 ps hold margin,
22 hold buffers; 299 changed cells with 5,891 neighbours sent 6,944 nets to
be routed again. The padded legalisation was clean. The route stopped once
on DRT-1231 and was run again on the nets of the two cells, as the stage now
does::

    [ERROR DRT-1231] Pin u_lane1/u_count_update/e1_word\[118\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_lane0/u_count_update/e1_word\[83\]$_DFF_P_/SI does not have access point
    ECO route stopped (DRT-1231) on 2 pins, 10 nets routed again

The second route held at 572 markers from its tenth iteration to its 64th
(281 metal spacing, 130 recheck, 102 end-of-line keep-out, 29 shorts), mostly
on M2 and spread over the die, 232 of them against a supply rail and 136 on
the clock root nets. The stage then failed as it now must, and wrote no
database::

    ECO route markers: 572
    [ERROR FLW-0962] ECO route left 572 markers

The ECO as a whole was not needed: the 277 port buffers stood in front of
delay cells, which are buffers by function. The port test now takes an HB
cell as the port's own buffer. The failure to converge on some 7,000 nets,
seen in S3 as well, stays open: the neighbour reach of 2 um that was added
against DRT-1231 multiplied the nets to route twentyfold, and with the retry
on DRT-1231 in place the next step is to route only the changed cells' nets.

A rerun of the stage with both changes (E9c) found 10 bare ports, added them
and 36 hold buffers, and sent 91 nets to the router. Its route went from 414
to 323 markers in two iterations and then stopped on DRT-1231 at the same
two scan flop pins as E9, although no changed cell stood beside them::

    ECO cells changed: 46, with neighbours: 46
    ECO nets routed again: 91
    [ERROR DRT-1231] Pin u_lane1/u_count_update/e1_word\[118\]$_DFF_P_/SE does not have access point

So the missing access points belong to R8's own wiring around those two
flops, not to the ECO's cells. The run was stopped at the session's end,
during its retry, and no ECO database exists yet.

2.19 E10 and E11, the ECO route's spacing markers and their cause
-----------------------------------------------------------------

E10 ran the ECO stage of commit 055e5c5 on R8 again in a scratch folder,
with the router stopped after two iterations and its marker report written,
to find what held the route of E9c. It repeated E9c exactly (10 port
buffers, 36 hold buffers, 91 nets, 414 markers after the first iteration
and 323 after the second). The report reads::

    167  Metal Spacing  M2  clock net against VDD or VSS
     91  Metal Spacing  M1  clock net against VDD or VSS
     36  Metal Spacing  M2  clock net against a signal net
     18  Metal Spacing  M1  clock net against a cell's own shape
      6  Metal Spacing  M2  clock net against a clock net
      3  cut spacing    V4, V5 on signal nets

All 320 spacing markers involve a clock net, at the vias where the tree's
wires reach their pins next to the rails; none lies at an ECO cell. The
tree's nets carry the tree step's non-default rule (double spacing). Read
back from the database, the routed clock wires were judged against that
rule, which the route stage had not done when it drew them, and the router
cannot move a via off a pin. The same class made up 232 of E9's 572 markers
(against a rail) and 136 (on clock root nets), and 145 of S3's 645. The
two DRT-1231 stops followed from rip-ups around these markers.

The ECO stage now takes the rule off every net before its detailed route
(94 nets), so that all wires are judged at the technology's spacing, as
the sign-off deck judges them; the ECO draws no clock wire. E11 is that
stage on R8, run by ``make signoff``::

    Nets taken off the non-default rule: 94
    [INFO DRT-0199]   Number of violations = 89.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    ECO route markers: 0

The route took 16 min 48 s at 8 threads, with no DRT-1231 stop. Extracted
again, the ECO database read +1.96 ps of setup at SS and +10.05 ps of hold
at FF. Threshold recovery then moved 6,339 of 7,562 candidate cells to RVT,
which left setup at +2.07 ps and hold at +10.05 ps, and the stage placed
174,769 fillers. The stage took 34 min in all.

The final report then stopped once, after writing the final database::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The flow's report deletes every obstruction before it writes the DEF, and
the L die keeps the area outside the polygon as 30 system-reserved
obstructions, beside the project's 7 over the notch. A hook ahead of the
report (``flow/final_report.tcl``) now passes the system-reserved ones by;
a session on the filled database deleted the 7 and left the 30.

2.20 S4, the first whole sign-off of the L, and the setup margin
----------------------------------------------------------------

S4 is ``make signoff`` on the database of E11 at commit 558c109 (fill,
extraction, the final report, the GDS, the views, sign-off and the own
checks). Sign-off read SIGNOFF FAIL on two checks::

    FAIL  slack   setup/func/SS: -0.001907 ns (at least 0), desc_valid to
                  u_ingress/config_wait[6]$_SDFFE_PP0N_/D; 5 of 15408 endpoints miss
    FAIL  record  core_area_um2: 19166, recorded as 18562
                  die_area_um2: 20407, recorded as 19782
    SIGNOFF FAIL narok_tad (not signed off): 27 passed; failed: slack, record

The record check compares with the figures of S3, whose die was the
rectangle, and passes once a run of the L is recorded. Every other check
passed, static IR drop on the new grid among them::

    drop/VSS  1.8206 % (at most 2), 12.7 mV at clkbuf_macro_15 (132.678, 33.48)
    drop/VDD  1.5443 % (at most 2), 10.8 mV at clkbuf_0_u_lane2/clock_u (133.218, 19.17)

The worst drop now stands at clock buffers beside the state macros, which
the placement estimate of record 2.17 (1.13% and 0.86%) could not hold, as
it had no tree. Hold read +7.70 ps at FF and +28.8 ps at SS, the router
markers and DRC 0, routing, LVS and the grid clean, the clock slew 53.6 ps
at TT, and power 102.9 mW at the bench's workload (79.7 mW of it in the
macros). The own checks all passed: floorplan and scan targets on the
final database, the clock tree (registers 342.0 to 428.5 ps at SS, skew
86.4 ps), the Vt mix (SLVT 0.69%, RVT 96.27%), the four-state reset
simulation of the RTL and of the final netlist, and the scan shift through
all 16 chains.

The failing path runs from desc_valid through the delay cell that the
tree step put at the port (169 ps) and four LVT gates into the ingress's
configuration wait counter. The flow's own session read +2.07 ps on the
same database, so sign-off timed it 3.98 ps tighter. The recovery stage now
ends with a setup margin: cells on every path below 10 ps go to the next
faster flavour, with delay cells, flops, clock gates and the clock network
left as they are, since hold and the tree depend on them. On E11's
database one round sped up 33 cells::

    after recovery         setup     2.07 ps  tns      0.00 ps  hold    10.05 ps
    setup margin round 1   setup    11.14 ps  tns      0.00 ps  hold    10.05 ps
    Cells sped up for the setup margin: 33

Recovery is now the stage ``recover`` after ``eco``, so that a change to it
no longer routes the ECO again.

