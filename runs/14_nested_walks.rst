.. ==============================================================================
.. 14_nested_walks.rst  Range banks of nested walks, runs 53 to 57 and E11
.. ==============================================================================

=====================================================
Runs 53 to 57 and E11: range banks of nested walks
=====================================================

The mend of the fetch-error fields after a return (run record 12) kept the
presented ranges of lists at levels 3 and 4 in one range store that all walks
shared. A descent from a list at level 2 or 3 with range left after its
nested entry needed the store, and while another walk held it the descent was
refused and its entry looked up again. The holder kept the store for as long
as it searched its nested lists, so one walk's descent waited for another
walk's whole nested list. Each walk now keeps the ranges of its own path, and
the base and its ECO revision were laid out again.

1. Test
=======

Case T36 (``test=nested_wait``, Test Plan section 2) sends walk B alone, then
walk A, whose nested list at level 3 has 40 entries, and B again while A
searches it. It also offers 16 nested walks with four requests always
queued. The following figures are from the testbench on the RTL before the
mend (commit 657277d) and on the mended RTL (commit 0de2c9f), at seed 1 and
with both values of ``ENTRIES_PER_STEP``, which gave the same figures.

=================================================  ==============  ==============
Figure                                             Commit 657277d  Commit 0de2c9f
=================================================  ==============  ==============
B, Y's segment to C_B's first, alone (cycles)      18              18
B, the same while A searches C_A (cycles)          176             18
Nested throughput (segments per 1,000 cycles)      128             451
T36 verdict (limits 18 + 6 cycles, 400)            FAIL            PASS
=================================================  ==============  ==============

The throughput bound of the lookup port is 625 for this load. The case runs
in the status entry of the bench, and T33 and T34, the fetch-error cases after
returns, pass on the mended RTL.

2. Two codings of the ranges
============================

The first mend (commit 0de2c9f) gave each walk two registers for the ranges of
pushed parents at levels 2 and 3. They were copied from the walk's bank at the
push and back into it after the parent's stack record was read. The second
(commit 5c8f0b6) gives each walk a bank for each level, levels 1 and 2 sharing
the first (Block Specification, section 4.6). A descent writes only the bank
of the child's level, so nothing is copied. Both add 2,838 to 2,844 registers.

=====================================  ==============  ==============  ==============
Synthesis                              Commit 657277d  Commit 0de2c9f  Commit 5c8f0b6
=====================================  ==============  ==============  ==============
Cells                                  56,398          64,220          61,256
Registers                              21,981          24,825          24,819
Cell area, macros in (um2)             19,801.9        21,008.1        20,875.5
=====================================  ==============  ==============  ==============

The copy was a register-to-register path under two clock gates. On run 54
the repair on the global routes added 3,026 hold buffers, and its worst
endpoint before that repair was a parent register's D pin. The banks take
their data from the lookup result register, as the first bank did.

3. Layouts
==========

The outline stays at 297.0 x 148.5 um (Block Specification, section 7.1), so
the added registers raise the utilization. The following table gives the
runs. Slack is in ps, at the stage named.

=====  ========  =====================================  =========  ==========================  ===========
Run    Commit    Change                                 Placed     Result                      Routed
=====  ========  =====================================  =========  ==========================  ===========
53     0de2c9f   Parent registers, unpacked array       56.6%      GDS, +15.1 setup, +10.6     59.0%
                                                                   hold
54     8f12310   Parent registers, packed pair          56.6%      2 gcell edges over          --
                                                                   capacity, -27.3 at global
                                                                   route
55     5c8f0b6   A bank for each level                  --         1 gcell edge over           --
                                                                   capacity, +21.3 at global
                                                                   route
56     5c8f0b6   Routability-driven placement           56.2%      GDS, +1.0 after the route   58.3%
       + edits                                                     stage, -11.7 at finish
57     01d9f9f   Setup repaired after the electrical    56.2%      GDS, +2.0 setup, +10.8      58.3%
                 stage's clock edits                               hold
=====  ========  =====================================  =========  ==========================  ===========

Run 53 was not kept. Its parent registers were written by index from a
generate loop into an unpacked array, the coding that the RTL check read as a
memory on run 49 (run record 13), and the RTL check was not run on it. The
overflow of runs 54 and 55 lay at macro corners: the north-east corner of the
east context column on run 54, and the south-east corner of the north list
macro of the west column on run 55, each one or two tracks over on a
horizontal edge with free tracks beside it. The router's warning on run 55
gave 7% of the die asking for more than detailed routing can fill. Placement
now makes room for routes as well as timing (commit ca9b519), and run 56
routed with no edge over capacity.

On run 56 the worst setup slack fell from +1.0 ps after the route stage to
-11.7 ps after the electrical stage, whose clock edits moved arrivals. The
worst path ran from ``seg_ready`` to the egress's queue count, through four
hold buffers of the port's fanout.

.. code-block:: text

   Startpoint: seg_ready (input port clocked by clk)
   Endpoint: u_egress.count[0]$_DFFE_PP_
                             -11.7   slack (VIOLATED)

The electrical stage now repairs setup once more on extracted wires after its
clock edits, without touching clock nets, hold or limits (commit ca9b519),
and run 57 finished at +2.0 ps. Its ECO revision E11 added 64 cells, resized
62 and moved 7, and finished at +0.4 ps of setup and +5.9 ps of hold at FF
with the ECO's 10 ps uncertainty, by the flow's timing.

The utilization of run 57 is over the target of 54% and over the 55% that the
floorplan and targets checks allowed. At commit 01d9f9f the checks reported
the figure as waived, not passed, up to 60%, with the reason in the flow's
settings. That waiver relaxed the target, and run record 15 gives how it was
taken out and the miss listed.

4. Sign-off
===========

The recorded run is ``make -j 3 signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4`` on a clean checkout of commit 01d9f9f with an empty build
folder (run record 13 gives what it runs).

Both layouts equalled byte for byte those of the development folder (the
final DEFs of both revisions). The run took 2 hours 4 minutes. The base ended
with SIGNOFF PASS on 28 checks and the ECO revision on 29, and every own check
passed, the targets check with its utilization row waived. The make target
exited with 0. The constraint audit's four checks passed within the tripled
time-outs, at 5,736 s into the base run and 5,537 s into the ECO run. The
following lines are quoted from the two runs' output.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2611 s
   PASS  clocks       16 of 16 items passed, 5736 s
   SIGNOFF PASS mkr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mkr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==============  ==============
Figure (sign-off)                   Run 57          E11
==================================  ==============  ==============
Setup slack at SS                   +15.9 ps        +14.2 ps
Hold slack at FF                    +9.0 ps         +4.1 ps
Worst transition at SS              137.4 ps        111.8 ps
Static IR drop, VDD and VSS         2.33%, 2.12%    2.33%, 2.12%
Power at SS, mixed workload         65.87 mW        65.88 mW
Mutants caught, all and control     28/30, 16/20    28/30, 16/20
==================================  ==============  ==============

The ECO's worst transition is a clock leaf buffer's input, 8.2 ps under its
limit. Sign-off read the setup slack 14 ps better than the flow's own timing
on both revisions. Mutants 92 and 98 survive with no test (Test Plan, section
5).
