.. ==============================================================================
.. 07_base_closure.rst  Re-closure of the base after the egress change
.. ==============================================================================

=====================================
Runs 19 to 33: re-closure of the base
=====================================

Run 18 passed sign-off with margins aimed at the ECO revision, an egress
region that kept most of the south-east empty, and 6 gcell edges over
capacity. Runs 19 to 32 repair the base to its own targets, resize the egress
region, take the egress wait fix into the RTL (commit 443372a) and close the
layout again. Run 32 is the layout of the first recorded sign-off run,
rebuilt from a clean checkout of commit b4cbd34. Run 33 (commit 6908bc3)
splits the long clock root nets and counts the overflow correctly (sections 3
and 4), and is the layout of the second recorded run (``signoff.rst``).

1. Margins and the ECO's exposure
=================================

Run 18 repaired hold with 5 ps over the base's 5 ps uncertainty, and slew
with 25% below the base's 160 ps, which aims at 120 ps. The guard bands now
follow the measured gap between the flow's figures and sign-off's on run 18.

================================  ==============  =============  ==============
Figure on run 18                  Flow            Sign-off       Gap
================================  ==============  =============  ==============
Hold slack at FF, ``func``        +5.4 ps         +5.2 ps        0.2 ps
Slew on one scan enable pin, SS   138.5 ps        141.6 ps       2.2%
================================  ==============  =============  ==============

Hold is repaired with a guard band of 2 ps and slew with 10%. The routed
electrical stage is named ``flow/electrical.tcl`` for what it does; "ECO"
names only the stepping revision. The exposure is what ``make targets``
counts: endpoints with hold slack under 5 ps in either mode at SS or FF, which
the raised uncertainty fails, and nets with a pin over 120 ps at any corner.

=============================  ============  ============  ============  ============
Figure                         Run 18        Run 24        Run 32        Run 33
=============================  ============  ============  ============  ============
Base repair aimed at           ECO targets   own targets   own targets   own targets
Hold endpoints under 5 ps      0             4             15            0
Nets over 120 ps               11            2             3             49
Predicted ECO cells            11            6             18            49
=============================  ============  ============  ============  ============

Runs 18 to 32 were counted with the scan ports held constant, as in ``func``,
which left the scan enable tree unclocked and untimed for slew. From commit
796d000 the check frees the scan ports before it counts, and on run 33 all 49
nets are of the scan enable tree (at most 143.2 ps at SS); the ECO revision
E5 brings them under 120 ps (run record 08).

The prediction stays far under the specification's threshold of about 1,000
ECO cells, so the base takes no ECO margin. The useful skew on the SRAM clocks
stays set against 10 ps, because the tree is frozen in the ECO.

2. Egress region
================

The egress band ran from the list macros' mouth to the south edge, 98.5 x
37.6 um for 708 um2 of egress cells, and no other cell entered it. Its height
now holds the egress cells at the placement density of 0.45 (16.2 um), and
the rest of the south-east takes walker and search logic. The placement
pictures ``placement_run18.png`` and ``placement.png`` (run 33) show both, and
the congestion maps ``congestion_run18.png`` (six edges over capacity, at the
pin edge of list data macros 0 and 1 and north of the context macros) and
``congestion.png`` (run 33, none) the global routes before and after. The egress
strip along the east pins keeps its 16 um width and stays sparsely filled.

3. Global-route overflow
========================

Every edge over capacity lay one track over, most in gcells at macro pin
edges. Each run below changed one thing, and the result is its count after
the repair on global routes.

===  ====================================================  ======  ====================================
Run  Change                                                Edges   Where
===  ====================================================  ======  ====================================
19   Margins and egress band                               5       Pin edges of context, stack and
                                                                   list macros
20   M6 and M7 keep back 5% for 10%                        5       Unchanged: edges at blockages keep
                                                                   their capacity (8, 7, 5 tracks)
21   2.16 um between stacked macros                        12      North band above the context
                                                                   macros
22   Global route without slack weights, on run 19's tree  2       North band
23   New RTL, unweighted global route                      15      West pin edge of the east context
                                                                   column (12 of 15)
25   Clock clusters bounded to 20 um                       2       North band
26   Context channel 23.76 um for 18.36 um                 1       North band under the ``fab_`` pins
27   No non-default rule on the clock roots (run 26 tree)  1       Unchanged
32   Final                                                 1       Pin edge of list data macro 0
===  ====================================================  ======  ====================================

The adjustment of run 20 changed no edge, because the router keeps the
capacity of edges at blockages. The gaps of run 21 moved the overflow rather
than removing it, and were taken out. Runs 22 and 26 remain in the flow. The
context channel holds the hold buffers of both context columns, about five for
each of the macros' inputs, and at 18.36 um they crowded the east column's
pin edge. The one edge that remained moved with each layout, so the route
stage accepted one and ``signoff/pending`` listed it. Detailed routing on it
gave no violation in every run.

That count was wrong on run 32. The flow read the overflow after repair from
the congestion report of its last global route. The log of run 32 shows that
this route stored no congestion markers, and that the router then wrote the
markers of an earlier route into the report: the report held the one edge of
the first global route, before repair, at the pin edge of list data macro 0.
The guides that detailed routing followed had no overflow. The stage now
clears the markers before each global route and counts those that the route
stores in the database. On run 33 the first global route ends with 2 edges
over capacity, and the route after repair with none. The route stage accepts
no overflow again, and the pending row is removed.

4. Clock edges and port buffers
===============================

Bounding the clock clusters (run 25) took the slowest register clock pin from
77.7 ps to 54.5 ps at SS, at a cost of about 2,000 more tree buffers, and the
flow's setup slack fell from +53.8 to +18.3 ps. A sign-off check of slack and
electrical rules on run 28 passed slack and failed two items.

- The clock tap of list data macro 0 was fed from a tree net 221 um away, and
  its input edge read 193 ps at SS. The tap search doubled its reach up to
  four times; it now doubles once, to 120 um.
- ``scan_out[4]`` met its flop with no buffer. The electrical stage now gives
  a buffer to every signal port that meets no buffer, inverter, hold buffer
  or tie cell. Its first form counted only plain buffers and added 545 port
  buffers (run 29), and was narrowed.

The first whole sign-off run, on run 31 (commit 9e6140f), failed
``port_buffers`` again on ``scan_out[4]``: its flop drove the port and an
inverter, and the stage had counted the inverter. Outputs are now judged by
their driver and inputs by their loads, and run 32 gives that port its
buffer.

The ECO freezes the clock tree, so the electrical stage also holds clock nets
to the ECO's 120 ps less the guard band, by upsizing their driver. On run 32
one net stays at 123.1 ps: ``clknet_0__023240_``, from a BUFx16f, the kit's
largest clock buffer, to five tree buffers. A non-default rule of twice the
width and spacing on it (run 30) gave 144.6 ps and was taken out.

The cause is the length of the net. Each gated clock of an admission entry
feeds registers spread over the die, and the tree builder gives its root one
buffer that drives four or five tree buffers up to 120 um away; this net spans
249 um of half-perimeter, and 32 other root nets of BUFx16f span 180 to 256 um.
Run 33 gives each such net a second BUFx16f beside the first, fed from the
same clock gate, and moves half of the loads, split along the net's longer
side, to it (``flow/cts.tcl``). The clock tree stage split 33 nets. The routed
repair stage found no clock net over its 108 ps aim, and sign-off's check of
slack and electrical rules on run 33 passed both, with setup at +53.2 ps and
hold at +6.5 ps. The split nets changed the tree's skew, and the repair on
global routes inserted 1,031 buffers where run 32's inserted 5; the routed
design has 88,534 cells for 85,459.

5. Figures
==========

The following table gives the flow's figures after finish.

==================================  ==========  ==========  ==========  ==========
Figure                              Run 24      Run 26      Run 32      Run 33
==================================  ==========  ==========  ==========  ==========
Setup slack, SS, ps                 +53.8       +7.0        +26.7       +43.9
Hold slack, FF, ps                  +2.5        +5.2        +3.4        +6.4
Gcell edges over capacity           15          1           1 (0)       0
Router violations                   0           0           0           0
Cells, taps and fill left out       84,208      88,511      85,459      88,534
Cell area, um2                      13,791.8    14,082.0    13,869.0    14,114.1
Slowest clock pin at SS, ps         77.7        52.3        53.0        49.7
==================================  ==========  ==========  ==========  ==========

Run 32's count of 1 edge is the first route's (section 3); its last route
stored none.

6. Not checked
==============

Runs 19 to 30 and run 33 were judged by the flow's reports, and run 33 also
by sign-off's check of slack and electrical rules before its recorded run. Run 28 had a sign-off check
of slack and electrical rules, and run 31 a whole sign-off run that was
stopped once its electrical check had failed (``signoff.rst``). Run 20's reports were overwritten by a
later run before its slack was read.
