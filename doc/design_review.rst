..
   ===========================================================================
   design_review.rst  Review findings on the plan and their fixes
   ===========================================================================

================================
MKR Key Resolver: Design Review
================================

1 First review
==============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets, and reported only faults that they could show. The table below is
the result, with each fix now part of the MKR Key Resolver Block Specification
or the Interface Datasheet.

+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| No.  | Severity | Failing case                      | Fix, or reason for none           | Covered by               |
+======+==========+===================================+===================================+==========================+
| R1   | High     | Indirect keys whose range lies in | Partly accepted. The              | test=workload, with      |
|      |          | one entry, offered each cycle     | single-ported context macros are  | segments_per_kcycle on   |
|      |          | with all lookups hitting, give    | set by the requirements, so one   | the direct window and    |
|      |          | 500 segments per 1,000 cycles,    | lookup a cycle is the limit. The  | walk_segments_per_kcycle |
|      |          | because the indirect key and the  | bound now counts one lookup for   | against the bound of its |
|      |          | entry key each take a lookup on   | each key at each level (1000 S /  | keys                     |
|      |          | the one port. A chain of four     | L). The locked throughput goal    |                          |
|      |          | nested levels gives 200. The      | applies to direct hits, and the   |                          |
|      |          | first bound, p / (p + 1), left    | indirect rate is measured against |                          |
|      |          | out nested levels.                | the bound and named in the README |                          |
|      |          |                                   | as the limit.                     |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| R2   | High     | The 5-cycle walk step fails with  | Five fixed read slots. A          | test=walk_step, with 16  |
|      |          | more than five walks on one read  | searching walk holds its slot,    | active walks, fills and  |
|      |          | port (16 walks read once in 16    | and fills take free slots with    | nested keys, each read   |
|      |          | cycles), when a fill write takes  | priority. The bound applies to    | interval checked         |
|      |          | a read cycle, across a descent    | consecutive reads of one list,    |                          |
|      |          | into a nested key (8 to 9         | and the descent and return        |                          |
|      |          | cycles), and with 4 entries a     | latencies are stated apart. With  |                          |
|      |          | step if prefix and compare take   | 4 entries a step, prefix and      |                          |
|      |          | separate cycles (6 cycles).       | compare of each half share one    |                          |
|      |          |                                   | stage.                            |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| R3   | High     | The list line of key K at host    | An invalidate can name one key,   | test=coherence, and the  |
|      |          | address 0x00_4000_0000 is cached. | all keys, a host address range of | message model            |
|      |          | K is invalidated and K' is        | list lines, or all lines. The     |                          |
|      |          | written with a new list at the    | range invalidate sweeps the 64    |                          |
|      |          | same address. A request on K'     | line tags inside its fence. The   |                          |
|      |          | hits the old line and leaves with | message model found the same case |                          |
|      |          | the old entry's key.              | and fixed the order of the        |                          |
|      |          |                                   | software steps, which the         |                          |
|      |          |                                   | Interface Datasheet gives         |                          |
|      |          |                                   | (section 6.4).                    |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| R4   | Medium   | With one walk context free,       | A walk admission queue of 8       | test=busy_walks, with    |
|      |          | misses N0 to N2 are accepted on   | entries after the data read, with | all 16 walk contexts     |
|      |          | successive cycles before the      | req_ready driven from its         | waiting on slow fetches  |
|      |          | first is known to miss. N1 and N2 | credits. Direct hits stall only   | while hits and misses    |
|      |          | then have neither a context nor   | when a queue is full.             | mix, checked for loss    |
|      |          | storage, and stalling them would  |                                   | and hit latency          |
|      |          | hold the direct hits behind them. |                                   |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| R5   | High     | seg_ready low for 20 cycles with  | An egress queue of 10 entries     | test=backpressure,       |
|      |          | direct hits in flight leaves      | with req_ready from its credits.  | latency checked in the   |
|      |          | about nine segments, and the      | The fixed latency is promised     | windows where seg_ready  |
|      |          | walker's, with nowhere to go,     | only while seg_ready stays high.  | stays high               |
|      |          | because the stop reaches the west |                                   |                          |
|      |          | edge cycles later.                |                                   |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| R6   | High     | rst_fab_n alone clears only the   | Each reset is synchronized into   | test=core_reset and      |
|      |          | fabric side's pointers. The       | the other domain, both pointer    | test=fabric_reset, each  |
|      |          | fabric side then sends stale AR   | sets of each FIFO are cleared     | reset alone in           |
|      |          | entries whose IDs now belong to   | when either domain is reset, and  | mid-traffic with reads   |
|      |          | new walks, the core takes stale   | core in reset, fabric in reset    | in flight and traffic    |
|      |          | beats as fills, and walks waiting | and drain done cross as listed    | across its release, and  |
|      |          | on the lost reads never end. A    | synchronizers. An ID is not used  | the sign-off crossing    |
|      |          | core reset alone fails in the     | again until its read has          | check                    |
|      |          | mirror way.                       | completed or been drained.        |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| R7   | High     | rst_n falls 0.3 ns into a cycle   | Each valid and ready output is    | test=core_reset and      |
|      |          | while req_valid and the           | gated at the port by the raw      | test=fabric_reset, with  |
|      |          | registered req_ready are high, so | reset of its domain. The kind     | a reset asserted inside  |
|      |          | the transport counts a transfer   | field marks continuation beats,   | a cycle on each port and |
|      |          | that the reset discards. A reset  | and a continuation that no first  | between the two beats of |
|      |          | between the two beats of a        | beat opened is dropped.           | a context write          |
|      |          | context write makes the parser    |                                   |                          |
|      |          | take context data as a new        |                                   |                          |
|      |          | packet.                           |                                   |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| R8   | High     | The base limits lock neither the  | Not added to the base limits,     | ECO sign-off run, and    |
|      |          | ECO's 10 ps hold uncertainty and  | since a later change's targets    | the script seen to fail  |
|      |          | 120 ps transition nor its cell    | belong to its own configuration.  | once on constraints with |
|      |          | limits, so the ECO configuration  | The ECO configuration sets them   | the base values          |
|      |          | as first planned would pass 150   | in its constraints (applied by    |                          |
|      |          | ps nets and 2,500 changed cells.  | the slack and electrical checks), |                          |
|      |          |                                   | in its frozen table, and in goals |                          |
|      |          |                                   | on cells added plus resized       |                          |
|      |          |                                   | (2,000) and cells moved (400). A  |                          |
|      |          |                                   | project script checks the ECO     |                          |
|      |          |                                   | constraints.                      |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| R9   | Medium   | The 1,745 macro inputs need 50 ps | The macro skew is set against 10  | Routing stage: the first |
|      |          | of hold, and about 2,000 scan     | ps from the start, because the    | routed run's record of   |
|      |          | shift paths get hold repair. If a | tree is frozen in the ECO. The    | the exposure counts      |
|      |          | third of the repaired paths end   | first routed run counts the       |                          |
|      |          | under 5 ps of slack, the ECO      | exposure in both modes at both    |                          |
|      |          | needs 1,250 to over 2,000 fixes,  | corners. If it predicts more than |                          |
|      |          | beyond its limit of 2,000 cells.  | about 1,000 ECO cells, the base   |                          |
|      |          | Useful skew set against 5 ps      | repair takes a recorded margin.   |                          |
|      |          | fails whole macros at 10 ps.      |                                   |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| R10  | Medium   | The key context column (105.6 um) | The groups stand side by side     | Floorplan stage picture  |
|      |          | and a list macro (46.8 um)        | west to east, with the list       | and the global-route     |
|      |          | together exceed the 131 um core   | macros as two facing columns      | congestion map           |
|      |          | height, so the macro groups'      | against the north edge. The       |                          |
|      |          | widths add up to 261.7 of 262 um  | outline comes from a drawn macro  |                          |
|      |          | with no keep-out.                 | placement as well as from the     |                          |
|      |          |                                   | cell area, and back to back       |                          |
|      |          |                                   | columns are the fallback.         |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| R11  | Medium   | The limit of 100,000 cells is     | Rejected. The limit is a ceiling, | Synthesis stage count,   |
|      |          | twice the estimate of 50,000, so  | because synthesis settings alone  | and the placed count in  |
|      |          | the size check passes a design    | move the count by half. The       | the README               |
|      |          | far above the plan.               | planned size is reached with      |                          |
|      |          |                                   | ENTRIES_PER_STEP and reported as  |                          |
|      |          |                                   | the placed count against 50,000.  |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| R12  | Medium   | IR drop was taken at the typical  | Accepted. Power is taken at SS,   | Sign-off power and IR    |
|      |          | corner with a workload of direct  | and the workload run is mixed, so | checks on the activity   |
|      |          | hits only, while the targets are  | the walk loop, the list channel   | of test=workload         |
|      |          | stated at SS and the list channel | and the fills are busy in it.     |                          |
|      |          | holds most of the activity.       |                                   |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+

2 Second review
===============

The settled interface and pipeline were reviewed again in the same way, and
five more cases were found. The following table enters each with its fix.

+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| No.  | Severity | Failing case                      | Fix                               | Covered by               |
+======+==========+===================================+===================================+==========================+
| S1   | High     | A walk whose next line misses     | A walk whose line misses releases | test=walk_step, and the  |
|      |          | keeps its read slot during the    | its slot, waits for the fill, and | message model            |
|      |          | fetch. With five walks waiting    | then asks for a slot again.       |                          |
|      |          | this way, no slot is free for the |                                   |                          |
|      |          | fill beats, and all five wait     |                                   |                          |
|      |          | forever.                          |                                   |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| S2   | High     | After seg_ready has been low, the | After a refused edge, req_ready   | test=backpressure        |
|      |          | egress queue still holds segments | stays low, and the walker starts  |                          |
|      |          | when it returns high. A direct    | no lookup, until the egress queue |                          |
|      |          | hit accepted then waits behind    | and the direct pipeline are       |                          |
|      |          | them and leaves later than 7      | empty.                            |                          |
|      |          | cycles, although seg_ready stays  |                                   |                          |
|      |          | high from its transfer on.        |                                   |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| S3   | High     | The fabric is reset alone with    | rst_fab_n may be released only    | test=fabric_reset, whose |
|      |          | reads outstanding. The host       | after the fabric has discarded    | fabric model discards    |
|      |          | fabric still returns their beats  | the reads of this master that     | outstanding reads on its |
|      |          | after rst_fab_n is released, and  | were outstanding. This is a       | reset                    |
|      |          | a new walk that has taken the     | system rule in the interface      |                          |
|      |          | same ID takes them as its data.   | datasheet and the integration     |                          |
|      |          |                                   | notes.                            |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| S4   | High     | On a reset of one domain, that    | The side in reset freezes its     | test=core_reset,         |
|      |          | side clears its FIFO pointers at  | pointers. The other side stops,   | test=fabric_reset, and   |
|      |          | once while the other side still   | clears its own and acknowledges,  | the sign-off crossing    |
|      |          | uses them. The running side sees  | and only then are the frozen      | check                    |
|      |          | a pointer jump and reads or       | pointers cleared. The running     |                          |
|      |          | overwrites an old entry as a new  | side treats the FIFO as empty or  |                          |
|      |          | one.                              | full until the flush has          |                          |
|      |          |                                   | completed.                        |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+
| S5   | High     | A read that covers several        | One covered entry for each list   | test=walk_step, with     |
|      |          | entries of a line needs several   | read. Each held slot owns one     | direct traffic offered   |
|      |          | lookups. With five walks          | lookup cycle in each rotation,    | at the same time         |
|      |          | searching, round robin with the   | ahead of the ingress.             |                          |
|      |          | ingress gives them too few lookup |                                   |                          |
|      |          | cycles, and the 5-cycle step is   |                                   |                          |
|      |          | lost.                             |                                   |                          |
+------+----------+-----------------------------------+-----------------------------------+--------------------------+

3 Protocol models
=================

The two protocol models ended in six counterexamples, which the mkr Protocol
Models give (section 5). One repeats R3, and shows that the range invalidate
must follow the host write and come before the key operation. One repeats S1.
One was a fault of the model, and its fix states that key invalidates never
drop list lines. The other three fixed the context fill, which must choose its
way at its own re-read of the tag set, ask for the lookup port one cycle ahead,
and write the tag and the data at the same edge. Each rule and where it is
stated are listed in the MKR Key Resolver Block Specification (section 4.10).

4 Coverage
==========

Bench runs are named by their ``test=`` argument, and the directed cases are
listed in the MKR Key Resolver Test Plan. The runs and checks in the last
column have not run yet, and their results are recorded with the runs when
they do.
