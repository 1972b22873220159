.. ==============================================================================
.. signoff.rst  Recorded sign-off runs of both revisions on run 32
.. ==============================================================================

=====================================================
Sign-off: recorded runs of both revisions on run 32
=====================================================

``make -j 3 signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
b4cbd34 with an empty build folder. It rebuilt synthesis and every layout
stage of the base to GDS (run 32), then the ECO revision on a copy of it (run
E1), the hand-off views and pictures of both, and ran the sign-off command
whole on ``signoff/mkr.toml`` and ``signoff/mkr_eco.toml`` side by side, each
with ``-j 3 --record``, and then the project's own checks. The base's final
DEF equals that of the working layout of run 32 byte for byte. The whole
target took 163 minutes and exited with an error, because the ECO run failed.

1. Base revision
================

The following lines are quoted from the base run's output.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 97 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 174 s
   PASS  crossings    8 of 8 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 451 s
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  grid         7 of 7 items passed, 1607 s
   PASS  rtl          6 of 6 items passed, 1984 s
   PASS  power        4 of 4 items passed, 2580 s
   PASS  coverage     3 of 3 items passed, 3284 s
   PASS  bench        16 of 16 items passed, 3462 s
   PASS  parasitics   3 of 3 items passed, 3627 s
   PASS  electrical   13 of 13 items passed, 3627 s
   PASS  slack        45 of 45 items passed, 3635 s
   PASS  corners      11 of 11 items passed, 3635 s
   PASS  ir           2 of 2 items passed, 3753 s
   PASS  macros       23 of 23 items passed, 4520 s
   PASS  routing      6 of 6 items passed, 5103 s
   PASS  gatesim      24 of 24 items passed, 5411 s
   PASS  drc          3 of 3 items passed, 7061 s
   PASS  mutants      2 of 2 items passed, 7366 s
   PASS  exceptions   3 of 3 items passed, 8783 s
   PASS  constrained  19 of 19 items passed, 8784 s
   PASS  clocks       16 of 16 items passed, 8784 s
   PASS  sdc          23 of 23 items passed, 8785 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_direct_latency_cycles=7 bench_segments_per_kcycle=1000 bench_walk_step_cycles=5
            bench_walk_segments_per_kcycle=707 bench_walk_segments_bound_per_kcycle=790 synth_cells=55463
            die_area_um2=45315 core_area_um2=44104 cell_area_um2=13869 wire_length_um=9.7643e+05
            power_mw=65.665 period_ns=1.111 setup_slack_ns=0.046472 hold_slack_ns=0.001779
            timed_endpoints=90575 exceptions=14 excepted_endpoints=3882 max_delays_ns=11.111
   SIGNOFF PASS mkr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. ECO revision
===============

The following lines are quoted from the ECO run's output.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 176 s
   PASS  structure    7 of 7 items passed, 220 s
   PASS  size         2 of 2 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  placement    4 of 4 items passed, 524 s
   PASS  frozen       6 of 6 items passed, 745 s
   PASS  lvs          7 of 7 items passed, 1033 s
   PASS  grid         7 of 7 items passed, 1165 s
   PASS  crossings    8 of 8 items passed, 1877 s
   PASS  rtl          6 of 6 items passed, 2169 s
   PASS  coverage     3 of 3 items passed, 2306 s
   PASS  power        4 of 4 items passed, 2862 s
   OPEN  electrical   11 of 13 items passed, 3420 s
           fail slew/func/SS: 3 pins over; worst clkbuf_2_1__f__023240_/A 0.1259 ns (at most 0.12),
            clkbuf_2_4__f__023240_/A 0.1245 ns (at most 0.12) [open: 1 clock tree net at 123.1 ps at SS
            against the ECO's 120 ps (run 31): clknet_0__023240_, from the kit's largest clock buffer
            (BUFx16f) to five tree buffers; the tree is frozen in the ECO, and wider wires made it slower
            (144.6 ps)]
           fail slew/shift/SS: 3 pins over; worst clkbuf_2_1__f__023240_/A 0.1259 ns (at most 0.12),
            clkbuf_2_4__f__023240_/A 0.1245 ns (at most 0.12) [open: 1 clock tree net at 123.1 ps at SS
            against the ECO's 120 ps (run 31): clknet_0__023240_, from the kit's largest clock buffer
            (BUFx16f) to five tree buffers; the tree is frozen in the ECO, and wider wires made it slower
            (144.6 ps)]
   PASS  parasitics   3 of 3 items passed, 3423 s
   FAIL  slack        43 of 45 items passed, 3431 s
           fail hold/func/FF: -0.001347 ns (at least 0), u_egress.g_entry[5].value[12]$_DFF_P_/QN to
            u_egress.g_entry[0].value[25]$_DFF_P_/SI; 11 of 45043 endpoints miss, by 0.006966 ns in all
           fail hold/shift/FF: -0.001347 ns (at least 0), u_egress.g_entry[5].value[12]$_DFF_P_/QN to
            u_egress.g_entry[0].value[25]$_DFF_P_/SI; 11 of 45043 endpoints miss, by 0.006966 ns in all
   PASS  corners      11 of 11 items passed, 3432 s
   PASS  ir           2 of 2 items passed, 3817 s
   PASS  bench        16 of 16 items passed, 4760 s
   PASS  routing      6 of 6 items passed, 5188 s
   PASS  macros       23 of 23 items passed, 5906 s
   PASS  gatesim      24 of 24 items passed, 6517 s
   PASS  drc          3 of 3 items passed, 7563 s
   PASS  mutants      2 of 2 items passed, 7866 s
   PASS  exceptions   3 of 3 items passed, 8605 s
   PASS  constrained  19 of 19 items passed, 8606 s
   PASS  clocks       16 of 16 items passed, 8606 s
   PASS  sdc          23 of 23 items passed, 8607 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_direct_latency_cycles=7 bench_segments_per_kcycle=1000 bench_walk_step_cycles=5
            bench_walk_segments_per_kcycle=707 bench_walk_segments_bound_per_kcycle=790 synth_cells=85459
            die_area_um2=45315 core_area_um2=44104 cell_area_um2=13879 wire_length_um=9.7864e+05
            power_mw=65.67 period_ns=1.111 setup_slack_ns=0.046474 hold_slack_ns=-0.001347
            timed_endpoints=90575 exceptions=14 excepted_endpoints=3882 max_delays_ns=11.111
            cells_added_resized=204
   SIGNOFF FAIL mkr_eco (not signed off): 27 passed; failed: slack; open: electrical; not applicable:
            antenna, rebuilt, levels, faults, record

3. Figures
==========

The following table gives the reports' figures of both runs. Times are in ps
unless marked.

=====================================  ============  ============  ============
Figure                                 Base, run 32  ECO, E1       ECO, E2
=====================================  ============  ============  ============
Setup slack, worst of every corner     +46.5         +46.5         +46.5
Hold slack at SS                       +12.7         +17.9         +18.2
Hold slack at TT                       +10.1         +6.9          +11.0
Hold slack at FF                       +1.8          -1.3          +0.9
Worst slew at SS (limit 160, 120)      140.9         125.9         125.9
Clock pin edge at TT (limit 60)        38.7          46.7          --
Power at SS, mixed workload, mW        65.7          65.7          --
IR drop, VDD and VSS                   2.35%, 2.11%  2.35%, 2.11%  --
Cells added, resized, moved            --            141, 63, 10   --
DRC violations                         0             0             --
Verdict                                PASS          FAIL (slack)  slack and
                                                                   electrical
                                                                   only
=====================================  ============  ============  ============

E2 is the ECO of commit 4b128c4 on the same base, whose sign-off run took only
the slack and electrical checks (run record 08). Hold slack is the same in
``func`` and ``shift``.

4. Own checks
=============

The recorded target then ran the own checks on the base and E1: targets,
scan shift (8 of 8 chains on each), the four-state reset run, and the ECO
constraint, frozen and hold share checks, and none failed. They were also run
on the same base and on E2 in the working copy: ``make targets`` (utilization 54.42%, SLVT 8.44%,
hold cells 3.89%, 18 predicted ECO cells), ``make scan-shift`` (8 of 8
chains), ``make xprop`` (no control output unknown after reset) on the base,
and ``make eco-checks`` (constraint values, frozen macros and registers, hold
share 4.00%) and ``make eco-scan-shift`` (8 of 8 chains) on E2. All passed.

5. Paths by group
=================

The ten worst endpoints of each group of the block's timing risks, in
``func``, from the timing reports of the hand-off views of run 32
(``build/mkr/views/timing_func_slow.rpt`` and ``timing_func_fast.rpt``).
These are the flow's timing on the extracted SPEF of run 32 with the base
constraints, not sign-off's, which reads its own extraction.

.. code-block:: text

   Setup in func at SS, slack in ps
     macro read stages (from the SRAMs):
          89.3  u_list_cache.port_index[0]$_DFF_P_/D
          89.3  u_list_cache.port_index[2]$_DFF_P_/D
          92.1  u_list_cache.port_index[5]$_DFF_P_/D
          92.3  u_list_cache.port_index[4]$_DFF_P_/D
          92.4  u_list_cache.port_index[3]$_DFF_P_/D
          93.9  u_list_cache.port_index[1]$_DFF_P_/D
         156.7  u_list_cache.port_tag_enable$_DFF_P_/D
         163.8  u_list_cache.port_data_enable[0]$_DFF_P_/D
         175.3  u_ctx_cache.g_data[2].u_data.u_macro/ce_in
         177.6  u_ctx_cache.g_data[0].u_data.u_macro/ce_in
     direct path, into the mid-die stage:
         306.8  u_egress.middle_valid$_DFF_P_/D
         543.8  u_egress.middle[119]$_DFF_P_/D
         569.7  u_egress.middle[93]$_DFF_P_/D
         571.6  u_egress.middle[112]$_DFF_P_/D
         576.1  u_egress.middle[145]$_DFF_P_/D
         579.4  u_egress.middle[72]$_DFF_P_/D
         580.5  u_egress.middle[117]$_DFF_P_/D
         581.3  u_egress.middle[51]$_DFF_P_/D
         582.2  u_egress.middle[78]$_DFF_P_/D
         583.0  u_egress.middle[58]$_DFF_P_/D
     direct path, from the mid-die stage:
         166.6  u_walker.emit_segment[127]$_DFFE_PP_/D
         166.7  u_walker.emit_segment[122]$_DFFE_PP_/D
         167.0  u_walker.emit_segment[116]$_DFFE_PP_/D
         170.1  u_walker.emit_segment[118]$_DFFE_PP_/D
         170.9  u_walker.emit_segment[53]$_DFFE_PP_/D
         173.7  u_walker.emit_segment[126]$_DFFE_PP_/D
         174.5  u_walker.emit_segment[106]$_DFFE_PP_/D
         175.4  u_walker.emit_segment[110]$_DFFE_PP_/D
         175.5  u_walker.emit_segment[65]$_DFFE_PP_/D
         176.9  u_walker.emit_segment[103]$_DFFE_PP_/D
     crossings, core to fabric:
         446.4  u_fetch.araddr_q[20]$_DFFE_PP_/D
         449.1  u_fetch.araddr_q[7]$_DFFE_PP_/D
         449.3  u_fetch.araddr_q[18]$_DFFE_PP_/D
         450.2  u_fetch.araddr_q[33]$_DFFE_PP_/D
         450.7  u_fetch.araddr_q[23]$_DFFE_PP_/D
         450.8  u_fetch.araddr_q[8]$_DFFE_PP_/D
         451.3  u_fetch.araddr_q[31]$_DFFE_PP_/D
         452.2  u_fetch.araddr_q[34]$_DFFE_PP_/D
         452.8  u_fetch.araddr_q[27]$_DFFE_PP_/D
         453.4  u_fetch.araddr_q[26]$_DFFE_PP_/D
     crossings, fabric to core:
         266.3  u_walker.state[13][2]$_DFFE_PP_/D
         276.1  u_walker.state[15][3]$_DFFE_PP_/D
         278.4  u_ctx_cache.fill_key[27]$_DFF_P_/D
         278.5  u_walker.state[14][2]$_DFFE_PP_/D
         278.6  u_walker.state[15][0]$_DFFE_PP_/D
         280.7  u_walker.state[8][3]$_DFFE_PP_/D
         280.7  u_walker.emit_status[3][1]$_DFFE_PP_/D
         284.4  u_walker.state[4][2]$_DFFE_PP_/D
         284.5  u_walker.state[15][2]$_DFFE_PP_/D
         286.4  u_walker.state[6][0]$_DFFE_PP_/D
     port paths, from inputs:
          93.7  u_lookup_arbiter.walker_turn$_DFFE_PP_/D
          94.1  u_lookup_arbiter.ingress_ahead$_DFF_P_/D
          94.3  u_egress.g_entry[2].u_entry_gate.u_icg/ENA
          96.3  u_egress.g_entry[6].u_entry_gate.u_icg/ENA
         100.4  u_egress.g_entry[3].u_entry_gate.u_icg/ENA
         102.3  u_egress.g_entry[4].u_entry_gate.u_icg/ENA
         102.4  u_egress.count[2]$_DFFE_PP_/D
         103.0  u_egress.g_entry[5].u_entry_gate.u_icg/ENA
         103.3  u_egress.count[3]$_DFFE_PP_/D
         104.8  u_egress.count[1]$_DFFE_PP_/D
     port paths, to outputs:
         136.5  seg_data[127]
         148.7  seg_valid
         154.0  seg_data[122]
         157.3  seg_data[120]
         163.4  req_ready
         172.3  seg_data[125]
         178.0  seg_data[124]
         197.3  seg_data[115]
         200.4  fab_rready
         200.9  seg_data[123]

   Hold in func at FF, slack in ps
     macro read stages (from the SRAMs):
         143.4  u_ctx_cache.context_length[58]$_DFF_P_/D
         143.5  u_ctx_cache.context_length[60]$_DFF_P_/D
         143.5  u_ctx_cache.context_length[56]$_DFF_P_/D
         143.5  u_ctx_cache.context_length[34]$_DFF_P_/D
         143.5  u_ctx_cache.context_length[57]$_DFF_P_/D
         143.5  u_ctx_cache.context_length[59]$_DFF_P_/D
         143.6  u_ctx_cache.context_length[38]$_DFF_P_/D
         143.7  u_ctx_cache.context_length[33]$_DFF_P_/D
         143.7  u_ctx_cache.context_length[32]$_DFF_P_/D
         143.7  u_ctx_cache.context_length[61]$_DFF_P_/D
     direct path, into the mid-die stage:
          11.5  u_egress.middle[146]$_DFF_P_/SI
          14.0  u_egress.middle[102]$_DFF_P_/SI
          17.0  u_egress.middle[154]$_DFF_P_/SI
          17.7  u_egress.middle[43]$_DFF_P_/SI
          18.0  u_egress.middle[24]$_DFF_P_/SI
          18.7  u_egress.middle[79]$_DFF_P_/SI
          19.4  u_egress.middle[105]$_DFF_P_/SI
          19.7  u_egress.middle[90]$_DFF_P_/SI
          19.9  u_egress.middle[127]$_DFF_P_/SI
          19.9  u_egress.middle[149]$_DFF_P_/SI
     direct path, from the mid-die stage:
           8.4  u_egress.g_entry[0].value[122]$_DFF_P_/SI
          10.2  u_egress.g_entry[8].value[80]$_DFF_P_/SI
          10.2  u_egress.g_entry[4].value[80]$_DFF_P_/SI
          10.4  u_egress.g_entry[0].value[56]$_DFF_P_/SI
          10.4  u_egress.g_entry[0].value[127]$_DFF_P_/SI
          10.7  u_egress.g_entry[5].value[21]$_DFF_P_/SI
          13.1  u_egress.g_entry[2].value[101]$_DFF_P_/SI
          14.0  u_egress.g_entry[9].value[42]$_DFF_P_/SI
          14.3  u_egress.g_entry[9].value[123]$_DFF_P_/SI
          14.5  u_egress.g_entry[0].value[73]$_DFF_P_/SI
     crossings, core to fabric: no path (the crossings carry set_false_path -hold)
     crossings, fabric to core: no path (the crossings carry set_false_path -hold)
     port paths, from inputs:
           6.5  u_fetch.r_data_q[17]$_DFF_P_/D
           6.8  u_fetch.r_data_q[8]$_DFF_P_/D
           6.8  u_ingress.beat[111]$_DFF_P_/D
           7.8  u_fetch.r_data_q[7]$_DFF_P_/D
           8.8  u_ingress.beat[24]$_DFF_P_/D
           9.7  u_ingress.beat[60]$_DFF_P_/D
          10.3  u_search.prefix_end_high$_DFF_P_/SI
          10.5  u_ingress.beat[49]$_DFF_P_/D
          10.6  u_ingress.beat[129]$_DFF_P_/D
          10.6  u_fetch.r_data_q[38]$_DFF_P_/D
     port paths, to outputs:
          27.3  scan_out[4]
          34.3  scan_out[5]
          34.4  seg_data[18]
          34.5  seg_data[13]
          34.8  seg_data[48]
          35.2  fab_araddr[8]
          36.0  scan_out[3]
          36.2  seg_data[50]
          37.2  seg_data[12]
          37.5  seg_data[33]

6. Earlier runs
===============

The first whole run on run 31 (commit 9e6140f) failed its electrical check on
one port, ``scan_out[4]``, which met its flop with no buffer. Its other checks
up to that point passed (lock, size, structure, design, crossings, lvs,
equiv, parasitics, slack, corners, placement, rtl, coverage, bench, power and
macros); it was stopped there, and the ECO run beside it was stopped at once.
The electrical stage was corrected (run record 07, section 4). Run 18's whole
run (commit c8bb3f5) had passed with 28 checks, at +67.1 ps of setup and
+5.2 ps of hold.
