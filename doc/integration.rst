===========================
Narok-TAD Integration Notes
===========================

Narok-TAD is the traffic entropy anomaly detector of one 400GbE ingress pipe,
and the scrubbing ASIC carries eight of them. It is delivered as one hardened
ASAP7 block, ``narok_tad``, with its nine SRAM macros inside. These notes give
what chip integration needs to place, connect, clock, power and test it.

Every figure names the run that it comes from. The delivered block is
release 1.2, the database of run E14: the netlist, floorplan, pins, grid
and placement of release 1.0, with the clock tree built again for power
and the output drivers of section 2.4 placed by the flow. Its sign-off is
run S12, and the read-back of its views is R3. Section 0 gives the figures
that changed with release 1.2. The sections after it give release 1.1, the
database of ECO run E12 (release 1.0 with a driver placed at 19 outputs),
signed off in run S9 with the read-back R2; they hold for release 1.2
unless section 0 says otherwise. Section 12 gives the changes of release
1.3. The README states whether the delivered database is signed off. Section 13 gives the changes of release 1.4, the
release to integrate.


0 Release 1.2
=============

0.1 Clock insertion delay and mean arrival
------------------------------------------

Release 1.2 reaches its registers about 70 ps sooner than release 1.1,
so the parser's and the steering stage's clocks must be balanced to the
new figures. The insertion delay from each clock pin to the block's
registers in mode ``func`` is given in the following table, in the form of
section 3: the rising ``min_clock_tree_path`` and ``max_clock_tree_path``
of the release 1.2 views with an ideal edge at the pin and nominal delays,
and the mean arrival that the port budgets count from, measured by the
read-back R3 with an ideal edge at the pin and the sign-off derates.
Mode ``shift`` gave the same figures.

==========  ======  ============  ============  ============  ==========================
Clock       Corner  Liberty min   Liberty max   Mean arrival  Mean arrival, release 1.1
==========  ======  ============  ============  ============  ==========================
core_clk    SS      185.3 ps      274.1 ps      236.1 ps      307.1 ps
core_clk    FF      113.7 ps      172.6 ps      149.3 ps      178.2 ps
apb_clk     SS      50.9 ps       62.6 ps       56.7 ps       77.9 ps
apb_clk     FF      32.9 ps       41.1 ps       37.1 ps       47.1 ps
==========  ======  ============  ============  ============  ==========================

With the sign-off SDC's ``BUFx2_ASAP7_75t_R`` on the clock pin, sign-off
(S12) measured the mean arrival of ``core_clk`` at 274 ps at SS, 203 ps at
TT and 164 ps at FF, and of ``apb_clk`` at 78, 57 and 46 ps (365.4, 259.5
and 199.6 ps, and 108.8, 77.0 and 59.1 ps, in release 1.1, section 2.2).
The clock-tree check of S12, with that driver in place and on the
extracted parasitics, gave the following arrivals at the register clock
pins, late at SS and early at FF.

==========  ======  =========  ========  ========  ========  ========
Clock       Corner  Registers  Minimum   Mean      Maximum   Skew
==========  ======  =========  ========  ========  ========  ========
core_clk    SS      6,959      271.6 ps  295.0 ps  328.9 ps  57.3 ps
core_clk    FF      6,959      131.2 ps  147.7 ps  167.7 ps  36.5 ps
apb_clk     SS      90         79.1 ps   84.2 ps   88.7 ps   9.6 ps
apb_clk     FF      90         37.8 ps   40.5 ps   43.5 ps   5.7 ps
==========  ======  =========  ========  ========  ========  ========

Release 1.2 holds ``core_clk`` to 360 ps of insertion delay and 70 ps of
skew. Its 18 macro clock pins lead the registers that drive their inputs
by 17.7 to 56.5 ps; ``u_lane0/u_state_mem/u_macro/wclk`` at 17.7 ps is below
the range of 20 to 60 ps and is listed open. Its setup and hold are
signed off, the lead being the tree's own target.

0.2 Liberty views
-----------------

The views of release 1.2 agree with the block within 0.7 ps on every
figure of all four views (R3: 364 setup and 364 hold figures, 62 late
clock-to-output figures each). Their optimism over the block's sign-off
timing in mode ``func``, in the form of section 2.3, is given below; mode
``shift`` gave the same largest amounts.

============================  ========  ========  ==========================================
Optimism of the view          SS        FF        Port, SS and FF
============================  ========  ========  ==========================================
Input setup margin            27.7 ps   13.9 ps   ``apb_paddr[8]``, ``desc_valid``
Input hold margin             22.8 ps   13.0 ps   ``scan_in[7]``, ``desc_src_addr[99]``
Clock-to-output, late         31.9 ps   17.7 ps   ``desc_ready``, ``scan_out[11]``
Clock-to-output, early        79.6 ps   39.5 ps   ``desc_ready``
============================  ========  ========  ==========================================

0.3 Power and threshold mix
---------------------------

At the bench's workload sign-off (S12) reads 99.55 mW, 79.71 mW of it in
the macros and 19.84 mW outside them; the clock network draws 6.26 mW
(9.55 mW in release 1.1). The clock tree is built in SLVT above LVT leaf
drivers; the database has 0.61% SLVT, 3.67% LVT and 95.72% RVT cells.
Static IR drop is 1.74% at most.

0.4 Hand-off
------------

``make signoff`` writes the views of release 1.2 to ``build/handoff_tree/``
with the same file names as section 11, and reads them back
(``make tree-views-readback``). The views of release 1.1 stay in
``build/handoff_eco/`` (``make signoff-1.1``).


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

The figures are kept in the following table, which the other sections name
by symbol. The values are those of ``flow/outline.mk``, sized from the
synthesis at RTL freeze for 52% utilisation, and they change only with that
file. The database of E12 has exactly this die polygon and core L, as the
floorplan check of S9 found.

============================  ======  ==================  ====================
Figure                        Symbol  Formula             Value
============================  ======  ==================  ====================
Die box width                 W       1.5 H               174.960 um
Die box height                H                           116.640 um
Margin, die to core           m                           2.160 um
Notch width                   Wn      0.4 W               69.984 um
Notch height                  Hn      0.5 H               58.320 um
Inside corner, die                    (W - Wn, H - Hn)    (104.976, 58.320)
Inside corner, core                   (W - Wn - m,        (102.816, 56.160)
                                      H - Hn - m)
Die box area                          W H                 20,407.3 um2
Die area of the L             A_die   1.2 H^2             16,325.9 um2
Core area of the L            A_core  A_L                 15,084.8 um2
Utilisation at synthesis              cells / A_core      51.66%
Utilisation in E12                    cells / A_core      58.09%
============================  ======  ==================  ====================

The utilisation of E12 counts 6,374.76 um2 of standard cells and 2,387.62
um2 of macros, without fill and decap. Without the area that the scan flops
add it is 54.69%. The output drivers add 1.48 um2 to release 1.0.

The corners of the E12 database, in um and in the order of section 1.1, are
given in the following table.

======  ====================  ====================
Corner  Die                   Core
======  ====================  ====================
1       (0.000, 0.000)        (2.160, 2.160)
2       (174.960, 0.000)      (172.800, 2.160)
3       (174.960, 58.320)     (172.800, 56.160)
4       (104.976, 58.320)     (102.816, 56.160)
5       (104.976, 116.640)    (102.816, 114.480)
6       (0.000, 116.640)      (2.160, 114.480)
======  ====================  ====================

The notch pins stand on the die's notch edges, 2.160 um outside the core's
notch.

1.3 Notch and abstract
----------------------

The notch is not part of the block. It holds the parser's flow-hash block,
which drives the descriptor pins on the notch's two inner edges, and nothing
of the block is drawn in it. The LEF abstract gives the bounding box as
``SIZE 174.96 BY 116.64`` and the L as two rectangles on the ``OVERLAP`` layer
(LEF 5.8), (0, 0) to (174.960, 58.320) and (0, 58.320) to (104.976, 116.640).
Its obstructions on the other layers cover the same two rectangles.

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
centred on a routing track. Pins on vertical edges use M4 and those on
horizontal edges use M5. The pins of an edge are spread evenly along it in
the order given in the following table, from its lower or left end, as the
floorplan script places them. The span is that of the pin centres in the E12
database, and the LEF gives every position.

==============  =====  ====  ===================  ==========================================
Edge            Layer  Pins  Span of centres      Ports, in order
==============  =====  ====  ===================  ==========================================
Notch, lower    M5     128   x 106.236 to         ``desc_src_addr[0]`` to ``[127]``
(y = 58.320)                 172.524
Notch, left     M4     176   y 59.484 to          ``desc_valid``, ``desc_ready``,
(x = 104.976)                114.300              ``desc_dst_addr[0:127]``,
                                                  ``desc_dst_port[0:15]``,
                                                  ``desc_src_port[0:15]``,
                                                  ``desc_length[0:13]``
Bottom, middle  M5     12    x 81.564 to          ``verdict_group[0:5]``, ``verdict_valid``,
(y = 0)                      93.420               ``core_clk``, ``core_rst_n``,
                                                  ``verdict_alarm[0:2]``
Left            M4     118   y 2.652 to           ``scan_in`` and ``scan_out`` of chains 0
(x = 0)                      114.012              to 7, ``test_mode``, ``scan_en``,
                                                  ``scan_in[15]``, ``scan_out[15]``,
                                                  ``apb_clk``, ``apb_rst_n``, ``apb_psel``,
                                                  ``apb_penable``, ``apb_pwrite``,
                                                  ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``,
                                                  ``apb_prdata[0:31]``, ``apb_pready``,
                                                  ``apb_pslverr``, ``irq``, then chains 8
                                                  to 14
==============  =====  ====  ===================  ==========================================

The bottom pins stand at about 1.08 um pitch about the middle of the die, and
the step alternates between 1.056 and 1.104 um because each pin is moved to
the nearest M5 track. The top edge, the right edge and the outer edges of the
notch carry no signal pin. The supply pins are given in section 6. In S9 the
floorplan check found all 434 signal pins on their sides, and the read-back of
section 11.2 found the LEF's 436 pins equal to the database's ports in
direction, layer and shape.

2.2 Port budgets
----------------

The budgets of mode ``func`` are given in the following table. Each is the
time allowed outside the block. Every minimum delay is 0, and the sign-off
SDC drives every input with ``BUFx2_ASAP7_75t_R``.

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

A budget counts from the mean arrival of the clock at the block's registers,
not from the clock pin. The SDC expresses this with ``at_mean_arrival``, which
refers each delay to the clock pin of the register whose arrival is nearest
that mean at every corner. An input delay of 400 ps therefore means that the
data reaches the pin 400 ps after the clock edge reaches that register, and an
output delay of 445 ps means that the steering stage needs the data 445 ps
before the next such edge. The mean is the average over the block's registers
of each register's arrival, midway between its early and late figure, with
the macros left out. Sign-off measured it in run S9 as given in the following
table, with the SDC's ``BUFx2_ASAP7_75t_R`` on the clock pin.

==========  ========  ========  ========
Clock       SS        TT        FF
==========  ========  ========  ========
core_clk    365.4 ps  259.5 ps  199.6 ps
apb_clk     108.8 ps  77.0 ps   59.1 ps
==========  ========  ========  ========

Sign-off reports the same figures for mode ``shift``. The registers behind
the ports lie close to that mean, 22.8 ps at most from it on ``core_clk`` at
SS (354 registers, sign-off limit 44.45 ps) and 2.3 ps on ``apb_clk`` (80
registers).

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
the block's own sign-off timing. The largest amounts in mode ``func`` of the
read-back R2 are given in the following table, with the port where each
occurs. Mode ``shift`` gave the same largest amounts at the same ports.

============================  ========  ========  ==========================================
Optimism of the view          SS        FF        Port, SS and FF
============================  ========  ========  ==========================================
Input setup margin            31.1 ps   17.0 ps   ``desc_valid``
Input hold margin             26.8 ps   14.9 ps   ``desc_src_addr[72]``, ``scan_in[12]``
Clock-to-output, late         35.4 ps   19.9 ps   ``scan_out[11]``
Clock-to-output, early        87.3 ps   41.6 ps   ``desc_ready``
============================  ========  ========  ==========================================

The chip must keep these margins at the block's ports, or time the ports
flat with the block's netlist and SPEF. The early figure matters most for
hold in the parser, because ``desc_ready`` has an early path 57.2 ps shorter
than its late one at SS (625.6 ps against 682.7 ps, nominal), which the single
table does not show.

OpenSTA takes a block's internal clock latency out of its clock-to-output
while its clocks are ideal, so the views must be timed with propagated clocks.

2.4 Output drivers
------------------

Every output port is driven by a buffer whose output pin stands within 10 um
of the port pin, measured between the pin centres along both axes (Narok-TAD
Specification, section 14.4). The buffer is ``BUFx2_ASAP7_75t_R`` on the
ports of 2 fF and 4 fF and ``BUFx4_ASAP7_75t_R`` on the 8 fF ``verdict_*``
ports. A long wire from the logic runs inside the block ahead of that buffer,
and the pin sees only the short wire after it.

The rule exists for the timing views. A view written by the abstract step
gives the wire after an output's last buffer as the pin's capacitance and
drops its resistance. Trace T3 found this on ``verdict_alarm[1]`` of release
1.0, whose buffer stood 78 um from the pin. Its wire of 9.675 fF gave 31.1 ps
of RC delay at SS, while the view read its table at 8 + 9.675 fF and came out
6.1 ps short at SS and 8.7 ps short at FF. ``desc_ready`` agreed within
0.7 ps from 59 um, because its wire has less resistance (0.744 kohm in its
pi model, against 1.980 kohm).

Release 1.0 drove 19 outputs from farther than 10 um: ``apb_prdata[7]``,
``[8]``, ``[11]``, ``[15]``, ``[16]``, ``[17]`` and ``[19]``,
``desc_ready``, ``scan_out[3:7]``, ``scan_out[10:12]`` and
``verdict_alarm[0:2]``. ECO run E12 placed a new driver at each, in sites
held by fillers, moved no other cell, and routed the 38 nets of these ports
again with no router marker. The drivers are given in the following table,
with the distance from the pin of the old buffer and of the new driver.

=======================  =======  ========  =================  ==========  ============
Outputs                  Count    Old       Old distance       New driver  New distance
=======================  =======  ========  =================  ==========  ============
``apb_prdata``           7        BUFx2     13.5 to 25.2 um    BUFx2       2.5 to 2.7 um
``desc_ready``           1        BUFx2     59.2 um            BUFx2       2.4 um
``scan_out``             8        BUFx16f   101.7 to 111.2 um  BUFx2       2.5 to 2.6 um
``verdict_alarm``        3        BUFx2     50.2 to 78.4 um    BUFx4       2.3 to 2.5 um
=======================  =======  ========  =================  ==========  ============

Every other output was already driven from 2.3 to 9.8 um. The new stage
costs output setup slack. In S9, at SS in mode ``func``, ``desc_ready`` went
from +117.8 ps in S8, the sign-off of release 1.0, to +77.0 ps, and
``verdict_alarm[2]`` from +145.4 ps to +90.9 ps. The block's worst setup
slack stayed at +11.1 ps, inside lane 1.


3 Clocks
========

``core_clk`` runs at 1.125 GHz (889 ps) and enters at the middle of the bottom
edge on M5. ``apb_clk`` runs at 100 MHz (10 ns), enters on the left edge on M4
and is asynchronous to ``core_clk``. Both run at 10 ns in scan shift. The block
has no generated clock and drives no clock out.

The insertion delay from each clock pin to the block's registers in mode
``func`` is given in the following table. The Liberty figures are the rising
``min_clock_tree_path`` and ``max_clock_tree_path`` of the release 1.1
views, with an ideal edge at the pin and nominal delays. The mean arrival is
the figure that the port budgets count from, measured by the read-back R2
with an ideal edge at the pin and the sign-off derates.

==========  ======  ============  ============  ============
Clock       Corner  Liberty min   Liberty max   Mean arrival
==========  ======  ============  ============  ============
core_clk    SS      244.9 ps      347.6 ps      307.1 ps
core_clk    FF      145.7 ps      204.0 ps      178.2 ps
apb_clk     SS      73.2 ps       82.7 ps       77.9 ps
apb_clk     FF      43.5 ps       50.7 ps       47.1 ps
==========  ======  ============  ============  ============

The views of mode ``shift`` give the same figures, and R2 measured the same
mean arrivals in that mode, because they are written from the mended Liberty
of section 11.1.

The parser's and the steering stage's clocks must be balanced to the mean
arrival at the block's registers, with the pin's own arrival added, because
the budgets of section 2.2 count from it. With an ideal edge at the
``core_clk`` pin that is 307.1 ps at SS and 178.2 ps at FF. A driver on the
clock pin adds its delay and slew to every figure. The sign-off SDC's
``BUFx2_ASAP7_75t_R`` adds 58.3 ps at SS and 21.4 ps at FF on ``core_clk``
(365.4 and 199.6 ps in section 2.2), and 30.9 and 12.0 ps on ``apb_clk``.

The clock-tree check of S9 measured the arrivals at the clock pins of the
block's registers with that driver in place, on the extracted parasitics. It
takes the late arrival at SS and the early one at FF, as given in the
following table.

==========  ======  =========  ========  ========  ========  ========
Clock       Corner  Registers  Minimum   Mean      Maximum   Skew
==========  ======  =========  ========  ========  ========  ========
core_clk    SS      6,959      341.9 ps  395.3 ps  428.5 ps  86.5 ps
core_clk    FF      6,959      149.7 ps  176.5 ps  191.3 ps  41.6 ps
apb_clk     SS      90         115.5 ps  118.2 ps  120.7 ps  5.2 ps
apb_clk     FF      90         49.9 ps   51.5 ps   53.1 ps   3.2 ps
==========  ======  =========  ========  ========  ========  ========

The limits are 500 ps of insertion delay, 111 ps of skew on ``core_clk`` and
100 ps on ``apb_clk``. The 18 macro clock pins lead the registers that drive
their inputs by 27.5 to 47.3 ps, within their range of 20 to 60 ps. The
output drivers of E12 stand on no clock net, and these figures differ from
those of release 1.0 by 0.3 ps at most.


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
its data. The chains of E12 are given in the following table. The lengths
are those of the floorplan check of S9 on the final database, and the scan
shift simulation of S9 on the final netlist found the same lengths and the
output polarity. The ECO changed no chain.

===================================  =========  ==================  ==========
Chains                               Clock      Length              Output
===================================  =========  ==================  ==========
0, 3, 6, 9, 12                       core_clk   463 flops each      inverted
1, 2, 4, 5, 7, 8, 10, 11, 13, 14     core_clk   464 flops each      true
15                                   apb_clk    80 flops            true
===================================  =========  ==================  ==========

The chains hold all 7,035 scan flops. A full load takes 464 shift cycles,
4.64 us at 100 MHz. The synchroniser flops are in no chain, and the macros
are not scanned.


6 Power
=======

6.1 Supply pins
---------------

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M7
straps, which run vertically, 0.544 um wide, with a pitch of 5.4 um for each
net and ``VSS`` 2.7 um to the left of ``VDD``. The first ``VSS`` strap is
centred at x = 3.510 um and the first ``VDD`` strap at x = 6.210 um. The E12
database has 31 ``VDD`` and 32 ``VSS`` straps, those of release 1.0. The 19 of each net left of the
notch run over the core's height, from y = 2.151 to 114.489 um. The 12
``VDD`` and 13 ``VSS`` straps right of the notch's left edge end at
y = 58.248 um, below the notch. Nothing of the block is drawn on M8 or M9.

6.2 Chip grid and IR drop
-------------------------

The block's IR analysis assumes that the chip's M8 straps run horizontally
across the block, one of each net every 20 um, ``VDD`` at 10 um above the die's
lower edge and ``VSS`` half a pitch above it, with vias down to the M7 straps
of the same net at every crossing. On these straps that gives 150 feed
points for ``VDD`` and 121 for ``VSS``. The chip must keep to that pitch or
closer.

The limit is 2% of the supply on each rail, 14 mV at the 0.7 V of the typical
corner. It is the block's share, counted from the M8 crossings down, and the
drop in the chip's grid above M8 adds to it, so the chip's own share must be
what is left of its budget. The requirements give 3 mW for each count macro
and 2 mW for each state macro, 24 mW for the nine. Sign-off adds these figures
to the power that each macro's Liberty already gives, about 6.19 mW, so its
analysis runs with 79.7 mW of macro power, which is stricter. The figures of
run S9 are given in the following table.

=========================  =====================================================
Figure                     Run S9
=========================  =====================================================
Power, workload            102.9 mW at TT, 1.17 mW of it leakage
Macro power in the IR run  79.7 mW for the nine macros
IR drop, ``VSS``           1.82% (12.7 mV), at ``clkbuf_macro_15``
                           (132.678, 33.480)
IR drop, ``VDD``           1.54% (10.8 mV), at ``clkbuf_0_u_lane2/clock_u``
                           (133.218, 19.170)
=========================  =====================================================

Both drops are within the limit. The analysis is static, with ideal supplies
at the feed points. The worst drops stand at clock buffers between the two
count macros of lane 2 in the lower band.


7 Threshold voltage mix
=======================

The mix is counted over the placed standard cells, without fill, decap and
tap cells and without the macros. The mix of the E12 database, from
``vt_mix.rpt`` and the check of S9, is given in the following table. The 19
output drivers are RVT cells.

=======  ======  ======  ===============
Flavour  Cells   Share   Limit
=======  ======  ======  ===============
SLVT     304     0.74%   at most 32%
LVT      1,235   3.02%
RVT      39,409  96.24%  at least 35%
Total    40,948
=======  ======  ======  ===============


8 Keep-outs
===========

The LEF obstructs M1 to M7 and the threshold implant layers over the whole
L, so no cell or wire of the chip enters it. M8 and M9 stay free for the
chip's power straps of section 6.2, and the requirements leave those layers to
chip power alone. The notch holds no metal of the block, so the parser can
use every layer there. The floorplan check of S9 found no instance, row, pin,
special wire or signal wire in the notch or its margin. No cell of the block
stands in the margin m along the die's edges, so the chip's cells may abut the
die, but the pins in that margin must be reached from outside on their own
layer, M4 on vertical edges and M5 on horizontal ones.


9 Macros
========

The block holds six ``fakeregfile_128x64`` and three ``fakeregfile_64x64`` of
the ASAP7 platform, three for each lane, with a halo of 2 um, inside the
block's obstructions. Their places in the E12 database are given in the
following table, as the lower left corner in um.

====================================  ======================  ======  ==================
Instance                              Macro                   Orient  Lower left
====================================  ======================  ======  ==================
``u_lane0/u_count_mem_lo/u_macro``    ``fakeregfile_128x64``  MY      (31.914, 79.920)
``u_lane0/u_count_mem_hi/u_macro``    ``fakeregfile_128x64``  R0      (52.326, 79.920)
``u_lane0/u_state_mem/u_macro``       ``fakeregfile_64x64``   MY      (64.692, 86.400)
``u_lane1/u_count_mem_lo/u_macro``    ``fakeregfile_128x64``  MY      (24.246, 2.160)
``u_lane1/u_count_mem_hi/u_macro``    ``fakeregfile_128x64``  R0      (44.658, 2.160)
``u_lane1/u_state_mem/u_macro``       ``fakeregfile_64x64``   MY      (57.024, 2.160)
``u_lane2/u_count_mem_lo/u_macro``    ``fakeregfile_128x64``  MY      (121.932, 2.160)
``u_lane2/u_count_mem_hi/u_macro``    ``fakeregfile_128x64``  R0      (142.344, 2.160)
``u_lane2/u_state_mem/u_macro``       ``fakeregfile_64x64``   R0      (109.566, 2.160)
====================================  ======================  ======  ==================

The platform ships no layout for them, so the block's GDS holds each as an
empty cell of its name, to be replaced by the memory's own GDS when the chip
is streamed. A chip flow that flattens the block needs the platform's views of
both macros.


10 Estimates
============

The macros' Liberty is typical only, and the platform gives them no layout.
The figures that rest on them are therefore estimates, as listed below. This
still holds for run S9, whose sign-off reports the macros' power and the IR
drop as estimates and treats both macros as black boxes in DRC and LVS.

- Setup and hold at the macros' pins at SS and FF, which use the typical view
  in place of a view at each corner. From release 1.4 both modes derate the
  macros' delays and their setup and hold checks by 10%. Releases 1.0 to 1.3
  derate only the delays, so their checks at the macros' pins are the bare
  typical 50 ps.
- The power of the workload run and the IR drop of section 6.2, which take
  the macros' power from that view and the sign-off adder.
- DRC and LVS near the macros, whose cells are empty in the GDS.

The port timing of the Liberty views, the port budgets and the insertion
delays do not pass through a macro, and the mean arrival leaves the macros'
clock pins out, so these figures are not estimates.


11 Delivered views
==================

11.1 Views
----------

``make eco-views`` writes the views of release 1.1 to ``build/handoff_eco/``
from the database of E12, which sign-off judges, and nothing is rebuilt
after it. They are listed in the following table.

==========================================  ==================================================
File                                        Content
==========================================  ==================================================
``6_final.gds``                             Layout of the block, macros as empty cells
``narok_tad.lef``                           Abstract with the L outline of section 1.3, pins,
                                            obstructions and the M7 supply pins
``narok_tad_slow.lib``,                     Timing views of mode ``func`` at SS and FF
``narok_tad_fast.lib``
``narok_tad_shift_slow.lib``,               Timing views of mode ``shift`` at SS and FF
``narok_tad_shift_fast.lib``
``6_final.v``                               Final netlist, with scan
``narok_tad_slow.spef``,                    Parasitics of the final layout
``narok_tad_fast.spef``
``narok_tad.sdc``,                          Constraints of the modes ``func`` and ``shift``,
``narok_tad_shift.sdc``                     which source the sign-off's SDC library
``narok_tad_func_slow_resolved.sdc``,       The same constraints as plain SDC from
``narok_tad_func_fast_resolved.sdc``,       ``write_sdc``, one file for each mode and corner,
``narok_tad_shift_slow_resolved.sdc``,      with each budget's reference pin written out
``narok_tad_shift_fast_resolved.sdc``
``vt_mix.rpt``                              Threshold mix, with its counting rule and limits
==========================================  ==================================================

Each timing view is written by the flow's abstract step in a session of its
own, with only its corner loaded, because with both loaded the fast view gets
the slow corner's clock-to-output. It is written from a copy of its mode's SDC
without ``set_driving_cell``, because ``write_timing_model`` counts the clock
pin's driving cell into every arc. In S9 that cell adds 58.3 ps to the
mean ``core_clk`` arrival at SS (section 3).

The views of mode ``shift`` are written from copies of the kit's Liberty in
which the clock gate's open falling arc is mended. The kit's clock gates give
CLK to GCLK a default arc for both edges and two falling arcs with
conditions. Mode ``shift`` holds SE at 1, which makes the condition
``(ENA) + (!ENA * SE)`` true, and OpenSTA then disables the default arc, so
no rising edge passes a gate. The copies drop that condition, as sign-off
does. Without it the ``shift`` views of release 1.0 gave no arc for the 21
scan ports whose chains begin or end behind a clock gate.

ASAP7 has one extraction rule set, so the two SPEF files are both the flow's
own extraction of the final database, under the name of each corner, and are
identical.

``narok_tad.sdc`` and ``narok_tad_shift.sdc`` source the sign-off's SDC
library, which provides ``at_mean_arrival``. For a tool that lacks that
library the resolved files hold the same constraints with the choice already
made. Sign-off chooses the register nearest the mean arrival in a session of
one mode and one corner, so each resolved file is written by ``write_sdc`` in
an OpenROAD session of its mode and corner alone, which reads the final
database, that corner's SPEF, the mended Liberty and the mode's SDC with the
tree built. Every value is a number, and each port budget names its
reference pin. The reference registers of S9 are given in the following
table, with the arrival at their clock pins. The two modes have the same
registers.

======  ========  ==========================================================  ========
Corner  Clock     Reference pin of the port budgets                           Arrival
======  ========  ==========================================================  ========
SS      core_clk  ``u_lane0/u_state_update/e3_memory_sum[9]$_DFF_P_/CLK``     365.4 ps
SS      apb_clk   ``u_apb_slave/request_write_data[9]$_DFFE_PP_/CLK``         108.8 ps
FF      core_clk  ``u_hash/_3324_/CLK``                                       199.6 ps
FF      apb_clk   ``u_apb_slave/prdata[7]$_SDFF_PN0_/CLK``                    59.1 ps
======  ========  ==========================================================  ========

The resolved files keep the clocks, uncertainties, derates, case analysis,
driving cells, loads and exceptions of their mode. The writer fails when a
file still names the library's procedures or holds no budget with a
reference pin, and the read-back of section 11.2 holds each file to the
registers and budgets of sign-off. No view or resolved file is written at
TT.

The LEF is the flow's ``write_abstract_lef`` output with three changes made by
``scripts/abstract_outline.tcl`` from the database's die polygon. With a
polygon die the tool obstructs the whole box on every layer of the
technology, M8 and M9 included. The script keeps only the layers that the
block occupies, clips the obstructions to the L, and adds the ``OVERLAP``
rectangles. It fails when a signal pin is not on an edge of the outline or
not on that edge's layer.

``make views`` still writes the views of release 1.0 to ``build/handoff/``
from its database, which run S8 rebuilt from an empty build folder and
signed off with the figures of S5. They are written by the same recipe and
differ from those of release 1.1 only by the output drivers of section 2.4.
The copy that S8 wrote predates the mended ``shift`` views and the four
resolved files. The views stage is keyed by the content of its scripts, so
the next ``make views`` or ``make signoff`` writes it again, as run S10 did.

11.2 Read-back
--------------

``make eco-views-readback`` reads the views of release 1.1 back against the
database of E12 and the sign-off run S9, and fails on any load error or
difference. The LEF is read into a fresh OpenROAD session with the
platform's LEFs, and its macro's size, outline, obstructions and pins are
compared with the database's die polygon and ports. The netlist is linked
there, and its instances and ports are compared with the database. Each
Liberty view is read into OpenSTA in a wrapper and timed against the flat
block at its corner, with the SDC copy that it was written from. Setup and
hold margins and the late clock-to-output must agree with the block's nominal
figures within 2 ps, and a port without a figure on either side must be held
constant by the mode or read by no cell. Each SPEF is read onto the netlist
in OpenSTA, and every net with a load must be annotated. Each resolved SDC
is read as plain SDC into a session of its corner, and its reference
registers and budgets must equal those of S9 within 2 ps. The outcome of
this read-back, run R2, is given in the following table.

============================  =======================================================
Check                         Outcome on the views of release 1.1 (R2)
============================  =======================================================
LEF and netlist               Pass. 436 pins match the ports, the L loads as two
                              ``OVERLAP`` rectangles of 16,325.9 um2, equal to the
                              die polygon, obstructions stand on M1 to M7 and the
                              six implant layers only, and 40,957 instances with
                              9 macros and 434 ports link
``func`` at SS and FF         Pass. 364 setup and 364 hold figures within 0.001 ps,
                              62 late clock-to-output figures within 0.8 ps
``shift`` at SS and FF        Pass. The same counts and differences as ``func``
SPEF, SS and FF               Pass. 41,305 of 41,305 nets with a load annotated,
                              no message from the reader
Resolved SDC, four files      Pass. The reference registers of section 11.1, and
                              1,720 budgets in each file within 0.001 ps
============================  =======================================================

The largest difference of a late clock-to-output is 0.8 ps, at
``apb_prdata[5]``, which has no new driver. The 11 outputs whose figures were
2.0 to 8.7 ps short in the views of release 1.0 now agree within that
figure. In mode ``shift`` every scan port is now compared as well.

Not every port was compared. The block has no timed path from
``apb_paddr[1:0]``, which the netlist does not read, and none from
``scan_en``, ``test_mode`` or, in mode ``shift``, the resets, which the SDC
holds constant. In mode ``func`` the raw resets are timed only by their
maximum delays, which the check leaves out. The early clock-to-output is
reported as optimism only (section 2.3), and the GDS is judged by the DRC
and LVS of sign-off.


12 Release 1.3
==============

12.1 Register map
-----------------

Release 1.3 adds the alarm hold-off register given in the following table
(Narok-TAD Interface Specification, section 6). A lane alarms only from the
MIN_N-th descriptor of a window on, and EVENT_STATUS[2:0] and ``irq`` follow
the alarm bits.

======  =============  =====  ======  ==========  ========
Offset  Name           Field  Access  Reset       Domain
======  =============  =====  ======  ==========  ========
0x018   ALARM_HOLDOFF  15:0   RW      0x00000000  core_clk
======  =============  =====  ======  ==========  ========

Up to release 1.2 the offset 0x018 is not in the register map and every
access to it ends with ``apb_pslverr``. From release 1.3 it is served. At
its reset value of 0 the verdicts are those of release 1.2, so software that
never writes the register sees no other change.

12.2 Layout
-----------

Release 1.3 is an ECO on the database of release 1.2 (run E14), whose
sign-off configuration keeps the ports, pins, pin order, outline and
placement of that database (Narok-TAD Specification, section 19.3). Its 28
added flops enter the ``core_clk`` scan chains, so the chain lengths of
section 5 do not hold for it. Its views are written to
``build/handoff_holdoff/`` by ``make holdoff-views``, with the file names of
section 11.

12.3 Clock figures
------------------

The clock figures of release 1.3's database E17 (run S15) are given in the
following table against release 1.2 (E14, S12). The mean arrival is
sign-off's mean core_clk arrival at the registers, and the insertion delay
is the own clock check's range on extracted parasitics. Run S16 read the
same clock figures on E17 and signed it off, but release 1.3 is not yet
released.

===================================  ==================  ==================
Figure                               Release 1.2 (E14)   Release 1.3 (E17)
===================================  ==================  ==================
Mean core_clk arrival, SS            274.4 ps            274.9 ps
Mean core_clk arrival, FF            164.4 ps            164.7 ps
Register insertion at SS             271.6 to 328.9 ps   260.9 to 328.8 ps
Register skew at SS                  57.3 ps             67.9 ps
Macro clock lead over its registers  17.7 to 56.5 ps     36.7 to 56.6 ps
===================================  ==================  ==================

The earliest registers of release 1.3 are the 16 MIN_N flops, which are
written by software only. The views of release 1.3 have not been read back.


13 Release 1.4
==============

13.1 Reset entry
----------------

Release 1.4 holds ``desc_ready`` low in every cycle in which the core's
synchronised reset is asserted, and ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` low in every cycle in which the APB side's is asserted
(Narok-TAD Interface Specification, sections 3, 9.2 and 9.3). Up to release
1.3 these outputs fall only at the edge after the synchronised reset
asserts, so one descriptor can be transferred, or one access answered, at
that edge while the domain is in reset. Each output is now its register
ANDed with the domain's synchronised reset. The register map and every
other port are those of release 1.3.

13.2 Layout and timing
----------------------

Release 1.4 is an ECO on the database of release 1.3 (run E17), whose
sign-off configuration keeps the ports, pins, pin order, outline and
placement of that database (Narok-TAD Specification, section 20.3). It adds
38 combinational cells and no register, so the scan chains and the clock
tree are those of release 1.3. Its views are written to
``build/handoff_entry/`` by ``make entry-views``, with the file names of
section 11. Both mode SDCs of the hand-off carry the register files'
check derate of ``flow/macro_checks.sdc``.

The clock-to-output of the gated ports grows, as the following table gives
for the block at SS, from the read-back of release 1.3's views (run S18)
and of release 1.4's (run S19). The late figure of ``apb_prdata`` now
comes through the APB side's reset synchroniser.

======================  ==========  =====================  =====================
Port                    Figure      Release 1.3 (ps)       Release 1.4 (ps)
======================  ==========  =====================  =====================
``desc_ready``          early       576.1                  606.7
``desc_ready``          late        642.8                  661.3
``apb_prdata[0]``       early       227.7                  253.3
``apb_prdata[0]``       late        238.7                  385.4
======================  ==========  =====================  =====================

The mean core_clk arrival at the registers is 274.9 ps at SS and 164.7 ps
at FF, as in release 1.3, and the clock tree check reads 260.9 to 328.8 ps
of insertion with 67.9 ps of skew at SS and a macro clock lead of 36.5 to
56.8 ps (S19).

