..
   ===========================================================================
   test_plan.rst  Directed cases and figures of the key resolver
   ===========================================================================

===============================
MKR Key Resolver: Test Plan
===============================

1 Testbench
===========

``mkr`` is verified at its ports by one testbench. It builds contexts and
lists in a host memory model, drives the ``req_`` link, and serves AXI reads
from a fabric model with random latency, interleaved beats and injected
errors. A reference model predicts the segments of every request from host
memory and from the configuration packets accepted before it, and the
scoreboard compares them with the ``seg_`` transfers. A residency tracker
marks the requests that are certain to hit, and only those count towards the
latency and walk step figures.

A run is selected with ``test=NAME`` and ``seed=N``. Every run fails on a
segment that the reference model does not expect, on a request left without
its last segment, on a read that never completes, and when no segment leaves
for 20,000 cycles while requests are open. Every run also fails when
``req_ready`` is high at the edge that follows a refused edge (``seg_valid``
high and ``seg_ready`` low), and when a direct hit whose ``seg_ready`` is high
from its transfer to its departure leaves after other than 7 cycles. The
behaviour checked is that of the MKR Key Resolver Interface Datasheet.

2 Directed cases
================

The following table lists the directed cases. The source names a finding of
the MKR Key Resolver Design Review (R1 to R12 in section 1, S1 to S5 in
section 2) or a counterexample of the mkr Protocol Models (Models 5.1 to 5.6,
section 5). A case whose first column names no run is not yet part of a bench
run.

+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| No.  | Case                             | Shows                        | Expected at the ports                  | Source         |
+======+==================================+==============================+========================================+================+
| T1   | test=throughput, direct-key hits | One lookup a cycle on the    | One segment every cycle, each with     | R1             |
|      | offered every cycle with         | single lookup port           | status OK and each transferred exactly |                |
|      | seg_ready high, over two windows |                              | 7 cycles after its request             |                |
|      | of 4,000 cycles                  |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T2   | test=workload, indirect requests | Indirect throughput is       | walk_segments_per_kcycle printed       | R1             |
|      | on warm lists offered back to    | bounded by one lookup for    | beside the bound 1000 S / L of the     |                |
|      | back                             | each key on a resolution     | keys used                              |                |
|      |                                  | path                         |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T3   | test=walk_step, 16 warm walks at | Five read slots keep the     | With all lookups and lines hitting,    | R2             |
|      | once, then beside cold lists and | step of every active walk at | segments from consecutive covered      |                |
|      | nested keys, with all lines      | 5 cycles                     | entries of one list leave 5 cycles     |                |
|      | invalidated between rounds       |                              | apart                                  |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T4   | test=walk_step, five long walks  | Each held slot owns one      | Walk segments 5 cycles apart as in T3, | S5             |
|      | with direct hits offered every   | lookup cycle in each         | and every direct hit accepted with     |                |
|      | cycle                            | rotation, ahead of the       | seg_ready high transferred 7 cycles    |                |
|      |                                  | ingress                      | after its request                      |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T5   | test=walk_step, five walks whose | A walk whose line misses     | Every walk completes with its segments | S1, Models 5.3 |
|      | next lines all miss, with        | releases its slot, and fill  | in offset order, and the watchdog does |                |
|      | fetches of 40 to 120 cycles      | beats take the next free     | not fire                               |                |
|      |                                  | slot first                   |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T6   | test=coherence, two lists on one | One fill for each index. A   | Every segment matches the list it was  | S1, Models 5.3 |
|      | line index, the second requested | miss on another line waits   | resolved from. No two line reads       |                |
|      | 0 to 11 cycles after a walk on   | for the fill and then reads  | (ARLEN 3) of one index are outstanding |                |
|      | the first has hit its line       | again                        | at once                                |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T7   | test=coherence, a new key given  | The software order of the    | From the answer to the key operation   | R3, Models 5.2 |
|      | the list address of an old key   | Interface Datasheet (section | on, every segment of the key carries   |                |
|      | whose line is warm: host write,  | 6.4)                         | the new list's entries                 |                |
|      | range invalidate (op 3, over the |                              |                                        |                |
|      | line or over one byte of it) or  |                              |                                        |                |
|      | all lines (op 4), then a context |                              |                                        |                |
|      | write of the new key             |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T8   | As T7, with requests on the key  | Requests between the steps   | Each of those segments matches the old | Models 5.2     |
|      | offered between the host write   | may see either version       | or the new context and list. Requests  |                |
|      | and the answer to the key        |                              | accepted after the answer see only the |                |
|      | operation                        |                              | new                                    |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T9   | As T7, without the range         | The hazard that the software | While the old line stays cached,       | R3, Models 5.2 |
|      | invalidate                       | order removes                | requests after the answer to the key   |                |
|      |                                  |                              | operation resolve against the old      |                |
|      |                                  |                              | entries with status OK. The block      |                |
|      |                                  |                              | flags nothing                          |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T10  | Invalidate of one key (op 1)     | Key invalidates never drop   | The request sends context reads (ARLEN | Models 5.1     |
|      | while the key's list line is     | list lines                   | 0) only, and no line read (ARLEN 3)    |                |
|      | warm, then a request on the key. |                              |                                        |                |
|      | The same with an invalidate of   |                              |                                        |                |
|      | all keys (op 2)                  |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T11  | Context write of the context     | A context write carries      | The request after the eviction sends a | Models 5.2     |
|      | held in the host table, then     | exactly the host context, so | context read, and its segments carry   |                |
|      | fills of two other keys on the   | eviction changes no outcome  | the same key, offset, length and       |                |
|      | same set, then a request on the  |                              | status as before                       |                |
|      | key                              |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T12  | Keys 0 and 1 on one empty set.   | A fill chooses its way at    | Two context reads of key 0 under       | Models 5.4     |
|      | Key 1 misses, key 0 misses while | its re-read: the way holding | different ARIDs. After both fills,     |                |
|      | way 0 is still empty, key 1's    | its key, else an empty way   | requests on keys 0 and 1 hit and send  |                |
|      | fill lands, and key 0 misses     |                              | no read                                |                |
|      | again                            |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T13  | Keys A and B filled into one     | The replacement bit points   | C replaces A. The next request on A    | Models 5.4     |
|      | set, many hits on A, then a fill | away from the way just       | sends a context read, and the next     |                |
|      | of key C                         | written and does not change  | request on B sends none                |                |
|      |                                  | on hits                      |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T14  | test=busy_walks, all 16 walk     | Admission queue credits, and | No request lost or answered twice, and | R4, Models 5.5 |
|      | contexts waiting on slow fetches | fills that ask for the       | every direct hit accepted with         |                |
|      | while direct hits and new direct | lookup port one cycle ahead  | seg_ready high transferred exactly 7   |                |
|      | keys are offered every cycle     |                              | cycles after its request               |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T15  | A fill of key Y over the way of  | Tag and data written at one  | No segment carries another key's       | Models 5.6     |
|      | key X, with requests on X and on | edge, and a lookup at the    | context. Requests on X hit until the   |                |
|      | Y offered every cycle across the | next edge sees the new tag   | fill and then miss. Once Y's fill has  |                |
|      | fill                             |                              | landed, requests on Y send no further  |                |
|      |                                  |                              | read                                   |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T16  | test=backpressure, seg_ready low | The egress queue of 10 holds | No segment lost or duplicated,         | R5             |
|      | for 20 cycles with about nine    | every segment in flight      | segments of each request in offset     |                |
|      | direct hits in flight, and       |                              | order, and hits whose cycles all have  |                |
|      | random seg_ready under mixed     |                              | seg_ready high transferred after 7     |                |
|      | traffic                          |                              | cycles                                 |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T17  | test=backpressure, hits offered  | Recovery after a refused     | req_ready is low at the edge after a   | S2             |
|      | back to back across stalls of up | edge                         | refused edge and stays low until the   |                |
|      | to 24 cycles                     |                              | egress queue and the lookup pipeline   |                |
|      |                                  |                              | are empty. Hits accepted after that    |                |
|      |                                  |                              | are transferred after 7 cycles         |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T18  | test=core_reset, rst_n asserted  | Port gating, the read drain, | req_ready and seg_valid fall in the    | R6, R7, S4     |
|      | inside a cycle with reads        | and the FIFO flush from the  | cycle of the assertion, so no transfer |                |
|      | outstanding and req_valid,       | core side                    | takes place at the next edge. Every    |                |
|      | req_ready and seg_valid high,    |                              | read sent completes. req_ready rises   |                |
|      | and once held until every read   |                              | within 136 cycles of the release, and  |                |
|      | has drained                      |                              | traffic after the enable packet        |                |
|      |                                  |                              | resolves as usual                      |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T19  | test=core_reset, rst_n asserted  | A continuation that no first | The first beat gets no answer, the     | R7             |
|      | between the two beats of a       | beat opened is dropped       | continuation after the reset is        |                |
|      | context write                    |                              | dropped without one, and a request on  |                |
|      |                                  |                              | the key uses the host context          |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T20  | test=fabric_reset, rst_fab_n     | The FIFO flush from the      | Walks waiting for a read end with      | R6, S3, S4     |
|      | asserted inside a cycle with     | fabric side, and IDs reused  | FETCH_ERROR, hits keep their latency,  |                |
|      | fab_rvalid high, and with        | only under the system rule   | and no beat is taken for a later read. |                |
|      | fab_arvalid high, with traffic   |                              | Fetches needed more than 16 core       |                |
|      | across the release. The fabric   |                              | cycles after the release succeed       |                |
|      | model discards outstanding reads |                              |                                        |                |
|      | on its reset                     |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T21  | test=line_misses, sixteen walks  | Walks that miss release      | Every request completes, at least 8    | S1, Models 5.3 |
|      | over lists of four lines whose   | their slots, so fill beats   | line reads are outstanding at once in  |                |
|      | first line alone is warm, with   | are written while more than  | the slow rounds, and the invalidate    |                |
|      | fetches of 40 to 400 cycles, and | five walks wait              | that follows is answered               |                |
|      | a line invalidate after them     |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T22  | test=backpressure, seg_ready low | A short stall does not       | Every hit whose seg_ready is high from | S2             |
|      | for one or two cycles while hits | lengthen the latency of the  | its transfer to its departure leaves   |                |
|      | are offered every cycle, beside  | hits that follow it          | after exactly 7 cycles, also when it   |                |
|      | a walk in half of the rounds     |                              | is accepted right after the recovery   |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T23  | test=fabric_flush, rst_fab_n     | No AXI ID stays busy after a | Each of ARID 0 to 15 carries a read    | S3             |
|      | alone while a context read is    | fabric reset, and no old     | after the reset, and every miss        |                |
|      | held in the fabric or has just   | beat is taken for a new read | resolves with the host context         |                |
|      | been answered, at eight offsets, |                              |                                        |                |
|      | then 40 context misses. The      |                              |                                        |                |
|      | fabric model discards the        |                              |                                        |                |
|      | outstanding reads on its reset   |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T24  | test=fabric_flush, rst_fab_n     | The flush leaves neither     | Every context miss after each reset    | S4             |
|      | alone and rst_n alone, at ten    | side reading an old entry    | resolves with the host context, and    |                |
|      | offsets into the clock period,   |                              | each of ARID 0 to 15 carries a read    |                |
|      | while the response FIFO is empty |                              |                                        |                |
|      | with its pointers at 5 or 13 and |                              |                                        |                |
|      | older beats in every entry       |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T25  | test=walk_step, eight walks over | Held lookup cycles keep the  | walk_step_cycles at most 5. The run    | S5             |
|      | whole lists of 40 entries, every | walk step when each read     | fails when the window measures no      |                |
|      | key and line warm, with hits on  | covers an entry              | walk step                              |                |
|      | warm keys offered every cycle    |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+

``test=status`` and ``test=fabric_error`` cover every status code of the
Interface Datasheet (section 4.2), the malformed packets and the fetch errors.
They answer no single finding.

3 Figures
=========

The bench prints the following figures, which the Interface Datasheet defines
(section 9.4). A run fails when a figure that it measured is outside its
bound, and ``test=workload`` also fails when any of the four was not
measured.

============================  ======================  ==============================================
Figure                        Bound                   Runs that measure it
============================  ======================  ==============================================
``segments_per_kcycle``       at least 1000           ``test=throughput``, and the direct window of
                                                      ``test=workload``
``direct_latency_cycles``     at most 8 (design 7)    Every run
``walk_step_cycles``          at most 5               ``test=walk_step``, and the walk window of
                                                      ``test=workload``
``walk_segments_per_kcycle``  1000 S / L              The indirect window of ``test=workload``
============================  ======================  ==============================================

The indirect rate is reported beside the bound computed from the keys that
the window uses, and does not fail a run.

4 Checks outside the testbench
==============================

The findings that concern the implementation are covered by the flow, as the
following table gives.

+----------------------------------+------------------------------+----------------------------------------------+----------------+
| Check                            | Shows                        | Expected result                              | Source         |
+==================================+==============================+==============================================+================+
| ECO constraint check, on the ECO | The ECO targets are carried  | Passes on the ECO constraints and fails on   | R8             |
| constraints and once on          | by the ECO configuration     | the base values                              |                |
| constraints with the base values |                              |                                              |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+
| First routed base run            | The hold and slew exposure   | Its record counts the endpoints with hold    | R9             |
|                                  | of the ECO                   | slack under 5 ps, in both modes at both      |                |
|                                  |                              | corners, and the nets above 120 ps. A base   |                |
|                                  |                              | repair margin is recorded if they predict    |                |
|                                  |                              | more than about 1,000 ECO cells              |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+
| Floorplan stage picture and      | The macro groups fit side by | Both macro channels route, judged on the     | R10            |
| global-route congestion map      | side with their channels and | congestion map                               |                |
|                                  | keep-outs                    |                                              |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+
| Synthesized and placed cell      | The size of the design       | The placed count reported against 50,000,    | R11            |
| counts                           | against the plan             | and under the ceiling of 100,000             |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+
| Sign-off power and IR drop at SS | IR drop under mixed traffic  | Static drop within 3% per rail (18.9 mV),    | R12            |
| on the activity of test=workload | with the list channel busy   | with 1.5 mW added for each SRAM              |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+
| Sign-off crossing check          | The clock domains meet only  | No crossing outside those of the Block       | R6, S4         |
|                                  | at the listed crossings      | Specification (section 3.3)                  |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+


5 Mutants
=========

The mutants check of sign-off draws 30 mutants over all modules and 20 more in
control logic. Three tests were added for survivors of the first draw: failing
child line reads on every walk context in test=fabric_error, a fabric reset
that holds one child line read on every ID in test=fabric_reset, and a check
in every run that the answer to a configuration packet leaves no sooner than
its sweep (128, 192 or 64 cycles for operations 2, 3 and 4). The following
survivors remain, and no test from this specification catches them.

========  ===============================================  ==================================================
Mutant    Change                                           Reason no test catches it
========  ===============================================  ==================================================
15        Read clock of one walk stack macro inverted      The read moves half a cycle earlier, but its inputs
                                                           are register outputs and no read happens in a
                                                           cycle that uses the previous result; every output
                                                           transfer of the 12 runs kept its cycle
31        Bit 138 of the egress mid-die register stuck     The bit is the segment's first flag, which the RTL
          at 1                                             sets at every edge; it differs only before the
                                                           first segment after reset
90        The walker's segment take stuck at 1             Only the timing and order of error segments of
                                                           different requests change, which the Interface
                                                           Datasheet leaves free (sections 8 and 9.1)
========  ===============================================  ==================================================

These are the reasons read from the RTL and the runs, not proofs. Mutant 31
stays a weakness of the bench: the first flag after reset is not checked on
the first segment.
