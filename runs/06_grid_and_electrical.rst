.. ==============================================================================
.. 06_grid_and_electrical.rst  Grid over the line tag macro, electrical repair
.. ==============================================================================

================================================
Run 18: tag macro grid and electrical repair
================================================

The whole sign-off run on run 16 failed on static IR drop at the line tag
macro and on the slew of the scan enable tree, and found two fabric ports
without a buffer (``signoff.rst`` of commit d03a54f). Run 17 had moved the
electrical fixes into detailed placement, and global routing then overflowed.
Run 18 (commit c8bb3f5) changes the grid over the tag macro and makes the
electrical fixes in a stage of their own on the routed database.

1. IR drop at the line tag macro
================================

The sign-off solver put the lowest node of each rail at the line tag macro,
39.4 mV below VDD on VSS and 38.8 mV on VDD. The next lowest were the two walk
stacks at 13 mV. The grid around the macro was read from the routed database.
The macro is 6 um tall and 14.6 um wide, and the core grid has M6 stripes at
a pitch of 5.4 um and M7 straps at 21.6 um. So one M6 stripe of each rail
crossed it, and no M7 strap did. Its 6.4 mA (4.05 mW at 0.63 V) rose through
the six M5 straps of its macro grid into that single 0.288 um M6 stripe, and
ran along it for 5 to 12 um to the nearest M7 strap, about 13 ohms of stripe.

The tag macro now has a macro grid of its own, with M6 stripes at 2.4 um
pitch and M7 straps at 5.4 um pitch over it, three of each rail. The core M8
stripes moved up by 2 um (offset 6.0 um for 4.0 um), so that one stripe of
each rail crosses the macro and joins all three M7 straps of that rail. M8
carries no signals, so the move changes no routing track. The other eleven
macros keep the grid that they had.

2. Electrical repair
====================

Both modes hold ``scan_en`` and ``scan_mode`` constant, so the repairs of the
flow never see the scan enable tree's slew, and sign-off measured up to
237 ps there against 160 ps. The route stage is now followed by an electrical repair stage
(``flow/electrical.tcl``, first named ``flow/eco.tcl``) on the routed
database. It frees the scan enables, times
the design on extracted wires at SS, inserts a buffer at ``fab_arready`` and
``fab_arvalid``, and repairs slew with a margin of 25%, which aims at 120 ps,
the transition limit of the ECO revision. Unchanged cells are locked during
legalization, so that only new and resized cells move, and only the nets
that touch them lose their wires and are routed again.

The following table gives the stage's figures in run 18.

=======================================  ======
Figure                                   Value
=======================================  ======
Slew and load misses before, at 160 ps   71
Port buffers inserted                    2
Cells resized                            85
Buffers inserted by the repair           86
Cells changed or added                   171
Nets routed again                        255
Slew and load misses after               0
Router violations after                  0
Antenna violations after                 0
=======================================  ======

The worst pins before the repair were the inputs of the repair buffers in the
scan enable tree, as in sign-off:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   rebuffer21139/A                       160.00  236.35  -76.35 (VIOLATED)
   rebuffer1743/A                        160.00  234.81  -74.81 (VIOLATED)
   rebuffer1758/Y                        160.00  234.81  -74.81 (VIOLATED)

The stage's extraction read 259 ps on run 16's worst pin, where sign-off read
237 ps, so its slews err on the high side.

3. Figures
==========

The following table compares run 18 with run 16. The figures come from the
flow's own reports (final summary and slack, targets).

=======================================  ==========  ==========
Figure                                   Run 16      Run 18
=======================================  ==========  ==========
Global-route edges over capacity         10          6
Detailed-route violations                0           0
Setup slack at SS, extracted             +56.5 ps    +56.0 ps
Hold slack at FF, extracted              +8.0 ps     +5.4 ps
Cells after routing, taps and fill out   84,660      84,049
Standard-cell area, um2                  13,838      13,787
Utilization with taps and macros         54.35%      54.23%
SLVT share of cells                      6.70%       8.15%
Hold cell share of cell area             3.54%       3.41%
Clock pin edge at SS, worst              59.2 ps     61.6 ps
Nets over 120 ps of transition           3           11
Predicted ECO cells                      3           11
Scan chains shifting their pattern       8 of 8      8 of 8
=======================================  ==========  ==========

Five of the six edges over capacity lie in the two gcell columns that hold
the east edge of list data macros 0 and 1 (x = 217.0 um), where their pins
are, between 100 and 121 um up. The sixth lies in the logic north of the
context macros, at (114.6, 102.0) um. Each is one track over its adjusted capacity and
none is short of real tracks. Detailed routing went ahead on them with no
violation.

A rebuild of commit c8bb3f5 from a clean checkout gave the same final DEF,
byte for byte, as run 18.

4. Sign-off
===========

The whole sign-off run on this layout passed (``signoff.rst``). The items
that had failed on run 16 read as follows.

==============================  ==========================  ==================
Item                            Run 16                      Run 18
==============================  ==========================  ==================
Slew at SS, both modes          104 pins over, 237 ps       pass
Port buffers                    fab_arready, fab_arvalid    pass
IR drop, VDD                    6.16%, 38.8 mV              2.19%, 13.8 mV
IR drop, VSS                    6.25%, 39.4 mV              1.91%, 12.0 mV
Setup slack, every corner       +58.2 ps                    +67.1 ps
Hold slack, every corner        +7.8 ps                     +5.2 ps
Verdict                         FAIL, 25 passed             PASS, 28 passed
==============================  ==========================  ==================

The hold slack fell by 2.6 ps with the new placement, and 5.2 ps is close to
the 5 ps by which the ECO revision raises the hold uncertainty. The targets
check counts no endpoint under 5 ps in either mode at either corner, so the
raise alone leaves none failing on the flow's extraction.
