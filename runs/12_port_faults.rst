.. ==============================================================================
.. 12_port_faults.rst  Six port faults mended, runs 45 to 51, E8 and E9
.. ==============================================================================

==========================================================
Runs 45 to 51, E8 and E9: six port faults mended, laid out
==========================================================

Testing release 1.2 at its ports found six faults of the RTL: two livelocks
of contending fills, a wrapped offset that passed the bounds check, a list
read for a key with no entries, fetch errors with a child's range after a
return, and a FIFO write enable that took the asynchronously asserted fabric
reset. Each was mended at its cause in the RTL (commits df4f468, d0394e9 and
a34c92d), the check order of the metal revision (domain ahead of rights) was
taken into the RTL (ca9b150), and the base and its ECO revision were laid out
again. The metal revision is no longer built.

1. Faults and tests
===================

Each fault has a directed test that was run on the RTL of commit 49d9dae
(release 1.2's RTL, with the testbench's check order changed to domain first)
and on the mended RTL of commit a34c92d. The five testbench tests run in the
status entry of the bench, and the fabric reset run is an own check.

=============  ==========================================  ==========================================
Test           Commit 49d9dae                              Commit a34c92d
=============  ==========================================  ==========================================
context_set    Not idle after 20,000 cycles at latency 2   40 requests answered at each latency 2 to 9
               (cycle 20,395), reads of four keys in turn
line_index     No segment for 20,001 cycles at latency 2   80 requests answered at each latency 2 to 9
               (cycle 32,190)                              (7,429 to 7,602 cycles at 7 to 9)
offset_wrap    OK where BOUNDS is due, at every sampled    12 cases answered BOUNDS {A, 0, 1}, cached
               offset, cached and not cached               and not cached
empty_list     Line read of a list with count 0            4 cases answered BOUNDS {K, 0, 100}, no read
               (clk_fab cycle 203), then FETCH_ERROR
return_error   FETCH_ERROR {P, C's offset, 100} for        FETCH_ERROR {P, 5, 195} and {Q, 7, 150},
               {P, 5, 195} (cycle 743)                     also under a fabric reset
fetch-reset    38 stale beats popped, at every offset      104 resets at 52 offsets, 7,854 beats
               from 1 to 19 ps, each eight writes old      popped, none stale
=============  ==========================================  ==========================================

The fabric reset run models the two paths of the FIFO write enable with a
copy of the FIFO whose pointer takes the enable 20 ps after the entry clock
gates. The 20 ps is assumed, not read from the layout. On the FIFO as written
the unmended RTL passes, which is why zero-delay runs never showed the fault.
With the raw reset term put back into the write enable, the run fails on the
mended RTL as well (``make fetch-reset-bad``).

2. Protocol models
==================

The fill hold and the line-fill marks change the fill and lookup protocol
that the models cover, so both models were brought in step and now also
bound how often a walk can lose its context or line. The mended protocol
passes, and the unmended one ends in the livelocks of the first two faults.

===================================  ========================  ==========================
Model                                Before                    After
===================================  ========================  ==========================
Messages, 2 keys, 2 walks            1,131,263 states, 60 s    1,582,695 states, 91 s
Messages, progress, 3 keys, 3 walks  --                        3,759,847 states, 100 s
Pipeline, 2 walks, queue 3           503,355 states, 85 s      435,522 states, 72 s
Pipeline, progress, 3 walks          --                        251,460 states, 58 s
===================================  ========================  ==========================

The models also found a rule that the first mend lacked. A walk whose line
fetch the marks hold back could be overtaken again and again by later misses
at its index (a loop of 39 steps). The walker now keeps the first held-back
fetch and offers it on every other turn until it starts or joins a fill
(commit a34c92d). The models still do not bound how long a walk waits.

3. Function and size
====================

The bench passed 16 of 16 items on commit a34c92d, with 708 walk segments per
1,000 cycles against a bound of 793. The mutation run caught 27 of 30 mutants
of the whole draw and 16 of 20 of the control draw (at least 85% and 70% are
required). The survivors are numbers 15, 18 and 27, and 90, 92, 98 and 104.
Survivors 15 and 90 are those of Test Plan section 5. Survivors 92, 98 and 104
sit in the new kept fetch, the range store's grant and the deferral during a
lost fabric, which no test sees yet, and survivors 18 and 27 in a context tag
address bit and the reset value of a walk's error status.

The mends add 282 registers: the two halves of the range store (192), where
each walk's presented range lies (32), the line-fill marks (16), the wrap
flag through the lookup pipeline and each walk's saved sub-request, and the
hold, store, reservation and kept-fetch control.

=================================  ==============  ==============
Figure                             Commit 49d9dae  Commit 4b23601
=================================  ==============  ==============
Synthesized cells                  55,475          56,398
Registers among them               21,699          21,981
Synthesized area (um2)             19,609.7        19,801.9
Design area after placement (um2)  23,210          23,415
=================================  ==============  ==============

4. Global route
===============

Run 45 laid out commit d0394e9 and stopped at the route stage on one gcell
edge over capacity on M6, at the east face of the west list column. Run 46
(commit a34c92d) stopped on two, both on M6 at the west face of the east
context column (x 97.5 to 98.6 um, y 35.3 and 55.3 um), with 9 wires on an
edge of adjusted capacity 8 and 5 on one of 4. All had free tracks. M6 carries
the horizontal routes over the macros, which block the layers below it, and
holds 9 tracks or fewer on an edge, so keeping back 10% rounds down to a whole
track. Run 47 kept back 5% and ended exactly as run 46, since that also rounds
to one track. Run 48 (commit 4b23601) keeps back nothing on M6 and routed with
no edge over capacity, at +14.6 ps of setup slack after repair on the global
routes.

5. Clock slew
=============

Run 48 went on to GDS. Its ECO revision kept 8 pins over 120 ps, all inputs
of leaf buffers of one gated clock, the entry gate of the admission queue's
second entry, whose registers lie across the whole die. The net from its
second-level buffer reached 25 leaf buffers over 190 um of half-perimeter and
173.4 ps at the electrical stage, where its BUFx12f was upsized to BUFx16f,
and then 165.9 ps at SS, over the base's 160 ps as well. The ECO keeps the
tree as it stands, so the fix belongs to the tree stage. The tree stage split
only the root buffer's long nets, giving each a second driver beside the first
with half the loads. It now splits every net of a tree buffer longer than
180 um (commit 6f698dc): 35 nets in run 49, among them that net, 13 of whose 25
loads moved to the new driver.

=========================================  ============  ===========
Figure                                     Run 48        Run 49
=========================================  ============  ===========
Worst clock net at the electrical stage    173.4 ps      111.5 ps
Worst slew in the ECO revision at SS       165.9 ps      111.8 ps
ECO cells added, resized and moved         105, 103, 14  95, 100, 9
=========================================  ============  ===========

The run 49 figures are those of the ECO stage's own report on the same
commit's layout built in a development folder, which the recorded run
rebuilds from the same files.

6. Sign-off
===========

Run 49 is the layout of the recorded run of commit 6f698dc, and E8 its ECO
revision. Its sign-off found a port without its buffer and an RTL coding
that the RTL check could not read. Run 50 (commit 9606f5f) took the second
mend with the range store's halves as registers of their generate block, and
run 51 (commit 6930ae4) with the store as a packed array (run record 13).
Run 51 is the layout of the recorded run of commit 6930ae4, and E9 its ECO
revision.

7. Floorplan and scan check
===========================

CI's floorplan and scan check follows each chain on the placed database from
its scan_in port through the SI pins, across the buffers and inverters that
repair puts on the links. It stopped twice on the new layouts although the
chains were whole, as the scan shift runs on the final netlists showed.

===========  =====================================  ========================================
Layout       Where the check stopped                Change to the check
===========  =====================================  ========================================
Run 49       Chain 5 after 1,357 of 2,801 flops: a  CKINV cells are followed like buffers
             CKINVDCx20 on the link                 and inverters (commit 490cc0a)
Run 51       Chain 4 after 1,524 of 2,800 flops:    The search goes 16 levels deep, where
             the link from the egress's mid-die     it went 8 (commit 8f6a4e0)
             valid flop lies deep in its repair
             tree
===========  =====================================  ========================================

Both changes were run on the faulty layout of the check's test case, which
still fails.
