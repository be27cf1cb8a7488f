=========================
Narok-TAD Design Review
=========================

Before design work the plan in the Narok-TAD Specification was reviewed
independently, from the requirements and the plan alone. Each finding below
was shown with a concrete failing case and checked against the plan and the
platform views, and the plan was fixed where a fix is given. Findings R1 to R9
come from the first review and C1 to C6 from the second. Findings F1 to F4
come from a review of the routed design of run S3, read as chip integration
would read it, and reopened the RTL freeze for F1. F5 comes from the
read-back of the release 1.0 views. Findings H1 to H7 come from a review of
release 1.3's alarm hold-off, its patch and its ECO scripts, by a reviewer
with no part in the change, who replayed the ECO's edits on the netlist of
E14 and proved them against the patched synthesis. Later work that changes
the architecture is reviewed in the same way.


1 Findings
==========

The findings are listed in the following table. A run named ``tb run
test=NAME`` is a run of the testbench, and the placement and sign-off runs are
those of the flow.

+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none            | Covered by               |
+=====+==========================================+==========+====================================+==========================+
| R1  | Two descriptors of one group in          | high     | N is forwarded at U from the U to  | ``tb run test=hazards``, |
|     | consecutive cycles, with N = 10, both    |          | E3 registers and two history       | placement run (N loop)   |
|     | wrote N = 11, because N came from a      |          | entries, baseline and band at E1   |                          |
|     | history filled at A while the first was  |          | from the E1 to E3 registers and    |                          |
|     | still in E1. Baseline writes reached the |          | three entries. The N update is a   |                          |
|     | next three descriptors too late.         |          | third loop.                        |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R2  | Descriptors k-2 (group 9, bin 4) and k   | high     | Forwarding on whole 64-bit words   | ``tb run test=hazards``, |
|     | (group 9, bin 5) share a word. The read  |          | matched on address. Every state    | macro model returning    |
|     | of k meets the masked write of k-2 at    |          | history entry holds all four       | random data              |
|     | one edge, and forwarding by counter had  |          | fields.                            |                          |
|     | no source for bin 5.                     |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R3  | With W = 16, C closes group 12 and C+1   | high     | Each pending clear keeps a 16-bit  | ``tb run test=closes``,  |
|     | and C+4 both fall in bin 7. Forced zero  |          | mask of counters written since the | ``tb run test=vectors``  |
|     | made C+4 write 1 instead of 2, and the   |          | close. Zero is forced only outside |                          |
|     | clear kept it.                           |          | it.                                |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R4  | After power-up from a random state no    | high     | Every clock gate is open while its | ``tb run test=resets``,  |
|     | write strobe rises in reset, so the      |          | domain is in reset.                | sign-off run (random     |
|     | gated window, seed and enable registers  |          |                                    | starts, four-state)      |
|     | kept random values.                      |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R5  | W lowered from 1024 to 256 with a group  | high     | Close at N >= W. W is 16 to 65535, | ``tb run test=closes``,  |
|     | at N = 600. A close at N = W never came  |          | and a smaller write ends with      | ``tb run test=apb``      |
|     | again.                                   |          | PSLVERR.                           |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R6  | Each baseline write took one cycle from  | medium   | Writes ride free slots and take a  | ``tb run test=config``,  |
|     | traffic. Eleven writes in 10,000 cycles  |          | cycle only after 1,024 cycles      | ``tb run test=workload`` |
|     | gave a rate of 0.9989 against 0.999.     |          | without one. Cycles are counted    |                          |
|     |                                          |          | from the first to the last         |                          |
|     |                                          |          | transfer.                          |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R7  | The length-class lane under the notch    | high     | The lower band is split at         | placement run (lane      |
|     | had about 4,200 um2 against 6,300 um2,   |          | mid-width between the source-port  | region density)          |
|     | and reached 84% density after scan and   |          | and length-class lanes.            |                          |
|     | routing growth.                          |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R8  | The limits bound signals to M7 but left  | low      | Top supply layer M7 in the limits. | placement run (routing   |
|     | the supply free to use M8 and M9, which  |          | IR is fed only at the crossings    | layers and grid in the   |
|     | are chip power.                          |          | with the chip M8 straps, about 20  | floorplan check); the    |
|     |                                          |          | um for each net.                   | sign-off run is open     |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| R9  | The locked cell count of 98,000 is twice | medium   | None. The lock is a ceiling at     | placement run (cell      |
|     | the planned 49,000, so a far larger      |          | twice the estimate, because        | count, utilisation)      |
|     | netlist would pass.                      |          | synthesis settings move the count  |                          |
|     |                                          |          | by half. The size is held by the   |                          |
|     |                                          |          | cell count and the utilisation     |                          |
|     |                                          |          | over the L.                        |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| C1  | An APB reset dropped the request of a    | high     | Abandoned request rule. The        | ``tb run test=resets``   |
|     | BASELINE write still waiting for its     |          | operation completes without an     |                          |
|     | slot. The next access raised req and was |          | acknowledge, and the core returns  |                          |
|     | ended by the late acknowledge of that    |          | to idle first.                     |                          |
|     | write.                                   |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| C2  | A window closed between the reads of     | medium   | REPORT_CAPTURE copies the whole    | ``tb run test=closes``   |
|     | REPORT_GROUP_N and REPORT_S0, which then |          | report into holding registers in   |                          |
|     | described different windows.             |          | one core cycle.                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| C3  | WINDOW reset to 0, so every descriptor   | high     | WINDOW resets to 0xFFFF.           | ``tb run test=resets``   |
|     | waiting after initialisation closed a    |          |                                    |                          |
|     | window, at four cycles each.             |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| C4  | A core reset after the acknowledge of a  | high     | The response registers have no     | ``tb run test=resets``   |
|     | read cleared the response register, and  |          | reset and change only when a       |                          |
|     | the read ended without error and with    |          | request is served.                 |                          |
|     | data 0.                                  |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| C5  | With the two transport stages that the   | medium   | Depth = 7 + TRANSPORT_STAGES + 1,  | ``tb run test=closes``,  |
|     | latency allows, nine clears can be       |          | with an assertion against          | assertion in every run   |
|     | pending in a queue of eight.             |          | overflow.                          |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| C6  | STATUS was behind the bridge, so in core | medium   | STATUS is served in the apb_clk    | ``tb run test=resets``   |
|     | reset and initialisation every read of   |          | domain from synchronised           |                          |
|     | it ended with PSLVERR.                   |          | CORE_ACTIVE and CORE_READY.        |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| F1  | SEGMENTS stayed at 64, though the first  | medium   | SEGMENTS = 128, the accepted value | ``tb run`` of every test |
|     | synthesis gave 38,706 cells against the  |          | nearest the estimate. Synthesis    | at 128, coverage and     |
|     | estimate of about 49,000 and 32 to 128   |          | gives 39,276 cells, stated as the  | mutants; placement run   |
|     | were accepted.                           |          | corrected planned size.            | P8                       |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| F2  | The die was a 171.18 x 115.56 um         | high     | The die is the six-point L with a  | placement run P8,        |
|     | rectangle (1.481:1) with the notch only  |          | 3:2 box; the core is the L inset   | floorplan check,         |
|     | blocked inside it, so the abstract gave  |          | by the margin; the descriptor pins | ``signoff run --early``, |
|     | chip integration a block over the        |          | stand on the die's notch edges;    | views read-back          |
|     | parser's notch.                          |          | the LEF carries the L as OVERLAP.  |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| F3  | The ECO route stopped on DRT-1231 at an  | high     | ECO cells keep a site clear on     | ECO stage of runs E9,    |
|     | SE pin beside a new hold buffer, and its |          | each side and move alone; only the | E10 and E11 (0 markers,  |
|     | fallback ended at 645 router markers,    |          | changed cells' nets are routed     | Run Log 2.19)            |
|     | 38 of them shorts, on the handed-off     |          | again, with the tree's double-     |                          |
|     | database.                                |          | spacing rule taken off the clock   |                          |
|     |                                          |          | nets; the stage fails on any       |                          |
|     |                                          |          | marker.                            |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| F4  | The tree step added 2,117 hold buffers,  | medium   | Hold repair uses the HB delay      | ``hold_buffers.tcl`` on  |
|     | 1,295 of them on descriptor inputs at    |          | cells; late long-leaf copies are   | the tree step of C8,     |
|     | four or five BUFx2 a bit, and routed     |          | fed one stage up. Register skew    | clock-tree script        |
|     | utilisation reached 55.19%.              |          | and insertion delay stay open.     |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| F5  | The Liberty views of release 1.0 gave    | high     | Every output is driven by a buffer | Trace T3 at SS and FF,   |
|     | the late clock-to-output of 6 to 11      |          | within 10 um of its pin, sized for | ECO run E12, its         |
|     | outputs 2.0 to 8.7 ps shorter than the   |          | the port's load, so the long wire  | sign-off and ``make      |
|     | block (``verdict_alarm[1]``, -6.1 ps at  |          | runs ahead of it and inside the    | views-readback`` on its  |
|     | SS, -8.7 ps at FF). A view holds the     |          | view's arcs. Made as an ECO on the | views                    |
|     | wire after an output's driver as pin     |          | release 1.0 database.              |                          |
|     | capacitance and drops its resistance,    |          |                                    |                          |
|     | and the port buffers stood 50 to 111 um  |          |                                    |                          |
|     | from their pins.                         |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| F6  | Release 1.1 drew 9.55 mW in its clock    | medium   | Release 1.2 builds the tree with   | Trials T4 and T5, tree   |
|     | network, 41% of the power outside the    |          | BUFx12 net roots and no dummy      | run C10, routed run E14  |
|     | macros, and its repair added 1,143       |          | loads; leaf drivers at their       | and its sign-off S12:    |
|     | hold and delay cells. Each of the 44     |          | registers, sized to 45 ps of slew, | 6.26 mW, 57.3 ps skew,   |
|     | gated nets had its own tree of BUFx24    |          | long leaves split; SLVT above LVT  | 328.9 ps insertion.      |
|     | and BUFx12 over its lane, and the        |          | leaves; pads on early leaves.      | Open: 816 hold cells,    |
|     | leaves served 16 registers on average.   |          |                                    | one macro lead of        |
|     |                                          |          |                                    | 17.7 ps                  |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| H1  | The repair after the ECO could resize or | medium   | Setup repair may only swap         | Repair stage of E17,     |
|     | move start cells. repair_timing may size |          | flavours, which keep the           | frozen check of S15      |
|     | any cell up, and the script legalised    |          | footprint, or add buffers. Start   |                          |
|     | every changed cell, so a wider start     |          | cells stay locked, and the stage   |                          |
|     | cell could leave its site.               |          | fails when one changed its width   |                          |
|     |                                          |          | or moved.                          |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| H2  | The ECO takes state[2] of the one-hot    | low      | None in the script. Both hold on   | Equivalence check of E15 |
|     | state register as EXECUTE and the first  |          | E14 (SAT on its netlist), and      | and S15                  |
|     | net after the reset synchroniser with    |          | sign-off's equivalence check       |                          |
|     | more than one load as the core reset. A  |          | proves the result against the      |                          |
|     | different encoding in a rebuilt release  |          | patched synthesis. Every new net   |                          |
|     | 1.2 would pass the edit unnoticed.       |          | is checked for one driver and a    |                          |
|     |                                          |          | load.                              |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| H3  | Moving u_lane0/u_state_mem's wclk to the | low      | The move is dropped, since it also | Own clock check of S15:  |
|     | earlier tap left its feed buffer with no |          | made the pin trail its registers   | lead 20 to 60 ps         |
|     | load, still switching every cycle.       |          | (E17a). The feed stays, and it and |                          |
|     |                                          |          | the pad ahead of it take their     |                          |
|     |                                          |          | SLVT twins.                        |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| H4  | The new gate drives the 16 MIN_N flops   | low      | A leaf buffer (BUFx4f, LVT)        | Sign-off and own clock   |
|     | directly, where the block's other gated  |          | follows the gate, after the gate   | check of S15             |
|     | registers sit behind two buffer levels,  |          | alone gave 71 ps of slew at TT     |                          |
|     | against 57.3 ps of skew and a 70 ps      |          | (ICGx2) or 81.0 ps of skew         |                          |
|     | limit.                                   |          | (ICGx4).                           |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| H5  | The four-state reset simulation sends no | low      | None. Listed open. A gate-level    | Open                     |
|     | descriptor, so the hold-off flops, which |          | replay with traffic and a mid-     |                          |
|     | have no reset like their neighbours, are |          | traffic MIN_N write showed no      |                          |
|     | never clocked in it. Icarus also         |          | unknown value on any control       |                          |
|     | evaluates the port expression of the     |          | output.                            |                          |
|     | clear queue's retire wrongly, so a       |          |                                    |                          |
|     | traffic phase on the RTL fails falsely.  |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| H6  | The testbench requires every descriptor  | low      | Section 10 states it for           | ``tb run                 |
|     | transferred before a MIN_N write's setup |          | ALARM_HOLDOFF at the rated clocks, | test=holdoff_switch``    |
|     | cycle to use the old value, which the    |          | where the write takes effect at    |                          |
|     | Interface section 10 stated only for     |          | least one apb_clk cycle after its  |                          |
|     | BASELINE.                                |          | setup cycle.                       |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
| H7  | The patch first held the RTL alone, so   | low      | The patch holds the model and      | Bench of S15             |
|     | the release 1.2 testbench's APB run,     |          | testbench too, and specification   |                          |
|     | which expects 0x018 to be refused,       |          | section 17 lists the runs holdoff, |                          |
|     | failed on it, and the specification      |          | holdoff_switch and holdoff_fault.  |                          |
|     | listed no hold-off run.                  |          |                                    |                          |
+-----+------------------------------------------+----------+------------------------------------+--------------------------+
