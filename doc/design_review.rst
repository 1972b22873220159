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
its budgets, and reported only faults that they could show. The following
table gives each finding with its fix, which is now part of the MKR Key
Resolver Block Specification or the Interface Datasheet, and the bench run or
flow step that covers it.

+------+----------+----------------------------------+------------------------------------+----------------------------------+
| No.  | Severity | Failing case                     | Fix, or reason for none            | Covered by                       |
+======+==========+==================================+====================================+==================================+
| R1   | High     | With every lookup hitting,       | Partly accepted. The requirements  | test=throughput and              |
|      |          | indirect keys whose range lies   | fix single-ported context macros,  | test=workload                    |
|      |          | inside one entry and that are    | so one lookup a cycle is the       | (segments_per_kcycle on direct   |
|      |          | offered every cycle yield 500    | ceiling. The bound now counts one  | hits). test=workload             |
|      |          | segments per 1,000 cycles,       | lookup for every key at every      | (walk_segments_per_kcycle beside |
|      |          | because the indirect key and the | level (1000 S / L). The locked     | walk_segments_bound_per_kcycle). |
|      |          | entry key each need a lookup on  | throughput goal is taken on direct |                                  |
|      |          | the single port. A chain of four | hits, and the indirect rate is     |                                  |
|      |          | nested keys yields 200. The      | measured against the bound and     |                                  |
|      |          | first bound, p / (p + 1),        | named as the limit.                |                                  |
|      |          | counted no nested level.         |                                    |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| R2   | High     | The 5-cycle walk step is lost    | The five-stage loop gives the read | test=walk_step (16 walks, fills  |
|      |          | when more than five walks share  | port five slots. A walk keeps its  | and nested keys,                 |
|      |          | the read port (16 walks read     | slot while it searches one list,   | walk_step_cycles from the        |
|      |          | once in 16 cycles), when a fill  | and fill beats use free slots      | segment intervals). The walk     |
|      |          | write takes a read cycle, across | only. The bound holds between      | window of test=workload.         |
|      |          | a descent into a nested key (8   | reads of one list, and descent     |                                  |
|      |          | to 9 cycles), and with 4 entries | (13 cycles) and return (19 or 23)  |                                  |
|      |          | a step if prefix and compare     | are stated apart. With 4 entries a |                                  |
|      |          | take separate cycles (6 cycles). | step, each half's sums and compare |                                  |
|      |          |                                  | share one stage.                   |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| R3   | High     | The list line of key K at host   | An invalidate can name one key,    | test=coherence (a key registered |
|      |          | address 0x00_4000_0000 is        | all keys, a host address range of  | again over the same list         |
|      |          | cached. K is retired and K' is   | list lines, or all lines, and a    | address, after each kind of line |
|      |          | written with a new list at the   | range invalidate sweeps the 64     | invalidate). make model, and the |
|      |          | same address. A request on K'    | line tags inside its fence. The    | SOFTWARE_RANGE_SENT variant of   |
|      |          | hits the old line and leaves     | software order (host write, line   | make model-hazards.              |
|      |          | with the old entry's key.        | invalidate, key operation) is      |                                  |
|      |          |                                  | given in the Interface Datasheet   |                                  |
|      |          |                                  | (section 6.4). The case is in the  |                                  |
|      |          |                                  | message model.                     |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| R4   | Medium   | With one walk context free,      | A walk admission queue of 8        | test=busy_walks (all 16 contexts |
|      |          | misses N0 to N2 are accepted on  | entries after the result stage.    | on slow fetches while hits and   |
|      |          | successive cycles before the     | req_ready is granted only while    | new keys mix, checked for loss   |
|      |          | first is known to miss. N1 and   | the queue has an entry for every   | and hit latency).                |
|      |          | N2 then have neither a context   | request between the port and that  |                                  |
|      |          | nor storage, and stalling them   | stage, so direct hits stall only   |                                  |
|      |          | would hold up the direct hits    | while it is short of credits.      |                                  |
|      |          | behind them.                     |                                    |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| R5   | High     | seg_ready is low for 20 cycles   | An egress queue of 10: the 7       | test=backpressure (stalls of 1   |
|      |          | with direct hits in flight.      | direct answers that can be in      | to 24 cycles and random          |
|      |          | About nine segments, and the     | flight behind a refused output     | seg_ready, latency checked while |
|      |          | walker's, have nowhere to go,    | register and a share of 3 for      | seg_ready stays high).           |
|      |          | because the stop reaches the     | walker segments and answers. A     |                                  |
|      |          | west edge cycles later.          | refused edge closes req_ready in   |                                  |
|      |          |                                  | the next cycle until the direct    |                                  |
|      |          |                                  | answers in flight have left. The   |                                  |
|      |          |                                  | fixed latency is stated for        |                                  |
|      |          |                                  | seg_ready high.                    |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| R6   | High     | rst_fab_n alone clears only the  | A flush handshake: core in reset,  | test=core_reset and              |
|      |          | fabric side's pointers. The      | flush request, fabric open, hold   | test=fabric_reset (each reset    |
|      |          | fabric side then sends stale AR  | and done cross as listed           | alone in mid-traffic with reads  |
|      |          | entries whose IDs belong to new  | synchronizers. Each side clears    | in flight, traffic across the    |
|      |          | walks, the core takes stale      | its pointers only after the other  | release). The crossing check of  |
|      |          | beats as fills, and walks        | has stopped, and reopens only on   | sign-off has not run yet.        |
|      |          | waiting on the lost reads never  | seeing the other's at zero. A      |                                  |
|      |          | end. A core reset alone fails in | fabric reset ends waiting walks    |                                  |
|      |          | the mirror way.                  | with FETCH_ERROR. An ID is not     |                                  |
|      |          |                                  | reused until its read completes or |                                  |
|      |          |                                  | is drained, or after a fabric      |                                  |
|      |          |                                  | reset under the rule of S3.        |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| R7   | High     | rst_n falls 0.3 ns into a cycle  | Every ready and valid output is    | test=core_reset and              |
|      |          | while req_valid and the          | gated at its port by the raw reset | test=fabric_reset (reset 0.3 ns  |
|      |          | registered req_ready are high,   | of its domain. The kind field      | after an edge with valid and     |
|      |          | so the transport counts a        | marks continuation beats, and a    | ready high on each port, and a   |
|      |          | transfer that the reset          | continuation that no first beat    | core reset between the two beats |
|      |          | discards. A reset between the    | opened is dropped.                 | of a context write).             |
|      |          | two beats of a context write     |                                    |                                  |
|      |          | makes the parser take context    |                                    |                                  |
|      |          | data as a new packet.            |                                    |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| R8   | High     | The base limits lock neither the | Not added to the base limits,      | make eco-sdc-check passes on the |
|      |          | ECO's 10 ps hold uncertainty and | since a later change's targets     | ECO constraints (10 ps hold      |
|      |          | 120 ps transition nor its cell   | belong in its own configuration.   | uncertainty, 120 ps transition,  |
|      |          | limits, so the ECO configuration | The ECO configuration sets them in | every other line as in the base) |
|      |          | as first planned would pass      | its constraints, its frozen table  | and failed on the base values    |
|      |          | 150 ps nets and 2,500 changed    | and its goals (cells added plus    | and on one changed input delay   |
|      |          | cells.                           | resized at most 2,000, moved at    | (tests/cases). The ECO sign-off  |
|      |          |                                  | most 400). A project script checks | runs of runs E1 and E5 apply     |
|      |          |                                  | the ECO constraints.               | both values, and their goals     |
|      |          |                                  |                                    | bound the cells.                 |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| R9   | Medium   | The 1,745 macro inputs need      | The macro skew is set against      | Runs 24, 32 and 33 of the run    |
|      |          | 50 ps of hold, and about 2,000   | 10 ps from the start, because the  | table, repaired to the base's    |
|      |          | scan shift paths get hold        | tree is frozen in the ECO. The     | own targets with guard bands     |
|      |          | repair. If a third of the        | first routed run counts the        | from the gap to sign-off: run 33 |
|      |          | repaired paths end under 5 ps of | exposure in both modes at both     | has no endpoint under 5 ps of    |
|      |          | slack, the ECO needs 1,250 to    | corners, and if it predicts more   | hold and 49 nets over 120 ps,    |
|      |          | over 2,000 fixes against its     | than about 1,000 ECO cells, the    | all of the scan enable tree, so  |
|      |          | limit of 2,000. Useful skew set  | base repair takes a recorded       | 49 ECO cells are predicted and   |
|      |          | against 5 ps fails whole macros  | margin.                            | no base margin is taken. Run 32  |
|      |          | at 10 ps.                        |                                    | had 15 endpoints and 3 nets,     |
|      |          |                                  |                                    | counted with the scan ports held |
|      |          |                                  |                                    | constant, which hid that tree.   |
|      |          |                                  |                                    | Run 18 had carried a 5 ps hold   |
|      |          |                                  |                                    | margin and a slew aim of 120 ps  |
|      |          |                                  |                                    | that the exposure did not call   |
|      |          |                                  |                                    | for. The ECO on run 33 (run E5)  |
|      |          |                                  |                                    | changed 241 cells by its own     |
|      |          |                                  |                                    | count.                           |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| R10  | Medium   | The key context column           | The groups stand side by side west | make floorplan-check             |
|      |          | (105.6 um) and a list macro      | to east, with the list macros as   | (utilization, macro orientation, |
|      |          | (46.8 um) together exceed the    | two facing columns against the     | keep-outs and pin sides).        |
|      |          | 131 um core height, so the macro | north edge. The outline comes from | Congestion records of runs 03 to |
|      |          | groups' widths add up to 261.7   | a drawn macro placement as well as | 18 and 19 to 33; the tag macro   |
|      |          | of 262 um with no keep-out.      | from the cell area, and back to    | moved to the south edge. Run 18  |
|      |          |                                  | back columns are the fallback.     | ends global routing with 6 edges |
|      |          |                                  |                                    | one track over their adjusted    |
|      |          |                                  |                                    | capacity, and run 33 with none.  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| R11  | Medium   | The size limit of 100,000 cells  | Rejected. The limit is a ceiling,  | make synth (synthesized cell     |
|      |          | is twice the estimate of 50,000, | because synthesis settings alone   | count). The placed count, 73,834 |
|      |          | so the size check passes a       | move the count by half. The        | against 50,000 (run 12), is      |
|      |          | design far above the plan.       | planned size is reached with       | given in the README as a miss of |
|      |          |                                  | ENTRIES_PER_STEP and reported as   | the estimate.                    |
|      |          |                                  | the placed count against 50,000.   |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| R12  | Medium   | IR drop was taken at the typical | Accepted. Power is taken at SS,    | Sign-off power and IR drop at SS |
|      |          | corner with a workload of direct | and the workload run is mixed, so  | on test=workload. Run 16: 6.16%  |
|      |          | hits only, while the targets are | the walk loop, the list channel    | on VDD and 6.25% on VSS, worst   |
|      |          | stated at SS and the list        | and the fills are busy in it.      | at the line tag macro, which     |
|      |          | channel holds most of the        |                                    | crossed one M6 stripe and no M7  |
|      |          | activity.                        |                                    | strap. Run 18, with straps of    |
|      |          |                                  |                                    | its own over that macro: 2.19%   |
|      |          |                                  |                                    | on VDD and 1.91% on VSS. Run 33  |
|      |          |                                  |                                    | (recorded run of commit          |
|      |          |                                  |                                    | dad2ca0): 2.36% on VDD and 2.11% |
|      |          |                                  |                                    | on VSS, worst at the walk stack  |
|      |          |                                  |                                    | macros, within the 3% limit.     |
+------+----------+----------------------------------+------------------------------------+----------------------------------+

2 Second review
===============

The settled interface and pipeline were reviewed again in the same way, and
five more cases were found. The following table enters each with its fix.

+------+----------+----------------------------------+------------------------------------+----------------------------------+
| No.  | Severity | Failing case                     | Fix, or reason for none            | Covered by                       |
+======+==========+==================================+====================================+==================================+
| S1   | High     | A walk whose next line misses    | A walk whose line misses releases  | test=line_misses (sixteen walks  |
|      |          | keeps its read slot during the   | its slot, waits for the fill, and  | whose next lines all miss, six   |
|      |          | fetch. With five walks waiting   | then asks for a slot again. A      | rounds, a fence after each).     |
|      |          | this way, no slot is free for    | waiting fill beat takes the next   | make model, and the              |
|      |          | the fill beats, and all five     | free slot before any walk.         | RELEASE_ON_MISS variant of make  |
|      |          | wait forever.                    |                                    | model-hazards.                   |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| S2   | High     | After seg_ready has been low,    | A direct answer in the mid-die     | test=backpressure (hits offered  |
|      |          | the egress queue still holds     | stage goes to the output register  | back to back across stalls, and  |
|      |          | segments when it returns high. A | ahead of the queue. After a        | stalls of one and two cycles).   |
|      |          | direct hit accepted then waits   | refused edge, req_ready stays low, |                                  |
|      |          | behind them and leaves later     | and walker segments and answers    |                                  |
|      |          | than 7 cycles, although          | stay out of the queue, until the   |                                  |
|      |          | seg_ready stays high from its    | queue and the direct pipeline are  |                                  |
|      |          | transfer on.                     | empty.                             |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| S3   | High     | The fabric is reset alone with   | rst_fab_n may be released only     | test=fabric_flush (a held read   |
|      |          | reads outstanding. The host      | after the fabric has discarded the | discarded by the fabric model at |
|      |          | fabric still returns their beats | reads of this master that were     | eight reset offsets, then every  |
|      |          | after rst_fab_n is released, and | outstanding. This is a system rule | ID used again with exact data).  |
|      |          | a new walk that has taken the    | in the Interface Datasheet and the |                                  |
|      |          | same ID takes them as its data.  | Integration Notes.                 |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| S4   | High     | On a reset of one domain, that   | The side in reset freezes its      | test=fabric_flush (each reset    |
|      |          | side clears its FIFO pointers at | pointers. The other side stops,    | alone at ten offsets, FIFO empty |
|      |          | once while the other side still  | clears its own and raises or       | at pointer 5 or 13 with old      |
|      |          | uses them. The running side sees | answers the flush, and the frozen  | beats in every entry). RTL       |
|      |          | a pointer jump and reads or      | pointers are cleared only then.    | simulation cannot skew two       |
|      |          | overwrites an old entry as a new | Neither side moves its pointers    | synchronizers. The crossing      |
|      |          | one.                             | again until it has seen the        | check of sign-off has not run    |
|      |          |                                  | other's at zero.                   | yet.                             |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| S5   | High     | A read that covers several       | One covered entry for each list    | test=walk_step (eight walks over |
|      |          | entries of a line needs several  | read. Each slot read whose line    | whole lists with direct hits     |
|      |          | lookups. With five walks         | hits holds one lookup cycle for    | offered every cycle; the run     |
|      |          | searching, round robin with the  | that entry, ahead of the ingress.  | fails where that window measures |
|      |          | ingress gives them too few       |                                    | no step).                        |
|      |          | lookup cycles, and the 5-cycle   |                                    |                                  |
|      |          | step is lost.                    |                                    |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+

A weakness was found while S5 was tested. A walker segment that waited in the
egress queue left only in a cycle without a direct answer in the mid-die
stage, so while the transport offered a direct hit every cycle it could wait
without bound (419 cycles in test=walk_step). It is entered as a further row.

+------+----------+----------------------------------+------------------------------------+----------------------------------+
| No.  | Severity | Failing case                     | Fix, or reason for none            | Covered by                       |
+======+==========+==================================+====================================+==================================+
| S6   | High     | Direct hits offered every cycle  | A segment held back for 8 cycles   | test=direct_flood (a direct hit  |
|      |          | while walks are in flight keep   | closes req_ready for one cycle and | offered every cycle around one   |
|      |          | the mid-die stage full, and a    | leaves in the gap that this makes  | to five walks, nested ones       |
|      |          | walker segment waits without     | at the mid-die stage. At most 24   | included). It failed on the      |
|      |          | bound, so an indirect request    | direct answers leave in a row      | frozen RTL with 363 direct       |
|      |          | can hang.                        | while one waits (Interface         | answers in a row, and passes on  |
|      |          |                                  | Datasheet, section 9.5). An RTL    | the changed RTL.                 |
|      |          |                                  | change after freeze (Block         |                                  |
|      |          |                                  | Specification, section 11.1).      |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+

3 Protocol models
=================

The two protocol models ended in six counterexamples, which the mkr Protocol
Models give (section 5). One repeats R3, and shows that the range invalidate
must follow the host write and come before the key operation. One repeats S1.
One was a fault of the model, and its fix states that key invalidates never
drop list lines. The other three fixed the context fill, which must choose its
way at its own re-read of the tag set, be granted the lookup port ahead like
the other owners, and write the tag and the data at the same edge. Each rule
and where it is stated are listed in the MKR Key Resolver Block Specification
(section 4.10).

4 Coverage
==========

Bench runs are named by their ``test=`` argument, and the directed cases are
listed in the MKR Key Resolver Test Plan. The twelve runs of the bench are run by
the bench check of sign-off. ``make model`` runs the protocol models and
``make model-hazards`` their variants, outside CI. A finding marked not yet
covered has no test or run yet, and a sign-off check named as not run has not
been run on the design.

5 Area recovery
===============

The ECO revision of release 1.0 missed the targets check's utilization window,
and the plan to recover area in the base drew four findings (A1 to A4). The
following table enters the miss and each finding with its fix.

+------+----------+----------------------------------+------------------------------------+----------------------------------+
| No.  | Severity | Failing case                     | Fix, or reason for none            | Covered by                       |
+======+==========+==================================+====================================+==================================+
| U1   | High     | The ECO revision of release 1.0  | Accepted. The base gives back area | Run record 09 (area by class of  |
|      |          | (E5) ends at 55.0007%            | at its causes, counted by class    | runs 18, 33, 38 and their ECO    |
|      |          | utilization, over the window of  | (make area-classes). The hold      | revisions). The targets check of |
|      |          | 53 to 55% that the targets check | cells sat on scan links between    | the ECO revision in the recorded |
|      |          | holds around the plan's 54%: the | clock gates' trees, so the chains  | run (runs/signoff.rst).          |
|      |          | base (run 33) is at 54.98%, and  | are ordered anew after the clock   |                                  |
|      |          | the ECO adds 9.1 um2 of cells on | tree by leaf net and gated clock   |                                  |
|      |          | the frozen outline.              | (runs 36 to 38). The base falls to |                                  |
|      |          |                                  | 53.56% and its ECO revision (E6)   |                                  |
|      |          |                                  | to 53.57%.                         |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| A1   | High     | A hold cell taken from a macro   | Accepted. No hold cell was trimmed | ECO runs on runs 36 and 38 (run  |
|      |          | input at +6.4 ps at FF leaves it | at its endpoint: the scan order    | record 09, section 4). The ECO   |
|      |          | near +3 ps. The base still       | removes the need for hold cells on | sign-off run of the recorded run |
|      |          | passes, but the ECO repairs      | most scan links, and repair still  | (cells added plus resized,       |
|      |          | every endpoint under 9 ps at the | pads every endpoint to the base's  | moved).                          |
|      |          | base uncertainty, so at about 18 | uncertainty plus its margin. The   |                                  |
|      |          | cells an endpoint 100 trimmed    | exposure was recounted and the ECO |                                  |
|      |          | endpoints spend the ECO's 2,000  | run on runs 36 and 38: no hold     |                                  |
|      |          | cells, and the ECO revision's    | endpoint to repair at the ECO's    |                                  |
|      |          | area does not fall.              | uncertainty on either, and on run  |                                  |
|      |          |                                  | 38 403 pins and 46 nets over 120   |                                  |
|      |          |                                  | ps, for 101 cells added, 97        |                                  |
|      |          |                                  | resized and 41 moved (7.4 um2).    |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| A2   | Medium   | The plan set the muxes and the   | Accepted; no group gated.          | Area-by-class table and gated-   |
|      |          | QN inverters side by side as one | Measured: 2,069 load-enable cells  | tree costs, run record 09        |
|      |          | class. The inverter stays for    | (245.5 um2) in 167 groups read     | (sections 1 and 3.2). No layout  |
|      |          | the register's own loads, so a   | their own register; a gated tree   | with new gates was made.         |
|      |          | gate saves 0.117 um2 a bit and   | costs about 0.5 um2 over the gate  |                                  |
|      |          | costs 0.262 um2, and gated       | for a compact group (run 38's 121  |                                  |
|      |          | groups spread over the die cost  | gated trees). The 17 groups of 8   |                                  |
|      |          | tree buffers: 33 split root nets | bits or more within 40 um would    |                                  |
|      |          | brought 1,031 repair buffers     | return at most about 24 um2 (0.1%  |                                  |
|      |          | (run 33).                        | of the core), the large groups     |                                  |
|      |          |                                  | span 158 to 313 um, and the base   |                                  |
|      |          |                                  | met its aim without them, so the   |                                  |
|      |          |                                  | frozen RTL was not changed (Block  |                                  |
|      |          |                                  | Specification, section 11.1).      |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| A3   | Medium   | The cheapest tree drops the 20   | Accepted. The tree keeps the 20 um | Sign-off clock pin edge at TT in |
|      |          | um cluster bound and returns the | bound and the split roots of run   | the recorded run: 40.6 ps on the |
|      |          | slowest clock pin to 77.7 ps at  | 33; clusters of 25 um (run 39)     | base (run 38), under 52 ps, and  |
|      |          | SS, about 57 to 60 ps at TT      | gave no smaller tree (498.7 um2    | 43.4 ps on the ECO revision      |
|      |          | against 60 ps. The ECO freezes   | for 493.0) and a slower pin (57.3  | (E6), against 60 ps.             |
|      |          | the tree, and its TT edge rose 8 | ps at SS). The ECO locks the tree, |                                  |
|      |          | ps over its base in E1, which    | and its edge at TT rose 2.8 ps     |                                  |
|      |          | would fail sign-off with no      | over the base's.                   |                                  |
|      |          | repair possible.                 |                                    |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| A4   | Medium   | The plan pointed hold recovery   | Rejected on measurement. Counted   | Hold cells per macro input and   |
|      |          | at scan links and SRAM outputs.  | per macro input first: run 33 held | macro clock arrivals by macro,   |
|      |          | SRAM outputs need none, while    | 38 hold cells on 29 of the 1,745   | run record 09 (section 3.1);     |
|      |          | the 1,745 macro inputs need 50   | SRAM inputs and 9,655 (622 um2) on | Block Specification, section     |
|      |          | ps each and the context channel  | scan inputs, so the scan links     | 8.2.                             |
|      |          | holds about five hold cells per  | were the largest class. The SRAM   |                                  |
|      |          | input, so chain reordering       | clocks arrive 29.0 to 55.8 ps      |                                  |
|      |          | leaves the largest class         | early at SS for eleven SRAMs and   |                                  |
|      |          | untouched.                       | 3.9 ps late for the context tag    |                                  |
|      |          |                                  | macro; they were left as built,    |                                  |
|      |          |                                  | and the setup paths into the       |                                  |
|      |          |                                  | macros were not charged. Run 38    |                                  |
|      |          |                                  | holds 25 hold cells on 14 SRAM     |                                  |
|      |          |                                  | inputs.                            |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+

6 Spare cells and the metal-only change
=======================================

The plan for release 1.2 puts spare cells into the base and carries one late
change of the specification, the domain check ahead of the rights check,
through a metal-only change of the ECO revision. Its review drew five
findings (B1 to B5). The following table enters each with its fix.

+------+----------+----------------------------------+------------------------------------+----------------------------------+
| No.  | Severity | Failing case                     | Fix, or reason for none            | Covered by                       |
+======+==========+==================================+====================================+==================================+
| B1   | High     | Spare scan flops kept out of the | Accepted. The spare flop is a scan | The floorplan and scan check of  |
|      |          | chains fail the floorplan and    | flop (SDFHx1) with D tied low, on  | CI; scan shift through all 8     |
|      |          | scan check in CI and the scan    | the ungated clk at a leaf of its   | chains on the base and the ECO   |
|      |          | shift check, which fail on any   | tree, stitched into the chains as  | revision (own checks of make     |
|      |          | scan flop outside a chain. A     | every other flop and not held from | signoff), and on the metal       |
|      |          | plain flop as the spare has no   | the tree builder (Block            | revision at commit 71c1ce7.      |
|      |          | scan pins, so once used it       | Specification, section 9.3). The   |                                  |
|      |          | breaks full scan. A spare flop   | 119 spare flops lie on the seven   |                                  |
|      |          | held from the tree builder stops | clk chains of 2,760 or 2,761       |                                  |
|      |          | it.                              | flops.                             |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| B2   | High     | The frozen check only compares   | Accepted. Only the nets whose pins | The metal revision's frozen and  |
|      |          | the result with its start. The   | changed are routed, in a session   | slack checks in sign-off; the    |
|      |          | router moves neighbours and      | from the DEF that holds every      | wire comparison and the FF hold  |
|      |          | clock trunks, and a reroute can  | other net as special wiring, and   | report of its build (run record  |
|      |          | move hold by several ps, while   | their wiring is spliced into the   | 11). These run at commit         |
|      |          | the metal revision can add no    | ECO revision's DEF. Every other    | 71c1ce7.                         |
|      |          | cell and the ECO revision holds  | wire, every clock net and the      |                                  |
|      |          | only a few ps of hold at FF.     | supplies are compared with the ECO |                                  |
|      |          |                                  | revision's, and the build stops on |                                  |
|      |          |                                  | any difference (seen on a clock    |                                  |
|      |          |                                  | wire moved by one track). The      |                                  |
|      |          |                                  | script times hold at FF before     |                                  |
|      |          |                                  | sign-off, and the frozen table     |                                  |
|      |          |                                  | names M5 to M9 and V4 to V8.       |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| B3   | Medium   | Spares cannot be sized in a      | Accepted. Every spare gate is x1   | The metal revision's electrical  |
|      |          | metal-only change. At SS a       | or stronger, and the weakest       | check in sign-off; the patch     |
|      |          | NOR2xp33 rises in about 290 ps   | reaches 108 ps into 6.35 fF, which | report with the slew of the used |
|      |          | and a NAND2xp5 in about 140 ps   | gives the groups' reach of 20 um.  | spare (run record 11). Both run  |
|      |          | into 28 um of wire and three     | The patch script times the         | at commit 71c1ce7.               |
|      |          | loads (6.2 fF), against 120 ps.  | estimated slew at SS of every net  |                                  |
|      |          |                                  | that the patch joins and takes a   |                                  |
|      |          |                                  | group only under 108 ps, else the  |                                  |
|      |          |                                  | next one, and stops when none      |                                  |
|      |          |                                  | within 40 um serves (seen with the |                                  |
|      |          |                                  | search cut to 2 um).               |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| B4   | Medium   | If one patch changes both the    | Accepted. The testbench and        | The patched status run; make     |
|      |          | RTL and the reference model, an  | reference model patch is a file of | metal-bench-bad, at commit       |
|      |          | error made in both passes: a     | its own, written from the revised  | 71c1ce7, in which the status run |
|      |          | patch that puts the domain check | datasheet section 6.1 apart from   | fails on the unpatched RTL and   |
|      |          | ahead of the valid check answers | the RTL patch and without reading  | on the patch that puts the       |
|      |          | PD for an invalid key of another | it. Its 15 cases, each sent twice, | domain check ahead of the valid  |
|      |          | domain, and every planned case   | are in the status run, and include | check.                           |
|      |          | still passes. The testbench also | an invalid key of another domain   |                                  |
|      |          | has its 12 runs already.         | at levels 1, 2, 3 and 5.           |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+
| B5   | Medium   | One whole sign-off run took 36   | Accepted. make signoff runs the    | The record of the recorded run,  |
|      |          | GB at 90,000 cells on this kind  | base and the ECO revision side by  | with the peaks and times of      |
|      |          | of machine, and release 1.1      | side at 4 jobs each, and at commit | every run (run record signoff,   |
|      |          | stopped another check to leave   | 71c1ce7 the metal revision after   | section 5): two runs side by     |
|      |          | memory to its two runs. Three    | them. The base's peak memory was   | side took at most 38.9 GB. The   |
|      |          | runs side by side run out of     | measured alone first (21.2 GB),    | release run of release 1.2 (same |
|      |          | memory, and a stopped check      | and the ECO and metal revisions'   | section): the pair at most 36.1  |
|      |          | fails the recorded run.          | side by side (24.1 and 24.3 GB),   | GB, the metal revision alone     |
|      |          |                                  | each from its own processes, to    | 23.0 GB. The metal revision's    |
|      |          |                                  | save an hour; neither was measured | sign-off runs at commit 71c1ce7. |
|      |          |                                  | alone before the recorded run. The |                                  |
|      |          |                                  | release run of release 1.2 ran the |                                  |
|      |          |                                  | metal revision alone (23.0 GB);    |                                  |
|      |          |                                  | the ECO revision has not been      |                                  |
|      |          |                                  | measured alone.                    |                                  |
+------+----------+----------------------------------+------------------------------------+----------------------------------+

