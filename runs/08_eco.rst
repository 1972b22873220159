.. ==============================================================================
.. 08_eco.rst  ECO revision on the routed base of run 32
.. ==============================================================================

======================================
Runs E1 and E2: ECO revision on run 32
======================================

The next stepping adopts 10 ps of hold uncertainty and a maximum transition
of 120 ps. Each run is ``make eco`` on a copy of run 32's routed database.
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

3. What is open
===============

One clock net stays over 120 ps: ``clknet_0__023240_`` reads 123.1 ps at SS
at the input of one of the five tree buffers that it drives. Its driver is a
BUFx16f, the kit's largest clock buffer, and the clock tree is frozen in the
ECO, so the script cannot change it. In the base the electrical stage tried
wider wires on it, which made it 144.6 ps. The miss stands in
``signoff/pending``.

4. Not checked
==============

The script's figures rest on its own extraction, and sign-off's on its own.
E2 had no whole sign-off run, so its frozen, equivalence, goals, DRC, LVS and
power checks were not run; its layout picture is ``layout_eco.png``, made by
``make picture`` on the ECO database of E2.
