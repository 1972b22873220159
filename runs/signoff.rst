.. ==============================================================================
.. signoff.rst  Whole sign-off run on the layout of run 16
.. ==============================================================================

===========================================
Sign-off: whole run on the layout of run 16
===========================================

The sign-off command ran whole (``signoff run signoff/mkr.toml -j 4``) on a
clean checkout of commit dcd5465, with the layout of run 16 in its build
folder, in both modes at SS, TT and FF. The clean checkout has no copy of the
locked limits beside it, so its lock check was not applicable; the lock check
passes in the project's own folder. The following lines are quoted from its
output.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 104 pins over; worst rebuffer21393/A 0.2372 ns (at most 0.16)
           fail slew/shift/SS: 104 pins over; worst rebuffer21393/A 0.2372 ns (at most 0.16)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: fab_arready, fab_arvalid
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.1576 % (at most 3), 38.8 mV at u_list_cache.u_tag.u_macro (232.009, 52.8)
           fail drop/VSS: 6.2546 % (at most 3), 39.4 mV at u_list_cache.u_tag.u_macro (232.009, 52.416)
   PASS  macros       23 of 23 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mkr: run once with --record, and commit it
   figures: synth_cells=54963 die_area_um2=45315 core_area_um2=44104 cell_area_um2=13838
            wire_length_um=9.7161e+05 power_mw=65.615 period_ns=1.111 setup_slack_ns=0.058186
            hold_slack_ns=0.007796 timed_endpoints=90554 exceptions=14 excepted_endpoints=3880
   SIGNOFF FAIL mkr (not signed off): 25 passed; failed: ir, electrical, record;
            not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run took 111 minutes on 4 cores.

1. Diagnosis
============

Setup and hold pass in both modes at every corner, with extracted wires and
5% derates. The crossings check passes with the listed schemes. The FIFO
words are qualified by the synchronized pointers, and the fabric reset's
path through its synchronizer's clear is listed as a scheme that sign-off
takes on its reason alone.

The slew misses lie on the scan enable tree: the scan enable pins of the
admission queue, search and egress registers, and the buffers that timing
repair put into that tree. Both modes hold the enable constant by case
analysis, so the layout's repair never sees its slew. The two fabric ports
have no buffer because the flow inserts none of its own; the other ports got
one from repair by chance. Run 17 tried both fixes and moved global routing
over its limit (``05_first_route.rst``).

The IR drop is worst at the line tag macro below the list channel, on both
rails. Its cause was not analysed in this run: neither the grid around that
macro nor the sources that sign-off assumed were read.

2. Pending
==========

Every miss stands in ``signoff/pending`` with its figure. The record check
failed because ``runs/signoff.csv`` does not exist yet; writing it takes
another whole run with ``--record``, which was not made.
