.. ==============================================================================
.. signoff.rst  Whole sign-off run on the layout of run 18
.. ==============================================================================

===========================================
Sign-off: whole run on the layout of run 18
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
c8bb3f5 with an empty build folder. It rebuilt synthesis and every layout
stage to GDS and the pictures, whose final DEF equals that of run 18 byte for
byte, then ran the sign-off command whole (``signoff run signoff/mkr.toml -j 4
--record``) in both modes at SS, TT and FF, and then the project's own checks.
The following lines are quoted from its output.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 94 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 269 s
   PASS  placement    4 of 4 items passed, 288 s
   PASS  grid         7 of 7 items passed, 431 s
   PASS  lvs          7 of 7 items passed, 690 s
   PASS  crossings    8 of 8 items passed, 899 s
   PASS  rtl          6 of 6 items passed, 1539 s
   PASS  parasitics   3 of 3 items passed, 2104 s
   PASS  electrical   13 of 13 items passed, 2104 s
   PASS  slack        45 of 45 items passed, 2110 s
   PASS  corners      11 of 11 items passed, 2110 s
   PASS  coverage     3 of 3 items passed, 2122 s
   PASS  bench        16 of 16 items passed, 2417 s
   PASS  power        4 of 4 items passed, 2804 s
   PASS  ir           2 of 2 items passed, 3543 s
   PASS  exceptions   3 of 3 items passed, 4858 s
   PASS  constrained  19 of 19 items passed, 4860 s
   PASS  clocks       16 of 16 items passed, 4861 s
   PASS  sdc          23 of 23 items passed, 4862 s
   PASS  gatesim      24 of 24 items passed, 4925 s
   PASS  routing      6 of 6 items passed, 5091 s
   PASS  macros       23 of 23 items passed, 5252 s
   PASS  drc          3 of 3 items passed, 6053 s
   PASS  mutants      2 of 2 items passed, 6110 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_direct_latency_cycles=7 bench_segments_per_kcycle=1000 bench_walk_step_cycles=5
            bench_walk_segments_per_kcycle=721 bench_walk_segments_bound_per_kcycle=798
            synth_cells=54963 die_area_um2=45315 core_area_um2=44104 cell_area_um2=13787
            wire_length_um=9.6548e+05 power_mw=65.706 period_ns=1.111 setup_slack_ns=0.067128
            hold_slack_ns=0.005214 timed_endpoints=90554 exceptions=14 excepted_endpoints=3880
            max_delays_ns=11.111
   SIGNOFF PASS mkr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole target took 114 minutes, of which the sign-off command took about
102 on 4 cores. The own checks that followed (targets, scan shift and the
four-state reset run) passed. ``runs/signoff.csv`` holds the figures that
this run recorded, and later whole runs are compared with them.

A second whole run of the sign-off command, without ``--record``, was made on
the same checkout and layout. It also ended with SIGNOFF PASS, and its record
check passed against ``runs/signoff.csv``. Its report gives the clock pin
edge at TT as 52.8 ps and the worst hold slack by corner as +21.5 ps at SS,
+15.3 ps at TT and +5.2 ps at FF. ``make views`` on that checkout, brought
up to commit 69dfa88, then wrote the LEF and the three Liberty models and
reran no layout stage.

The IR drop solver's report gave the following worst drops at SS.

=====  ===========  ==========
Rail   Worst drop   Share
=====  ===========  ==========
VDD    13.8 mV      2.19%
VSS    12.0 mV      1.91%
=====  ===========  ==========

1. Reading
==========

Sign-off passes at the base targets. Setup slack is +67.1 ps and hold slack
+5.2 ps, the worst of both modes at every corner, with extracted wires and 5%
derates. The electrical check finds no slew, capacitance or port buffer miss
after the ECO stage, and the IR drop at the line tag macro, 6.25% in the run
on run 16, is now below that of the rest of the grid.

The notes of the run state what it leaves out or estimates, and these stand:

* the SRAM macros have typical timing views only, so paths that touch them
  are estimates, and their power is only what Liberty gives, so power and IR
  drop are estimates too,
* one set of RC rules serves the slow and the fast corner,
* ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins and no device was extracted, and the SRAMs are black boxes taken as
  their LEF pins,
* the crossing check is structural, and the fabric reset's path through its
  synchronizer's clear is taken on its written reason,
* the equivalence and RTL checks compare with ``scan_en`` and ``scan_mode``
  at 0 and leave the ``scan_out`` ports out, since scan is inserted in layout.

2. Open
=======

One project row stays in ``signoff/pending``: global routing ends with 6
gcell edges one track over their adjusted capacity (record 06), and detailed
routing goes ahead on them. Sign-off's routing and DRC checks pass on the
result, and the row stays until the overflow is closed.

The earlier whole run, on run 16 at commit dcd5465, failed on slew, port
buffers and IR drop. Its lines are kept in the history of this file.
