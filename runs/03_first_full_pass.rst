.. ==============================================================================
.. 03_first_full_pass.rst  First pass from RTL to GDS
.. ==============================================================================

==================================
Run 03: first pass from RTL to GDS
==================================

Run 03 took commit 8a1b99f, with the clock tree, route and finish scripts
that were committed after it, from synthesis to a GDS in one pass of about
15 minutes on 6 threads. The core was 297.0 x 148.5 um, derived from the
synthesized cell area with 20% growth, and the placement density target was
0.62.

The following table gives its figures.

=====================================  ==============  ========================
Figure                                 Value           Report
=====================================  ==============  ========================
Placed cells after repair, taps out    80,759          final summary
Standard-cell area, um2                13,511          final summary
Utilization with taps and macros, %    53.8            final summary
Hold cell share of cell area, %        3.83            final summary
Setup slack at SS, extracted, ps       +28.3           final slack
Hold slack at FF, extracted, ps        +5.5            final slack
Clock pin edge at SS, worst, ps        62.0            final summary
SRAM clock pins ahead of the mean, ps  49 to 95 (SS)   clock tree macro clocks
Global-route edges over capacity       1,171           route congestion
Detailed-route violations              998             route DRC
Antenna violations                     0               route antenna
=====================================  ==============  ========================

1. Failures
===========

Detailed routing was started on a global route with overflow, which the flow
should not have done. The route script then had global and detailed routing
in one stage. All 1,171 edges over capacity were horizontal, 1,000 of them
between x = 60 and 80 um and y = 90 and 150 um, above the context column
and its tag macro. The nets on the worst edges were ``fab_rdata`` bits and
the response FIFO's wires. The response FIFO was spread from x = 23 to 174
um along the top edge, under fabric pins that ran from 12% of the core's
width to the list macros.

All 998 detailed-route violations were on the block's pins: 333 of least
area and 665 of the width table, on M4 and M6 at the west and east edges and
on M5 and M7 at the north and south edges. The pin shapes were drawn 0.048 um
wide, which the width table of these layers does not allow.

2. Fixes
========

The route stage was split into a global route stage, which writes the count
of edges over capacity after its repair, and a detailed route stage, which
stops with an error where that count is not zero. Pins take the shape that
the layer's rules give. The fabric pins were moved over the centre, between
the context and the list macros, as the plan has them. Runs 04 to 07 follow.

3. Not checked
==============

No sign-off was run on this layout. The clock pin edge was read at SS, not
at the typical corner at which its 60 ps limit applies. The SRAM clock pins
came 49 to 95 ps ahead of the mean register arrival at SS, against a planned
30 ps, because the tap was chosen from tree nets with a tolerance of 10 ps
around a delay that was still a guess at the first pass.
