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
