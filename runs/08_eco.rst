.. ==============================================================================
.. 08_eco.rst  ECO revision on the routed bases of runs 32 and 33
.. ==============================================================================

==========================================================
Runs E1 to E5: ECO revision on the bases of runs 32 and 33
==========================================================

The next stepping adopts 10 ps of hold uncertainty and a maximum transition
of 120 ps. Each run is ``make eco`` on a copy of the routed database of the
base: runs E1 and E2 on run 32, E3 to E5 on run 33.
The ECO constraints (``eco/mkr_eco_func.sdc``, ``eco/mkr_eco_shift.sdc``) read
the base's and set the two values. The script (``eco/eco.tcl``) repairs slew
at SS and hold at SS and FF in both modes, checks setup after each round,
legalizes only the new and resized cells with every other cell locked,
reroutes only the nets that they touch, and then fills and writes the DEF,
netlist, SPEF and GDS. The clock tree, macros, pins and registers are held.

Run E1 (commit b4cbd34) repaired hold to 1 ps over the ECO's uncertainty and
went through the recorded whole sign-off run (``signoff.rst``), which failed
hold at FF by 1.3 ps on 11 endpoints: sign-off read 2.4 ps less than the
script's extraction. Run E2 (commit 4b128c4) repairs to 4 ps, and had a
sign-off run of its slack and electrical checks only.

1. Exposure and changes
=======================

The script measured the following exposure on the base, and the figures after
its three rounds, on its own extraction.

===============================================  ==========  ==========  ==========
Figure (ECO constraints)                         Before      After E1    After E2
===============================================  ==========  ==========  ==========
Hold endpoints failing at FF, each mode          15          0           0
Hold endpoints failing at SS, each mode          0           0           0
Pins over 120 ps at SS                           263         1           1
Nets over 120 ps at SS                           30          1           1
Setup slack, ``func`` at SS                      +26.7       +26.0       +26.0
Hold slack, ``func`` at FF                       -1.6        +1.1        +4.0
Hold slack, ``func`` at SS                       +4.5        +14.2       +15.1
Worst transition at SS                           142.0       123.1       123.1
Worst transition at FF                           113.5       113.5       113.5
Cells added (hold cells among them)              --          141 (40)    380 (272)
Cells resized                                    --          63          64
Cells moved                                      --          10          13
Nets routed again                                --          358         835
Hold buffer share of cell area                   3.89%       3.91%       4.00%
Run time of the script, s                        --          124         155
===============================================  ==========  ==========  ==========

Slack and transition are in ps. ``shift`` gives the same hold and transition
figures as ``func``, and its setup slack is above 8.3 ns at both corners. The
router left no violation, no antenna and no wiring fault in either run. The
hold share of E2 is 555.5 of 13,892.6 um2 of cell area, against the limit of
under 8% (``make eco-checks``).

Sign-off's own figures of E1's change, from its frozen check against run 32's
DEF, are the following.

=============================  ==========  ==========
Figure                         E1          Limit
=============================  ==========  ==========
Cells added                    141         --
Cells resized                  63          --
Added plus resized             204         2,000
Cells moved                    10          400
Nets rerouted                  520         --
=============================  ==========  ==========

``signoff run signoff/mkr_eco.toml --only slack,electrical -j 4`` on E2
passed slack in every mode and corner and left electrical open on the one
listed clock net, as the following lines give.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1086 s
           fail slew/func/SS: 3 pins over; worst clkbuf_2_1__f__023240_/A 0.1259 ns (at most 0.12),
                clkbuf_2_4__f__023240_/A 0.1245 ns (at most 0.12)
   PASS  slack        45 of 45 items passed, 1090 s
   figures: period_ns=1.111 setup_slack_ns=0.046476 hold_slack_ns=0.000875

Its worst hold is +0.9 ps at FF, +11.0 ps at TT and +18.2 ps at SS, and its
worst setup +46.5 ps at SS. The worst slew is 125.9 ps at SS, 118.2 ps at TT
and 116.3 ps at FF, all on the clock net of section 3.

2. The list channel
===================

The requirements expect the extra hold delay and the tighter transition limit
to collide with setup in the list channel. In E1 and E2 they did not. Of the
214 cells that E1 changed, 76 lie in the channel between the list columns (51
added, 19 resized, 6 moved), and of E2's 456, 114 (87 added, 19 resized, 8
moved). No endpoint in the channel has setup slack under 60 ps at SS, before
or after either ECO. The worst hold slack there went from +32.3 ps (base
constraints) to +27.3 ps in E1 and +28.8 ps in E2 (ECO constraints), on scan
inputs of the search stages. Each round of the script checks setup on every
endpoint, and no hold fix was refused for setup. The hold fixes landed where
the base had left margin: its repair ended with no endpoint under 5 ps in the
channel, and the 15 that failed at 10 ps lay elsewhere.

3. What was open on run 32
==========================

One clock net stayed over 120 ps: ``clknet_0__023240_`` read 123.1 ps at SS
at the input of one of the five tree buffers that it drives. Its driver is a
BUFx16f, the kit's largest clock buffer, and the clock tree is frozen in the
ECO, so the script could not change it. In the base the electrical stage tried
wider wires on it, which made it 144.6 ps. The miss stood in
``signoff/pending`` until run 33 split the net in the base (Runs 19 to 33:
re-closure of the base, section 4).

4. Runs E3 to E5 on run 33
==========================

Run E3 is the script of commit 6908bc3 on run 33. Sign-off's check of slack
and electrical rules passed slack and failed electrical on five pins at SS:
four scan enable pins of egress registers at 123.6 ps and the buffer that
drives them at 121.5 ps. The repair had inserted that buffer, could not bring
its net under the aim of 108 ps (120 ps less 10%), and the round ended because
no pin was over 120 ps in the script's extraction (119.5 ps). The script now
upsizes, by one drive step, each driver still over the aim after the repair,
and ends a round only when no pin is over the aim (commit 60cf740). Run E4 is
that script on run 33.

``signoff run signoff/mkr_eco.toml --only slack,electrical -j 4`` on E4
passed slack in every mode and corner, with setup at +53.2 ps and hold at
+2.3 ps at FF, +12.7 ps at TT and +21.3 ps at SS. Its worst transition at SS
is 111.2 ps, on a scan input of the fetch stage's response FIFO. Electrical
then failed only on the pending row of the clock net, with nothing under it,
and the row was removed.

The whole sign-off run of commit d8b0d3b rebuilt E4 from a clean checkout,
and its frozen check failed on one clock tree buffer,
``clkbuf_leaf_17__023296_``, moved by one site (0.054 um) with its cell
unchanged; the script had counted it among its 22 moved cells. Printing the
buffer's place after each step of round 1 showed that the slew repair moved
it: repair legalizes the cells around each buffer that it inserts, and the
held cells were marked do-not-touch but only ``PLACED``. The script now sets
every held cell (clock tree cells, macros and registers) ``LOCKED`` from the
start until its checks, gives the status back there, and stops with an error
if any held cell has a new cell, place or orientation. That stop was seen to
fail once, on a copy of the script that moved the same buffer by one site
before it (``eco: 1 held cells changed, such as clkbuf_leaf_17__023296_``).
Run E5 is the script of commit dad2ca0 on run 33, and
``signoff run signoff/mkr_eco.toml --only frozen`` on it passed all 6 items.

===============================================  ==========  ==========  ==========
Figure (ECO constraints), script's extraction    Before      After E4    After E5
===============================================  ==========  ==========  ==========
Hold endpoints failing at FF or SS, each mode    0           0           0
Pins over 120 ps at SS                           428         0           0
Nets over 120 ps at SS                           49          0           0
Setup slack, ``func`` at SS                      +43.9       +43.9       +43.9
Hold slack, ``func`` at FF                       +1.4        +4.2        +4.2
Hold slack, ``func`` at SS                       +21.1       +21.4       +20.1
Worst transition at SS                           143.2       108.0       108.0
Worst transition at FF                           98.1        85.8        85.8
Cells added (hold cells among them)              --          126 (11)    132 (11)
Cells resized                                    --          95          93
Cells moved                                      --          22          16
Nets routed again                                --          383         374
Repair rounds                                    --          2           2
Hold buffer share of cell area                   3.95%       3.96%       3.96%
===============================================  ==========  ==========  ==========

The 49 nets over 120 ps are those of the scan enable tree, which both modes
hold constant and the script frees for its slew reports. In E5's round 1 the
repair added buffers and one of them was upsized for the aim; round 2 found
two drivers over the aim on the routed wires, and its repair brought them
under it. The router left no violation, no antenna and no wiring fault. The
hold share is 558.8 of 14,123.2 um2 of cell area, against the limit of under
8%.

In E4 and E5 no endpoint was refused a hold fix for setup, and the worst
setup slack stayed at +43.9 ps in the script's extraction. Of the 237 cells
that E4 changed, 77 lie in the channel between the list columns: 46 added, 19
resized, 9 moved and 3 both resized and moved. Of E5's 237, 75 do: 44 added,
21 resized, 9 moved and 1 both (``scripts/eco_channel.py``, which gives E1's
counts of section 2 again on E1's build). Setup slack of the channel's
endpoints alone was not measured for E4 or E5.

5. Not checked
==============

The script's figures rest on its own extraction, and sign-off's on its own.
E2 and E3 had no whole sign-off run, so their frozen, equivalence, goals,
DRC, LVS and power checks were not run. The whole run of commit d8b0d3b on E4
was stopped once its frozen check had failed; by then its lock, structure,
size, design, equivalence, placement, LVS, RTL, crossings, grid, parasitics,
electrical, slack, corners, bench and coverage checks had passed, and its
power, IR, DRC, routing, macros, gate simulation and mutants checks had not
finished. E5 is the ECO revision
of the recorded run (``signoff.rst``), and ``layout_eco.png`` is its routed
picture.
