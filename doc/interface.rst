==================================
Narok-TAD Interface Specification
==================================

Narok-TAD takes one descriptor per ``core_clk`` cycle over a valid and ready
port, returns one verdict for every descriptor on a port without back-pressure,
and is configured over an APB3 slave on ``apb_clk``. This specification gives
what is seen at the ports and registers, and it is complete enough to verify
the block from. The function behind each verdict is that of the Narok-TAD
Specification, sections 4 to 8.


1 Ports
=======

1.1 Port list
-------------

The ports are listed in the following table. Every output is driven from a
register, and ``desc_ready``, ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` pass an AND with the synchronised reset of their domain. The
edges are those of the L outline, whose notch is in the upper right.

=================  ===  ====  ==========  ==============  ====================================================
Port               Dir  Bits  Clock       Edge            Function
=================  ===  ====  ==========  ==============  ====================================================
``core_clk``       in   1                 bottom, middle  Core clock, 889 ps
``core_rst_n``     in   1     none        bottom, middle  Core reset, active low, asynchronous
``apb_clk``        in   1                 left            APB clock, 10 ns, asynchronous to ``core_clk``
``apb_rst_n``      in   1     none        left            APB reset, active low, asynchronous
``desc_valid``     in   1     core_clk    notch, left     Descriptor offered
``desc_ready``     out  1     core_clk    notch, left     Descriptor taken at an edge where both are high
``desc_src_addr``  in   128   core_clk    notch, lower    Source address
``desc_dst_addr``  in   128   core_clk    notch, left     Destination address
``desc_src_port``  in   16    core_clk    notch, left     Source port
``desc_dst_port``  in   16    core_clk    notch, left     Destination port
``desc_length``    in   14    core_clk    notch, left     Length
``verdict_valid``  out  1     core_clk    bottom          One cycle for each descriptor
``verdict_group``  out  6     core_clk    bottom          Group of the descriptor
``verdict_alarm``  out  3     core_clk    bottom          Alarm of lane 0 (source address), lane 1 (source
                                                          port) and lane 2 (length class)
``apb_psel``       in   1     apb_clk     left            APB select
``apb_penable``    in   1     apb_clk     left            APB enable
``apb_pwrite``     in   1     apb_clk     left            APB direction, high for a write
``apb_paddr``      in   12    apb_clk     left            APB byte address
``apb_pwdata``     in   32    apb_clk     left            APB write data
``apb_prdata``     out  32    apb_clk     left            APB read data
``apb_pready``     out  1     apb_clk     left            APB transfer done
``apb_pslverr``    out  1     apb_clk     left            APB error, with ``apb_pready``
``irq``            out  1     apb_clk     left            Interrupt, active high level
``test_mode``      in   1     static      left            Low in function, high in test
``scan_en``        in   1     static      left            Scan shift enable, low in function
``scan_in``        in   16                left            Scan chain inputs
``scan_out``       out  16                left            Scan chain outputs, low in the RTL
=================  ===  ====  ==========  ==============  ====================================================

1.2 Port timing
---------------

The port budgets of mode ``func`` are given in the following table. Delays
count from the mean arrival of the clock at the block's registers, every
minimum delay is 0, and every input is driven by ``BUFx2_ASAP7_75t_R``.

===============  =============  ==========================  ==========
Ports            Input delay    Output delay                Load
===============  =============  ==========================  ==========
``desc_*``       400 ps         400 ps (``desc_ready``)     2 fF
``verdict_*``                   445 ps                      8 fF
``apb_p*``       5 ns           5 ns                        4 fF
``irq``                         5 ns                        4 fF
Other ports                                                 2 fF
===============  =============  ==========================  ==========

In mode ``shift`` both clocks run at 10 ns.


2 Function at the ports
=======================

The verdicts are those of a model that takes the transferred descriptors one
at a time, in the order of transfer, with the register writes applied at the
points given in section 10. For a descriptor of group g with bin b in lane l,
each lane does the following, with the arithmetic of the Narok-TAD
Specification, section 7, and the hashes of its section 8.

#. The count c of bin b of group g becomes min(c + 1, 65535).
#. N of group g becomes N + 1, and S becomes min(S + inc(c), 2^28 - 1).
#. The alarm bit of lane l is LANE_ENABLE[l] and N >= MIN_N and
   abs(T) > NBand, computed from N and S after step 2 and from the baseline
   and band of lane l and group g.
#. When N is at least W, the window of group g closes after this descriptor.
   The window report is taken (section 8), and the 16 counters, N and S of
   group g read zero for the next descriptor of the group.

The verdict is the group g and the three alarm bits. Every lane sees the same
N, so the lanes close together. MIN_N is the alarm hold-off of section 6.
With MIN_N = 0 every verdict is that of release 1.2, and with MIN_N above W
and W unchanged a window raises no alarm. After ``core_rst_n`` every counter,
N, S, baseline and band is zero. With the registers unchanged, the verdicts do
not depend on the pattern of ``desc_valid``, on stalls or on idle cycles.


3 Descriptor interface
======================

A descriptor is transferred at a rising edge of ``core_clk`` at which
``desc_valid`` and ``desc_ready`` are both high, and its fields are sampled at
that edge alone. ``desc_ready`` is a register ANDed with the core's
synchronised reset, and it does not depend on ``desc_valid``. The parser may
raise or drop ``desc_valid``, and change the fields, in any cycle. A
descriptor offered while ``desc_ready`` is low is not transferred.

``desc_ready`` is high except in the following cases.

- It is low in every cycle in which the core's synchronised reset is asserted,
  so it falls just after the edge at which that reset asserts (section 9.1),
  and no descriptor is transferred while the core is in reset. It stays low
  through initialisation and rises at the 128th edge after the edge at which
  the core's registers leave reset.
- It is low for four cycles for each closed window. When a closing descriptor
  is transferred at edge 0, ``desc_ready`` falls after edge 6 and rises after
  edge 10, so the edges 7 to 10 transfer nothing. Six further descriptors can
  be transferred at edges 1 to 6, and each of their closes adds four cycles.
- It is low for one cycle when a BASELINE write has waited 1,024 cycles
  without a free slot (Narok-TAD Specification, section 6).

With full traffic the block therefore transfers one descriptor per cycle, less
four cycles for each closed window. The edges above, and the latency of section
4, hold while the pipeline has no transport stage. Each transport stage that
placement adds moves them one edge later.


4 Verdict interface
===================

Every transferred descriptor gives one verdict, in the order of transfer. For
a descriptor transferred at edge 0, the verdict register is loaded at edge 14,
and ``verdict_valid``, ``verdict_group`` and ``verdict_alarm`` hold the verdict
for the cycle that follows. The verdict port has no ready, because the steering
stage takes every verdict. ``verdict_group`` and ``verdict_alarm`` are 0 while
``verdict_valid`` is low. A descriptor discarded by a core reset
gives no verdict.


5 APB interface
===============

5.1 Transfers
-------------

The slave follows AMBA 3 APB, with ``apb_pready`` and ``apb_pslverr`` and
without protection or strobes. A transfer starts with one setup cycle
(``apb_psel`` high, ``apb_penable`` low) and continues with access cycles
(both high) until ``apb_pready`` is high at a rising edge of ``apb_clk``.
``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` stay stable from the setup
cycle to the end of the transfer. ``apb_paddr[11:2]`` selects a 32-bit word,
``apb_paddr[1:0]`` is ignored, and every write is a whole word.

``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from registers ANDed
with the APB side's synchronised reset. ``apb_pready`` is high for one cycle
in each transfer, and the slave adds at least one wait state. ``apb_prdata``
holds the read data in that cycle, and it is 0 when ``apb_pslverr`` is high.
For a write it is 0 in that cycle too. ``apb_prdata`` and ``apb_pslverr`` are
0 in every other cycle. A field's unused bits read as 0 and are ignored on a
write.

5.2 Answers
-----------

The APB side answers every access to STATUS by itself, and never with an error.
It also refuses at once every other access, to a mapped offset or not, while
its synchronised CORE_READY is 0. These answers end after exactly one wait
state. Every other access crosses the bridge of section 5.3, and so do the
refusals for a value or an offset. The outcome of each kind of access is given
in the following table.

+--------------------------------------+------------------------------------------------+
| Access                               | Outcome                                        |
+======================================+================================================+
| Read of STATUS                       | Served by the APB side at any time, with no    |
|                                      | error.                                         |
+--------------------------------------+------------------------------------------------+
| Write to STATUS                      | Has no effect and ends with no error.          |
+--------------------------------------+------------------------------------------------+
| Access to any offset other than      | Ends at once with pslverr and has no effect.   |
| STATUS while CORE_READY is 0         |                                                |
+--------------------------------------+------------------------------------------------+
| Read of a core register              | Returns the register over the bridge.          |
+--------------------------------------+------------------------------------------------+
| Write to WINDOW, LANE_ENABLE,        | Written in one core cycle, then ends.          |
| ALARM_HOLDOFF, IRQ_ENABLE or a seed  |                                                |
+--------------------------------------+------------------------------------------------+
| Write to WINDOW with bits 15:0 below | Ends with pslverr and has no effect.           |
| 16                                   |                                                |
+--------------------------------------+------------------------------------------------+
| Write to EVENT_STATUS                | Clears each bit written as 1, then ends.       |
+--------------------------------------+------------------------------------------------+
| Write to BASELINE with LANE = 3      | Ends with pslverr and has no effect.           |
+--------------------------------------+------------------------------------------------+
| Other write to BASELINE              | Ends when its configuration slot has issued.   |
+--------------------------------------+------------------------------------------------+
| Write to REPORT_CAPTURE              | Copies the live report, then ends.             |
+--------------------------------------+------------------------------------------------+
| Read of REPORT_CAPTURE               | Returns 0 with no error.                       |
+--------------------------------------+------------------------------------------------+
| Write to IRQ_STATUS, REPORT_GROUP_N, | Ends with pslverr and has no effect.           |
| REPORT_S0 to REPORT_S2 or REPORT_SEQ |                                                |
+--------------------------------------+------------------------------------------------+
| Access to an offset not in the       | Ends with pslverr, has no effect and reads 0.  |
| register map                         |                                                |
+--------------------------------------+------------------------------------------------+

5.3 Bridge
----------

The APB side reaches the core registers over one request and acknowledge
bridge with a four-phase level handshake. The request carries the address,
write data and direction, and the response carries the read data and the
error bit. Each is held stable while the other side samples it, and req and
ack each pass a two-flop synchroniser.

On the APB side, an access to a core register with CORE_READY high raises req
once the synchronised ack is low. When the synchronised ack rises, the access
ends with the response and req falls. If CORE_READY falls while the access
waits, it ends at once with ``apb_pslverr`` and req falls. ``apb_rst_n`` drops
req.

On the core side, a request is captured and performed when the synchronised
req is high and the core is idle. ack rises when the operation is done, which
for a BASELINE write is when its configuration slot issues. ack stays high
until the synchronised req is low and then falls. The response registers have
no reset and change only when a new request is served, so a core reset cannot
change a response that the APB side is about to take. Two further rules cover
resets.

- An abandoned request is one whose req falls before its operation is done.
  The operation completes without an acknowledge, and the core returns to idle
  before it serves another request.
- After ``core_rst_n`` a req that is already high is ignored until the core has
  seen it low.

5.4 Access times
----------------

STATUS accesses and accesses refused while CORE_READY is 0 take one wait
state. At the rated clocks, an access to a core register ends in at most eight
access cycles, the one with ``apb_pready`` included. This bound covers the
wait for the acknowledge of the access before it to fall. A BASELINE write
waits in addition for its slot, which is the first free slot after the core
has performed the write (Narok-TAD Specification, section 6). This wait is at
most 1,024 ``core_clk`` cycles and usually much less. An access that follows a
BASELINE write cut by ``apb_rst_n`` also waits for that write's slot. A
testbench must accept any number of wait states.


6 Registers
===========

6.1 Register map
----------------

The registers are listed in the following table. Reset values are taken at
``core_rst_n``, and no register clears on a read. An offset that the table
does not list is refused as section 5.2 gives.

======  ==================  ===============  ============  ========
Offset  Name                Access           Reset         Domain
======  ==================  ===============  ============  ========
0x000   STATUS              RO               see 6.2       apb_clk
0x004   WINDOW              RW               0x0000FFFF    core_clk
0x008   LANE_ENABLE         RW               0x00000000    core_clk
0x00C   IRQ_ENABLE          RW               0x00000000    core_clk
0x010   EVENT_STATUS        W1C              0x00000000    core_clk
0x014   IRQ_STATUS          RO               0x00000000    core_clk
0x018   ALARM_HOLDOFF       RW               0x00000000    core_clk
0x020   SEED_GROUP          RW               0x9E3779B9    core_clk
0x024   SEED_SRC_ADDR       RW               0x85EBCA6B    core_clk
0x028   SEED_SRC_PORT       RW               0xC2B2AE35    core_clk
0x02C   SEED_LENGTH         RW               0x27D4EB2F    core_clk
0x030   BASELINE            RW               0x00000000    core_clk
0x040   REPORT_CAPTURE      WO, reads 0      none          core_clk
0x044   REPORT_GROUP_N      RO               0x00000000    core_clk
0x048   REPORT_S0           RO               0x00000000    core_clk
0x04C   REPORT_S1           RO               0x00000000    core_clk
0x050   REPORT_S2           RO               0x00000000    core_clk
0x054   REPORT_SEQ          RO               0x00000000    core_clk
======  ==================  ===============  ============  ========

WINDOW resets to 0xFFFF, a legal window, so that traffic waiting at the end of
initialisation is handled before software has written it.

ALARM_HOLDOFF exists from release 1.3. Up to release 1.2 the offset 0x018 is
not in the map, and an access to it is refused as section 5.2 gives.

6.2 Fields
----------

The fields are given in the following table.

+----------------+-------+-------------+----------------------------------------------------+
| Register       | Bits  | Field       | Function                                           |
+================+=======+=============+====================================================+
| STATUS         | 0     | CORE_ACTIVE | High when the core is out of reset. It comes from  |
|                |       |             | its own synchroniser.                              |
+----------------+-------+-------------+----------------------------------------------------+
| STATUS         | 1     | CORE_READY  | High when the core is out of reset and its         |
|                |       |             | initialisation is done. It comes from its own      |
|                |       |             | synchroniser.                                      |
+----------------+-------+-------------+----------------------------------------------------+
| WINDOW         | 15:0  | W           | Window length in descriptors of one group, 16 to   |
|                |       |             | 65535. A write below 16 is refused.                |
+----------------+-------+-------------+----------------------------------------------------+
| LANE_ENABLE    | 2:0   | ENABLE      | Alarm enable of lanes 2 to 0. The alarm bit of a   |
|                |       |             | disabled lane is 0.                                |
+----------------+-------+-------------+----------------------------------------------------+
| IRQ_ENABLE     | 2:0   | ALARM       | Interrupt enable of EVENT_STATUS[2:0].             |
+----------------+-------+-------------+----------------------------------------------------+
| IRQ_ENABLE     | 3     | WINDOW      | Interrupt enable of EVENT_STATUS[3].               |
+----------------+-------+-------------+----------------------------------------------------+
| EVENT_STATUS   | 2:0   | ALARM       | Bit l is set by each verdict with verdict_alarm[l] |
|                |       |             | high. Writing 1 clears it.                         |
+----------------+-------+-------------+----------------------------------------------------+
| EVENT_STATUS   | 3     | WINDOW      | Set by each window close. Writing 1 clears it.     |
+----------------+-------+-------------+----------------------------------------------------+
| IRQ_STATUS     | 3:0   | PENDING     | EVENT_STATUS & IRQ_ENABLE.                         |
+----------------+-------+-------------+----------------------------------------------------+
| ALARM_HOLDOFF  | 15:0  | MIN_N       | Least N, after the descriptor's own update, at     |
|                |       |             | which a lane can alarm. Every value is legal, and  |
|                |       |             | 0 holds no alarm off.                              |
+----------------+-------+-------------+----------------------------------------------------+
| SEED_GROUP     | 31:0  | SEED        | Seed of the group hash.                            |
+----------------+-------+-------------+----------------------------------------------------+
| SEED_SRC_ADDR  | 31:0  | SEED        | Seed of the lane 0 hash.                           |
+----------------+-------+-------------+----------------------------------------------------+
| SEED_SRC_PORT  | 31:0  | SEED        | Seed of the lane 1 hash.                           |
+----------------+-------+-------------+----------------------------------------------------+
| SEED_LENGTH    | 31:0  | SEED        | Seed of the lane 2 hash.                           |
+----------------+-------+-------------+----------------------------------------------------+
| BASELINE       | 9:0   | BAND        | Deviation band, Q4.6.                              |
+----------------+-------+-------------+----------------------------------------------------+
| BASELINE       | 19:10 | BASELINE    | Baseline entropy, Q4.6.                            |
+----------------+-------+-------------+----------------------------------------------------+
| BASELINE       | 25:20 | GROUP       | Group.                                             |
+----------------+-------+-------------+----------------------------------------------------+
| BASELINE       | 27:26 | LANE        | Lane 0 to 2. A write with LANE = 3 is refused.     |
+----------------+-------+-------------+----------------------------------------------------+
| REPORT_CAPTURE | 31:0  | none        | A write of any value copies the live report into   |
|                |       |             | the holding registers.                             |
+----------------+-------+-------------+----------------------------------------------------+
| REPORT_GROUP_N | 5:0   | GROUP       | Group of the captured window.                      |
+----------------+-------+-------------+----------------------------------------------------+
| REPORT_GROUP_N | 31:16 | N           | N of the closing descriptor after its update.      |
+----------------+-------+-------------+----------------------------------------------------+
| REPORT_S0      | 27:0  | S           | S of lane 0 after the closing descriptor, Q20.8.   |
+----------------+-------+-------------+----------------------------------------------------+
| REPORT_S1      | 27:0  | S           | S of lane 1 after the closing descriptor, Q20.8.   |
+----------------+-------+-------------+----------------------------------------------------+
| REPORT_S2      | 27:0  | S           | S of lane 2 after the closing descriptor, Q20.8.   |
+----------------+-------+-------------+----------------------------------------------------+
| REPORT_SEQ     | 15:0  | SEQ         | Windows closed since the core reset, modulo 65536. |
+----------------+-------+-------------+----------------------------------------------------+

STATUS has no reset value of its own. It shows the state of the core, reads 0
while the core is in reset, and is not changed by ``apb_rst_n``. A set and a
clear of one EVENT_STATUS bit in the same core cycle leave the bit set.
EVENT_STATUS[2:0] follows the alarm bits of the verdicts, so an alarm that
MIN_N holds off sets no bit and raises no ``irq``. A BASELINE write becomes a
configuration operation for one lane and group, and reads of BASELINE return
the last write that was not refused, not the contents of the memory.


7 Interrupt
===========

``irq`` is an active-high level. The OR of IRQ_STATUS is registered in the
core domain, passed through a two-flop synchroniser into ``apb_clk`` and
registered again. ``irq`` therefore follows IRQ_STATUS within four ``apb_clk``
edges. When a write to EVENT_STATUS clears the last enabled event, ``irq`` can
stay high for up to three ``apb_clk`` cycles after the write has ended. It
falls at the edge after the APB side's synchronised reset asserts and stays
low until the edge at which the APB side's registers leave reset (section
9.1). It follows IRQ_STATUS again from that edge. A core reset clears it as
section 9.2 gives.


8 Window report
===============

The live window report is taken in the core when a closing descriptor passes
stage A, nine edges after its transfer and five before its verdict. It holds
the group, the N of the closing descriptor after its update, and the S of each
lane after its update. At the same time the window count grows by one and
EVENT_STATUS[3] is set. The live report cannot be read directly.

A write to REPORT_CAPTURE copies the live report and the window count into the
holding registers REPORT_GROUP_N, REPORT_S0 to REPORT_S2 and REPORT_SEQ in one
``core_clk`` cycle, so that all of them describe one window. The write ends
after the copy, and reads of the holding registers return the copy until the
next capture. REPORT_SEQ tells which window the copy describes, and the
difference between two captures gives the number of windows closed between
them. Software reads a report by writing REPORT_CAPTURE and then reading the
holding registers.


9 Resets
========

9.1 Synchronisers
-----------------

Each reset pin is raw, asynchronous and active low, and it passes a two-flop
synchroniser on its own clock. The synchronised reset asserts at the first
edge of that clock that samples the pin low, or at the second when that sample
is metastable. Registers take their reset value at the next edge, gated
registers included, because every clock gate opens while its domain is in
reset. The synchronised reset releases at the second edge that samples the
pin high, and registers leave reset at the edge after that. A domain is in
reset while its synchronised reset is asserted. With ``test_mode`` high the
pins act directly, without the synchronisers.

9.2 Core reset alone
--------------------

The effects of ``core_rst_n`` with ``apb_rst_n`` high are given in the
following table. A two-flop synchroniser into ``apb_clk`` follows its source
within three ``apb_clk`` edges.

+------------------------+-----------------------------------+-------------------------------+
| Item                   | While the core is in reset        | After the reset               |
+========================+===================================+===============================+
| desc_ready             | Low in every cycle in which the   | Low through initialisation.   |
|                        | synchronised reset is asserted,   | Rises at the 128th edge after |
|                        | from just after the edge at which | the edge at which the core's  |
|                        | it asserts (section 9.1). No      | registers leave reset.        |
|                        | descriptor is transferred while   |                               |
|                        | the core is in reset.             |                               |
+------------------------+-----------------------------------+-------------------------------+
| Descriptors in flight  | Discarded without verdicts,       | None.                         |
|                        | including any transferred between |                               |
|                        | the fall of the pin and the edge  |                               |
|                        | at which the synchronised reset   |                               |
|                        | asserts, that edge included.      |                               |
+------------------------+-----------------------------------+-------------------------------+
| verdict_valid          | Low from the edge after the       | The first verdict comes 14    |
|                        | synchronised reset asserts.       | cycles after the first        |
|                        |                                   | transfer.                     |
+------------------------+-----------------------------------+-------------------------------+
| Counts, N, S, baseline | Not written.                      | Zero after initialisation.    |
| and band               |                                   | Baselines must be written     |
|                        |                                   | again.                        |
+------------------------+-----------------------------------+-------------------------------+
| Core registers         | At their reset values.            | At their reset values until   |
|                        |                                   | written.                      |
+------------------------+-----------------------------------+-------------------------------+
| Live report, holding   | 0.                                | 0 until the first close and   |
| registers and window   |                                   | capture.                      |
| count                  |                                   |                               |
+------------------------+-----------------------------------+-------------------------------+
| EVENT_STATUS,          | 0. irq falls within four apb_clk  | Set again by new events only. |
| IRQ_STATUS and irq     | edges after the edge at which the |                               |
|                        | core's registers take their reset |                               |
|                        | values.                           |                               |
+------------------------+-----------------------------------+-------------------------------+
| STATUS                 | CORE_ACTIVE and CORE_READY fall   | CORE_ACTIVE rises within      |
|                        | within three apb_clk edges.       | three apb_clk edges of the    |
|                        |                                   | release, and CORE_READY       |
|                        |                                   | within three edges of the end |
|                        |                                   | of initialisation.            |
+------------------------+-----------------------------------+-------------------------------+
| Core register access   | Ends at once with pslverr and has | Ends with pslverr until       |
|                        | no effect. An access already      | STATUS reads CORE_READY = 1.  |
|                        | waiting ends with pslverr, or     |                               |
|                        | ends normally with its response   |                               |
|                        | if the APB side had already seen  |                               |
|                        | the acknowledge.                  |                               |
+------------------------+-----------------------------------+-------------------------------+
| Bridge                 | ack falls.                        | A req that is still high is   |
|                        |                                   | ignored until the core has    |
|                        |                                   | seen it low.                  |
+------------------------+-----------------------------------+-------------------------------+
| APB side               | Unaffected. STATUS reads are      | Unaffected.                   |
|                        | served.                           |                               |
+------------------------+-----------------------------------+-------------------------------+

9.3 APB reset alone
-------------------

The effects of ``apb_rst_n`` with ``core_rst_n`` high are given in the
following table.

+------------------------+--------------------------------+----------------------------------+
| Item                   | While the APB side is in reset | After the reset                  |
+========================+================================+==================================+
| apb_pready,            | Low in every cycle in which    | Answers from the first access.   |
| apb_pslverr and        | the synchronised reset is      |                                  |
| apb_prdata             | asserted, from just after the  |                                  |
|                        | edge at which it asserts. No   |                                  |
|                        | access is answered.            |                                  |
+------------------------+--------------------------------+----------------------------------+
| irq                    | Low from the edge after the    | Follows IRQ_STATUS from the      |
|                        | synchronised reset asserts.    | edge at which the registers      |
|                        |                                | leave reset (section 9.1).       |
+------------------------+--------------------------------+----------------------------------+
| req                    | Low from the edge after the    | Raised by the next access to a   |
|                        | synchronised reset asserts.    | core register.                   |
+------------------------+--------------------------------+----------------------------------+
| Access cut by the      | Not answered.                  | Its effect may or may not take   |
| reset                  |                                | place. An operation that the     |
|                        |                                | core had captured completes      |
|                        |                                | without an acknowledge.          |
+------------------------+--------------------------------+----------------------------------+
| STATUS                 | Not readable.                  | Shows the state of the core from |
|                        |                                | the first access, because its    |
|                        |                                | synchronisers carry no reset and |
|                        |                                | are flushed during the reset.    |
+------------------------+--------------------------------+----------------------------------+
| Core, descriptors,     | Unaffected.                    | Unaffected.                      |
| verdicts and core      |                                |                                  |
| registers              |                                |                                  |
+------------------------+--------------------------------+----------------------------------+

9.4 Both resets
---------------

When both resets are asserted, each acts as it does alone. At power-up both
must be asserted together, each for its minimum length, and they may be
released in either order.

9.5 APB accesses during and after a reset
-----------------------------------------

The answer to an access in each phase of the two resets is given in the
following table.

+----------------------------+--------------------------------+------------------------------+
| Phase                      | STATUS read                    | Core register access         |
+============================+================================+==============================+
| apb_rst_n asserted         | Not answered, apb_pready stays | Same as STATUS. It can then  |
|                            | low. An access still held when | take effect twice, once as   |
|                            | the reset ends is served then. | the abandoned request.       |
+----------------------------+--------------------------------+------------------------------+
| First access after         | Served, after up to two added  | Served when CORE_READY is 1, |
| apb_rst_n rises, its setup | wait states while the          | else pslverr.                |
| cycle in the first cycle   | synchroniser releases.         |                              |
+----------------------------+--------------------------------+------------------------------+
| core_rst_n asserted        | Served. CORE_ACTIVE and        | Ends with pslverr and has no |
|                            | CORE_READY read 0 once their   | effect.                      |
|                            | synchronisers have followed.   |                              |
+----------------------------+--------------------------------+------------------------------+
| Initialisation after       | Served. CORE_ACTIVE reads 1    | Ends with pslverr and has no |
| core_rst_n                 | and CORE_READY 0.              | effect.                      |
+----------------------------+--------------------------------+------------------------------+
| First access after         | Served.                        | Ends with pslverr, because   |
| core_rst_n rises           |                                | initialisation runs for 128  |
|                            |                                | core_clk cycles.             |
+----------------------------+--------------------------------+------------------------------+
| After STATUS reads         | Served.                        | Served.                      |
| CORE_READY = 1             |                                |                              |
+----------------------------+--------------------------------+------------------------------+

9.6 Minimum reset lengths
-------------------------

Each reset must last long enough to clear every register, synchroniser,
pipeline and handshake that depends on it. The needs are given in the
following table.

+-------------+--------------------------------------------------------+-----------+-------+
| Reset       | Need                                                   | Clock     | Edges |
+=============+========================================================+===========+=======+
| core_rst_n  | The synchroniser asserts. The first sample may be      | core_clk  | 2     |
|             | metastable.                                            |           |       |
+-------------+--------------------------------------------------------+-----------+-------+
| core_rst_n  | Every register takes its reset value, gated registers  | core_clk  | 1     |
|             | included, because the gates open in the same cycle.    |           |       |
+-------------+--------------------------------------------------------+-----------+-------+
| core_rst_n  | Pipeline valid bits, stall count, clear queue,         | core_clk  | 0     |
|             | histories and the initialisation sequencer reset at    |           |       |
|             | that edge. Data registers need no reset.               |           |       |
+-------------+--------------------------------------------------------+-----------+-------+
| core_rst_n  | The request synchroniser is flushed, in parallel with  | core_clk  | 2     |
|             | the above.                                             |           |       |
+-------------+--------------------------------------------------------+-----------+-------+
| core_rst_n  | CORE_ACTIVE is seen low by a master that polls STATUS  | apb_clk   | 4     |
|             | back to back.                                          |           |       |
+-------------+--------------------------------------------------------+-----------+-------+
| apb_rst_n   | The synchroniser asserts. The first sample may be      | apb_clk   | 2     |
|             | metastable.                                            |           |       |
+-------------+--------------------------------------------------------+-----------+-------+
| apb_rst_n   | Every register takes its reset value, and req falls.   | apb_clk   | 1     |
+-------------+--------------------------------------------------------+-----------+-------+
| apb_rst_n   | The synchronisers of ack, CORE_ACTIVE, CORE_READY and  | apb_clk   | 2     |
|             | the interrupt are flushed, in parallel with the above. |           |       |
+-------------+--------------------------------------------------------+-----------+-------+
| apb_rst_n   | The core sees req low before a new request. req stays  | core_clk  | 2     |
|             | low through the reset, the release of the synchroniser |           |       |
|             | and the setup cycle of the next access, which is more  |           |       |
|             | than two core_clk edges in every mode, because         |           |       |
|             | core_clk is never slower than apb_clk.                 |           |       |
+-------------+--------------------------------------------------------+-----------+-------+

The minimum length of ``core_rst_n`` is therefore 64 ``core_clk`` cycles and 4
``apb_clk`` cycles, whichever is longer. The 64 cycles leave a wide margin
over the three edges that the core logic needs. The four ``apb_clk`` cycles
make CORE_ACTIVE visible to a master that polls STATUS, which reads it once in
every three cycles, because the first of the four samples may resolve either
way. The minimum length of ``apb_rst_n`` is 4 ``apb_clk`` cycles, one edge
above its need of three. Both are lengths of the pin's low time.


10 Requests that meet on one resource
=====================================

The outcome wherever two requests can meet on one counter, word, group,
register or handshake is given in the following table. Distance is counted in
``core_clk`` cycles between the two transfers, so idle cycles and stalls
count. Where the table says that the order is free, a testbench must accept
each outcome that it names. At the rated clocks every descriptor transferred
before the setup cycle of a write to WINDOW, LANE_ENABLE, ALARM_HOLDOFF or a
seed uses the old value, because the write takes effect at least two
``apb_clk`` cycles after that cycle begins and a descriptor last uses these
values 13 ``core_clk`` cycles after its transfer.

+------------------------------------------+----------------------------------------------------+
| Case                                     | Outcome                                            |
+==========================================+====================================================+
| Two descriptors on the same counter      | The later one sees the count that includes the     |
| (same group and bin in a lane) at        | earlier one, exactly as if the two were handled    |
| distance 1, 2, 3 to 6, and 7 or more.    | one at a time. Distances 1 and 2 are served by     |
|                                          | forwarding and larger ones by the memory.          |
+------------------------------------------+----------------------------------------------------+
| Two descriptors on the same count word   | Each counter keeps every increment, and the other  |
| with different counters (same group,     | counters of the word are not disturbed, although   |
| bins that differ only in bits 1:0) at    | the macro returns undefined data for the read at   |
| distance 1 to 3.                         | distance 2.                                        |
+------------------------------------------+----------------------------------------------------+
| Two descriptors of the same group with   | N and S of the later one include the earlier one   |
| any bins at distance 1 to 6, and 7 or    | in every lane.                                     |
| more.                                    |                                                    |
+------------------------------------------+----------------------------------------------------+
| A counter at 65535.                      | It stays at 65535, and its increment to S is zero. |
+------------------------------------------+----------------------------------------------------+
| A window close with younger descriptors  | They count in the new window. The first of them    |
| of its group in flight, the six          | sees zero counters and N = 0. A counter written by |
| transferred at edges 1 to 6 after it.    | a younger descriptor after the close keeps that    |
|                                          | count through the clear. The result is that of a   |
|                                          | clear placed exactly between the closing           |
|                                          | descriptor and the next one.                       |
+------------------------------------------+----------------------------------------------------+
| A window close with younger descriptors  | They are not affected.                             |
| of other groups in flight.               |                                                    |
+------------------------------------------+----------------------------------------------------+
| Consecutive closes of different groups,  | Each costs four cycles of desc_ready, and the      |
| up to seven before the first bubble.     | stalls add up. Every group is cleared, the reports |
|                                          | are taken in order of close, and no descriptor or  |
|                                          | clear is lost.                                     |
+------------------------------------------+----------------------------------------------------+
| A second close of the same group while   | Cannot occur, because W is at least 16. The next   |
| its first clear is in flight.            | close of the group comes W descriptors of the      |
|                                          | group later.                                       |
+------------------------------------------+----------------------------------------------------+
| A BASELINE write meeting traffic of its  | Descriptors transferred before the configuration   |
| group.                                   | slot use the old baseline and band, and those      |
|                                          | after it the new ones. Every descriptor            |
|                                          | transferred after the write ends uses the new      |
|                                          | values, and every one transferred before its setup |
|                                          | cycle the old. The one switch point between is     |
|                                          | free.                                              |
+------------------------------------------+----------------------------------------------------+
| A BASELINE write meeting a close of its  | Both take effect. N and S are cleared, and the new |
| group, including a slot that rides the   | baseline and band stay.                            |
| bubbles of that close.                   |                                                    |
+------------------------------------------+----------------------------------------------------+
| A BASELINE write meeting traffic of      | The traffic is not affected.                       |
| another lane or group.                   |                                                    |
+------------------------------------------+----------------------------------------------------+
| Two BASELINE writes to one lane and      | The APB orders them, and the later one stays.      |
| group.                                   |                                                    |
+------------------------------------------+----------------------------------------------------+
| A WINDOW write in mid-traffic.           | Every descriptor uses either the old or the new W, |
|                                          | all lanes alike, and the new W from one switch     |
|                                          | point on. Every descriptor transferred after the   |
|                                          | write ends uses the new W. A group already at or   |
|                                          | past a lowered W closes at its next descriptor.    |
+------------------------------------------+----------------------------------------------------+
| A seed write in mid-traffic.             | The groups and bins follow the new seed from one   |
|                                          | switch point on, and every descriptor transferred  |
|                                          | after the write ends uses it. Counts already       |
|                                          | stored are kept, so the windows in progress mix    |
|                                          | the two mappings.                                  |
+------------------------------------------+----------------------------------------------------+
| A LANE_ENABLE, ALARM_HOLDOFF or          | The new value applies from one switch point on,    |
| IRQ_ENABLE write in mid-traffic.         | and to every verdict of a descriptor transferred   |
|                                          | after the write ends.                              |
+------------------------------------------+----------------------------------------------------+
| A write of 1 to an EVENT_STATUS bit in   | Set wins. The bit stays set, and so does irq if it |
| the core cycle in which a new event sets | is enabled.                                        |
| it.                                      |                                                    |
+------------------------------------------+----------------------------------------------------+
| A write to REPORT_CAPTURE in the core    | The holding registers take either the report       |
| cycle in which a window closes.          | before the close or the report after it, always    |
|                                          | whole. The order is free, and REPORT_SEQ tells     |
|                                          | which.                                             |
+------------------------------------------+----------------------------------------------------+
| Several closes between two captures.     | The holding registers take the last report, and    |
|                                          | REPORT_SEQ counts every close.                     |
+------------------------------------------+----------------------------------------------------+
| A core register access meeting a core    | Section 9.5 and the table of section 9.2.          |
| reset.                                   |                                                    |
+------------------------------------------+----------------------------------------------------+
| A core register access meeting an APB    | Section 9.3. The abandoned request rule keeps a    |
| reset.                                   | late acknowledge from ending another access.       |
+------------------------------------------+----------------------------------------------------+
| A BASELINE write with no free slot.      | After 1,024 cycles desc_ready is low for one       |
|                                          | cycle, which gives the slot.                       |
+------------------------------------------+----------------------------------------------------+
| A core register access while a BASELINE  | The APB carries one transfer at a time, so the     |
| write waits for its slot.                | access starts after the write has ended.           |
+------------------------------------------+----------------------------------------------------+
| Descriptors waiting when initialisation  | They are transferred as desc_ready rises, with W = |
| ends.                                    | 0xFFFF until software writes WINDOW.               |
+------------------------------------------+----------------------------------------------------+


11 Test ports
=============

In function ``test_mode`` and ``scan_en`` are low, ``scan_in`` is ignored and
``scan_out`` carries no meaning. ``scan_out`` is tied low in the RTL, and in
the netlist it carries the ends of the 16 chains, 15 on ``core_clk`` and one
on ``apb_clk``. In mode ``shift`` both clocks run at 10 ns with ``scan_en`` and
``test_mode`` high.
