.. ==============================================================================
.. 08_eco.rst  ECO revision on the routed base of run 32
.. ==============================================================================

==============================
Run E1: ECO revision on run 32
==============================

The next stepping adopts 10 ps of hold uncertainty and a maximum transition
of 120 ps. Run E1 is ``make eco`` on a copy of run 32's routed database, as
the recorded sign-off run of commit b4cbd34 rebuilt it from a clean checkout.
The ECO constraints (``eco/mkr_eco_func.sdc``, ``eco/mkr_eco_shift.sdc``) read
the base's and set the two values. The script (``eco/eco.tcl``) repairs slew
at SS and hold at SS and FF in both modes, checks setup after each round,
legalizes only the new and resized cells with every other cell locked,
reroutes only the nets that they touch, and then fills and writes the DEF,
netlist, SPEF and GDS. The clock tree, macros, pins and registers are held.

1. Exposure and changes
=======================

The script measured the following exposure on the base, and the figures after
its three rounds, on its own extraction.

===============================================  ==========  ==========
Figure (ECO constraints)                         Before      After
===============================================  ==========  ==========
Hold endpoints failing, ``func`` and ``shift``   15 at FF    0
at SS and FF                                     0 at SS     0
Pins over 120 ps at SS                           263         1
Nets over 120 ps at SS                           30          1
Setup slack, ``func`` at SS, ps                  +26.7       +26.0
Hold slack, ``func`` at FF, ps                   -1.6        +1.1
Hold slack, ``func`` at SS, ps                   +4.5        +14.2
Worst transition at SS, ps                       142.0       123.1
Worst transition at FF, ps                       113.5       113.5
===============================================  ==========  ==========

``shift`` gives the same hold and transition figures as ``func``, and its
setup slack is above 8.3 ns at both corners. The script counted 141 cells
added, 63 resized and 10 moved, with 40 of the added cells hold cells
(2.3 um2), and routed 358 nets again in 124 s. The router left no violation,
no antenna and no wiring fault.

Sign-off's own figures of the change, from its frozen check against run 32's
DEF, are the following.

=============================  ==========  ==========
Figure                         Sign-off    Limit
=============================  ==========  ==========
Cells added                    SO_ADDED    --
Cells resized                  SO_RESIZED  --
Added plus resized             SO_SUM      2,000
Cells moved                    SO_MOVED    400
Cells removed                  SO_REMOVED  --
Nets rerouted                  SO_NETS     --
=============================  ==========  ==========

The hold cells take 542.0 of 13,878.6 um2 of cell area in the ECO revision,
3.91%, against the limit of under 8% (``make eco-checks``).

2. The list channel
===================

The requirements expect the extra hold delay and the tighter transition limit
to collide with setup in the list channel. In E1 they did not. Of the 214
cells that the script changed, 76 lie in the channel between the list
columns: 51 added, 19 resized and 6 moved. No endpoint in the channel has
setup slack under 60 ps at SS, before or after the ECO, and the worst hold
slack there went from +32.3 ps (base constraints) to +27.3 ps (ECO
constraints), on a scan input of the prefix stage. Each round of the script
checks setup on every endpoint, and no hold fix was refused for setup. The
hold fixes landed where the base had left margin: its repair ended with no
endpoint under 5 ps in the channel, and the 15 that failed at 10 ps lay
elsewhere.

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

The script's figures rest on its own extraction, and sign-off's on its own
(``signoff.rst``). The layout picture of E1 is ``layout_eco.png``.
