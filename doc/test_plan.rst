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
first flag of every segment and answer is checked on its own as well: it must
be 1 on the first segment of its request and 0 on the others (Interface
Datasheet, section 4.2), and each run counts the segments so checked that were
the first after a reset. The behaviour checked is that of the MKR Key Resolver
Interface Datasheet.

2 Directed cases
================

The following table lists the directed cases. The source names a finding of
the MKR Key Resolver Design Review (R1 to R12 in section 1, S1 to S5 and the
wait at the egress in section 2), a counterexample of the mkr Protocol Models
(Models 5.1 to 5.6, section 5), a surviving mutant (section 5), or the section
of the MKR Key Resolver Interface Datasheet, or of the MKR Key Resolver Block
Specification (Spec), whose rule the case holds the block to. A case whose first column names no run is not yet part of a bench run.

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
|      | once, then beside cold lists and | step of every active walk at | segments from adjacent entries of one  |                |
|      | nested keys, with all lines      | 5 cycles                     | list, both naming direct keys, leave 5 |                |
|      | invalidated between rounds       |                              | cycles apart                           |                |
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
| T21  | test=walk_step as its last phase | Walks that miss release      | Every request completes, at least 8    | S1, Models 5.3 |
|      | (test=line_misses runs it        | their slots, so fill beats   | line reads are outstanding at once in  |                |
|      | alone), sixteen walks over lists | are written while more than  | the slow rounds, and the invalidate    |                |
|      | of four lines whose first line   | five walks wait              | that follows is answered               |                |
|      | alone is warm, with fetches of   |                              |                                        |                |
|      | 40 to 400 cycles, and a line     |                              |                                        |                |
|      | invalidate after them            |                              |                                        |                |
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
| T26  | test=direct_flood, a direct hit  | A walker segment waits       | No more than 24 direct answers leave   | Egress wait    |
|      | offered in every cycle with      | behind at most 24 direct     | while a walk segment is due and not    |                |
|      | seg_ready high and every key and | answers (Interface           | yet sent (section 2.1). Every hit      |                |
|      | line warm. In each of eight      | Datasheet, section 9)        | leaves 7 cycles after its request, and |                |
|      | rounds one to four walks over    |                              | every segment matches the reference    |                |
|      | flat lists of 16 entries and one |                              |                                        |                |
|      | over nested keys are offered     |                              |                                        |                |
|      | among the hits, then 400 hits    |                              |                                        |                |
|      | alone. Two rounds hold a         |                              |                                        |                |
|      | configuration packet among the   |                              |                                        |                |
|      | hits                             |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T27  | test=walk_step, sixteen nested   | Each return follows its      | Every segment matches the reference,   | Mutant 15      |
|      | walks at once on every walk      | descent as closely as the    | in offset order and with its first and |                |
|      | context, descending into child   | walk loop allows, and the    | last flags                             |                |
|      | lists whose covering entries lie | parent goes on to descend    |                                        |                |
|      | in their first reads, and chains | again into the same stack    |                                        |                |
|      | of four levels that descend at   | word                         |                                        |                |
|      | their first entry, with          |                              |                                        |                |
|      | seg_ready high and then low in a |                              |                                        |                |
|      | quarter of the cycles            |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T28  | test=fabric_error, walks ending  | Error segments of several    | Each request's segments keep their     | Mutant 90      |
|      | in every kind of walker error    | walks wait together for the  | count, offsets, order, status and      |                |
|      | segment (lists that end early,   | walker's output register     | flags                                  |                |
|      | failing lines at both levels,    |                              |                                        |                |
|      | failing child contexts), many at |                              |                                        |                |
|      | once, with seg_ready low in 30%  |                              |                                        |                |
|      | of the cycles and in spells of   |                              |                                        |                |
|      | 40 cycles                        |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T29  | test=context_set, four direct    | Context fills at one set do  | Every request answered, and every      | Datasheet 11.1 |
|      | keys in one two-way context set, | not keep replacing each      | segment as the reference gives. A pass |                |
|      | with base 0 and a range of 1     | other's keys ahead of the    | that leaves no segment for 20,000      |                |
|      | MiB, under eight indirect keys   | lookups of their walks       | cycles, or is not answered within      |                |
|      | whose one-line lists of 8        |                              | 20,000 cycles, fails with its latency  |                |
|      | entries draw on them. In each of |                              | named                                  |                |
|      | eight passes from cold caches,   |                              |                                        |                |
|      | 40 whole-range requests back to  |                              |                                        |                |
|      | back, with fab_arready high and  |                              |                                        |                |
|      | every read answered OKAY after a |                              |                                        |                |
|      | fixed latency of 2 to 9 clk_fab  |                              |                                        |                |
|      | cycles                           |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T30  | test=line_index, 48 one-line     | Walks that wait on one line  | As in T29                              | Datasheet 11.7 |
|      | lists at P + 8 KiB i + 0x280,    | index read the line filled   |                                        |                |
|      | all on list line index 5, over   | for them before another fill |                                        |                |
|      | four direct keys that are each   | of that index clears it      |                                        |                |
|      | alone in their set. 80           |                              |                                        |                |
|      | whole-range requests a pass,     |                              |                                        |                |
|      | with the fixed latencies of T29  |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T31  | test=offset_wrap, key A direct   | A sub-request whose offset   | BOUNDS {A, offset - 10, 1} with first  | Datasheet 6.2  |
|      | with base 0 and a range of       | wraps fails the bounds check | = last = 1. Requests at relative       |                |
|      | 2^64 - 1, indirect key K with    | at its level, also when its  | offsets 0 and 8 resolve OK. At 9 it    |                |
|      | base 0 and the one entry {A,     | lookup is made again after a | fails on the end of A's range, as does |                |
|      | 2^64 - 10, 100}. One-byte        | fill                         | a 10-byte request at 5                 |                |
|      | requests on K at relative        |                              |                                        |                |
|      | offsets 10, 11, 99 and nine      |                              |                                        |                |
|      | between, back to back with A     |                              |                                        |                |
|      | cached, then each after an       |                              |                                        |                |
|      | invalidate of all keys           |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T32  | test=empty_list, indirect keys   | The entry count is read      | No read of the list line, which the    | Datasheet 6.2, |
|      | with entry count 0 and a range   | before the list              | fabric model fails by its address.     | 4.3            |
|      | of 100 bytes, requested whole at |                              | BOUNDS {K, 0, 100}, after one OK       |                |
|      | level 1 and below a parent whose |                              | segment below the parent               |                |
|      | first entry is direct. Each list |                              |                                        |                |
|      | line is answered DECERR, or OKAY |                              |                                        |                |
|      | with an entry over the range.    |                              |                                        |                |
|      | Each case is sent twice, with    |                              |                                        |                |
|      | the contexts fetched and then    |                              |                                        |                |
|      | cached                           |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T33  | test=return_error, a walk that   | A fetch error carries the    | Four OK segments, then FETCH_ERROR {P, | Datasheet 4.3  |
|      | returns from a nested list to    | range as the level returned  | 5, 195} or {Q, 7, 150}. The failing    |                |
|      | the list of P at level 2 (entry  | to received it               | line is read exactly twice for each    |                |
|      | {P, 5, 195}) or of Q at level 3  |                              | request                                |                |
|      | (entry {Q, 7, 150}), whose line  |                              |                                        |                |
|      | the nested list's line has       |                              |                                        |                |
|      | evicted. The line read again     |                              |                                        |                |
|      | after the return answers SLVERR, |                              |                                        |                |
|      | twice each, or is held in the    |                              |                                        |                |
|      | fabric until rst_fab_n falls     |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T34  | test=return_overlap, four walks  | Walks that descend below     | For each walk, four OK segments, then  | Mutant 98,     |
|      | of the level 3 case of T33 at    | pushed parents at the same   | FETCH_ERROR {Q, 7 + i, 150 + 5 i} with | Datasheet 4.3  |
|      | once, each on a line index of    | time keep their own          | Q's own key. The failing line is read  |                |
|      | its own and with the entry {Q, 7 | presented ranges             | exactly twice for each request         |                |
|      | + i, 150 + 5 i} for walk i. The  |                              |                                        |                |
|      | line read again after each       |                              |                                        |                |
|      | return answers SLVERR. Two       |                              |                                        |                |
|      | passes, with the contexts        |                              |                                        |                |
|      | fetched and then cached          |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T35  | test=line_reset, the lists of    | A fabric reset that meets    | Every walk waiting for a read, also    | Datasheet 12.3 |
|      | T30 with fixed latencies of 2 to | line fetches held back       | one held back or joined to a fill,     |                |
|      | 9 clk_fab cycles. In each of 12  | behind woken walks ends      | ends with FETCH_ERROR and its          |                |
|      | rounds, 32 whole-range requests, | those walks                  | presented fields. The requests sent    |                |
|      | then rst_fab_n asserted for 20   |                              | after the release resolve from host    |                |
|      | clk_fab cycles 40 + 23 n cycles  |                              | memory, each round within 20,000       |                |
|      | later, then 16 more requests     |                              | cycles                                 |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+
| T36  | test=nested_wait, walk A         | A descent below a pushed     | B's gap from Y's segment to C_B's      | Spec 4.6       |
|      | descends from P_A {X0, 10} {C_A, | parent does not wait while   | first within 6 cycles of its gap alone |                |
|      | 400} {X1, 10} into C_A, 40       | another walk searches its    | (a walk step and a descent, 18         |                |
|      | direct entries of 10 bytes, and  | nested list                  | cycles). The 16 walks leave at least   |                |
|      | walk B from P_B {Y, 10} {C_B,    |                              | 400 segments per 1,000 cycles, against |                |
|      | 20} {Z, 10} into C_B, two        |                              | the lookup bound of 625                |                |
|      | entries of 10 bytes, with every  |                              |                                        |                |
|      | key and line cached and          |                              |                                        |                |
|      | seg_ready high. B is sent alone, |                              |                                        |                |
|      | then once A has left its third   |                              |                                        |                |
|      | segment. Then 160 whole-range    |                              |                                        |                |
|      | requests over 16 keys whose      |                              |                                        |                |
|      | level 2 lists hold {C_i, 400}    |                              |                                        |                |
|      | {D_i, 100}, with four entries of |                              |                                        |                |
|      | 100 bytes in C_i, four requests  |                              |                                        |                |
|      | always queued                    |                              |                                        |                |
+------+----------------------------------+------------------------------+----------------------------------------+----------------+

``test=status`` and ``test=fabric_error`` cover every status code of the
Interface Datasheet (section 4.2), the malformed packets and the fetch errors.
They answer no single finding. The status run's request at level 1 that asks
for a right the key lacks (right 2 on a key that grants 5) is answered
KEY_INVALID, because the run marks that key invalid in host memory before its
queued requests are taken. The check-order cases below give the RIGHTS
answers at level 1.

The status run also sends 15 check-order cases, each twice, once while the
contexts are fetched and once while they are cached. The domain is checked
ahead of the rights (Interface Datasheet, section 6.1). At each of a direct
key at level 1, an indirect key at level 1, a direct key at level 2, an
indirect key at level 3 and a direct key at level 5, a request of another
domain that asks for a right the key lacks must get PD, the same request in
the key's own domain RIGHTS, and an invalid key of another domain
KEY_INVALID. Each answer is checked for its status, key, offset, length,
first and last flags and domain, and each case for its count of segments.

Cases T29 to T36 run in the bench run of ``test=status``, after the status
test itself, as ``test=status,context_set,line_index,line_reset,offset_wrap,empty_list,return_error,return_overlap,nested_wait``,
because sign-off takes at most 12 runs of one bench. The testbench runs the
tests of such a list one after the other. Each starts from a power-on reset of
both domains, with its generators seeded as in a run of its own, and each also
runs alone as ``test=NAME``. A run stops at its first failure.

2.1 Walker segments behind direct answers
-----------------------------------------

The Interface Datasheet bounds the wait of a walker segment or configuration
answer at the egress (section 9): while ``seg_ready`` stays high, at most 24
direct answers leave in a row ahead of it. The ports do not show when a
segment reaches the egress, so ``test=direct_flood`` takes a segment of a walk
whose lookups all hit as due once the walker must have delivered it, and counts
the direct hits that leave from then until the segment leaves. Any walker
segment or configuration answer that leaves ends the count. The run fails when
a count exceeds 24, and prints the longest count with the walks above the
bound.

A segment is due at the earlier of two times, each built from the allowances
below, but never sooner than 16 cycles after the last walker segment or answer
left, which covers a lookup retried once the walker's output register is free
(about 8 cycles). Each allowance is about twice the figure of the Block
Specification that it rests on (sections 4.4 and 4.6).

==================================  =========  ==============================================
Counted from                        Allowance  Figure it rests on
==================================  =========  ==============================================
The request's transfer, first       48         Checks at edge 4, first read 5 cycles after
segment                                        their result, 9 cycles from the read to the
                                               walker's output register: about 22
Each further entry of one list      10         Walk step of 5 cycles
Each descent or return              48         Descent 13 cycles, return 19 or 23
The walk's previous segment         24         A walk that resumes after its segment found
leaving, within one list                       the walker's output register full reads again
                                               within about 12 cycles
The walk's previous segment         48         Descent 13 cycles, return 19 or 23
leaving, each descent or return
==================================  =========  ==============================================

At most five walks run at once, so no walk waits for a read slot. Configuration
packets are fences (Interface Datasheet, section 7), so an answer never waits
behind direct answers. The two packets among the hits check that the fence
holds. Because the allowances run ahead of the walker, the count can miss an
excess of up to about 20 direct answers over the bound. The test is aimed at a
wait without bound.

On the frozen RTL the run fails, and it is kept in the bench as a miss until
the egress bounds the wait. The bench check of sign-off measured a longest
count of 363 direct answers, with 6 of 25 walks above 24. Each time the
segment that waited was the last of its walk. Every direct hit of the run left
7 cycles after its request.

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
the window uses, and does not fail a run. ``test=direct_flood`` prints its
longest count of direct answers ahead of a due walk segment (section 2.1) as a
plain line, not as a figure.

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
| (make eco-sdc-check and          |                              |                                              |                |
| eco-sdc-check-bad)               |                              |                                              |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+
| ECO frozen check (make           | Macros and registers keep    | Passes on the ECO revision and fails on a    | R8             |
| eco-frozen-check and             | master, place and            | copy with one register moved                 |                |
| eco-frozen-check-bad)            | orientation in the ECO       |                                              |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+
| ECO hold share check (make       | Hold cells take under 8% of  | Passes on the ECO revision and fails with    | R8             |
| eco-hold-check and               | the ECO revision's cell area | 12,000 hold cells added                      |                |
| eco-hold-check-bad)              |                              |                                              |                |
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
| Patched status run on the        | The metal revision's cases   | The status run fails on both, on the new     | B4             |
| unpatched RTL of release 1.2 and | tell the two check orders    | cases                                        |                |
| on a patch with the domain check | apart                        |                                              |                |
| ahead of the valid check (make   |                              |                                              |                |
| metal-bench-bad, at commit       |                              |                                              |                |
| 71c1ce7, not in CI)              |                              |                                              |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+
| Metal patch with its spare       | The patch stops when no      | The script stops with no spare group within  | B3             |
| search cut to 2 um (make metal-  | spare within reach serves    | reach                                        |                |
| patch-bad, at commit 71c1ce7,    |                              |                                              |                |
| not in CI)                       |                              |                                              |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+
| Wire comparison of the metal     | Only the changed nets were   | Every other net, every clock net and the     | B2             |
| revision with the ECO revision,  | routed again                 | supplies are the ECO revision's; the moved   |                |
| and on a copy with one clock     |                              | wire fails                                   |                |
| wire moved (make metal-compare-  |                              |                                              |                |
| bad, at commit 71c1ce7, not in   |                              |                                              |                |
| CI)                              |                              |                                              |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+
| Scan shift on the base and ECO   | The spare flops shift in     | All 8 chains shift their pattern on each     | B1             |
| revisions (own checks of make    | their chains                 | revision                                     |                |
| signoff), and on the metal       |                              |                                              |                |
| revision at commit 71c1ce7, not  |                              |                                              |                |
| in CI                            |                              |                                              |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+
| Fabric reset run of the fetch    | A fabric reset just before a | No popped beat was written before the last   | S4             |
| engine, whose FIFO pointer takes | beat is written exposes no   | clear, with rst_fab_n falling 1 to 40 ps (in |                |
| the write enable 20 ps after the | FIFO entry that was not      | steps of 1 ps) and 100 to 1,200 ps before    |                |
| entry clock gates (make          | written after the clear      | the writing edge, in two passes, and every   |                |
| fetch-reset, in CI and among the |                              | flush passes through the states of the       |                |
| own checks of make signoff), and |                              | Interface Datasheet (section 12.4) in order. |                |
| the same with the raw reset term |                              | With the raw term back, stale beats are      |                |
| put back into the response write |                              | popped                                       |                |
| enable (make fetch-reset-bad, in |                              |                                              |                |
| CI)                              |                              |                                              |                |
+----------------------------------+------------------------------+----------------------------------------------+----------------+

5 Mutants
=========

The mutants check of sign-off draws 30 mutants over all modules and 20 more in
control logic. Three tests were added for survivors of the first draw: failing
child line reads on every walk context in test=fabric_error, a fabric reset
that holds one child line read on every ID in test=fabric_reset, and a check
in every run that the answer to a configuration packet leaves no sooner than
its sweep (128, 192 or 64 cycles for operations 2, 3 and 4). For the three
survivors of the second draw, the first flag is now checked on its own in
every run (section 1), and cases T27 and T28 were added.

The mutants check was then run on this bench with ``test=direct_flood`` left
out, because the check needs every run to pass with no mutant on and that run
fails on the frozen RTL (section 2.1). It caught 28 of the 30 mutants over all
modules (93%, bar 85%) and 19 of the 20 in control logic (95%, bar 70%). Of
the mutants it replaced, one was proved equivalent and one was set aside as a
change of a RAM's idle pins. The three survivors of the second draw remain,
and no test at the ports can catch them, for the reasons below.

+--------+---------------------------+---------------------------------------------------------------+
| Mutant | Change                    | Reason no test at the ports catches it                        |
+========+===========================+===============================================================+
| 15     | Read clock of walk stack  | The read address and enable of the walk stacks come from      |
|        | macro 1 inverted          | registers, and the stacks are written only at rising edges,   |
|        |                           | so a read at the falling edge takes the same address and      |
|        |                           | finds the same word as the rising edge after it. Its data     |
|        |                           | appear half a cycle sooner, and the walker uses them only     |
|        |                           | after that rising edge, since no other read starts while a    |
|        |                           | walk waits for its stack word. The nearest a read follows a   |
|        |                           | write of the same word is 17 cycles (push at edge 9 of the    |
|        |                           | parent's read, pop at edge 13 of the child's first read, 13   |
|        |                           | cycles later), and a pop comes 15 cycles before the next push |
|        |                           | of its word (Block Specification, section 4.6). What changes  |
|        |                           | is the time left for the read path, which the timing checks   |
|        |                           | of sign-off cover, not the testbench.                         |
+--------+---------------------------+---------------------------------------------------------------+
| 31     | Bit 138 of the egress     | The bit is the first flag of a direct answer, which the       |
|        | mid-die register stuck at | register loads as 1 at every clock edge, with or without an   |
|        | 1                         | answer. The clock runs through the core reset, which lasts at |
|        |                           | least 16 cycles, and no segment leaves before the tag sweep   |
|        |                           | after it, so the bit is 1 long before any answer reaches the  |
|        |                           | port. The mutant changes only its value before the first      |
|        |                           | edge.                                                         |
+--------+---------------------------+---------------------------------------------------------------+
| 90     | The walker's segment take | The walker then chooses among the walks waiting to send an    |
|        | stuck at 1                | error segment again in every cycle, instead of holding its    |
|        |                           | choice until the segment is sent. Each walk still sends its   |
|        |                           | own segment once, in order and with the same fields, so only  |
|        |                           | the cycle in which an error segment leaves, and the order of  |
|        |                           | error segments of different requests, change. The Interface   |
|        |                           | Datasheet gives no latency for walker segments and leaves     |
|        |                           | that order free (sections 8 and 9.1).                         |
+--------+---------------------------+---------------------------------------------------------------+

The draw on the RTL with the kept line fetch left seven survivors: 15, 18 and
27 over all modules, and 90, 92, 98 and 104 in control logic. Mutants 15 and
90 are those above. Mutant 98 makes the walker write the shared range store
without taking it, so two walks below pushed parents overwrite each other's
ranges of levels 3 and 4. Case T34 was added for it. Mutants 18 and 27 are
argued below, and mutants 92 and 104 after them.

+--------+---------------------------+---------------------------------------------------------------+
| Mutant | Change                    | Reason no test at the ports catches it                        |
+========+===========================+===============================================================+
| 18     | Address bit 4 of the      | The wrapper's address feeds the macro for every access: the   |
|        | context tag macro         | lookup read, the fill write and the sweep of an invalidate.   |
|        | inverted at its pin       | Set s is then held in row s XOR 16 for reads and writes       |
|        |                           | alike, and the sweep still visits all 128 rows. The macro's   |
|        |                           | rows are independent, so the contents seen for each set, and  |
|        |                           | every hit, miss and replacement, are those of the unmutated   |
|        |                           | RTL.                                                          |
+--------+---------------------------+---------------------------------------------------------------+
| 27     | The core reset no longer  | A walk context leaves reset in W_FREE, and each of the four   |
|        | sets a walk's error       | transitions into W_EMIT writes the status of its error        |
|        | status to OK              | segment (BOUNDS or FETCH_ERROR) in the same edge. The status  |
|        |                           | is read only for the segment that a walk in W_EMIT sends, so  |
|        |                           | the value held through a reset is always written over before  |
|        |                           | it is used.                                                   |
+--------+---------------------------+---------------------------------------------------------------+

On the RTL with the shared range store (commit 411fa17), the draw caught 28 of
the 30 mutants over all modules (1 proved equivalent, 1 set aside) and 17 of
the 20 in control logic. Its survivors are 15 and 31 over all modules and 90,
92 and 104 in control logic, and the first three are those above. Case T35
was added for mutant 104. With it in the bench the draw gave the same counts
and survivors, so the mutant passes T35 as the reason below predicts. T35 has
not been shown to reach its aim: the resets were not seen to fall while a
fetch was held back. Its log gives only the fabric's discarded reads summed
over the rounds, which rose by 0 or 1 a round after the first, and the count
of walks that end with FETCH_ERROR is neither printed nor checked.

+--------+---------------------------+---------------------------------------------------------------+
| Mutant | Change                    | Reason no test at the ports catches it                        |
+========+===========================+===============================================================+
| 92     | A line fetch held back by | The fetch picker is round robin over every walk with a fetch  |
|        | the line-fill marks is    | to send, so a held-back fetch is still offered within 16      |
|        | never kept                | turns. It is overtaken only when, each time the marks clear,  |
|        |                           | a later miss at the same index takes the launch first, which  |
|        |                           | is the loop of the mkr Protocol Models (section 5.9). No run  |
|        |                           | has produced that schedule, and the Interface Datasheet gives |
|        |                           | no bound on such a wait that a test could check (section      |
|        |                           | 11.7 says only that it is bounded). The mutant is not         |
|        |                           | equivalent, and no test catches it yet.                       |
+--------+---------------------------+---------------------------------------------------------------+
| 104    | A fetch can be held back  | A fetch is decided in the cycle after it is picked, and the   |
|        | and kept while the lost   | lost flag clears the picked fetch, so the change acts only in |
|        | flag of a fabric reset is | the first cycle of the flag, which then stays raised until    |
|        | raised                    | the flush has completed (Interface Datasheet, sections 12.3   |
|        |                           | and 12.4). In that cycle the walk goes on to send its         |
|        |                           | FETCH_ERROR segment as without the mutant, and the kept fetch |
|        |                           | is dropped at the next edge, because its walk no longer waits |
|        |                           | for a line. Only a walk in W_FETCH_LINE is offered, so the    |
|        |                           | kept fetch is never offered. A walk whose lookup result comes |
|        |                           | in that same cycle leaves W_FETCH_LINE one cycle later, and   |
|        |                           | its kept fetch can then be picked in a turn that the picker   |
|        |                           | takes anyway, but the lost flag clears that pick before it is |
|        |                           | decided. No output changes.                                   |
+--------+---------------------------+---------------------------------------------------------------+

The draw on the RTL with a range bank for each level (commit 5c8f0b6 and
later, case T36 in the bench) caught 28 of the 30 mutants over all modules (1
proved equivalent, 1 set aside) and 16 of the 20 in control logic. Its
survivors are 15 and 31 over all modules and 90, 92, 98 and 102 in control
logic. Mutants 15, 31, 90 and 92 are those above. Mutant 102 is the change of
mutant 104 above, the lost flag's term of the held-back fetch, and the
argument for 104 applies to it. Mutant 98 inverts the walk-state term of the
fill hold's start, so that the hold of the lookup port after a walk's own
context fill does not start. Case T29 passes with it. Why was not analysed,
and no test catches it yet.

These are arguments from the RTL and the specifications, not proofs. Every run
checks the first flag of the first segment after each reset, T27 drives the
closest push and pop of each stack word on all 16 walk contexts, and T28 has
several walks waiting with error segments at once under stalls.
