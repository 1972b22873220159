.. ======================================================
.. 05_first_route.rst  Detailed route of the floorplan and first sign-off
.. ======================================================

=============================
Runs 15 to 17: detailed route
=============================

Run 14 ended global routing with 14 gcell edges over their adjusted
capacity, and a hundred rerouting passes did not remove them. Each was one
track over, in one column at the east side of the context channel's mouth,
and no edge was short of real tracks. Run 03 had routed in detail with no
violation off the pins over 1,171 such edges. The route stage therefore went
ahead on these 14, against the flow's own rule of no overflow, and the route
script names the count that it accepts. This stays an open item until the
overflow is closed.

1. Run 15
=========

Run 15 (commit d1d59ac with the edits of dcd5465) routed in detail with one
violation, a metal spacing on M4 between the context data macro 2 and the tag
macro beside it. The tag macro's position had been rounded up to the
placement grid 0.02 um from its neighbour, under the 0.072 um spacing that the
technology gives wide metal such as the macros' M4 blockages. Setup slack
after repair on extracted wires was +60.0 ps at SS and hold +6.4 ps at FF.

The finish stage extracted the wires with OpenROAD's extraction but did not
read them back into the timing scenes, so its report showed +117.9 ps of setup
and -19.9 ps of hold, timed without wires. Both faults were fixed in dcd5465:
the tag macro stands at least 0.2 um from its neighbour, and finish writes
the SPEF and reads it back.

2. Run 16
=========

The following table gives run 16's figures, on commit dcd5465.

=======================================  ==========  ===========================
Figure                                   Value       Report
=======================================  ==========  ===========================
Cells after routing, taps and fill out   84,660      final summary
Standard-cell area, um2                  13,838      final summary
Utilization with taps and macros         54.35%      targets
Setup slack at SS, extracted             +56.5 ps    final slack
Hold slack at FF, extracted              +8.0 ps     final slack
Global-route edges over capacity         10          global route overflow
Detailed-route violations                0           final DRC
Antenna violations                       0           final antenna
Clock pin edge at SS, worst              59.2 ps     final summary
SLVT share of cells                      6.70%       targets
Hold cell share of cell area             3.54%       targets
Endpoints with hold slack under 5 ps     0           targets, both modes and corners
Nets over 120 ps of transition           3           targets
Predicted ECO cells                      3           targets
Scan chains shifting their pattern       8 of 8      scan shift
=======================================  ==========  ===========================

The egress region keeps other cells out as well, so most of the south-east
under the list macros (about 90 x 40 um) and of the east strip stays empty
while the egress cells sit in its north-west corner (placement picture). The
region should shrink to what the egress needs; this is left open.

3. Run 17
=========

The whole sign-off run on run 16 (``signoff.rst``) failed the slew limit on
104 pins of the scan enable tree and found two fabric ports without a port
buffer. Run 17 put ``buffer_ports`` ahead of repair at detailed placement,
and repaired the scan enable tree with the enable freed of its case analysis,
then kept its 1,801 nets from later steps. Setup after repair on the global
routes was +31.6 ps and hold +8.7 ps, but global routing ended with 17 edges
over capacity, above the 14 that the route stage accepts, and the run stopped
there. The edits were taken out again, and the layout of record stays that
of run 16. Both misses stand in ``signoff/pending``.
