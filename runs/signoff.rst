.. ==============================================================================
.. signoff.rst  Recorded sign-off runs of both revisions
.. ==============================================================================

======================================================
Sign-off: recorded runs of both revisions on run 38
======================================================

``make -j 3 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran on a clean
checkout of commit 8c5965a with an empty build folder. It rebuilt synthesis
and every layout stage of the base to GDS (run 38), then the ECO revision on a
copy of it (run E6), the hand-off views and pictures of both, and ran the
sign-off command whole on ``signoff/mkr.toml`` and ``signoff/mkr_eco.toml``
side by side, each with ``-j 4 --record``, and then the project's own checks.
The final DEFs of both revisions equal byte for byte those of runs 38 and E6
of the area runs (run record 09). The layouts and views took 5 minutes, the
two sign-off runs 56 minutes side by side, and the whole target 61 minutes.
Both sign-off runs ended with SIGNOFF PASS, every own check passed, and the
target exited with 0.

1. Base revision
================

The following lines are quoted from the base run's output, without its notes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 116 s
   PASS  lvs          7 of 7 items passed, 434 s
   PASS  equiv        6 of 6 items passed, 641 s
   PASS  grid         7 of 7 items passed, 655 s
   PASS  placement    4 of 4 items passed, 870 s
   PASS  bench        16 of 16 items passed, 904 s
   PASS  parasitics   3 of 3 items passed, 1081 s
   PASS  electrical   13 of 13 items passed, 1081 s
   PASS  slack        45 of 45 items passed, 1084 s
   PASS  corners      11 of 11 items passed, 1084 s
   PASS  power        4 of 4 items passed, 1102 s
   PASS  rtl          6 of 6 items passed, 1243 s
   PASS  ir           2 of 2 items passed, 1826 s
   PASS  coverage     3 of 3 items passed, 1835 s
   PASS  routing      6 of 6 items passed, 2354 s
   PASS  macros       23 of 23 items passed, 2474 s
   PASS  gatesim      24 of 24 items passed, 2517 s
   PASS  exceptions   3 of 3 items passed, 2619 s
   PASS  constrained  19 of 19 items passed, 2619 s
   PASS  clocks       16 of 16 items passed, 2619 s
   PASS  sdc          23 of 23 items passed, 2620 s
   PASS  drc          3 of 3 items passed, 2853 s
   PASS  mutants      2 of 2 items passed, 2934 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_direct_latency_cycles=7 bench_segments_per_kcycle=1000 bench_walk_step_cycles=5
            bench_walk_segments_per_kcycle=707 bench_walk_segments_bound_per_kcycle=790
            synth_cells=55463 die_area_um2=45315 core_area_um2=44104 cell_area_um2=13486
            wire_length_um=9.1793e+05 power_mw=65.612 period_ns=1.111 setup_slack_ns=0.054654
            hold_slack_ns=0.010756 timed_endpoints=90575 exceptions=14 excepted_endpoints=3882
            max_delays_ns=11.111
   SIGNOFF PASS mkr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. ECO revision
===============

The following lines are quoted from the ECO run's output, without its notes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 96 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  placement    4 of 4 items passed, 185 s
   PASS  frozen       6 of 6 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 402 s
   PASS  rtl          6 of 6 items passed, 1058 s
   PASS  crossings    8 of 8 items passed, 1064 s
   PASS  grid         7 of 7 items passed, 1103 s
   PASS  power        4 of 4 items passed, 1307 s
   PASS  coverage     3 of 3 items passed, 1308 s
   PASS  bench        16 of 16 items passed, 1339 s
   PASS  parasitics   3 of 3 items passed, 1460 s
   PASS  electrical   13 of 13 items passed, 1460 s
   PASS  slack        45 of 45 items passed, 1463 s
   PASS  corners      11 of 11 items passed, 1463 s
   PASS  ir           2 of 2 items passed, 1592 s
   PASS  routing      6 of 6 items passed, 2465 s
   PASS  macros       23 of 23 items passed, 2772 s
   PASS  exceptions   3 of 3 items passed, 2794 s
   PASS  clocks       16 of 16 items passed, 2795 s
   PASS  constrained  19 of 19 items passed, 2795 s
   PASS  sdc          23 of 23 items passed, 2796 s
   PASS  gatesim      24 of 24 items passed, 2870 s
   PASS  drc          3 of 3 items passed, 3186 s
   PASS  mutants      2 of 2 items passed, 3264 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_direct_latency_cycles=7 bench_segments_per_kcycle=1000 bench_walk_step_cycles=5
            bench_walk_segments_per_kcycle=707 bench_walk_segments_bound_per_kcycle=790
            synth_cells=79206 die_area_um2=45315 core_area_um2=44104 cell_area_um2=13493
            wire_length_um=9.2032e+05 power_mw=65.617 period_ns=1.111 setup_slack_ns=0.054825
            hold_slack_ns=0.005758 timed_endpoints=90575 exceptions=14 excepted_endpoints=3882
            max_delays_ns=11.111 cells_added_resized=198
   SIGNOFF PASS mkr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3. Figures
==========

The following table gives the reports' figures of both runs, with those of
the recorded run of release 1.0 (run 33 and E5, commit dad2ca0) beside them.
Times are in ps unless marked.

=====================================  ============  ============  ============  ============
Figure                                 Base, run 38  ECO, E6       Base, run 33  ECO, E5
=====================================  ============  ============  ============  ============
Setup slack, worst of every corner     +54.7         +54.8         +53.2         +53.2
Hold slack at SS                       +26.3         +21.3         +25.9         +19.6
Hold slack at TT                       +17.9         +12.9         +16.4         +12.3
Hold slack at FF                       +10.8         +5.8          +6.5          +2.2
Worst slew at SS (limit 160, 120)      137.7         108.7         146.6         111.2
Clock pin edge at TT (limit 60)        40.6          43.4          38.1          38.4
Power at SS, mixed workload, mW        65.61         65.62         65.79         65.79
IR drop, VDD and VSS                   2.35%, 2.11%  2.35%, 2.11%  2.36%, 2.11%  2.36%, 2.11%
Cell area, um2                         13,485.7      13,493.0      14,114.1      14,123.2
Cells, taps and fill left out          79,206        79,307        88,534        88,666
Cells added plus resized, moved        --            198, 41       --            225, 16
Loaded signal nets                     81,856        81,957        --            --
Wire length, um                        917,933       920,320       974,244       976,188
DRC and routing violations             0             0             0             0
Verdict                                PASS          PASS          PASS          PASS
=====================================  ============  ============  ============  ============

Hold slack is the same in ``func`` and ``shift``; the worst hold path at FF
of both revisions is a scan link inside the search unit's capture line, and
at SS and TT a scan link from the lookup arbiter into the walker. The worst
setup path lies inside the search unit. The worst slew of the base is on a
repair buffer's input; the ECO revision's is on another. The ECO's cell
counts are sign-off's, 198 added or resized and 41 moved, and agree with the
script's 101 added, 97 resized and 41 moved. The clock pin edge at TT of the
ECO revision is 2.8 ps over its base's, with the tree locked; finding A3 of
the Design Review (section 5) holds the base to 52 ps for such a rise.

4. Own checks
=============

The recorded target ran the own checks after both sign-off runs, and all
passed. On the base: the targets check (utilization 53.56%, SLVT 9.10%, hold
cells 1.58% of cell area, no endpoint under the ECO's hold raise, 46 nets
over 120 ps, 46 predicted ECO cells), scan shift (8 of 8 chains) and the
four-state reset run (no control output unknown after reset). On the ECO
revision: the ECO constraint values (10 ps hold uncertainty, 120 ps
transition, every other line as in the base), the frozen macros and
registers (21,832 cells compared), the hold share (1.58%, under 8%), the
targets check and scan shift (8 of 8 chains). The ECO revision's targets
lines:

.. code-block:: text

   cell_area_um2                     13493.0            -  PASS
   utilization_pct                     53.57      54 +- 1  PASS
   standard_cells                      79307            -  PASS
   slvt_cells_pct                       9.14        <= 32  PASS
   hold_cell_area_pct                   1.58          < 8  PASS

5. Paths by group
=================

The ten worst endpoints of each group of the block's timing risks, in
``func``, from the timing reports of the hand-off views of run 38 in the
recorded run (``build/mkr/views/timing_func_slow.rpt`` and
``timing_func_fast.rpt``, read by ``scripts/path_groups.py``). These are the
flow's timing on the extracted SPEF of run 38 with the base constraints, not
sign-off's, which reads its own extraction. Sign-off's worst setup path
(+54.7 ps) lies inside the search unit, in none of these groups. The crossings
carry ``set_false_path -hold``, so they have no hold path. The address and
write-data paths into the SRAMs (``ce_in``, ``addr_in``, ``wd_in``) are among
the macro read stages.

.. code-block:: text

   Setup in func at SS, slack in ps
     macro read stages (from the SRAMs):
          81.3  u_list_cache.port_index[1]$_DFF_P_/D
         102.9  u_list_cache.port_index[2]$_DFF_P_/D
         103.7  u_list_cache.port_index[4]$_DFF_P_/D
         104.9  u_list_cache.port_index[5]$_DFF_P_/D
         108.2  u_list_cache.port_index[0]$_DFF_P_/D
         109.1  u_list_cache.port_index[3]$_DFF_P_/D
         131.9  u_ctx_cache.g_data[2].u_data.u_macro/ce_in
         150.9  u_ctx_cache.g_data[0].u_data.u_macro/ce_in
         165.0  u_list_cache.port_tag_enable$_DFF_P_/D
         167.5  u_list_cache.port_data_enable[0]$_DFF_P_/D
     direct path, into the mid-die stage:
         454.5  u_egress.middle_valid$_DFF_P_/D
         543.6  u_egress.middle[119]$_DFF_P_/D
         551.5  u_egress.middle[154]$_DFF_P_/D
         554.3  u_egress.middle[78]$_DFF_P_/D
         565.2  u_egress.middle[72]$_DFF_P_/D
         565.7  u_egress.middle[51]$_DFF_P_/D
         570.0  u_egress.middle[93]$_DFF_P_/D
         575.5  u_egress.middle[58]$_DFF_P_/D
         576.6  u_egress.middle[112]$_DFF_P_/D
         580.4  u_egress.middle[134]$_DFF_P_/D
     direct path, from the mid-die stage:
         159.7  u_walker.emit_segment[22]$_DFFE_PP_/D
         163.5  u_walker.emit_segment[82]$_DFFE_PP_/D
         164.2  u_walker.emit_segment[0]$_DFFE_PP_/D
         164.5  u_walker.emit_segment[28]$_DFFE_PP_/D
         165.2  u_walker.emit_segment[36]$_DFFE_PP_/D
         166.7  u_walker.emit_segment[42]$_DFFE_PP_/D
         167.3  u_walker.emit_segment[74]$_DFFE_PP_/D
         167.5  u_walker.emit_segment[87]$_DFFE_PP_/D
         169.0  u_walker.emit_segment[85]$_DFFE_PP_/D
         170.6  u_walker.emit_segment[32]$_DFFE_PP_/D
     crossings, core to fabric:
         451.5  u_fetch.araddr_q[4]$_DFFE_PP_/D
         455.1  u_fetch.araddr_q[31]$_DFFE_PP_/D
         455.8  u_fetch.araddr_q[26]$_DFFE_PP_/D
         456.4  u_fetch.araddr_q[34]$_DFFE_PP_/D
         458.5  u_fetch.araddr_q[18]$_DFFE_PP_/D
         459.4  u_fetch.araddr_q[32]$_DFFE_PP_/D
         459.6  u_fetch.araddr_q[22]$_DFFE_PP_/D
         459.8  u_fetch.araddr_q[17]$_DFFE_PP_/D
         460.2  u_fetch.araddr_q[35]$_DFFE_PP_/D
         460.3  u_fetch.araddr_q[1]$_DFFE_PP_/D
     crossings, fabric to core:
         258.6  u_walker.emit_status[11][1]$_DFFE_PP_/D
         264.2  u_walker.emit_status[3][1]$_DFFE_PP_/D
         270.4  u_walker.state[13][0]$_DFFE_PP_/D
         272.4  u_walker.form[10][0]$_DFFE_PP_/D
         273.2  u_walker.state[12][2]$_DFFE_PP_/D
         273.7  u_walker.emit_status[12][1]$_DFFE_PP_/D
         273.7  u_walker.form[12][1]$_DFFE_PP_/D
         273.8  u_walker.form[1][0]$_DFFE_PP_/D
         273.9  u_walker.form[3][1]$_DFFE_PP_/D
         273.9  u_walker.form[3][0]$_DFFE_PP_/D
     port paths, from inputs:
          92.6  u_egress.g_entry[2].u_entry_gate.u_icg/ENA
          96.2  u_egress.g_entry[6].u_entry_gate.u_icg/ENA
          99.4  u_egress.g_entry[3].u_entry_gate.u_icg/ENA
         100.0  u_egress.count[2]$_DFFE_PP_/D
         101.1  u_egress.g_entry[4].u_entry_gate.u_icg/ENA
         101.5  u_egress.g_entry[5].u_entry_gate.u_icg/ENA
         105.1  u_egress.g_entry[8].u_entry_gate.u_icg/ENA
         106.7  u_egress.g_entry[0].u_entry_gate.u_icg/ENA
         106.9  u_egress.g_entry[1].u_entry_gate.u_icg/ENA
         107.3  u_egress.g_entry[9].u_entry_gate.u_icg/ENA
     port paths, to outputs:
         106.5  seg_data[120]
         111.8  seg_data[121]
         124.8  seg_data[143]
         128.0  seg_data[123]
         141.1  seg_data[125]
         157.5  seg_data[111]
         160.3  seg_valid
         169.5  seg_data[159]
         170.3  seg_data[158]
         188.9  seg_data[127]

   Hold in func at FF, slack in ps
     macro read stages (from the SRAMs):
         136.3  u_ctx_cache.context_count[12]$_DFF_P_/D
         136.4  u_ctx_cache.context_count[11]$_DFF_P_/D
         136.7  u_ctx_cache.context_count[7]$_DFF_P_/D
         137.5  u_ctx_cache.context_line[32]$_DFF_P_/D
         137.8  u_ctx_cache.context_count[5]$_DFF_P_/D
         138.1  u_ctx_cache.context_count[3]$_DFF_P_/D
         138.4  u_ctx_cache.context_count[2]$_DFF_P_/D
         138.7  u_ctx_cache.context_count[8]$_DFF_P_/D
         139.1  u_ctx_cache.context_count[4]$_DFF_P_/D
         139.2  u_ctx_cache.context_count[10]$_DFF_P_/D
     direct path, into the mid-die stage:
          19.0  u_egress.middle[80]$_DFF_P_/SI
          19.5  u_egress.middle[83]$_DFF_P_/SI
          20.1  u_egress.middle[108]$_DFF_P_/SI
          21.3  u_egress.middle[23]$_DFF_P_/SI
          23.2  u_egress.middle[97]$_DFF_P_/SI
          24.2  u_egress.middle[150]$_DFF_P_/SI
          24.5  u_egress.middle[73]$_DFF_P_/SI
          24.5  u_egress.middle[119]$_DFF_P_/SI
          24.6  u_egress.middle[155]$_DFF_P_/SI
          24.7  u_egress.middle[82]$_DFF_P_/SI
     direct path, from the mid-die stage:
          16.1  u_egress.g_entry[5].value[128]$_DFF_P_/SI
          19.0  u_egress.middle[80]$_DFF_P_/SI
          19.5  u_egress.middle[83]$_DFF_P_/SI
          21.3  u_egress.middle[23]$_DFF_P_/SI
          23.2  u_egress.middle[97]$_DFF_P_/SI
          24.3  u_egress.seg_data[136]$_DFFE_PP_/SI
          24.5  u_egress.middle[73]$_DFF_P_/SI
          24.6  u_egress.middle[155]$_DFF_P_/SI
          24.7  u_egress.middle[82]$_DFF_P_/SI
          24.9  u_egress.middle[130]$_DFF_P_/SI
     crossings, core to fabric: no path in the report
     crossings, fabric to core: no path in the report
     port paths, from inputs:
          14.8  u_fetch.r_data_q[137]$_DFF_P_/D
          15.0  u_fetch.r_data_q[162]$_DFF_P_/D
          15.2  u_fetch.r_data_q[138]$_DFF_P_/D
          15.2  u_fetch.r_data_q[119]$_DFF_P_/D
          15.6  u_fetch.r_data_q[167]$_DFF_P_/D
          15.7  u_fetch.r_data_q[166]$_DFF_P_/D
          15.8  u_fetch.r_data_q[168]$_DFF_P_/D
          15.9  u_fetch.r_data_q[169]$_DFF_P_/D
          16.0  u_fetch.r_data_q[61]$_DFF_P_/D
          16.4  u_fetch.r_data_q[175]$_DFF_P_/D
     port paths, to outputs:
          33.2  fab_araddr[6]
          36.9  seg_data[50]
          37.3  seg_data[48]
          37.7  seg_data[18]
          37.7  seg_data[14]
          38.0  seg_data[33]
          38.5  seg_data[10]
          38.8  seg_data[27]
          38.8  seg_data[25]
          38.8  fab_araddr[5]

6. Release run
==============

``make -j 3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` ran on a clean
checkout of commit 193df5c, which holds the figures above in
``runs/signoff.csv``, with an empty build folder. It rebuilt both revisions,
whose final DEFs are the same byte for byte as those of the recorded run, and
took 60 minutes. Both runs applied the release bars, compared every figure
with the record and ended with SIGNOFF PASS. The own checks after them all
passed again, and the target exited with 0. The following lines are quoted
from the two outputs.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mkr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

7. Earlier runs
===============

Release 1.0 (commit 5cf03c2) was signed off on run 33 and E5. Its recorded
run, ``make -j 3 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` on a clean
checkout of commit dad2ca0, took 100 minutes and ended with SIGNOFF PASS for
both revisions (28 and 29 checks); its figures are in section 3. Its own
checks all passed but the ECO revision's targets check, which failed on the
utilization of 55.0007% against the window of 53 to 55%, so that target
exited with an error. Its release run on a clean checkout of commit 5cf03c2
rebuilt both revisions byte for byte, took 90 minutes, passed the record
check (20 of 20 and 21 of 21 items) and ended with SIGNOFF PASS for both
(29 and 30 checks), with the same own-check miss.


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
