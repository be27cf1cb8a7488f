=======================
Narok-TAD Specification
=======================

Narok-TAD is the traffic entropy anomaly detector of one 400GbE ingress pipe of
the scrubbing ASIC. It takes one 302-bit descriptor per cycle from the parser
and hashes it to one of 64 destination groups and, in each of three feature
lanes, to one of 16 bins. The lanes are source address, source port and length
class. Each lane keeps the bin counts and the entropy sum of the current window
of every group in SRAM and raises an alarm when the entropy of a group leaves
its programmed band. A verdict with one alarm bit per lane is returned for
every descriptor.

The ports, registers, handshakes and reset behaviour are specified in the
Narok-TAD Interface Specification. This document gives the function, the
microarchitecture and the physical plan.


1 Overview
==========

The block runs at 1.125 GHz (889 ps) at SS, 0.63 V and 100 C. It accepts one
descriptor per cycle, less four cycles for each closed window, which is
1.125 G descriptors/s and above 400GbE at minimum frame size. It is about
49,000 standard cells (estimate) and nine SRAM macros on ASAP7.

The block is implemented flat, as one level. A flat run of this size fits the
machine, the loops stay inside one lane, and no budget is split between levels.
The lanes are kept together by placement guidance rather than by hardening.

The interpolation tables are sized by the parameter ``SEGMENTS``, the number of
segments in each table. The plan started at 64, with 32 or 128 accepted once
the first synthesis gave the area, and the design uses 128 (section 18). The reference model in ``model/`` takes the
same parameter, and the RTL is bit-exact against it.

The following names are fixed, and the sign-off limits use them.

=================  =============================================================
Item               Name
=================  =============================================================
Level and top      ``narok_tad``
Module prefix      ``tad_``
Clocks             ``core_clk`` (889 ps) and ``apb_clk`` (10 ns), asynchronous
Resets             ``core_rst_n`` and ``apb_rst_n``, active low, raw at the pins
Modes              ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
Sizing parameter   ``SEGMENTS`` (32, 64 or 128, default 128)
=================  =============================================================


2 Pipeline
==========

Every slot passes the stages below in order, one stage per cycle, with no
internal stall. The three lanes run the same stages in lock step, and their
alarms reach the verdict register together. A register is named after the stage
whose logic feeds it, and its edge is counted from the edge that loads the
input register of the same slot.

The stages are listed in the following table.

=====  ====  ===================================================================
Stage  Edge  Work
=====  ====  ===================================================================
I      0     Input register, loaded when ``desc_valid`` and ``desc_ready`` are
             high
H1     1     Keys folded to 32 bits and XORed with their seeds, length class
             formed
H2     2     Three rounds of S-box and permutation, group and three bins
             registered
D      3     Slot at each lane, macro read addresses sampled by the macros
R      4     Macro read data registered, forwarding selects resolved
U      5     Count loop, N loop, window check, count write sampled by the macro
E1     6     Baseline and band resolved, increment table lookup, leading one of
             N, products started
E2     7     Increment interpolation multiply, log2 table lookup
E3     8     Increment rounded, log2 interpolation
A      9     S loop, state write sampled by the macro, N compared with MIN_N
             (from release 1.3)
M1     10    N x log2 N partial products
M2     11    N x log2 N final, N x baseline and N x band ready
C1     12    T = N log2 N - S - N x baseline
C2     13    Alarm = lane enabled and abs(T) > N x band, and from release 1.3
             N >= MIN_N
V      14    Verdict register
=====  ====  ===================================================================

The latency from the input register to the verdict register is 14 cycles,
against a limit of 16. The two spare cycles are kept for transport stages that
placement may call for. Their number is the package constant
``TRANSPORT_STAGES``, which is 0 in this plan. Work may move between E1 and C2
as long as the latency stays at 14 and every loop stays in one cycle.

2.1 Slot kinds
--------------

The ingress sets the kind of every slot, and the kind travels with the slot
from I through H2 to the lanes. The kinds are listed in the following table.

==========  ====================================================================
Kind        Work
==========  ====================================================================
EMPTY       None
DESC        A descriptor
CLEAR0      Clear of count words {group, 0} and of the state word of a closed
            group
CLEAR1      Clear of count words {group, 1} of a closed group
CONFIG      Write of baseline and band for one lane and group
==========  ====================================================================

A CONFIG slot carries the lane, group, baseline and band of the write. Only the
H2 register leaves the inside corner for the lanes. It holds the slot kind, the
group, three bins and the configuration fields, 43 bits in all, beside the
initialisation controls.

2.2 Loops
---------

Three loops close in one cycle each. They are the count at U, N at U and S at
A. Their selects are computed one stage early from registered addresses, so
each loop is one level of AND-OR select and its add. The count loop selects
among 64-bit words, adds one to the chosen 16-bit counter with saturation and
merges it back into the word. The N loop adds one to a 16-bit value. The S loop
is a 28-bit saturating add. All three loops start from SRAM read data.

Retiming cannot put a register inside a loop, and C-slow operation would need
independent streams, which one descriptor stream cannot supply. Both points are
made in DeHon, ESE532 System-on-a-Chip Architecture, Day 7 Pipelining, in its
part on cycles in the dataflow graph, and in Markovskiy and Patel, C-slow
Retiming of a Microprocessor Core, in its part on the semantics of C-slowing.
Retiming is not used on any loop, and forwarding (section 4) takes the place of
the registers that a loop cannot hold.


3 Memories
==========

Each lane owns three macros of the ASAP7 platform, and all nine are used at
full size. They are listed in the following table, with the instance of each
inside a lane (``u_lane0`` to ``u_lane2``).

===================  ======================  ============  ====================  ===============
Use                  Macro                   Size (um)     Instance              Word address
===================  ======================  ============  ====================  ===============
Count, bin[3] = 0    ``fakeregfile_128x64``  8.36 x 33.60  ``u_count_mem_lo``    {group, bin[2]}
Count, bin[3] = 1    ``fakeregfile_128x64``  8.36 x 33.60  ``u_count_mem_hi``    {group, bin[2]}
State                ``fakeregfile_64x64``   8.36 x 28.00  ``u_state_mem``       group
===================  ======================  ============  ====================  ===============

Each macro stands inside its wrapper as ``u_macro``. A count word holds four
16-bit counters, and bin[1:0] selects the counter. The layout of a count word
is given in the following table.

=======  =====
Counter  Bits
=======  =====
0        15:0
1        31:16
2        47:32
3        63:48
=======  =====

The layout of a state word is given in the following table.

========  =====  ========  ======================================
Field     Bits   Format    Written by
========  =====  ========  ======================================
N         15:0   unsigned  DESC and CLEAR0, mask bits 43:0
S         43:16  Q20.8     DESC and CLEAR0, mask bits 43:0
baseline  53:44  Q4.6      CONFIG, mask bits 63:44
band      63:54  Q4.6      CONFIG, mask bits 63:44
========  =====  ========  ======================================

A DESC writes one counter with a 16-bit mask. CLEAR0 and CLEAR1 write whole
count words with the full mask. Both clocks of every macro are ``core_clk``,
ungated. A masked write at the ``wclk`` edge leaves ``mem = (mem & ~wmask) |
(wdata & wmask)``. Read data appears 218 ps after the ``rclk`` edge that
samples ``raddr_in`` and ``ren_in``, or 240 ps with the 10% derate for a
typical-only view, and every input needs 50 ps of setup and hold, or 55 ps
with that derate. These figures come from the typical-only view of the
platform and are estimates.

Because the behavioural model of the platform has other ports than the LEF, the
project writes its own model of each macro in ``tb/models/`` with exactly the
pins of the LEF. Read data changes only on a read edge with ``ren_in`` high. A
read and a write of the same word at one edge return random data, and the
contents start random. The design never uses the data of such a read.


4 Forwarding
============

4.1 Distances
-------------

Slot j-k runs k edges ahead of slot j. Counted from the input edge of slot j,
its count write lands at edge 5 - k and its state write at edge 9 - k, while
slot j reads both memories at edge 3. A write after edge 3 is missed by the
read, and a write at edge 3 leaves the read data undefined. The count read
therefore misses slots j-1 and j-2, and the state read misses slots j-1 to
j-6. The following table gives, for each field, when it is read, written and
needed.

==============  ===========  ============  =========  =============
Field           Read (edge)  Write (edge)  Needed at  Writes missed
==============  ===========  ============  =========  =============
Count word      3, end of D  5, end of U   U          2
N               3, end of D  9, end of A   U          6
S               3, end of D  9, end of A   A          6
Baseline, band  3, end of D  9, end of A   E1         6
==============  ===========  ============  =========  =============

Forwarding works on whole 64-bit words matched on word address. A masked write
and a read of the same word at one edge leave the other counters of the
read undefined, and a scheme by counter would have no source for those counters.

4.2 Count words
---------------

Every DESC, CLEAR0 and CLEAR1 slot reads both count macros at one address. It
is {group, bin[2]} for a DESC, {clear group, 0} for CLEAR0 and
{clear group, 1} for CLEAR1. Each macro has two forwarding sources. F1 is the
slot one ahead, whose merged word is in the U register. F2 is the slot two
ahead, whose merged word is in the E1 register. Their selects are computed at
R from registered addresses.

For slot j at U, word w of macro m takes its value by the following rule. The
candidate is the youngest of slots j-1 and j-2 that wrote word w of macro m.

- A candidate exists, and a close of the group of j came after its write,
  because the candidate itself closed, or because j-1 closed and the candidate
  is j-2. All four counters read zero.
- A candidate exists in any other case. Its merged word is used.
- No candidate exists. The memory word is used, and counter k is forced to
  zero when j-1 closes with the same group, or when a pending clear of the
  group of j exists and its written mask has the bit for the bin of that
  counter clear.

Force to zero is folded into the one-hot select, where no select gives zero.
The count loop is therefore one AND-OR select, a saturating 16-bit increment
and a merge.

A DESC adds one to counter bin[1:0], saturating at 65535, and writes macro
bin[3] with a 16-bit mask. It passes the old count n to E1 for the increment of
S. CLEAR0 and CLEAR1 write the resolved word back to both macros with the full
mask and add nothing. The clear leaves each counter that a younger descriptor
has written in the new window as it is, because the resolved word already holds
it.

4.3 State words
---------------

The state word is read at the end of D and written at the end of A. Its
address is the group for a DESC, the clear group for CLEAR0, and the
configuration group for a CONFIG slot of this lane. CLEAR1, and a CONFIG slot
of another lane, do not touch the state macro.

A six-entry history holds the last six slots that passed A, youngest first, as
``hist[0]`` to ``hist[5]``. Each entry holds a valid bit, the group, a close
flag and the whole merged 64-bit word. A CONFIG or CLEAR0 slot fills the fields
that it does not write from its own forwarded read, and each entry therefore
holds all four fields.

The sources of each field, by distance from slot j, are given in the following
table. S also takes the memory data, which is carried down the stages from R
to A.

==============  =========  =========  =========  =========  =========  =========  =========  ==========
Field           Needed at  1          2          3          4          5          6          7 and more
==============  =========  =========  =========  =========  =========  =========  =========  ==========
N               U          U reg      E1 reg     E2 reg     E3 reg     hist[0]    hist[1]    memory
S               A          hist[0]    hist[1]    hist[2]    hist[3]    hist[4]    hist[5]    memory
Baseline, band  E1         E1 reg     E2 reg     E3 reg     hist[0]    hist[1]    hist[2]    memory
==============  =========  =========  =========  =========  =========  =========  =========  ==========

N needs the stage registers because the four slots ahead have not reached A
when slot j is at U. S is needed at A, when all six slots ahead have written,
so the history serves it alone. Baseline and band are needed at E1 for the
products.

N and S take the youngest source of the same group that holds a state
operation. If that source is a closing DESC, the value is zero, and otherwise
it is the value of the source. With no source, the value is zero when a pending
clear of the group exists whose state-written flag is clear, and the memory
value otherwise. The flag is set when a younger state operation of the group
writes at A. Baseline and band take the youngest source of the group, or the
memory, and a close does not change them.

A DESC writes N + 1 and min(S + increment, 2^28 - 1) with mask bits 43:0. N
never passes 65535, because W is at most 65535 and the window closes first.
CLEAR0 writes the resolved N and S, which are zero unless a younger descriptor
has already written them, with mask bits 43:0. CONFIG writes baseline and band
with mask bits 63:44, and N and S pass through.


5 Window control
================

5.1 Close
---------

A DESC closes the window of its group when N after its update is at least the
programmed window W at U. A greater-or-equal compare is used so that a group
already past a lowered W closes at its next descriptor. W lies between 16 and
65535. The limit is checked at the register, and it keeps one group from
closing twice while its first clear is in flight. Every lane sees the same N
and W and closes alike, and lane 0 drives the stall.

On a close each lane presents the window report {group, N, S} for one cycle
when the closing descriptor passes A, and enters a clear of the group into its
clear queue. The verdict of the closing descriptor uses the closing window.
Every descriptor accepted after it counts in the new window, which starts from
zero.

5.2 Stall and bubbles
---------------------

The ingress holds the registered ready (``ready_q``, which drives
``desc_ready`` through an AND with the synchronised reset, section 20.1), a
stall count, a 2-bit bubble phase and the configuration
wait count. In the cycle in which the U register of lane 0 shows a close, the
stall count grows by four. ``ready_q`` for the next cycle is high only when
initialisation is done, the next stall count is zero and no forced
configuration stall is due.

A cycle with ``ready_q`` low and a stall count above zero is a bubble. The
stall count falls by one, and the slot loaded into I is a bubble of the current
phase, after which the phase advances by one modulo 4. Phase 0 gives CLEAR0,
phase 1 gives CLEAR1, and phases 2 and 3 give CONFIG when a configuration
operation is pending and EMPTY otherwise. Stall requests add up, so each close
costs exactly four cycles.

A closing descriptor loaded into I at edge 0 reaches the U register at edge 5.
``ready_q`` falls at edge 6, and the edges 7 to 10 load its four bubbles. Six
younger descriptors are accepted at edges 1 to 6, before the first bubble.

5.3 Pending clears
------------------

Each pending clear holds the group, a 16-bit written mask and a state-written
flag. An entry is allocated when a DESC closes at U. CLEAR0 takes the entry at
the issue pointer when it is at D, CLEAR1 takes the same entry and advances the
pointer, and the entry retires when its CLEAR0 passes A with the state clear.

A younger descriptor of the group reads zero for a counter outside the written
mask and the forwarded value for a counter inside it. At U it sets the mask bit
of its own counter, unless it is the closing descriptor itself. N and S read
zero until the first younger descriptor of the group has written them. The
four bubbles reach U and A behind the younger descriptors and carry the clear
writes, two words in each count macro and one masked state write. A clear
write leaves every counter, and the N and S of the state word, that a younger
descriptor has already written in the new window.

5.4 Clear queue depth
---------------------

The depth follows from the slots that pass U between a close and its first
bubble. Six younger descriptors pass in that time (section 5.2), and each of
them can close a window of another group. A further close stretches the stall
by four cycles, so no descriptor is accepted until the bubbles of every earlier
close have been loaded. A CLEAR0 loaded at edge e passes A at edge e + 9, which
is the earliest edge at which a descriptor accepted after its four bubbles can
reach U. At most seven clears are therefore pending, one for the closing
descriptor and one for each of its six younger descriptors.

The queue has eight entries, one spare. A transport stage anywhere between the
input register and U, or on the close signal back to the ingress, lets one
more younger descriptor pass before the first bubble. The depth is therefore
``CLEAR_DEPTH = 7 + TRANSPORT_STAGES + 1``, and an assertion in the RTL checks
that the queue never overflows.


6 Configuration operations
==========================

A write to the BASELINE register becomes a configuration operation with lane,
group, baseline and band. The ingress sends it down the pipeline in the first
free slot after the edge at which the core performs the write, which is the
edge after it captures the request. A free slot is a cycle with ``desc_valid``
low while ``desc_ready`` is high, or a bubble of phase 2 or 3. When no free
slot has come within 1,024 cycles of the operation becoming pending, the
ingress holds ``ready_q`` low for one cycle, with a zero stall count, and uses
that cycle. Sustained traffic therefore loses at most one cycle in 1,024 to
configuration, and none when a gap or a window close comes within that time.
At most one operation is pending, because the APB write completes only when
its slot has issued.

The operation writes baseline and band at A with mask bits 63:44, and the
forwarding of section 4.3 gives the new values to every younger descriptor of
the group. Descriptors accepted before the slot use the old values. A CONFIG
slot can ride a bubble of a close of its own group. Neither write loses the
other, because the two write disjoint fields of the state word and each history
entry holds all four fields.


7 Arithmetic
============

7.1 Formats
-----------

The formats are given in the following table. Every result is bit-exact
against the reference model.

==================  =====  ==============  =======================================
Quantity            Bits   Format          Rule
==================  =====  ==============  =======================================
Count c             16     unsigned        saturates at 65535
N                   16     unsigned        never saturates, because W <= 65535
S                   28     Q20.8           saturates at 2^28 - 1
Increment inc       13     Q5.8            zero for c = 0 and for c = 65535
log2 N              17     Q5.12           N from 1 to 65535
Baseline, band      10     Q4.6            written over APB
NL = N log2 N       28     Q20.8           truncated
NB, NBand           28     Q20.8           exact
T                   30     Q21.8 signed    exact
==================  =====  ==============  =======================================

The alarm compares the entropy H = log2 N - S / N of the window with the
baseline, scaled by N so that no divider is needed. A lane alarms when
abs(N log2 N - S - N baseline) > N band. From release 1.3 it alarms only when
N is also at least MIN_N (section 19.2).

7.2 Increment table
-------------------

The increment of S for a counter that moves from n to n + 1 is
f(n + 1) - f(n), with f(x) = x log2 x. It comes from a table of ``SEGMENTS``
segments, with ``SEGMENTS / 16`` segments in each octave of n. The table and
its lookup are defined as follows, with every division and logarithm in real
arithmetic.

::

    f(x)  = x * log2(x)
    D(x)  = f(x + 1) - f(x)        for real x >= 0, with D(0) = 0

    K     = SEGMENTS / 16          segments per octave
    SB    = log2(K)
    s     = p * K + q              p in 0..15, q in 0..K-1
    x0    = 2^p * (1 + q / K)
    x1    = 2^p * (1 + (q + 1) / K)

    INC_BASE[s]  = floor(D(x0) * 256)               13 bits
    INC_SLOPE[s] = floor((D(x1) - D(x0)) * 256)     8 bits

    lookup for the old count n:
      n = 0 or n = 65535:  inc = 0
      otherwise:
        p   = leading-one position of n
        m   = (n << (15 - p)) & 0x7FFF
        q   = m >> (15 - SB)
        f   = m & (2^(15 - SB) - 1)
        inc = INC_BASE[s] + ((INC_SLOPE[s] * f + 2^(14 - SB)) >> (15 - SB))

The increment is Q5.8 in 13 bits. A saturated counter adds nothing to S.

7.3 Log2 table
--------------

log2 N is the leading-one position of N plus log2 of its mantissa, which comes
from a second table of ``SEGMENTS`` segments. It is defined as follows.

::

    L     = SEGMENTS
    LB    = log2(L)

    LOG_BASE[s]  = floor(log2(1 + s / L) * 4096)                           12 bits
    LOG_SLOPE[s] = floor((log2(1 + (s + 1) / L) - log2(1 + s / L)) * 4096)  8 bits

    for N from 1 to 65535:
      p     = leading-one position of N
      m     = (N << (15 - p)) & 0x7FFF
      s     = m >> (15 - LB)
      f     = m & (2^(15 - LB) - 1)
      l     = LOG_BASE[s] + ((LOG_SLOPE[s] * f + 2^(14 - LB)) >> (15 - LB))
      log2N = (p << 12) + l                                                  17 bits, Q5.12

7.4 Products and compare
------------------------

The products and the compare are defined as follows. N and S_new are the values
after the update by the descriptor itself, and baseline and band are those
resolved at E1.

::

    NL    = (N * log2N) >> 4           Q20.8, 28 bits, truncated
    NB    = (N * baseline) << 2        Q20.8, 28 bits
    NBand = (N * band) << 2            Q20.8, 28 bits
    T     = NL - S_new - NB            signed, 30 bits
    alarm = lane_enable[l] and N >= min_n and abs(T) > NBand

Here min_n is the field MIN_N of ALARM_HOLDOFF from release 1.3, and 0 in
earlier releases.

7.5 Rounding, truncation and saturation
---------------------------------------

The two interpolations round half up, by the term 2^(14 - SB) or 2^(14 - LB)
added before the shift. Every other step truncates, which covers the table
entries and the shift of NL. Counts saturate at 65535 and S at 2^28 - 1. The
shifts of NB and NBand and the difference T are exact.

The tables are the generated modules ``rtl/tad_inc_table.sv`` and
``rtl/tad_log2_table.sv``, with one generate branch for each value of
``SEGMENTS``. Their generator, ``model/gen_tables.py``, shares its table code
with the reference model, and the model and the RTL therefore use the same
entries.


8 Hash functions
================

Four hashes of 32 bits are formed, one for the group and one for each lane,
and each has its own seed. The seeds are sampled at H1, and their reset values
are given in the Interface Specification. ``rotl(x, r)`` rotates a 32-bit
value left by r bits.

The S-box is that of PRESENT, given in the following table.

====  =  =  =  =  =  =  =  =  =  =  =  =  =  =  =  =
x     0  1  2  3  4  5  6  7  8  9  A  B  C  D  E  F
S(x)  C  5  6  B  9  0  A  D  3  E  F  8  4  7  1  2
====  =  =  =  =  =  =  =  =  =  =  =  =  =  =  =  =

The permutation P moves input bit i to output bit (8 i) mod 31 for i < 31, and
bit 31 stays in place. One round is ``Round(x) = P(S(x))``, where S substitutes
each nibble x[4k+3:4k], and the mix is three rounds. The folds at H1 and the
outputs at H2 are defined as follows, with dK = dst_addr[32K+31:32K] and
sK = src_addr[32K+31:32K].

::

    Mix(x)         = Round(Round(Round(x)))

    fold_group     = seed_group ^ d0 ^ rotl(d1, 7) ^ rotl(d2, 14) ^ rotl(d3, 21)
                     ^ rotl({16'h0, dst_port}, 28)
    fold_src_addr  = seed_src_addr ^ s0 ^ rotl(s1, 7) ^ rotl(s2, 14) ^ rotl(s3, 21)
    fold_src_port  = seed_src_port ^ {src_port, src_port}
    fold_length    = seed_length ^ {26'h0, class}

    group          = Mix(fold_group)[5:0]
    bin of lane 0  = Mix(fold_src_addr)[3:0]
    bin of lane 1  = Mix(fold_src_port)[3:0]
    bin of lane 2  = Mix(fold_length)[3:0]

The length class is 6 bits, {p[3:0], b1, b0}. Here p is the leading-one
position of the 14-bit length, or 0 for a length of 0 or 1. b1 is length[p-1],
or 0 when p < 1, and b0 is length[p-2], or 0 when p < 2. The class thus
resolves each octave of the length into four steps.


9 Initialisation
================

The macros have no reset, and their contents start random. After
``core_rst_n`` ends, the ingress runs 128 initialisation cycles in which every
lane writes zero with the full mask to count words 0 to 127 of both count
macros and to state words 0 to 63 of its state macro, all macros in parallel.
The writes go through the lanes' own write ports, steered by the
initialisation controls from the ingress. ``desc_ready`` stays low through
reset and initialisation and rises when initialisation is done. Every counter,
N, S, baseline and band is then zero.


10 Clocking
===========

10.1 Clocks and gates
---------------------

``core_clk`` enters at the middle of the bottom edge and clocks the whole core.
Its tree is built from RVT buffers on M5 and M6, with a double-width rule on
the trunk. The ``wclk`` and ``rclk`` pins of the nine macros take ``core_clk``
ungated. They are joined to the register tree after it is built, at a point
about 40 ps earlier than the registers that drive the macro inputs (section
14.2). ``apb_clk`` enters on the left edge and clocks only the APB slave, its
synchronisers and the ``irq`` register.

Clock gates use ``ICGx1_ASAP7_75t_R`` through the wrapper ``tad_clock_gate``.
The enable of every gate includes the inverse of the synchronised reset of its
domain, which keeps the gate open while that reset is asserted. The test enable
is ``scan_en``. The stage data registers of each lane are gated by the valid
bit entering the stage, and the core register block by its write strobes. Valid
bits, counters, state machines and histories that must move every cycle stay on
the ungated clock. The one gate that the ECO of release 1.3 adds, for the 16
MIN_N flops, is placed as ``ICGx4_ASAP7_75t_R`` with a leaf buffer after it
(section 19.3).

10.2 Crossings
--------------

All traffic between the two clocks passes one request and acknowledge bridge
and a few status levels. The crossings are listed in the following table.

========================  =========  =========  ==================================================
Signal                    From       To         Scheme
========================  =========  =========  ==================================================
``core_rst_n``            pin        core_clk   reset synchroniser, two flops
``apb_rst_n``             pin        apb_clk    reset synchroniser, two flops
req                       apb_clk    core_clk   two-flop level synchroniser
Request payload           apb_clk    core_clk   held from req rise to ack rise, qualified by req
ack                       core_clk   apb_clk    two-flop level synchroniser
Response payload          core_clk   apb_clk    held until the next request is served, qualified
                                                by ack
CORE_ACTIVE               core_clk   apb_clk    two-flop level synchroniser
CORE_READY                core_clk   apb_clk    two-flop level synchroniser
Interrupt level           core_clk   apb_clk    two-flop level synchroniser, then the irq register
========================  =========  =========  ==================================================

The request payload is the address, write data and direction, and the response
payload is the read data and the error bit. Because the handshake is
four-phase, it recovers from a reset of either side. Every crossing is bounded
by a maximum delay of one period of the receiving clock, measured without clock
latency, and its hold check is removed. The source of each level synchroniser
is a register of the sending domain.


10.3 Tree targets
-----------------

The built trees are held to the figures in the following table, at SS for the
late arrival and at FF for the early one. Skew is taken over the register clock
pins of one clock. The clock gates sit nearer the root and are left out, and
the macro pins are held to their lead instead.

=====================================  ===========  =========================================
Figure                                 Limit        Reason
=====================================  ===========  =========================================
Insertion delay, late, each clock      500 ps       keeps the top's balancing of eight
                                                    engines within one tree of buffers
Register skew, ``core_clk``            111 ps       one eighth of the period, taken from every
                                                    path between far leaves
Register skew, ``apb_clk``             100 ps       the APB logic is small, and the figure
                                                    only bounds its hold repair
Macro clock lead                       20 to 60 ps  the 40 ps of section 14.2, with 20 ps of
                                                    placement tolerance
=====================================  ===========  =========================================

The script ``scripts/clock_tree.tcl`` measures these figures on the extracted
final database (``make clock-tree``).

Two steps follow the tree builder in ``flow/cts.tcl``, both before the
constraints are read again and timing is repaired.

- Long leaves. The builder puts a leaf's driver at its tap of the tree, and
  where a gate's registers gather in a few distant groups the tap can stand
  50 to 70 um from them. Two such leaves of lane 2 gave 85.6 ps of clock slew
  at TT in run S2, against the sign-off limit of 60 ps. On every leaf whose
  estimated slew at a register's clock pin exceeds 50 ps at SS, the registers
  farther than 20 um from the driver are split into groups of at most 20 um
  (half-perimeter), and each group gets a copy of the driver at its centre,
  fed from the driver's own input. The registers keep their number of
  stages, so the builder's balance holds. A first form that added a buffer
  behind the driver instead put up to 73 ps on those registers at the tree
  step, and was not kept.
- Macro clocks. Each macro clock pin gets its own BUFx6f, fed from the
  ungated tree at a buffer no later than the target of 45 ps before the mean
  arrival at the registers that drive the pin's inputs. A feed that leaves
  the lead short is replaced by an earlier one, and a long lead is taken up
  by BUFx2 pad stages of about 25 ps, each kept only when it brings the lead
  closer to the target. The target stands 5 ps above section 14.2's 40 ps,
  because in run S2 the routed and repaired tree gave leads 4 to 12 ps under
  their values at the tree step.


10.4 Tree of release 1.2
------------------------

Release 1.1 draws 9.55 mW in its clock network at the bench's workload.
Its breakdown by part (run record 2.28) decides the tree of release 1.2,
which keeps the netlist and the gates' count and changes only the tree.
The parts that the new tree removes or shrinks, and the saving expected of
each at the tree step, are given in the following table. The savings are
estimates from OpenSTA's clock power at the tree step (SS, default
activity), scaled to the workload by the ratio of release 1.1's figures.

==============================  ===========  ===============================  ===========
Part in release 1.1             Power (mW)   Change in release 1.2            Saving (mW)
==============================  ===========  ===============================  ===========
Gated levels, 646 buffers       5.71         leaves of up to 30 registers     about 3
                                             within 40 um on BUFx4f to x12,
                                             net roots of BUFx12
Ungated trunk and leaves, 227   2.63         as above                         about 0.5
Dummy loads, 578, and their     0.73         none                             0.73
input capacitance
Long-leaf copies, 16            0.15         none: leaf drivers at their      0.15
                                             registers, sized from the slew
==============================  ===========  ===============================  ===========

Run E14 drew 6.26 mW in its clock network at the workload, a saving of
3.29 mW (run record 2.31); the SLVT and LVT buffers and the larger leaf
drivers took back about 1.1 mW of the 4.4 mW estimated above.

The clock gates stay single, and are placed at the centre of their
registers. A copy of each gate for each group of registers (run x4) gave
every copy a tree root of its own, and raised clock power by half.

The leaves are then rebuilt from the slew, ahead of the pads (run record
2.30). Each leaf driver stands at the centre of its registers, and is
sized up in its flavour (BUFx4f, x6f, x8, x12) until its slew at a
register clock pin is within 45 ps at SS on placement parasitics; a leaf
still over it at BUFx12 is halved, and its second half gets a copy of the
driver fed from the same net. The long-leaf copies of section 10.3 then
find no leaf over their 50 ps, so none is added: in run z8 they had fed a
gate's leaves from the gate's own output and put 120 ps on its registers.

The levels above the leaves are built in SLVT and the leaf drivers in
LVT. The flavour sets the insertion delay: at the tree step a tree in LVT
reached the registers 85 ps sooner than one in RVT, and one in SLVT 75 ps
sooner again, for 1% and 13% more clock power at TT. SLVT above LVT
leaves kept most of that for 4.6% over LVT (run z10). Cells of the clock
network keep their flavour in the recovery stage of section 16, and the
tree's cells count in the Vt mix.

Pads of BUFx2 ahead of the drivers of early leaves bring each leaf's mean
arrival within 12 ps of the 75th percentile of all leaves, and cost about
0.2 mW. The output drivers of section 14.4 are placed by this step, not by
an ECO.

The descriptor port registers stay on their leaves. Taken onto drivers of
their own fed from higher levels (runs z12 and z13), they slowed the
levels that fed them and needed hold delay on their paths onward, and
the hold cells rose.


11 Resets
=========

All flops are positive-edge with a synchronous reset, because no ASAP7 scan
flop has an asynchronous reset. Each domain has one reset synchroniser,
``tad_reset_sync``, on its own clock, defined as follows.

::

    q1    <= rst_n_raw
    q2    <= q1 & rst_n_raw
    rst_n  = test_mode ? rst_n_raw : q2

The second flop samples the raw pin directly, so the synchronised reset falls
at the first edge that samples the pin low. It rises at the second edge that
samples the pin high. ``test_mode`` bypasses the synchroniser, so that the scan
tester drives the reset directly. Each module uses the synchronised reset of
its own domain.

Data-only registers and the level synchronisers carry no reset. The minimum
reset lengths flush the synchronisers while the reset is held. Every clock gate
is open while the reset of its domain is asserted, so the reset reaches the
flops behind it. The effect of each reset at the ports, the APB answers during
and after it, and the minimum length of each reset are specified in the
Interface Specification, section 9.


12 Test
=======

The design is full scan. The flow replaces the flops with scan flops in layout
and stitches 16 chains, 15 on ``core_clk`` and one on ``apb_clk``, between
``scan_in[15:0]`` and ``scan_out[15:0]``. In the RTL ``scan_out`` is tied low.
The flops of the reset and level synchronisers stay out of the chains, so that
shifting never drives a crossing. The macros are not scanned.

Shift runs in mode ``shift`` with both clocks at 10 ns and ``scan_en`` high.
``scan_en`` drives the test enable of each clock gate, so that every gated
register shifts. ``test_mode`` holds both resets under the control of the
tester, which keeps both reset pins high while it shifts. The chain length is the flop count of each domain divided by its number
of chains, from the first synthesis (section 13.2).


13 Floorplan
============

13.1 Outline
------------

The outline is an L, and the die is the L itself. Its bounding box is 3:2,
width to height, and the notch in the upper right, which holds the parser's
flow-hash block, is 40% of the box width by 50% of its height, so the L holds
80% of the box. The core is the die L inset by the margin m on every edge, the
notch's inner edges included, so the core's notch has the die notch's width
and height and stands m further down and to the left. The outline is frozen
at RTL freeze and does not grow.

Utilisation is counted on the synthesised netlist: its standard-cell area plus
the macro area, over the core area of the L, with a starting figure of 52%.
The scan flops replace plain flops after synthesis, and their extra area (the
scan surcharge) is given separately. Placed and routed utilisation are
reported with their growth by cell class, and are not the sizing figure.

The outline follows from the synthesised area by the following formulas, with
m = 2.16 um (eight rows).

::

    A_macros = 6 * 8.36 * 33.60 + 3 * 8.36 * 28.00 = 2,387.6 um2
    H        = k * 0.54 um,  k the least integer that gives utilisation <= 52%
    W        = 1.5 H
    notch    = 0.4 W  x  0.5 H
    A_core   = (W - 2m) (H - 2m) - 0.2 W H
    util     = (A_cells + A_macros) / A_core

A step of two rows keeps half the height, and so the notch's lower edge, on a
row, and 0.4 W = 0.324 k um is a whole number of 0.054 um sites. With the
estimate of 49,000 cells at an assumed 0.13 um2 each, the box would be about
177.7 x 118.5 um. This estimate is replaced by the figures of the synthesis at
RTL freeze in section 13.2.

13.2 Figures from the synthesis at RTL freeze
---------------------------------------------

The outline was computed from the synthesis at ``SEGMENTS`` = 128 by
``scripts/size_outline.py``, which writes ``flow/outline.mk``. The measured
figures are given in the following table. The die box is within the
specification's 20,500 um2.

=======================================  =====================================
Figure                                   Synthesis at RTL freeze
=======================================  =====================================
Standard-cell instances                  39,276
Standard-cell area (um2)                 5,405.3
Mean cell area a_cell (um2)              0.138
Die box W x H (um)                       174.96 x 116.64 (20,407.3 um2)
Die notch (um)                           69.984 x 58.32, from (104.976, 58.32)
Core L corners (um)                      (2.16, 2.16) (172.8, 2.16)
                                         (172.8, 56.16) (102.816, 56.16)
                                         (102.816, 114.48) (2.16, 114.48)
Core area of the L (um2)                 15,084.8
Die area of the L (um2)                  16,325.9
Utilisation, synthesised netlist         51.66%
Scan surcharge (um2)                     512.9, 3.40 points, 7,035 scan flops
Chain length, core_clk and apb_clk       463 to 464, and 80
=======================================  =====================================

The next smaller die (k one less) would give 52.16%. The chain lengths are
those of placement run P8. Fourteen synchroniser flops stay out of the
chains.

13.3 Regions
------------

The regions follow the data flow. The ingress and hash sit at the inside corner
of the L, where the descriptor pins land, and only the 43-bit H2 register
leaves the corner. The source-address lane takes the upper arm. The lower band
is split at mid-width, with the source-port lane on the left and the
length-class lane on the right. The register block sits at the middle of the
left edge and the verdict register at the middle of the bottom edge. Each of
these takes its area from the region that it stands in, and the regions guide
placement without fencing it.

The region areas are given in the following table, from the estimate of
section 13.1. Each lane holds 796 um2 of macros.

================================  =========  =============  ====================
Region                            Lane       Share of box   Area (um2, estimate)
================================  =========  =============  ====================
Upper arm, 0.6 W x 0.5 H          0          0.30           6,316
Lower band left, 0.5 W x 0.5 H    1          0.25           5,263
Lower band right, 0.5 W x 0.5 H   2          0.25           5,263
================================  =========  =============  ====================

The upper arm is larger by 1,053 um2, which holds most of the ingress and hash
at the inside corner. The density of each region is its cell and macro area
over its own area, reported at the first placement.

13.4 Pins
---------

The pins stand on four edges, as given in the following table. The counts come
from the port list of the Interface Specification, and the edge lengths from
the estimate of section 13.1. Pins on vertical edges use M4 and pins on
horizontal edges use M5.

=================  ===========  ==================================================  ====  =============
Edge               Length (um)  Ports                                               Pins  Mean pitch
=================  ===========  ==================================================  ====  =============
Notch, lower edge  71.1         ``desc_src_addr``                                   128   0.56 um
Notch, left edge   59.2         ``desc_valid``, ``desc_ready``, ``desc_dst_addr``,  176   0.34 um
                                ``desc_src_port``, ``desc_dst_port``,
                                ``desc_length``
Bottom             177.7        ``verdict_valid``, ``verdict_group``,               12    at the middle
                                ``verdict_alarm``, ``core_clk``, ``core_rst_n``
Left               118.5        APB (81), ``irq``, ``apb_clk``, ``apb_rst_n``,      118   1.00 um
                                ``test_mode``, ``scan_en``, ``scan_in``,
                                ``scan_out``
=================  ===========  ==================================================  ====  =============

The block has 434 pins, and the top edge, the right edge and the outer edges of
the notch have none. The left edge of the notch offers 1,234 M4 tracks for its
176 pins, and its lower edge 1,481 M5 tracks for its 128 pins.

13.5 Macros
-----------

The three macros of each lane stand flush with its outer core edge, the top edge
for lane 0 and the bottom edge for lanes 1 and 2, with their long side
vertical. All signal pins of a macro lie on one long edge, and the macros are
placed in R0 or MY so that this edge faces the lane's update logic. The two
count macros of a lane face each other across a channel of 12 um that holds
the count update. The state macro stands beside the pair.

Every macro has a halo of 2 um. The channel is therefore 2 um of halo, 8 um of
rows and 2 um of halo. Its 8 um by 33.6 um holds 124 row segments and
268.8 um2, of which the 128 read-data registers of the two count macros take
about 47 um2 as scan flops (estimate). Each of these short rows receives its
own tap cell. Soft blockages keep the mouths of the channel free for the
routes into it.


14 Timing budget
================

14.1 Stage budgets
------------------

The budgets below are at SS with 27 ps of setup uncertainty and a 5% derate,
and 10% on the macros' delays and on their setup and hold checks, because they
have only a typical view. The estimates were made before synthesis and are to
be replaced by placed figures. A register-to-register path has 862 ps. A path
that ends at a macro input has 767 ps, because the macro needs 55 ps of setup
with the derate and its clock arrives about 40 ps early. A path that starts at
a macro output gains those 40 ps. Figures that rest on the typical-only view of
the macros are marked.

===========  ==========================================  ===============  ===========  ===========
Stage        Path                                        Estimate (ps)    Budget (ps)  Margin (ps)
===========  ==========================================  ===============  ===========  ===========
I            ``desc_*`` pin to I register, 400 ps        flops at pins    462          not estimated
             outside
H1           Hash fold, 144 to 32 bits, and seed         300              862          562
H2           Three S-box rounds                          not estimated    862          not estimated
D            H2 register to macro read address           not estimated    767 (macro)  not estimated
R            Macro read to R register                    240 + 80 wire    902 (macro)  582 (macro)
U            Count loop, also to the macro write pins    430              767 (macro)  337 (macro)
U            N loop                                      350              862          512
E1 to E3     Table lookups and interpolations            not estimated    862          not estimated
A            S loop, also to the macro write pins        550              767 (macro)  217 (macro)
M1, M2       N x log2 N, 16 x 17 bits, two stages        600 each         862          262
C1, C2       T and compare                               not estimated    862          not estimated
V            V register to ``verdict_*`` pin, 445 ps     flops at pins    417          not estimated
             outside
===========  ==========================================  ===============  ===========  ===========

Entries marked "macro" rest on the typical-only view and are estimates. The S
loop is the tightest path, because its result feeds both the A register and the
write pins of the state macro. ``desc_ready`` leaves its register with 462 ps
inside the block for its 400 ps budget outside. The APB ports have 5 ns each
way of a 10 ns period and are not critical.

14.2 Hold at macro inputs
-------------------------

Every macro input needs 50 ps of hold, from the typical-only view, and the
check adds 8 ps of hold uncertainty. The macro clock pins are joined to the
tree about 40 ps earlier than the registers that drive their inputs, which
covers 40 ps of the 58 ps. The remaining 18 ps at the FF corner come from the
clock to output of the launching register and the wire, and hold buffers cover
any shortfall. The early clock costs 40 ps of setup at every macro input,
which is counted in section 14.1. The macro outputs have no hold concern,
because their data changes 218 ps after the clock. All of these figures are
estimates.


14.3 Closure after routing
--------------------------

Timing is repaired at every stage on both corners, setup at SS and hold at FF
with a 10 ps hold margin. After detailed routing, a scripted ECO stage works on
the routed database in three sessions. The first extracts it. The second
(``flow/eco.tcl``) gives every signal port that meets logic directly a buffer
of its own and repairs what timing is left. The cells that it adds or resizes
are legalised alone with a site clear on each side, while every other cell
stays locked, and only their nets lose their wires and are routed again. The
tree's non-default rule is taken off the clock nets before that route, so that
the router judges the clock wires already drawn at the technology's spacing.
The stage fails, and writes no database, when the router leaves a marker. The
third session extracts the result. A recovery stage (``flow/recover.tcl``)
then recovers leakage and gives the setup margin (section 16), and places the
fillers, before metal fill and the final report. Extraction never runs in a
session that writes the database, because it drops the router's patches from
the database in memory.


14.4 Output drivers
-------------------

Every output port is driven by a buffer whose output pin stands within 10 um
of the port pin, measured centre to centre as the sum of the horizontal and
vertical distances. The core begins 2.16 um inside the die, so the first rows
are within reach of every pin. The buffer is sized for the port's load of
section 14.1 and the Interface Specification at one x2 step for each 4 fF
begun: ``BUFx2_ASAP7_75t_R`` for the 2 fF and 4 fF ports and
``BUFx4_ASAP7_75t_R`` for the 8 fF ``verdict_*`` ports. A long wire from the
logic then runs inside the block, ahead of that buffer.

The rule exists for the timing views. A view written by the abstract step
gives each output's wire as the pin's capacitance and drops its resistance,
so the resistive delay of a long wire after the last buffer is left out of
the view's clock-to-output. Inputs need no such rule, because their wires
lie inside the view's setup and hold arcs.

Release 1.0 predates the rule. It is applied to that database as an ECO
(``eco/output_drivers.tcl``), which adds a driver at each output whose
buffer stands farther away, in sites held by fillers, with a free site on
either side, and routes only the port nets again. No other cell moves.

15 Power grid and IR drop
=========================

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the
block's supply pins. Nothing of the block is drawn on M8 or M9, which are chip
power. The straps are given in the following table, each pitch for one net.

=========  ==========  ==========  ==============================================
Layer      Width (um)  Pitch (um)  Use
=========  ==========  ==========  ==============================================
M1, M2     0.018       0.54        Rails along the rows
M5         0.12        5.4         Core straps, vias to the rails
M5         0.216       2.16        Over each macro, a via at every M4 supply bar
M6         0.288       2.7         Core straps over the whole L, macros included
M7         0.544       5.4         Supply pins, feeds from the chip's M8 straps
=========  ==========  ==========  ==============================================

The IR analysis rests on the following assumptions.

- The chip's M8 straps run horizontally at about 20 um for each net, VSS half
  a pitch above VDD, and feed the block only at their crossings with the
  block's M7 straps of the same net. The Narok-TAD Integration Notes state
  this pitch. The M7 pitch therefore sets the number of feeds, about 150 for
  VDD and 120 for VSS.
- Each count macro draws 3 mW and each state macro 2 mW, 24 mW for the nine.
  Sign-off adds these figures to the power that the macros' Liberty already
  gives, so the analysis runs with more macro power than the specification's
  figures.
- The standard cells draw the power of the workload run on the final netlist.
- The limit is 2% of the supply on each rail, 14 mV at 0.7 V. It is the
  block's share, and the drop in the chip's grid above M8 adds to it.

With M7 at 10.8 um and M6 at 5.4 um (run S3) the drop reached 2.43% on VSS and
2.14% on VDD, both at the state macros of the lower band, where a macro 8.36
um wide had at most one M7 strap of each net above it and VSS has no M8 strap
below y = 20 um. The present pitches were chosen from the estimates of run
record 2.17. Sign-off of the release database (run S5) read 1.82% (12.7 mV)
on VSS and 1.54% (10.8 mV) on VDD, both at clock buffers beside the state
macros of the lower band.

The M5 to M7 straps end at the die's notch. The top row under the notch would
have its upper rail on the core's notch edge, where no M5 strap reaches it, so
that row is shortened to the notch's left edge like the rows above it. In run
S2 such a rail, fed only from its left end, dropped 114 mV at its far cells.


16 Threshold voltage mix
========================

RVT is the primary threshold, for flops, clock buffers, hold buffers, ties and
fill. Release 1.2 builds its clock tree in SLVT above LVT leaf drivers
(section 10.4), about 800 cells or 1.6% of the placed logic cells. Synthesis maps logic to RVT and LVT, SLVT is used only by timing repair,
and a recovery step on the routed database swaps LVT and SLVT cells back to
RVT wherever every path through the cell keeps 25 ps of setup slack at SS.
Cells of the clock network keep their threshold. A swap to RVT only slows a
cell, so hold at FF cannot get worse, and the flavours share one footprint, so
no wire changes. The same stage then gives setup a margin of 10 ps over the
flow's own timing, because sign-off timed one input path of run S4 4 ps
tighter: the logic cells of every path below the margin go to the next faster
flavour, while delay cells, flops, clock gates and the clock network keep
theirs. In run S5 it sped up 33 cells. The signed-off database must have at most 32% of
its cells in SLVT and at least 35% in RVT, because of the leakage budget of
eight engines on one line card. The mix is counted over placed logic cells,
without fill, decap and tap cells, and is recorded at every stage.


17 Verification and sign-off
============================

The reference model and the table generator come before the RTL. The
self-checking testbench is written from the Interface Specification, and its
runs are listed in the following table.

================  =================================================================
Run               Covers
================  =================================================================
workload          Sustained traffic with window closes, throughput and activity for
                  power
hazards           Same counter, same word and same group at every distance in
                  flight, and baseline writes followed by their group
closes            Window closes with younger descriptors of the group, consecutive
                  closes, lowered W, report capture
config            Baseline writes under full traffic, and the bounded wait with no
                  free slot
apb               Every register, refused accesses, W1C against new events
resets            Each reset alone and together, in mid-traffic, at minimum length,
                  in each cycle of a bridge transfer, and the first access after
                  each one
vectors           Vectors from the reference model, bit-exact
power_up          Both resets from a random start of every flop and macro, released
                  in either order, then each reset alone and both together
bridge_resets     Each reset alone and both together at every offset of a bridge
                  transfer, and the access that follows each one
holdoff           From release 1.3: MIN_N reset value and read-back, MIN_N at N - 1,
                  N and N + 1, above W, between a lowered W and the old one, each
                  single bit, EVENT_STATUS and irq held off, and MIN_N = 0 against
                  release 1.2's vector files
holdoff_switch    From release 1.3: 96 MIN_N writes in mid-traffic, the switch
                  point moved one cycle per write across the write
holdoff_fault     From release 1.3: alarms at N below 16 with MIN_N = 0, then the
                  same traffic with MIN_N = 16
================  =================================================================

The three hold-off runs are in the patched testbench of release 1.3 only.
The two ``power_up`` runs add ``+verilator+rand+reset+2``, so that every flop
and macro word starts random. Seed 1 releases ``apb_rst_n`` first and seed 2
releases ``core_rst_n`` first. Every reset in the runs lasts its minimum length
of the Interface Specification, section 9.6, which is 64 ``core_clk`` cycles
for ``core_rst_n`` and four ``apb_clk`` cycles for ``apb_rst_n``, except the
``apb_rst_n`` of ``power_up`` seed 2, which is held until 8 ``core_clk`` cycles
after ``core_rst_n`` rises. The reset cases of the requirements are covered by
the runs in the following table.

=================================================  ===========================
Case                                               Runs
=================================================  ===========================
``core_rst_n`` alone in mid-traffic                ``resets``, ``power_up``
``apb_rst_n`` alone in mid-traffic                 ``resets``, ``power_up``
Descriptors offered through a core reset           ``resets``, ``power_up``
Descriptors offered from the first cycle after it  ``resets``, ``power_up``
Core register access in the first APB cycle        ``resets``, ``power_up``,
after ``core_rst_n`` rises                         ``bridge_resets``
First access after ``apb_rst_n`` rises             ``resets``, ``power_up``,
                                                   ``bridge_resets``
Access held through ``apb_rst_n``                  ``power_up``
Both resets together at minimum length             ``resets``, ``power_up``,
                                                   ``bridge_resets``
Random start of flops and macros                   ``power_up``
``core_rst_n`` in each cycle of a bridge transfer  ``bridge_resets`` (every
                                                   ``core_clk`` cycle),
                                                   ``resets`` (every third)
Both resets in each cycle of a bridge transfer     ``bridge_resets`` (every
                                                   ``core_clk`` cycle),
                                                   ``resets`` (``apb_clk``
                                                   cycles 1 to 8)
``apb_rst_n`` in each cycle of a bridge transfer   ``resets`` (``apb_clk``
                                                   cycles 1 to 12),
                                                   ``bridge_resets``
=================================================  ===========================

In ``bridge_resets`` a transfer starts at an ``apb_clk`` falling edge, and the
reset pin falls a whole number of ``core_clk`` cycles later. The offsets run
from the setup edge to four ``apb_clk`` cycles after the answer of an
undisturbed write, which covers the fall of req and of ack. Writes of
IRQ_ENABLE and reads of SEED_LENGTH alternate from one offset to the next. After
each reset the run checks that a write was not performed late and that a read
returned the response taken before the reset.

The workload run prints the figures ``cycles``, ``accepted``,
``windows_closed`` and ``latency_cycles`` as FIGURE lines. ``cycles`` counts
from the first to the last accepted descriptor, and the run makes no
configuration write while it measures. ``latency_cycles`` runs from the load of
the input register to the load of the verdict register and must be at most 16.
The accepted rate must be at least 0.999 of one per cycle, less four cycles per
closed window.

Two sign-off configurations hold the block to the locked limits: one for the
release 1.0 database, and one for the output driver ECO of section 14.4,
whose frozen start is that database and whose targets allow one added cell
for each output driven from beyond the reach and two rerouted nets for each,
with no start cell moved, resized or removed. The project's own scripts
cover, on each database, a scan shift simulation through every chain, a
four-state Icarus simulation in which no control output is unknown after
reset, the utilisation over the L, the clock skew and insertion delay, and
the Vt mix. The ECO's views are read back against its database and its
sign-off run, and every figure must agree within 2 ps. Release 1.2 (section
10.4) and the ECO of release 1.3 (section 19.3) have sign-off configurations
of their own with the same limits.


18 RTL freeze
=============

The RTL is frozen at ``SEGMENTS`` = 128, with the outline of section 13. The
first freeze at 64 was reopened by a review finding (F1 of the Narok-TAD
Design Review), because 64 left the design 21% under the cell estimate while
128 was accepted. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, given in its commit message. The figures
of the frozen design are listed in the following table. Cell counts exclude
the nine macros.

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
``SEGMENTS``                           128
Synthesised standard cells             39,276 (planned size, corrected from the
                                       estimate of about 49,000)
Die box                                174.96 x 116.64 um, 20,407.3 um2 (3:2)
Die notch                              69.984 x 58.32 um, upper right
Core area of the L                     15,084.8 um2
Utilisation, synthesised netlist       51.66%, 55.02% placed with the scan
                                       surcharge (run P8)
=====================================  ===========================================

At 64 segments synthesis gave 38,706 cells, and at 128 it gives 39,276, so the
range of 32 to 128 cannot reach the estimate. The measured count at 128 is
the corrected planned size, and the design is neither padded nor cut.


19 Release 1.3 alarm hold-off
=============================

19.1 Fault
----------

In release 1.2 every group with a written baseline alarms on its first
descriptors of every window, as long as the baseline exceeds the band, which
is the normal case. The first descriptor of a window has N = 1, so
N log2 N = 0, and S = 0 because the increment of a count of 0 is zero
(section 7.2). T is then -N x baseline, and abs(T) > N x band holds because
the baseline exceeds the band. For the next few descriptors the entropy of
the window cannot exceed log2 N, so it stays far below a baseline written
for a full window and the lane keeps alarming. The number of such alarms is given in record
2.34 of the Narok-TAD Run Log.

The RTL follows the rule of section 7.4 bit-exactly, so the fault is in the
rule, and the fix changes the RTL. Section 18 allows an RTL change after the
freeze when a report, a review or a failing test gives the reason, and
record 2.34 is that report. Release 1.2 is signed off and placed at the top,
so the change is made as an ECO on its database (section 19.3).

19.2 Function
-------------

Release 1.3 adds the register ALARM_HOLDOFF at offset 0x018, with the field
MIN_N in bits 15:0, reset 0 and on ``core_clk`` like WINDOW (Narok-TAD
Interface Specification, section 6). A lane alarms only when N after the
descriptor's own update is at least MIN_N, as section 7.4 gives. With
MIN_N = 0 the verdicts are those of release 1.2, and with MIN_N above W and
W unchanged a window raises no alarm. EVENT_STATUS[2:0] and ``irq`` follow
the alarm bits of the verdicts, so the hold-off quiets them too. Every value
of MIN_N is legal, so a write is never refused for its value.

MIN_N stands in the core register block behind a clock gate of its own,
``u_min_n_gate``, which its write strobe opens as WINDOW's does. Each lane
compares N with MIN_N as the slot enters A, and the one-bit result follows
the slot to the alarm register at C2. The registers that carry it in each
lane's ``u_entropy_check`` are given in the following table. Each is on the
gated clock of its stage.

==========  =====  ====  ======================================================
Register    Stage  Edge  Content
==========  =====  ====  ======================================================
admit_a     A      9     N >= MIN_N
admit_m1    M1     10    admit_a
admit_m2    M2     11    admit_m1
admit_c1    C1     12    admit_m2
alarm       C2     13    lane_enable && admit_c1 && (above_band || below_band)
==========  =====  ====  ======================================================

No stage is added, so the latency stays at 14 cycles and the throughput is
unchanged. Because the slots reach A in the order of transfer, a MIN_N write
in mid-traffic switches between two descriptors, and every descriptor
transferred after the write ends uses the new value (Narok-TAD Interface
Specification, section 10).

19.3 ECO
--------

The RTL, model, testbench and flow scripts of release 1.2 stay as they are,
so that make still rebuilds its database. The change to the RTL, model and
testbench is the patch ``eco/alarm_holdoff.patch``, which make applies to a
copy in ``build/holdoff/source``. That copy is synthesised, and sign-off's
equivalence check proves the ECO's database against its netlist.

The ECO edits the final database of release 1.2, that of run E14. The added
logic is held in ``eco/alarm_holdoff_delta.v`` as two small modules, one for
the register block and one for a lane, which Yosys and ABC map to RVT
cells. ``eco/alarm_holdoff.tcl`` then adds the following cells.

- 28 scan flops, named as the patched RTL's synthesis names them. They are
  ``u_core_regs/min_n[0]`` to ``[15]``, SDFHx4 because each drives all
  three lanes, and admit_a, admit_m1, admit_m2 and admit_c1 in
  ``u_entropy_check`` of each lane, SDFHx1.
- One clock gate, ``ICGx4_ASAP7_75t_R`` as
  ``u_core_regs/u_min_n_gate.u_cell``, on the clock of the register block's
  nearest gate, and a leaf buffer (BUFx4f, LVT) after it, as the block's
  other gated registers have.
- The 157 mapped cells, 61 in the register block and 32 in each lane. A
  cell that drives eight pins or more takes a larger size of its kind.
- 12 tap buffers (BUFx2), through which the register block's added decode
  reads ``held_address``, ``held_write`` and EXECUTE, each next to its
  register, so that those nets of the read path gain one small load. They
  were added after the estimate below, when the first edits slowed the read
  path and took one of those nets over the kit's slew limit (record 2.35).

Every start cell is locked. The new cells are legalised in free sites near
their nets, a site apart from their neighbours. Each new flop enters the
``core_clk`` scan chain of its nearest scan flop, just ahead of it, so the
chains no longer have the even lengths of section 13.2. Only the nets that
the ECO touches lose their wires and are routed again.
``eco/holdoff_repair.tcl`` then repairs timing on the routed and extracted
database, on paths below 10 ps of setup or 2 ps of hold only, legalises and
routes the repair cells, and puts back the fillers.

The ECO's own estimate of the cells that it adds is given in the following
table.

======================================================  =====
Part                                                    Cells
======================================================  =====
Registers, 16 of MIN_N and 4 in each lane               28
Clock gate                                              1
Mapped logic, register block                            61
Mapped logic, three lanes of 32                         96
Timing repair, at most                                  14
Total                                                   200
======================================================  =====

The goal of release 1.3 is at most twice that estimate, 400 added cells,
with no start cell moved or removed. The ECO has its own sign-off
configuration, ``signoff/narok_tad_holdoff.toml``, with the locked limits and
a ``[frozen]`` table that keeps the ports, pins, pin order, outline and
placement of release 1.2's final database.

The cells of the ECO on E14's layout are shown in the following figure,
drawn from the final database of run E17 by ``make holdoff-picture``, which
marks in yellow every cell that release 1.2's final database lacks (202).

.. figure:: figures/narok_tad_holdoff_final.png

   Release 1.3, run E17: the ECO's cells in yellow over release 1.2's
   layout, coloured by block.

The same script makes a third attempt at release 1.2's open macro clock
lead. In E14 ``u_lane0/u_state_mem/u_macro/wclk`` led its registers by
17.7 ps at SS, below the 20 to 60 ps of section 10.3, and E13 had missed the
range on the high side at 64.5 ps. Moving the pin to the input net of its
feed buffer, the earliest tap after the macro pads, made it trail its
registers by 15.6 ps (E17a, record 2.36), because the pad's BUFx2 then drove
the long wire to the macro. The pin therefore keeps its feed, and the feed
buffer and the pad ahead of it take their SLVT twins, which keep footprint,
place and wires.


20 Release 1.4 reset entry
==========================

20.1 Function
-------------

Release 1.4 holds ``desc_ready`` low in every cycle in which the core's
synchronised reset is asserted, and ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` low in every cycle in which the APB side's is asserted
(Narok-TAD Interface Specification, sections 3 and 9). The registers behind
these ports clear only at the edge after the synchronised reset asserts, so
each port is its register ANDed with the synchronised reset of its domain.
The AND follows the synchroniser's output, so it also covers the case of the
interface's section 9.1 in which the reset asserts at the second edge. No
register is added, and every other port keeps its timing. ``verdict_valid``
and ``irq`` carry no transfer and keep their registers' edges.

Both modes also derate the register files' setup and hold checks by 10%,
so that every macro input is signed off against 55 ps (section 3).
OpenSTA applies a ``-cell_delay`` derate only to the macros' delays, so the
checks take a ``-cell_check`` derate of their own in
``flow/macro_checks.sdc``, which release 1.4's modes read after the mode
SDCs.

20.2 Verification
-----------------

The change is the patch ``eco/reset_entry.patch``, which make applies after
release 1.3's patch to a copy in ``build/entry/source``. It carries two
tests of the testbench. ``core_entry`` runs eight core resets of the minimum
length under full traffic, with the pin falling at a different sixteenth of
the core cycle each time, and counts descriptors transferred at the edges at
which the synchronised reset is asserted. ``apb_entry`` sweeps an APB reset
across the answer of STATUS and SEED_LENGTH reads in tenths of a cycle and
counts answers, and non-zero answer outputs, in those cycles. Both counts
must be 0. The bench finds those edges from the pins alone, as the
interface's section 9.1 gives them. The tests run after ``resets`` and
``bridge_resets`` in the same runs, so the bench keeps its twelve runs.

20.3 ECO
--------

The ECO edits the final database of release 1.3. ``eco/reset_entry.tcl``
adds the following cells.

- One AND2x2 between the register and the output buffer of ``desc_ready``,
  next to the buffer, which reads the core's reset from the net of the
  reset tree whose driver stands nearest.
- 34 AND2x2 between the APB answer's registers and their output buffers,
  each next to its buffer.
- Three BUFx4f that tap the APB reset tree for the 34 gates, one for each
  group of up to 12 neighbouring pins.

Every start cell is locked, and only the nets that the ECO touches are
routed again. ``eco/entry_repair.tcl`` then repairs timing with both modes'
check derate on the routed and extracted database, on paths below 10 ps of
setup or 2 ps of hold, as release 1.3's repair does. The ECO's own estimate
of the cells that it adds is given in the following table.

======================================================  =====
Part                                                    Cells
======================================================  =====
AND gates                                               35
Reset taps                                              3
Timing repair, at most                                  12
Total                                                   50
======================================================  =====

The goal of release 1.4 is at most twice that estimate, 100 added cells,
with no start cell moved or removed. The ECO has its own sign-off
configuration, ``signoff/narok_tad_entry.toml``, with the locked limits and
a ``[frozen]`` table that keeps the ports, pins, pin order, outline and
placement of release 1.3's final database.

The cells of the ECO on E17's layout are shown in the following figure,
drawn from the final database of run E18 by ``make entry-picture``, which
marks in yellow every cell that release 1.3's final database lacks (38).

.. figure:: figures/narok_tad_entry_final.png

   Release 1.4, run E18: the ECO's cells in yellow over release 1.3's
   layout, coloured by block.

