.. ==============================================================================
.. signoff.rst  Recorded sign-off runs of both revisions
.. ==============================================================================

======================================================
Sign-off: recorded runs of both revisions on run 33
======================================================

``make -j 3 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran on a clean
checkout of commit dad2ca0 with an empty build folder. It rebuilt synthesis
and every layout stage of the base to GDS (run 33), then the ECO revision on a
copy of it (run E5), the hand-off views and pictures of both, and ran the
sign-off command whole on ``signoff/mkr.toml`` and ``signoff/mkr_eco.toml``
side by side, each with ``-j 4 --record``, and then the project's own checks.
The base's final DEF equals byte for byte that of the run of commit d8b0d3b
(section 7). The layouts and views took 8 minutes, the two sign-off runs 78
minutes side by side, and the whole target 100 minutes. Both sign-off runs
ended with SIGNOFF PASS. The target exited with an error, because one own
check failed on the ECO revision (section 4).

1. Base revision
================

The following lines are quoted from the base run's output, without its notes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  structure    7 of 7 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 178 s
   PASS  lvs          7 of 7 items passed, 431 s
   PASS  equiv        6 of 6 items passed, 748 s
   PASS  placement    4 of 4 items passed, 1077 s
   PASS  parasitics   3 of 3 items passed, 1273 s
   PASS  electrical   13 of 13 items passed, 1273 s
   PASS  slack        45 of 45 items passed, 1279 s
   PASS  corners      11 of 11 items passed, 1279 s
   PASS  grid         7 of 7 items passed, 1316 s
   PASS  bench        16 of 16 items passed, 1913 s
   PASS  rtl          6 of 6 items passed, 1914 s
   PASS  coverage     3 of 3 items passed, 2008 s
   PASS  power        4 of 4 items passed, 2631 s
   PASS  macros       23 of 23 items passed, 2855 s
   PASS  ir           2 of 2 items passed, 3262 s
   PASS  exceptions   3 of 3 items passed, 3692 s
   PASS  constrained  19 of 19 items passed, 3692 s
   PASS  clocks       16 of 16 items passed, 3692 s
   PASS  sdc          23 of 23 items passed, 3693 s
   PASS  routing      6 of 6 items passed, 3776 s
   PASS  gatesim      24 of 24 items passed, 3895 s
   PASS  drc          3 of 3 items passed, 4198 s
   PASS  mutants      2 of 2 items passed, 4297 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_direct_latency_cycles=7 bench_segments_per_kcycle=1000 bench_walk_step_cycles=5
            bench_walk_segments_per_kcycle=707 bench_walk_segments_bound_per_kcycle=790
            synth_cells=55463 die_area_um2=45315 core_area_um2=44104 cell_area_um2=14114
            wire_length_um=9.7424e+05 power_mw=65.788 period_ns=1.111 setup_slack_ns=0.053247
            hold_slack_ns=0.006459 timed_endpoints=90575 exceptions=14 excepted_endpoints=3882
            max_delays_ns=11.111
   SIGNOFF PASS mkr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. ECO revision
===============

The following lines are quoted from the ECO run's output, without its notes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 140 s
   PASS  structure    7 of 7 items passed, 144 s
   PASS  design       14 of 14 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  placement    4 of 4 items passed, 266 s
   PASS  frozen       6 of 6 items passed, 400 s
   PASS  lvs          7 of 7 items passed, 567 s
   PASS  grid         7 of 7 items passed, 773 s
   PASS  crossings    8 of 8 items passed, 792 s
   PASS  rtl          6 of 6 items passed, 1403 s
   PASS  coverage     3 of 3 items passed, 1885 s
   PASS  bench        16 of 16 items passed, 1945 s
   PASS  electrical   13 of 13 items passed, 2077 s
   PASS  parasitics   3 of 3 items passed, 2080 s
   PASS  slack        45 of 45 items passed, 2087 s
   PASS  corners      11 of 11 items passed, 2087 s
   PASS  power        4 of 4 items passed, 2207 s
   PASS  macros       23 of 23 items passed, 3052 s
   PASS  ir           2 of 2 items passed, 3252 s
   PASS  routing      6 of 6 items passed, 3796 s
   PASS  exceptions   3 of 3 items passed, 3905 s
   PASS  constrained  19 of 19 items passed, 3905 s
   PASS  clocks       16 of 16 items passed, 3906 s
   PASS  sdc          23 of 23 items passed, 3906 s
   PASS  gatesim      24 of 24 items passed, 4057 s
   PASS  drc          3 of 3 items passed, 4568 s
   PASS  mutants      2 of 2 items passed, 4647 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_direct_latency_cycles=7 bench_segments_per_kcycle=1000 bench_walk_step_cycles=5
            bench_walk_segments_per_kcycle=707 bench_walk_segments_bound_per_kcycle=790
            synth_cells=88534 die_area_um2=45315 core_area_um2=44104 cell_area_um2=14123
            wire_length_um=9.7619e+05 power_mw=65.792 period_ns=1.111 setup_slack_ns=0.053247
            hold_slack_ns=0.002217 timed_endpoints=90575 exceptions=14 excepted_endpoints=3882
            max_delays_ns=11.111 cells_added_resized=225
   SIGNOFF PASS mkr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3. Figures
==========

The following table gives the reports' figures of both runs, with those of
the first recorded run (run 32 and E1, commit b4cbd34) beside them. Times are
in ps unless marked.

=====================================  ============  ============  ============  ============
Figure                                 Base, run 33  ECO, E5       Base, run 32  ECO, E1
=====================================  ============  ============  ============  ============
Setup slack, worst of every corner     +53.2         +53.2         +46.5         +46.5
Hold slack at SS                       +25.9         +19.6         +12.7         +17.9
Hold slack at TT                       +16.4         +12.3         +10.1         +6.9
Hold slack at FF                       +6.5          +2.2          +1.8          -1.3
Worst slew at SS (limit 160, 120)      146.6         111.2         140.9         125.9
Clock pin edge at TT (limit 60)        38.1          38.4          38.7          46.7
Power at SS, mixed workload, mW        65.79         65.79         65.7          65.7
IR drop, VDD and VSS                   2.36%, 2.11%  2.36%, 2.11%  2.35%, 2.11%  2.35%, 2.11%
Cells added plus resized, moved        --            225, 16       --            204, 10
Signal nets, wire length (um)          91,273,       91,405,       --            --
                                       974,244       976,188
DRC and routing violations             0             0             0             0
Verdict                                PASS          PASS          PASS          FAIL (slack)
=====================================  ============  ============  ============  ============

Hold slack is the same in ``func`` and ``shift``. The worst slew of the base
is on the scan enable pin of an egress register, which ``func`` holds
constant; in the ECO revision it is on a scan input of the fetch stage's
response FIFO. The ECO's cell counts are sign-off's, 225 added or resized and
16 moved, and agree with the script's 132 added, 93 resized and 16 moved.

4. Own checks
=============

The recorded target ran the own checks after both sign-off runs: on the base
the targets check (utilization 54.98%, SLVT 8.61%, hold cells 3.95%, no
endpoint under 5 ps of hold, 49 nets over 120 ps, 49 predicted ECO cells),
scan shift (8 of 8 chains) and the four-state reset run (no control output
unknown after reset); on the ECO revision the frozen macros and registers
(21,832 cells compared), the hold share (3.96%, under 8%), the ECO constraint
values (10 ps hold uncertainty, 120 ps transition, every other line as in the
base) and scan shift (8 of 8 chains), which passed, and the targets check,
which failed:

.. code-block:: text

   utilization_pct                     55.00      54 +- 1  FAIL
   standard_cells                      88666            -  PASS
   slvt_cells_pct                       8.63        <= 32  PASS
   hold_cell_area_pct                   3.96          < 8  PASS
   check_targets: FAIL utilization_pct 55.00

The ECO revision holds 14,123.2 um2 of cells, 184.1 um2 of taps and
9,950.5 um2 of macros in the 44,104.5 um2 core: 55.0007%. The ECO added
9.1 um2 of cells on the frozen outline of a base at 54.98%, and the window of
the check, 53 to 55% around the plan's 54%, is the one that it holds the base
to. The check is kept as it is, and the miss is listed in the README. Its
other figures passed.

5. Paths by group
=================

The ten worst endpoints of each group of the block's timing risks, in
``func``, from the timing reports of the hand-off views of run 33 in the
recorded run (``build/mkr/views/timing_func_slow.rpt`` and
``timing_func_fast.rpt``, read by ``scripts/path_groups.py``). These are the
flow's timing on the extracted SPEF of run 33 with the base constraints, not
sign-off's, which reads its own extraction. Sign-off's worst setup path
(+53.2 ps) lies inside the search unit, in none of these groups. The crossings carry ``set_false_path -hold``, so they
have no hold path.

.. code-block:: text

   Setup in func at SS, slack in ps
     macro read stages (from the SRAMs):
         100.3  u_list_cache.port_index[2]$_DFF_P_/D
         100.4  u_list_cache.port_index[0]$_DFF_P_/D
         100.6  u_list_cache.port_index[4]$_DFF_P_/D
         101.6  u_list_cache.port_index[3]$_DFF_P_/D
         103.2  u_list_cache.port_index[5]$_DFF_P_/D
         103.3  u_list_cache.port_index[1]$_DFF_P_/D
         143.3  u_ctx_cache.g_data[2].u_data.u_macro/ce_in
         145.3  u_ctx_cache.g_data[3].u_data.u_macro/addr_in[0]
         154.7  u_list_cache.port_data_enable[0]$_DFF_P_/D
         157.4  u_ctx_cache.u_tag.u_macro/wd_in[12]
     direct path, into the mid-die stage:
         485.1  u_egress.middle_valid$_DFF_P_/D
         535.9  u_egress.middle[154]$_DFF_P_/D
         540.4  u_egress.middle[119]$_DFF_P_/D
         548.4  u_egress.middle[72]$_DFF_P_/D
         556.5  u_egress.middle[112]$_DFF_P_/D
         562.7  u_egress.middle[117]$_DFF_P_/D
         563.9  u_egress.middle[51]$_DFF_P_/D
         569.9  u_egress.middle[93]$_DFF_P_/D
         573.6  u_egress.middle[78]$_DFF_P_/D
         578.9  u_egress.middle[134]$_DFF_P_/D
     direct path, from the mid-die stage:
         163.0  u_walker.emit_segment[67]$_DFFE_PP_/D
         167.3  u_walker.emit_segment[27]$_DFFE_PP_/D
         170.5  u_walker.emit_segment[90]$_DFFE_PP_/D
         172.5  u_walker.emit_segment[22]$_DFFE_PP_/D
         176.2  u_walker.emit_segment[50]$_DFFE_PP_/D
         177.4  u_walker.emit_segment[34]$_DFFE_PP_/D
         177.7  u_walker.emit_segment[83]$_DFFE_PP_/D
         177.7  u_walker.emit_segment[41]$_DFFE_PP_/D
         177.8  u_walker.emit_segment[14]$_DFFE_PP_/D
         178.8  u_walker.emit_segment[72]$_DFFE_PP_/D
     crossings, core to fabric:
         442.2  u_fetch.araddr_q[26]$_DFFE_PP_/D
         444.3  u_fetch.araddr_q[34]$_DFFE_PP_/D
         445.0  u_fetch.araddr_q[31]$_DFFE_PP_/D
         446.0  u_fetch.araddr_q[18]$_DFFE_PP_/D
         447.1  u_fetch.araddr_q[17]$_DFFE_PP_/D
         447.3  u_fetch.araddr_q[8]$_DFFE_PP_/D
         447.4  u_fetch.araddr_q[22]$_DFFE_PP_/D
         447.8  u_fetch.araddr_q[32]$_DFFE_PP_/D
         447.9  u_fetch.araddr_q[23]$_DFFE_PP_/D
         448.7  u_fetch.arline_q$_DFFE_PP_/D
     crossings, fabric to core:
         240.1  u_walker.emit_status[11][1]$_DFFE_PP_/D
         242.5  u_walker.emit_status[5][1]$_DFFE_PP_/D
         243.4  u_walker.form[1][0]$_DFFE_PP_/D
         243.5  u_walker.emit_status[3][1]$_DFFE_PP_/D
         245.6  u_walker.form[14][1]$_DFFE_PP_/D
         245.8  u_walker.form[14][0]$_DFFE_PP_/D
         247.9  u_walker.form[5][0]$_DFFE_PP_/D
         250.3  u_walker.emit_status[13][1]$_DFFE_PP_/D
         253.2  u_walker.form[3][1]$_DFFE_PP_/D
         253.3  u_walker.form[3][0]$_DFFE_PP_/D
     port paths, from inputs:
          92.7  u_egress.count[2]$_DFFE_PP_/D
          94.5  u_egress.g_entry[6].u_entry_gate.u_icg/ENA
          96.0  u_egress.g_entry[2].u_entry_gate.u_icg/ENA
         100.2  u_egress.g_entry[3].u_entry_gate.u_icg/ENA
         101.9  u_egress.g_entry[5].u_entry_gate.u_icg/ENA
         102.4  u_egress.g_entry[4].u_entry_gate.u_icg/ENA
         104.4  u_egress.g_entry[8].u_entry_gate.u_icg/ENA
         107.0  u_egress.g_entry[9].u_entry_gate.u_icg/ENA
         108.7  u_egress.g_entry[0].u_entry_gate.u_icg/ENA
         109.2  u_egress.g_entry[1].u_entry_gate.u_icg/ENA
     port paths, to outputs:
         115.8  fab_rready
         125.1  seg_data[121]
         180.8  seg_valid
         181.1  seg_data[111]
         187.8  seg_data[127]
         194.9  seg_data[116]
         197.2  req_ready
         198.8  fab_arvalid
         217.3  seg_data[115]
         223.6  seg_data[122]

   Hold in func at FF, slack in ps
     macro read stages (from the SRAMs):
         138.2  u_ctx_cache.context_count[12]$_DFF_P_/D
         138.7  u_ctx_cache.context_count[11]$_DFF_P_/D
         139.0  u_ctx_cache.context_count[7]$_DFF_P_/D
         139.5  u_ctx_cache.context_count[3]$_DFF_P_/D
         139.5  u_ctx_cache.context_line[32]$_DFF_P_/D
         139.6  u_ctx_cache.context_count[5]$_DFF_P_/D
         139.9  u_ctx_cache.context_count[2]$_DFF_P_/D
         140.1  u_ctx_cache.context_count[0]$_DFF_P_/D
         140.3  u_ctx_cache.context_count[4]$_DFF_P_/D
         140.4  u_ctx_cache.context_count[10]$_DFF_P_/D
     direct path, into the mid-die stage:
          15.9  u_egress.middle[154]$_DFF_P_/SI
          16.7  u_egress.middle[99]$_DFF_P_/SI
          18.1  u_egress.middle[69]$_DFF_P_/SI
          18.1  u_egress.middle[155]$_DFF_P_/SI
          18.1  u_egress.middle[139]$_DFF_P_/SI
          19.0  u_egress.middle[24]$_DFF_P_/SI
          19.3  u_egress.middle[79]$_DFF_P_/SI
          20.5  u_egress.middle[70]$_DFF_P_/SI
          20.6  u_egress.middle[66]$_DFF_P_/SI
          20.7  u_egress.middle[27]$_DFF_P_/SI
     direct path, from the mid-die stage:
          10.5  u_egress.g_entry[5].value[159]$_DFF_P_/SI
          12.2  u_egress.g_entry[1].value[144]$_DFF_P_/SI
          13.4  u_egress.g_entry[0].value[127]$_DFF_P_/SI
          16.2  u_egress.g_entry[2].value[101]$_DFF_P_/SI
          16.5  u_egress.g_entry[9].value[123]$_DFF_P_/SI
          16.9  u_egress.g_entry[7].value[129]$_DFF_P_/SI
          17.2  u_egress.g_entry[0].value[73]$_DFF_P_/SI
          17.5  u_egress.g_entry[8].value[44]$_DFF_P_/SI
          17.6  u_egress.g_entry[5].value[21]$_DFF_P_/SI
          17.8  u_egress.g_entry[9].value[42]$_DFF_P_/SI
     crossings, core to fabric: no path in the report
     crossings, fabric to core: no path in the report
     port paths, from inputs:
          11.4  u_fetch.r_data_q[34]$_DFF_P_/D
          11.4  u_fetch.r_data_q[199]$_DFF_P_/D
          11.9  u_fetch.r_data_q[30]$_DFF_P_/D
          12.0  u_fetch.r_data_q[43]$_DFF_P_/D
          12.3  u_fetch.r_data_q[123]$_DFF_P_/D
          12.3  u_fetch.r_data_q[201]$_DFF_P_/D
          12.3  u_fetch.r_data_q[126]$_DFF_P_/D
          12.4  u_fetch.r_data_q[206]$_DFF_P_/D
          12.4  u_fetch.r_data_q[211]$_DFF_P_/D
          12.5  u_fetch.r_data_q[124]$_DFF_P_/D
     port paths, to outputs:
          30.1  scan_out[4]
          33.5  scan_out[3]
          34.2  fab_araddr[8]
          36.6  seg_data[13]
          36.8  fab_araddr[6]
          37.0  seg_data[48]
          37.1  seg_data[18]
          37.9  seg_data[50]
          38.4  scan_out[5]
          38.8  seg_data[45]


6. Release run
==============

``make -j 3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` ran on a clean
checkout of commit 5cf03c2, which holds the figures above in
``runs/signoff.csv``, with an empty build folder. It rebuilt both revisions,
whose final DEFs are the same byte for byte as those of the recorded run, and
took 90 minutes. Both runs applied the release bars, compared every figure
with the record and ended with SIGNOFF PASS. The following lines are quoted
from the two outputs.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mkr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks after them gave the same results as in section 4: all passed
but the ECO revision's targets check, which failed on its utilization of
55.00%, and the target exited with an error for it.

7. Earlier runs
===============

The recorded run of commit d8b0d3b built the same base, whose final DEF is the
same byte for byte, and the ECO revision E4 on it. Its ECO run failed the
frozen check on one clock tree buffer that the script had moved by one site
(run record 08, section 4), and it was stopped then, with the base run at its
corners check and every check passed up to there. The ECO's held cells are now locked
(commit dad2ca0).

The first recorded run, of commit b4cbd34 on run 32 and E1, took 163 minutes.
The base passed with 28 checks. The ECO failed hold at FF by 1.3 ps on 11
endpoints, and electrical was open on one clock tree net at 123.1 ps against
120 ps, which ``signoff/pending`` listed; the hold margin of the ECO script
was raised to 4 ps and run 33 split that net (run records 07 and 08). Its
consoles' verdict lines:

.. code-block:: text

   SIGNOFF PASS mkr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mkr_eco (not signed off): 27 passed; failed: slack; open: electrical; not applicable:
            antenna, rebuilt, levels, faults, record

The first whole run on run 31 (commit 9e6140f) failed its electrical check on
one port, ``scan_out[4]``, which met its flop with no buffer, and was stopped
there with the ECO run beside it. Run 18's whole run (commit c8bb3f5) had
passed with 28 checks, at +67.1 ps of setup and +5.2 ps of hold.
