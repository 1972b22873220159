.. ==============================================================================
.. 09_area.rst  Area recovery of the base, runs 34 to 39
.. ==============================================================================

=============================================
Runs 34 to 39: area recovery of the base
=============================================

Release 1.0 passed sign-off in both revisions, but the ECO revision (E5) ended
at 55.0007% utilization, over the window of 53 to 55% that the targets check
holds around the plan's 54%. The base (run 33) held 14,114 um2 of cells,
54.98% with taps and macros, and left the ECO 9 um2 for the 9.1 um2 that it
added. These runs recover area in the base. Each one is the flow from the
stage that changed on a copy of run 33's build folder; runs 34 to 39 used
commit 9f000c6 with the script edits given below, and run 38's edits are
commit 8c5965a. The area figures come from ``make area-classes``
(``scripts/area_classes.tcl``) on each run's final database.

1. Where the area is
====================

The following table gives the cell area by class, in cells and um2, of the
synthesized netlist (as the floorplan stage holds it, before the scan swap),
of run 18 (RTL freeze), of run 33 and its ECO revision E5, and of run 38 and
its ECO revision E6. The class rules are in the script's header. A register
is counted at the size of the QN-only flop that synthesis chose
(DFFHQNx1, 0.292 um2), and the rest of the scan flop's area (SDFHx1,
0.364 um2) is the scan swap's growth.

======================  =================  =================  =================  =================  =================  =================
Class                   Synthesized        Run 18             Run 33             E5                 Run 38             E6
======================  =================  =================  =================  =================  =================  =================
Taps                    --                 6,261 / 182.6      6,314 / 184.1      6,314 / 184.1      6,314 / 184.1      6,314 / 184.1
Clock gates             121 / 31.8         121 / 31.8         121 / 31.8         121 / 31.8         121 / 31.8         121 / 31.8
Clock tree              --                 1,376 / 290.9      3,511 / 493.0      3,511 / 493.0      3,511 / 493.0      3,511 / 493.0
Scan enable tree        --                 1,862 / 159.3      1,823 / 155.6      1,909 / 161.7      1,837 / 156.7      1,929 / 163.4
Hold cells              --                 9,673 / 617.2      10,846 / 714.7     10,857 / 715.4     3,445 / 223.3      3,445 / 223.3
Repair buffers          --                 17,079 / 1,241     17,689 / 1,267     17,724 / 1,269     15,803 / 1,140     15,812 / 1,140
Registers               21,699 / 6,328     21,694 / 6,327     21,699 / 6,328     21,699 / 6,328     21,699 / 6,328     21,699 / 6,328
Scan swap growth        --                 1,578.1            1,578.5            1,578.5            1,578.5            1,578.5
Inverters on outputs    6,113 / 267.9      4,563 / 217.1      4,746 / 227.4      4,744 / 227.1      4,687 / 222.6      4,686 / 222.4
Load-enable cells       2,069 / 245.5      1,957 / 239.7      1,906 / 224.9      1,905 / 224.8      1,882 / 221.7      1,881 / 221.6
Other logic             25,461 / 3,037     25,724 / 3,084     26,193 / 3,094     26,196 / 3,094     26,221 / 3,091     26,223 / 3,091
Total with taps         55,463 / 9,910     90,310 / 13,969    94,848 / 14,298    94,980 / 14,307    85,520 / 13,670    85,621 / 13,677
Cell area, taps out     9,910.3            13,786.5           14,114.1           14,123.2           13,485.7           13,493.1
======================  =================  =================  =================  =================  =================  =================

Port buffers (``input*``, ``output*``) are 0 in every run: the electrical
stage's port buffers are named as repair names them and count as repair
buffers. Inverters on outputs and load-enable cells are counted only where
they read a register's output directly, so those behind a repair buffer count
as other logic; on the synthesized netlist the count is exact.

The 327.6 um2 that run 33 held over run 18 falls as follows: the clock tree
+202.1 um2 (2,135 cells; the 20 um cluster bound of run 25 and the 33 split
root nets of run 33), hold cells +97.5 um2 (of which scan inputs +79.6),
repair buffers +25.0, inverters on outputs +10.3, other logic +9.6, the
register and scan swap count +1.5 (5 registers of the egress change after
freeze), the scan enable tree -3.7 and load-enable cells -14.8.

The hold cells end at the following endpoints, followed through hold cells to
the first other pin.

===================  ==============  ==============  ==============  ==============
Endpoint             Run 18          Run 33          Run 36          Run 38
===================  ==============  ==============  ==============  ==============
Scan input (SI)      8,715 / 542.1   9,655 / 621.7   3,361 / 207.7   869 / 52.2
Register data pin    754 / 62.2      946 / 76.2      1,582 / 112.5   2,100 / 141.9
Other logic          191 / 12.0      207 / 14.0      376 / 22.7      451 / 27.4
SRAM input           13 / 0.9        38 / 2.8        35 / 2.5        25 / 1.8
===================  ==============  ==============  ==============  ==============

So the largest movable class was the hold cells on scan links, not the SRAM
inputs. The scan chains were stitched by location after the first placement,
before the clock tree: each chain ran north through half of a 42 um strip
sorted by height alone. On run 33, 15,383 of the 21,645 links between two
registers joined the trees of two different clock gates (or a gate and the
ungated tree), and 7,315 of them held 9,575 hold cells; 3,313 joined two
leaves of one tree (146 cells), and 2,949 stayed within one leaf (none).
Where the capture register's clock came later than the launch register's, by
more than the 40 ps clock-to-output less the 6.5 to 7.5 ps SI hold and 5 ps
uncertainty, hold repair put cells on the SI pin.

2. Runs
=======

===  ========================================  ============  ======  ======  ========  =========  ======
Run  Change on run 33                          Stage         WNS     Hold    Overflow  Area um2   Cells
===  ========================================  ============  ======  ======  ========  =========  ======
34   Area price of repair 3 for 20             route         +21.5   +8.2    --        13,788.1*  --
35   As 34, with slack spent on area           route         +22.0   +6.1    1         13,665.3*  --
36   Chains ordered by leaf net                GDS           +25.9   +9.6    0         13,574.7   80,296
37   Chains by leaf and gated clock, 15 um     route         +32.5   +7.9    1         13,289.0*  --
38   Chains by leaf and gated clock, 40 um     GDS           +41.3   +11.0   0         13,485.7   79,206
39   As 38, clock clusters to 25 um            GDS           +22.0   +13.4   0         13,490.2   79,174
===  ========================================  ============  ======  ======  ========  =========  ======

Slack is in ps, after finish, except the runs marked ``*``, whose slack and
area are those of the clock tree stage. Runs 35 and 37 stopped at the route
stage, which accepts no gcell edge over capacity. Run 34 was stopped during
its electrical stage once its clock tree stage had shown more area than run
33's.

- **Runs 34 and 35, the area price.** Placement repair runs at an area price
  of 20 (``area_per_period``), set in the first flow when the stock price left
  paths 70 ps short. At 3 the placed area fell by 13 um2 and the clock tree
  stage then added 166 um2 more than run 33, most of it hold cells (435.5 um2
  against 325.6). With slack spent on area as well (run 35) the tree stage
  was 43 um2 over run 33, and global routing ended one edge over capacity.
  The price stays at 20.
- **Run 36, chains by leaf net.** The clock tree stage keeps each chain's
  registers and orders them anew once the tree stands: the registers of one
  leaf net in a row, nearest first, and the leaf groups by distance, with a
  price on a group whose clock arrives late. Hold cells fell to 5,354
  (345 um2). Of the 3,354 that remained on SI pins, all but 15 were on links
  between two clock gates' trees (2,083 of 2,961 such links had one), where
  the derated non-common path is long and pessimism removal credits only the
  trunk; links within one leaf held 1 hold cell over 18,387 links.
- **Runs 37 and 38, chains by gated clock.** A link now pays a price for
  leaving a clock gate's tree while that tree has groups left in the chain,
  and the late-clock price between trees compares late capture with early
  launch. At 15 um the chains crossed between trees 1,035 times, and global
  routing ended one edge over capacity. At 40 um they cross 575 times (run
  38): the clock tree stage added 2,047 hold buffers for run 33's 5,073, the
  route stage 110 for 1,978, and the chains' wire, centre to centre, fell from
  148 mm to 77 mm, since the stitched order sorted each half strip by height
  alone. The cell area fell by 628 um2 to 13,486 um2 (53.56%), and the scan
  shift run passed on all 8 chains.
- **Run 39, clock clusters.** The leaf clusters bounded to 25 um for 20 um
  gave 3,152 tree cells for 3,511 but larger buffers, 498.7 um2 for 493.0, and
  the slowest clock pin rose from 52.8 to 57.3 ps at SS. The bound stays at
  20 um.

3. Recovery items
=================

3.1 SRAM inputs
---------------

Hold cells on SRAM inputs, per macro, on run 33 and run 38 (cells, and input
pins that hold any), against the macro's signal inputs:

==========================  ======  ===============  ===============
Macro                       Inputs  Run 33           Run 38
==========================  ======  ===============  ===============
Context data 0              74      4 on 4 pins      0
Context data 1              74      14 on 10 pins    13 on 6 pins
Context data 2 and 3        148     0                0
Context tag                 73      12 on 8 pins     11 on 7 pins
List data 0                 264     3 on 3 pins      0
List data 1 and 3           528     0                0
List data 2                 264     5 on 4 pins      1 on 1 pin
List tag                    36      0                0
Walk stacks                 284     0                0
==========================  ======  ===============  ===============

The clock tree stage's report (``cts_macro_clocks.rpt``) gives every SRAM
clock pin's arrival against the mean of the register tree, the same on runs
33 and 38, since the scan order comes after the taps: 29.0 to 55.8 ps early
at SS (6.9 to 33.5 ps at FF) for eleven SRAMs, and the context tag macro
3.9 ps late at SS (0.9 ps at FF). With the skew as it stands, 25 of the 1,745
inputs carry a hold cell, so no further skew was set and the setup paths into
the macros were not charged. The context tag macro's tap was not moved.

3.2 Load-enable registers
-------------------------

The synthesized netlist holds 4,146 AO32x1 cells on register D pins, and
2,069 cells (245.5 um2) that read their own register's output directly or
through its inverter, in 167 groups by register name. The other AO32 cells on
D pins select between data and read no output of their register. The
synthesized netlist already holds QN-only flops (DFFHQNx1), and 6,113 of its
inverters read a register's output; the scan swap exchanges each flop for
SDFHx1 one for one and adds no inverter.

The cost of a gated clock was measured on run 38's 121 gated trees: a gate of
30 registers spread over 90 um has 6 to 8 tree buffers (0.83 to 1.04 um2),
one of 160 registers over 205 um has 23 to 29 (3.3 to 4.2 um2), against the
share of the common tree's leaf buffers that its registers would take (about
one BUFx4 of 0.087 um2 per 8.5 registers). A new gate therefore costs the
clock gate (0.262 um2) and about 0.5 um2 of tree for a compact group.

Measured on run 38, the 17 groups of 8 bits or more within 40 um of
half-perimeter (index, range and fill flags of the list cache, the walker's
seven round-robin masks, fetch busy and address) hold 37 um2 of load-enable
cells, so gating them would return at most about 24 um2, 0.1% of the core.
The four large groups (egress ``seg_data``, ingress ``config_high`` and
``answer_segment``, walker ``emit_segment``, 72 to 159 bits) span 158 to
313 um. The RTL was not changed: with the scan order of run 38 the base is at
53.56%, under the plan's 54%, and the gain does not justify opening the frozen
RTL, whose testbench is held. This was decided from the figures above; no
layout with new gates was made.

3.3 Clock tree
--------------

The tree of runs 33 and 38 is the same, with the slowest clock pin at 52.8 ps
at SS in the flow. In the recorded sign-off run the clock pin edge at TT is
40.6 ps on run 38 and 43.4 ps on E6, against the base's bound of 52 ps and
the limit of 60 ps (``signoff.rst``). A larger cluster bound (run 39) did not
make the tree smaller.

3.4 Sizing
----------

No sizing recovery was made: the area price of repair (runs 34 and 35) did
not lower the area.

4. ECO exposure
===============

The ECO script's exposure before its repair, on its own extraction, and the
ECO's changes on each candidate base:

===================================  ==========  ==========  ==========
Figure                               Run 33/E5   Run 36      Run 38/E6
===================================  ==========  ==========  ==========
Pins over 120 ps at SS               428         274         403
Nets over 120 ps at SS               49          32          46
Hold misses at the ECO uncertainty   --          0           0
Cells added                          132         84          101
Cells resized                        93          61          97
Cells moved                          16          17          41
ECO cell area, um2                   9.1         --          7.4
Utilization of the ECO revision      55.0007%    --          53.57%
===================================  ==========  ==========  ==========

The targets check on run 38 finds no endpoint under the ECO's hold raise in
either mode or corner and 46 slow nets, so it predicts 46 ECO cells. The own
checks (targets, scan shift, four-state reset, ECO constraints, frozen cells,
hold share, ECO targets, ECO scan shift) passed on runs 38 and E6 with
``make own-checks``. Run 36's ECO revision was made only for its counts,
and its area was not read (the dashes).

Power at SS on the workload run and the routed cell count, from sign-off's
recorded runs (``signoff.rst``), before and after:

=========================  ==========  ==========  ==========  ==========
Figure                     Run 33      E5          Run 38      E6
=========================  ==========  ==========  ==========  ==========
Power at SS, mW            65.79       65.79       65.61       65.62
Cells, taps and fill out   88,534      88,666      79,206      79,307
Cell area, um2             14,114.1    14,123.2    13,485.7    13,493.0
Utilization                54.98%      55.0007%    53.56%      53.57%
=========================  ==========  ==========  ==========  ==========

5. Not checked
==============

Runs 34 to 39 were judged by the flow's reports and by ``make area-classes``;
run 38 and E6 also by the own checks, and by the whole recorded sign-off run
of commit 8c5965a, which rebuilt both byte for byte and passed
(``signoff.rst``). A sign-off check of slack and electrical rules started on
run 38 before the recorded run was stopped unread, to leave memory to the
recorded run. No layout was made with new clock gates (section 3.2).

