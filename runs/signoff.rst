.. ==============================================================================
.. signoff.rst  Recorded sign-off runs of the three revisions
.. ==============================================================================

===========================================================
Sign-off: recorded runs of the three revisions on run 44
===========================================================

``make -j 3 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran on a clean
checkout of commit 0207132 with an empty build folder. It rebuilt synthesis
and every layout stage of the base to GDS (run 44), the ECO revision on a copy
of it (E7), the metal revision on the ECO revision (M1) with its patched RTL
synthesized anew, the hand-off views and pictures of all three, then ran the
sign-off command whole on ``signoff/mkr.toml`` and ``signoff/mkr_eco.toml``
side by side, each with ``-j 4 --record``, then on ``signoff/mkr_metal.toml``
alone, and then the project's own checks. The final DEFs of the three
revisions equal byte for byte those of runs 44, E7 and M1 of the run records.
The layouts and views took 10 minutes, the base and ECO runs 61 minutes side
by side, the metal run 49 minutes alone, and the whole target 121 minutes.
The three sign-off runs ended with SIGNOFF PASS, every own check passed on
each revision, and the target exited with 0.

1. Base revision
================

The following lines are quoted from the base run's output, without its notes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 61 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 172 s
   PASS  placement    4 of 4 items passed, 521 s
   PASS  rtl          6 of 6 items passed, 592 s
   PASS  lvs          7 of 7 items passed, 649 s
   PASS  grid         7 of 7 items passed, 657 s
   PASS  parasitics   3 of 3 items passed, 1393 s
   PASS  electrical   13 of 13 items passed, 1393 s
   PASS  slack        45 of 45 items passed, 1399 s
   PASS  power        4 of 4 items passed, 1399 s
   PASS  corners      11 of 11 items passed, 1401 s
   PASS  equiv        6 of 6 items passed, 1522 s
   PASS  coverage     3 of 3 items passed, 1687 s
   PASS  bench        16 of 16 items passed, 1799 s
   PASS  ir           2 of 2 items passed, 1897 s
   PASS  routing      6 of 6 items passed, 2924 s
   PASS  macros       23 of 23 items passed, 2964 s
   PASS  gatesim      24 of 24 items passed, 3055 s
   PASS  exceptions   3 of 3 items passed, 3068 s
   PASS  constrained  19 of 19 items passed, 3069 s
   PASS  clocks       16 of 16 items passed, 3069 s
   PASS  sdc          23 of 23 items passed, 3070 s
   PASS  drc          3 of 3 items passed, 3367 s
   PASS  mutants      2 of 2 items passed, 3444 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_direct_latency_cycles=7 bench_segments_per_kcycle=1000 bench_walk_step_cycles=5
            bench_walk_segments_per_kcycle=707 bench_walk_segments_bound_per_kcycle=790
            synth_cells=55463 die_area_um2=45315 core_area_um2=44104 cell_area_um2=13874
            wire_length_um=9.1905e+05 power_mw=65.874 period_ns=1.111 setup_slack_ns=0.037389
            hold_slack_ns=0.00967 timed_endpoints=90813 exceptions=14 excepted_endpoints=3882
            max_delays_ns=11.111
   SIGNOFF PASS mkr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. ECO revision
===============

The following lines are quoted from the ECO run's output, without its notes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 131 s
   PASS  size         2 of 2 items passed, 135 s
   PASS  design       14 of 14 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  frozen       6 of 6 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 764 s
   PASS  rtl          6 of 6 items passed, 788 s
   PASS  crossings    8 of 8 items passed, 806 s
   PASS  placement    4 of 4 items passed, 828 s
   PASS  coverage     3 of 3 items passed, 888 s
   PASS  grid         7 of 7 items passed, 950 s
   PASS  electrical   13 of 13 items passed, 1147 s
   PASS  parasitics   3 of 3 items passed, 1151 s
   PASS  slack        45 of 45 items passed, 1157 s
   PASS  corners      11 of 11 items passed, 1157 s
   PASS  bench        16 of 16 items passed, 2001 s
   PASS  power        4 of 4 items passed, 2100 s
   PASS  routing      6 of 6 items passed, 2493 s
   PASS  exceptions   3 of 3 items passed, 2763 s
   PASS  constrained  19 of 19 items passed, 2764 s
   PASS  clocks       16 of 16 items passed, 2764 s
   PASS  sdc          23 of 23 items passed, 2764 s
   PASS  ir           2 of 2 items passed, 2892 s
   PASS  macros       23 of 23 items passed, 3104 s
   PASS  gatesim      24 of 24 items passed, 3402 s
   PASS  drc          3 of 3 items passed, 3564 s
   PASS  mutants      2 of 2 items passed, 3654 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_direct_latency_cycles=7 bench_segments_per_kcycle=1000 bench_walk_step_cycles=5
            bench_walk_segments_per_kcycle=707 bench_walk_segments_bound_per_kcycle=790
            synth_cells=82739 die_area_um2=45315 core_area_um2=44104 cell_area_um2=13880
            wire_length_um=9.205e+05 power_mw=65.877 period_ns=1.111 setup_slack_ns=0.037309
            hold_slack_ns=0.004342 timed_endpoints=90813 exceptions=14 excepted_endpoints=3882
            max_delays_ns=11.111 cells_added_resized=172
   SIGNOFF PASS mkr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3. Metal revision
=================

The following lines are quoted from the metal run's output, without its notes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 53 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 158 s
   PASS  design       14 of 14 items passed, 229 s
   PASS  frozen       16 of 16 items passed, 308 s
   PASS  placement    4 of 4 items passed, 477 s
   PASS  grid         7 of 7 items passed, 491 s
   PASS  lvs          7 of 7 items passed, 538 s
   PASS  rtl          6 of 6 items passed, 739 s
   PASS  coverage     3 of 3 items passed, 784 s
   PASS  equiv        6 of 6 items passed, 787 s
   PASS  parasitics   3 of 3 items passed, 936 s
   PASS  electrical   13 of 13 items passed, 936 s
   PASS  slack        45 of 45 items passed, 940 s
   PASS  corners      11 of 11 items passed, 940 s
   PASS  bench        16 of 16 items passed, 1724 s
   PASS  power        4 of 4 items passed, 2031 s
   PASS  exceptions   3 of 3 items passed, 2197 s
   PASS  constrained  19 of 19 items passed, 2197 s
   PASS  clocks       16 of 16 items passed, 2197 s
   PASS  sdc          23 of 23 items passed, 2198 s
   PASS  routing      6 of 6 items passed, 2222 s
   PASS  macros       23 of 23 items passed, 2287 s
   PASS  ir           2 of 2 items passed, 2418 s
   PASS  gatesim      24 of 24 items passed, 2623 s
   PASS  drc          3 of 3 items passed, 2822 s
   PASS  mutants      2 of 2 items passed, 2915 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_direct_latency_cycles=7 bench_segments_per_kcycle=1000 bench_walk_step_cycles=5
            bench_walk_segments_per_kcycle=707 bench_walk_segments_bound_per_kcycle=790
            synth_cells=55597 die_area_um2=45315 core_area_um2=44104 cell_area_um2=13880
            wire_length_um=9.2051e+05 power_mw=65.877 period_ns=1.111 setup_slack_ns=0.037259
            hold_slack_ns=0.004342 timed_endpoints=90813 exceptions=14 excepted_endpoints=3882
            max_delays_ns=11.111 cells_changed=0
   SIGNOFF PASS mkr_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

4. Figures
==========

The following table gives the reports' figures of the three runs, with those
of the recorded run of release 1.1 (run 38 and E6, commit 8c5965a) beside
them. Times are in ps unless marked.

===================================  ==============  ==============  ==============  ============  ============
Figure                               Base, run 44    ECO, E7         Metal, M1       Base, run 38  ECO, E6
===================================  ==============  ==============  ==============  ============  ============
Setup slack, worst of every corner   +37.4           +37.3           +37.3           +54.7         +54.8
Hold slack at SS                     +28.0           +23.0           +23.0           +26.3         +21.3
Hold slack at TT                     +20.2           +15.2           +15.2           +17.9         +12.9
Hold slack at FF                     +9.7            +4.3            +4.3            +10.8         +5.8
Worst slew at SS (limit 160, 120)    144.6           118.7           118.7           137.7         108.7
Clock pin edge at TT (limit 60)      46.0            46.0            46.0            40.6          43.4
Power at SS, mixed workload, mW      65.87           65.88           65.88           65.61         65.62
IR drop, VDD and VSS                 2.35%, 2.11%    2.35%, 2.11%    2.35%, 2.11%    2.35%, 2.11%  2.35%, 2.11%
Cell area, um2                       13,873.9        13,879.9        13,879.9        13,485.7      13,493.0
Utilization                          54.44%          54.45%          54.45%          53.56%        53.57%
Cells, taps and fill left out        82,858          82,941          82,941          79,206        79,307
Cells that serve the function        80,716          80,799          80,799          79,206        79,307
Cells added plus resized, moved      --              172, 17         0, 0            --            198, 41
Nets routed again                    --              350             4               --            --
Wire length, um                      919,045         920,500         920,513         917,933       920,320
DRC and routing violations           0               0               0               0             0
Verdict                              PASS            PASS            PASS            PASS          PASS
===================================  ==============  ==============  ==============  ============  ============

Hold slack is the same in ``func`` and ``shift``. The worst setup path of
every revision runs from the context cache's stage 3 register through the
bounds compare to the result register's descend bit
(``u_ctx_cache.stage3[92]`` to ``u_ctx_cache.result[275]``). The base's worst
hold path at FF is a scan link from the spare flop of group 113 into the
search unit, and the ECO and metal revisions' a scan link inside an egress
entry. The worst slew of the ECO and metal revisions, 118.7 ps against
120 ps, is on the input of the clock tap of list data macro 2, a clock tree
cell that the ECO keeps as the base built it; the base's, 144.6 ps against
160 ps, is on a scan enable pin in the egress. The metal revision's figures
are those of the ECO revision but for the power, up by 0.1 uW, and the wire,
up by 13 um: sign-off counts 0 cells added, removed, resized or moved and 4
nets routed again. The ECO revision's cell counts are sign-off's, 172 added
or resized and 17 moved, and agree with the script's 83 added, 89 resized and
17 moved.

5. Memory and time
==================

One whole sign-off run of this design was measured alone first: the base of
run 43, which differs from run 44 only in the egress groups, on 4 jobs while
other work ran beside it for part of the time. The ECO and metal revisions of
run 44 were then measured side by side, to save an hour. The resident memory
of each run's own processes was sampled every 10 s, so each figure is that
run's own, whatever ran beside it; the times are those of the runs as they
ran. The recorded run was sampled the same way.

=================================  ==========  =============  ==============
Run                                Peak GB     Minutes        Beside it
=================================  ==========  =============  ==============
Base, run 43, before               21.2        57             other work
ECO, E7, before                    24.1        62             metal run
Metal, M1, before                  24.3        55             ECO run
Base, run 44, recorded             21.0        57             ECO run
ECO, E7, recorded                  25.3        61             base run
Metal, M1, recorded                22.7        49             CI preview
Base, run 44, release              19.4        93             ECO run
ECO, E7, release                   21.6        105            base run
Metal, M1, release                 23.0        114            nothing
=================================  ==========  =============  ==============

In the release run the per-run sampling of the base and ECO runs began 10
minutes after they started, so their two peaks leave out those minutes; the
sampling of the whole target, from its start, gave the pair at most 36.1 GB,
12 minutes after they started. The metal revision ran alone in the release
run, so its 23.0 GB is a figure measured alone, with the release bars. The
ECO revision has not been measured alone.

Two runs side by side took at most 38.9 GB of the machine's 47 GB in the
recorded run and 42.2 GB before it, so three would not fit, and ``make
signoff`` runs the metal revision after the other two.

6. Own checks
=============

The recorded target ran the own checks after the three sign-off runs, and all
passed. On the base: the targets check (utilization 54.44%, SLVT 9.89%, hold
cells 2.01% of cell area, spares 1.73% of cell area and within 19.4 um of
every cell, 80,716 cells that serve the function, no endpoint under the ECO's
hold raise, 49 nets over 120 ps and 49 predicted ECO cells), scan shift (8 of 8 chains) and the
four-state reset run (no control output unknown after reset). On the ECO
revision: the ECO constraint values, the frozen macros and registers (21,951
cells compared), the hold share (2.01%), the targets check (54.45%, SLVT
9.91%) and scan shift (8 of 8 chains). On the metal revision the same: the
constraint values, the frozen macros and registers against the base (21,951
cells), the hold share (2.01%), the targets check (54.45%) and scan shift (8
of 8 chains). The metal revision's targets lines:

.. code-block:: text

   cell_area_um2                     13879.9            -  PASS
   utilization_pct                     54.45      54 +- 1  PASS
   function_cells                      80799            -  PASS
   spare_area_pct                       1.73       1 to 2  PASS
   spare_distance_um                    19.4            -  PASS
   slvt_cells_pct                       9.91        <= 32  PASS
   hold_cell_area_pct                   2.01          < 8  PASS

7. Paths by group
=================

The ten worst endpoints of each group of the block's timing risks, in
``func``, from the timing reports of the hand-off views of run 44 in the
recorded run (``build/mkr/views/timing_func_slow.rpt`` and
``timing_func_fast.rpt``, read by ``scripts/path_groups.py``). These are the
flow's timing on the extracted SPEF of run 44 with the base constraints, not
sign-off's, which reads its own extraction. Sign-off's worst setup path
(+37.4 ps, section 4) lies in the context cache's checks, in none of these
groups. The crossings carry ``set_false_path -hold``, so they have no hold
path. The address and write-data paths into the SRAMs (``ce_in``,
``addr_in``, ``wd_in``) are among the macro read stages. The ECO and metal
revisions' reports are in their own ``views/`` folders.

.. code-block:: text

   Setup in func at SS, slack in ps
     macro read stages (from the SRAMs):
          46.6  u_list_cache.port_index[3]$_DFF_P_/D
          71.7  u_list_cache.port_index[2]$_DFF_P_/D
          74.0  u_list_cache.port_index[4]$_DFF_P_/D
          74.4  u_list_cache.port_index[0]$_DFF_P_/D
          74.6  u_list_cache.port_index[1]$_DFF_P_/D
          75.2  u_list_cache.port_index[5]$_DFF_P_/D
         102.7  u_list_cache.port_data_enable[0]$_DFF_P_/D
         147.7  u_list_cache.port_data_enable[3]$_DFF_P_/D
         152.1  u_list_cache.port_tag_enable$_DFF_P_/D
         153.2  u_list_cache.port_data_enable[2]$_DFF_P_/D
     direct path, into the mid-die stage:
         494.2  u_egress.middle_valid$_DFF_P_/D
         545.8  u_egress.middle[119]$_DFF_P_/D
         548.9  u_egress.middle[51]$_DFF_P_/D
         577.0  u_egress.middle[49]$_DFF_P_/D
         580.5  u_egress.middle[141]$_DFF_P_/D
         583.1  u_egress.middle[72]$_DFF_P_/D
         590.6  u_egress.middle[32]$_DFF_P_/D
         590.8  u_egress.middle[92]$_DFF_P_/D
         593.7  u_egress.middle[140]$_DFF_P_/D
         596.1  u_egress.middle[112]$_DFF_P_/D
     direct path, from the mid-die stage:
         104.0  u_walker.emit_segment[51]$_DFFE_PP_/D
         114.5  u_walker.emit_segment[38]$_DFFE_PP_/D
         119.9  u_walker.emit_segment[113]$_DFFE_PP_/D
         122.9  u_walker.emit_segment[27]$_DFFE_PP_/D
         124.1  u_walker.emit_segment[126]$_DFFE_PP_/D
         124.1  u_walker.emit_segment[99]$_DFFE_PP_/D
         124.7  u_walker.emit_segment[116]$_DFFE_PP_/D
         125.8  u_walker.emit_segment[105]$_DFFE_PP_/D
         126.2  u_walker.emit_segment[102]$_DFFE_PP_/D
         127.0  u_egress.seg_data[128]$_DFFE_PP_/D
     crossings, core to fabric:
         456.9  u_fetch.araddr_q[26]$_DFFE_PP_/D
         458.7  u_fetch.araddr_q[31]$_DFFE_PP_/D
         459.5  u_fetch.araddr_q[4]$_DFFE_PP_/D
         460.3  u_fetch.araddr_q[18]$_DFFE_PP_/D
         460.4  u_fetch.araddr_q[38]$_DFFE_PP_/D
         460.6  u_fetch.araddr_q[34]$_DFFE_PP_/D
         463.2  u_fetch.araddr_q[17]$_DFFE_PP_/D
         463.5  u_fetch.araddr_q[22]$_DFFE_PP_/D
         463.6  u_fetch.araddr_q[23]$_DFFE_PP_/D
         464.6  u_fetch.araddr_q[32]$_DFFE_PP_/D
     crossings, fabric to core:
         251.5  u_walker.form[2][1]$_DFFE_PP_/D
         255.5  u_walker.emit_status[2][1]$_DFFE_PP_/D
         256.3  u_walker.emit_status[14][1]$_DFFE_PP_/D
         257.2  u_walker.emit_status[4][1]$_DFFE_PP_/D
         261.9  u_walker.emit_status[14][0]$_DFFE_PP_/D
         262.2  u_walker.form[2][0]$_DFFE_PP_/D
         263.2  u_walker.emit_status[14][2]$_DFFE_PP_/D
         265.2  u_walker.form[1][0]$_DFFE_PP_/D
         265.7  u_walker.emit_status[4][0]$_DFFE_PP_/D
         265.7  u_walker.emit_status[4][2]$_DFFE_PP_/D
     port paths, from inputs:
          75.1  u_egress.g_entry[5].u_entry_gate.u_icg/ENA
          86.6  u_egress.g_entry[6].u_entry_gate.u_icg/ENA
          92.2  u_egress.g_entry[4].u_entry_gate.u_icg/ENA
          92.2  u_egress.g_entry[3].u_entry_gate.u_icg/ENA
          92.5  u_egress.g_entry[1].u_entry_gate.u_icg/ENA
          93.3  u_egress.g_entry[0].u_entry_gate.u_icg/ENA
          93.4  u_egress.g_entry[2].u_entry_gate.u_icg/ENA
         106.8  u_egress.g_entry[7].u_entry_gate.u_icg/ENA
         108.4  u_egress.g_entry[9].u_entry_gate.u_icg/ENA
         108.6  u_egress.g_entry[8].u_entry_gate.u_icg/ENA
     port paths, to outputs:
         116.4  seg_data[122]
         165.3  seg_data[125]
         165.4  seg_data[159]
         166.9  seg_data[120]
         168.7  seg_data[121]
         171.1  seg_data[119]
         171.8  scan_out[0]
         175.0  seg_valid
         175.1  seg_data[158]
         177.4  seg_data[118]
   
   Hold in func at FF, slack in ps
     macro read stages (from the SRAMs):
         132.2  u_search.capture_line[58]$_DFF_P_/D
         132.3  u_search.capture_line[44]$_DFF_P_/D
         132.3  u_search.capture_line[23]$_DFF_P_/D
         132.4  u_search.capture_line[29]$_DFF_P_/D
         132.4  u_search.capture_line[6]$_DFF_P_/D
         132.5  u_search.capture_line[37]$_DFF_P_/D
         132.7  u_search.capture_line[0]$_DFF_P_/D
         132.7  u_search.capture_line[12]$_DFF_P_/D
         132.7  u_search.capture_line[16]$_DFF_P_/D
         132.9  u_search.capture_line[26]$_DFF_P_/D
     direct path, into the mid-die stage:
          14.0  u_egress.middle[68]$_DFF_P_/SI
          16.4  u_egress.middle[95]$_DFF_P_/SI
          20.1  u_egress.middle[55]$_DFF_P_/SI
          23.8  u_egress.middle[129]$_DFF_P_/SI
          23.9  u_egress.middle[142]$_DFF_P_/SI
          23.9  u_egress.middle[150]$_DFF_P_/SI
          24.2  u_egress.middle[62]$_DFF_P_/SI
          24.2  u_egress.middle[132]$_DFF_P_/SI
          24.4  u_egress.middle[158]$_DFF_P_/SI
          24.4  u_egress.middle[135]$_DFF_P_/SI
     direct path, from the mid-die stage:
          20.1  u_egress.middle[55]$_DFF_P_/SI
          20.9  u_egress.g_entry[6].value[156]$_DFF_P_/SI
          22.1  u_egress.seg_data[126]$_DFFE_PP_/SI
          23.8  u_egress.middle[129]$_DFF_P_/SI
          24.2  u_egress.middle[62]$_DFF_P_/SI
          24.2  u_egress.middle[132]$_DFF_P_/SI
          24.4  u_egress.middle[158]$_DFF_P_/SI
          24.4  u_egress.seg_data[138]$_DFFE_PP_/SI
          24.4  u_egress.middle[135]$_DFF_P_/SI
          24.6  u_egress.middle[155]$_DFF_P_/SI
     crossings, core to fabric: no path in the report
     crossings, fabric to core: no path in the report
     port paths, from inputs:
          13.8  u_fetch.r_data_q[123]$_DFF_P_/D
          13.9  u_fetch.r_data_q[98]$_DFF_P_/D
          14.0  u_fetch.r_data_q[95]$_DFF_P_/D
          14.0  u_fetch.r_data_q[130]$_DFF_P_/D
          14.0  u_fetch.r_data_q[120]$_DFF_P_/D
          14.1  u_fetch.r_data_q[133]$_DFF_P_/D
          14.1  u_fetch.r_data_q[131]$_DFF_P_/D
          14.2  u_fetch.r_data_q[87]$_DFF_P_/D
          14.2  u_fetch.r_data_q[129]$_DFF_P_/D
          14.2  u_fetch.r_data_q[132]$_DFF_P_/D
     port paths, to outputs:
          37.7  fab_araddr[6]
          38.8  fab_araddr[5]
          41.0  fab_araddr[8]
          47.3  seg_data[57]
          50.0  fab_araddr[15]
          50.0  fab_araddr[32]
          50.2  fab_araddr[21]
          50.7  seg_data[42]
          50.8  fab_araddr[12]
          51.1  seg_data[92]
   

8. Release run
==============

``make -j 3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` ran on a clean
checkout of commit 71c1ce7, release 1.2, with an empty build folder, on a
machine whose build cache had been emptied. It rebuilt synthesis, the three
layouts, their views and pictures in 19 minutes, ran the base and ECO
sign-off side by side (93 and 105 minutes), then the metal revision alone
(114 minutes), then the own checks. The whole target took 242 minutes and
exited with 0. Each run took longer than in the recorded run (57, 61 and 49
minutes); the cause was not traced.

Each revision ended with SIGNOFF PASS: the base with 29 checks, the ECO and
metal revisions with 30 each, one more than in the recorded run, the record
check, which compared each run's figures with ``signoff.csv`` and passed 20
of 20, 21 of 21 and 21 of 21 items. Every own check passed on each revision,
as in section 6. The six pictures that the run drew (the base's placement,
spares, congestion and layout, the ECO revision's layout and the metal
revision's patch) are byte-identical to those committed from the recorded
run. The recorded run's DEFs were not kept on this machine, so the DEFs
themselves were not compared. The console lines:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mkr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mkr_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make exit 0 seconds 14492

9. Earlier runs
===============

Release 1.1 (commit 193df5c) was signed off on run 38 and E6. Its recorded
run, on a clean checkout of commit 8c5965a, took 61 minutes and ended with
SIGNOFF PASS for both revisions (28 and 29 checks), with every own check
passing; its figures are in section 4. Its release run on a clean checkout of
commit 193df5c rebuilt both revisions byte for byte, took 60 minutes, passed
the record check (20 of 20 and 21 of 21 items) and ended with SIGNOFF PASS for
both (29 and 30 checks) and a zero exit of ``make signoff``.

Release 1.0 (commit 5cf03c2) was signed off on run 33 and E5. Its recorded
run, on a clean checkout of commit dad2ca0, took 100 minutes and ended with
SIGNOFF PASS for both revisions (28 and 29 checks). Its own checks all passed
but the ECO revision's targets check, which failed on the utilization of
55.0007% against the window of 53 to 55%, so that target exited with an
error. Its release run on a clean checkout of commit 5cf03c2 rebuilt both
revisions byte for byte, took 90 minutes, passed the record check and ended
with SIGNOFF PASS for both, with the same own-check miss.

The recorded run of commit d8b0d3b was stopped when its ECO revision E4
failed the frozen check on one clock tree buffer moved by one site (run record
08, section 4). The first recorded run, of commit b4cbd34 on run 32 and E1,
passed the base and failed the ECO on hold at FF by 1.3 ps and one clock net
at 123.1 ps (run records 07 and 08). The first whole run on run 31 failed its
electrical check on one port, and run 18's whole run passed with 28 checks.
