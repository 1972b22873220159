.. ==============================================================================
.. 13_signoff.rst  Recorded sign-off runs of the present RTL
.. ==============================================================================

================================================
Sign-off: recorded runs of the present RTL
================================================

Each run below is ``make -j 3 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4``
on a clean checkout of the commit named, with an empty build folder. It
rebuilds synthesis and every layout stage of the base to GDS, the ECO
revision on a copy of it, the hand-off views and pictures, then runs the
sign-off command whole on ``signoff/mkr.toml`` and ``signoff/mkr_eco.toml``
side by side, each with ``-j 4 --record``, and then the project's own checks.

1. Run 49 and E8, commit 6f698dc
================================

The layouts equalled byte for byte those of the same commit built in a
development folder (the final DEFs of both revisions). Both sign-off runs
failed one rule, and the base's RTL check stopped with an error. The runs
were stopped once these were known, after 55 minutes (base) and 41 minutes
(ECO), so the checks after them did not run and their figures were not read.
The following lines are quoted from the base run's output.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 487 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   PASS  equiv        6 of 6 items passed, 611 s
   PASS  lvs          7 of 7 items passed, 1301 s
   PASS  placement    4 of 4 items passed, 1452 s
   PASS  crossings    8 of 8 items passed, 1681 s
   PASS  grid         7 of 7 items passed, 2134 s
   FAIL  electrical   12 of 13 items passed, 2952 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_arready
   PASS  parasitics   3 of 3 items passed, 2959 s
   PASS  slack        45 of 45 items passed, 2966 s
   PASS  corners      11 of 11 items passed, 2966 s
   PASS  bench        16 of 16 items passed, 3296 s
   PASS  coverage     3 of 3 items passed, 3346 s

The ECO run passed lock, design, structure, size, equiv, frozen, lvs, grid,
placement, crossings, parasitics, slack and corners, and failed electrical
on the same port.

The RTL check reads the RTL into a netlist of library cells. The two halves of
the walker's range store were written by index from a generate loop, each
under its own clock gate, and were read as a memory, which no cell maps. With
each half a register of its own generate block (commit 9606f5f, run 50) the
RTL check passed, but the layout, whose netlist differed from run 49's only in
the register names, stopped at the route stage on one gcell edge over
capacity at the east pin face of the west list column, at -31.2 ps of setup
slack after repair on the global routes. With the store as a packed array of
its two halves (commit 6930ae4, run 51) the RTL check passed as well, run in a
development folder, and the layout routed with no edge over capacity at
+35.6 ps.

The electrical stage gives each port a buffer. It skipped any port whose net
held a buffer or inverter, and ``fab_arready`` met an inverter and an OA211
gate. An input now keeps its net only when every load is a buffer, inverter
or hold buffer (commit d281285). On the same layout the stage then adds three
port buffers, on ``fab_arready``, ``fab_arvalid`` and ``fab_rvalid``, where it
added two before.

2. Run 51 and E9, commit 6930ae4
================================

The layouts equalled byte for byte those of the same commit built in a
development folder (the final DEF of the base). The base and ECO runs ran side
by side and had not ended when work on them stopped, after about 100 minutes.
The following lines are quoted from the base run's output as it then stood.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  crossings    8 of 8 items passed, 426 s
   PASS  equiv        6 of 6 items passed, 590 s
   PASS  placement    4 of 4 items passed, 679 s
   PASS  grid         7 of 7 items passed, 703 s
   PASS  lvs          7 of 7 items passed, 1575 s
   PASS  rtl          6 of 6 items passed, 2406 s
   PASS  parasitics   3 of 3 items passed, 2568 s
   PASS  electrical   13 of 13 items passed, 2568 s
   PASS  slack        45 of 45 items passed, 2574 s
   PASS  corners      11 of 11 items passed, 2574 s
   PASS  power        4 of 4 items passed, 2868 s
   PASS  coverage     3 of 3 items passed, 2909 s
   PASS  bench        16 of 16 items passed, 3254 s
   PASS  ir           2 of 2 items passed, 3584 s
   PASS  macros       23 of 23 items passed, 4323 s
   PASS  routing      6 of 6 items passed, 4588 s
   PASS  gatesim      24 of 24 items passed, 5920 s

The ECO run had passed every check that had ended but one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 3201 s
           fail slew/func/SS: 1 pins over; worst clkbuf_3_0__f__023509_/A 0.1231 ns (at most 0.12)
           fail slew/shift/SS: 1 pins over; worst clkbuf_3_0__f__023509_/A 0.1231 ns (at most 0.12)

The pin is a tree buffer's input on ``clknet_0__023509_``, the root net of a
gated clock from a BUFx16f to 3 tree buffers over 151.8 um of half-perimeter.
The tree stage splits nets from 180 um, so this one was not split, and the
electrical stage read it at 118.4 ps and found no larger driver, because its
search for one missed BUFx24, which has no ``f`` form. The ECO keeps the tree
as the base built it, so the miss must be mended in the base, which then means
a new layout of both revisions. It stood in ``signoff/pending`` until run 52.

The own checks were run on the development folder's layouts, which equal the
recorded run's: targets (utilization 54.95% and 54.97%, SLVT 7.09% and
7.11%, hold cells 1.89% of the cell area), the ECO constraints, frozen
macros and registers and hold share, scan shift on both revisions (8 of 8
chains), the four-state reset run and the fabric reset run. All passed. The
ECO stage added 99 cells, resized 85 and moved 8.

3. Run 52 and E10, commit 411fa17
=================================

3.1 The clock net of E9
-----------------------

The tree stage splits only nets over 180 um of half-perimeter. Run 51's net
``clknet_0__023509_`` was the west half of a split root net: the split kept
its driver east of its three loads, and the router took the farthest load
round by the north, over 194.6 um of wire. The electrical stage now holds
every clock net to the ECO's aim (108 ps at its own extraction) in three
ways, tried in turn: a larger driver, which may now be BUFx24 (it has no
``f`` form, which the old search required), a second driver that takes half
of the loads, and further rounds on newly extracted wires for nets that a
split has loaded (commit ddcff40). The stages before it are unchanged, so
run 52 equals run 51 up to the route stage.

On run 52 the stage made three edits, as its log gives:

.. code-block:: text

   electrical: clock net clknet_0__023509_ at 118.4 ps, BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   electrical: clock net clknet_0__023509_ at 115.9 ps, no larger driver than BUFx24_ASAP7_75t_L, split with 2 loads to clkbuf_0__023509__split_routed
   electrical: clock net _023509_ at 122.1 ps, ICGx1_ASAP7_75t_R to ICGx2_ASAP7_75t_R

The following table gives the worst clock pin before and after, at SS.

======================================  ============  ============
Figure                                  Run 51, E9    Run 52, E10
======================================  ============  ============
Worst pin of that net, ECO extraction   118.4 ps      51.9 ps
Worst clock pin, ECO extraction         118.4 ps      96.9 ps
Worst pin of any net, ECO sign-off      123.1 ps      106.7 ps
Setup slack at SS, flow                 +43.8 ps      +43.8 ps
Hold slack at FF, flow                  +12.2 ps      +3.0 ps
======================================  ============  ============

The gate's larger cell gives its branch an earlier edge, and the scan link
from ``u_walker.g_walk[3].sub_store[9]`` to ``u_walker.g_walk[11].sub_store[30]``
lost hold slack. The base holds +1.8 ps at FF in sign-off, less than the
flow's own margin of 2 ps, and the electrical stage does not repair hold.
The ECO revision holds +7.0 ps with its 10 ps of uncertainty.

3.2 The recorded run
--------------------

Both final DEFs equalled byte for byte those of the same commit built in a
development folder. The base and ECO runs took about 111 minutes each, side
by side. Each passed every check but four, which stopped with the same error:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2874 s
   PASS  electrical   13 of 13 items passed, 2868 s
   PASS  gatesim      24 of 24 items passed, 5059 s
   PASS  drc          3 of 3 items passed, 6043 s
   PASS  mutants      2 of 2 items passed, 6516 s
   ERROR sdc          0 of 1 items passed, 6663 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../mkr/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 6663 s
   ERROR constrained  0 of 1 items passed, 6663 s
   ERROR clocks       0 of 1 items passed, 6663 s
   SIGNOFF FAIL mkr (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO run ended alike, with 25 passed (frozen, 0 changes). The four checks
share one audit of the constraints, which walks the paths of each port in
two passes. When it was stopped, the ECO's audit had written its second pass
for 434 of the 653 ports. In release 1.2 the same checks passed 51 minutes
into the run. The sign-off configurations now triple every
time-out (commit dace651), and the four checks were run again alone on the
development folder's layouts, which equal the recorded ones, with ``--only
sdc,exceptions,constrained,clocks -j 2`` for each revision. The audit of mode
``func`` took 62 minutes in each, and the audit of mode ``shift`` started
after it. These runs had not ended when work on them stopped, so the four
checks have no result on run 52 and E10.

``runs/signoff.csv`` holds the figures that this run wrote with
``--record``. The audit's own figures (exceptions, timed and excepted
endpoints) are missing from it, since its checks stopped. The following
figures are quoted from the two reports.

==================================  ==================  ==================
Figure                              Base, run 52        ECO, E10
==================================  ==================  ==================
Setup slack at SS                   +52.1 ps            +51.6 ps
Hold slack at FF                    +1.8 ps             +7.0 ps
Worst slew at SS                    136.3 ps of 160     106.7 ps of 120
IR drop at SS, VDD and VSS          2.36%, 2.11%        2.36%, 2.11%
Power at SS, mixed workload         65.76 mW            65.76 mW
Mutants, all and control            28 of 30, 17 of 20  28 of 30, 17 of 20
Signal nets open, DRC violations    0, 0                0, 0
==================================  ==================  ==================

The own checks did not run after the failed sign-off in the recorded run.
They were run on the development folder's layouts, which equal the recorded
ones: utilization 54.96% and 54.97%, SLVT 7.09% and 7.11%, hold cells 1.89%
of the cell area, the ECO constraints, frozen cells and hold share, and scan
shift on both revisions (8 of 8 chains) passed. The four-state reset run and
the fabric reset run were not run again for this layout, since neither
reads it. The ECO stage added 100 cells, resized 85 and moved 8.
