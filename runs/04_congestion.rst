.. ==============================================================================
.. 04_congestion.rst  Global-route overflow over the context macros
.. ==============================================================================

=====================================================
Runs 04 to 14: global-route overflow of the floorplan
=====================================================

Run 03 ended global routing with 1,171 gcell edges over their adjusted
capacity, all of them horizontal. Runs 04 to 10 changed one cause at a time
from the layout picture and the congestion report, and were judged at global
route. Each ran from the first stage that its change touched, on commit
8a1b99f with the script edits named, and from run 05 on with the egress head
select of commit 1487740.

1. Causes
=========

The following causes were read from the reports of each run.

- Run 03. The response FIFO followed fabric pins that ran from 12% of the
  core's width, over the context macros, to the list macros, and spread along
  the top edge. The band above the context column was 40 um high where the
  tag macro stood on the column, and it held the FIFO, the list cache's fill
  registers and the traffic between the west and east halves.
- Run 04. With the fabric pins over the centre only, the worst edges moved to
  the top edge at the west end of those pins, and carried ``fab_araddr``,
  ``fab_arid`` and ``fab_rdata``. The request FIFO had been placed 40 to
  70 um west of its pins.
- Run 05. At a placement density of 0.62, the cells had left the strips along
  the west and east edges empty (layout picture of run 04). At 0.45 they
  spread over the whole core, and the overflow fell from 258 to 102 edges.
- Runs 06 and 07. A region for the fetch engine under the fabric pins packed
  the response FIFO into the band and overflowed the rows below it (881
  edges). A region for the request FIFO alone gave 168 edges and 26 ps of
  setup miss.
- Run 08. With the context tag macro moved from the top of the west column to
  the south edge, against the back of the east column, the band above the
  context macros became 62 um high and the overflow fell to 74 edges. The
  worst remaining edges were at the walk stacks, which stood one above the
  other as a wall 56 um high in the centre. The setup slack fell to -49.5 ps,
  on paths from ``seg_ready`` to the egress queue's clock gates, whose cells
  had spread west as far as the context macros.
- Run 09. Stacks back to back (28 um high) and a region for the egress under
  and beside the list macros brought the setup slack to +38.4 ps, but the
  egress cells crowded the mouth of the list channel, and the overflow rose
  to 379 edges.
- Run 10. The egress in the east strip alone, with the global-route
  adjustments lowered to 0.4 on M2 and 0.1 on M4 to M7, moved the overflow
  to the strip's edge and the list channel (135 edges), and the setup slack
  after repair fell to -115.4 ps, with hold at -36.1 ps.
- Run 11. The strip and a box under the east list column gave 99 edges, all
  on the box's west edge, where the egress cells were packed.
- Run 12. The floorplan check failed on run 11's layout: the east-facing walk
  stack had its logic on its west side. The stacks stand one above the other
  again, both facing west, with 20 um between them for horizontal routes, and
  the egress box runs along the south edge under both list columns, 15 um
  short of the channel's mouth. The overflow fell to 38 edges, at the west
  end of the fabric pins, over the context macros, where the address wires of
  the request FIFO ran 60 um east along the top edge to their pins.
- Run 13. A partial placement blockage over the context macros, to cap the
  cells in that band at half its rows, stopped detailed placement: the tap
  cells under it fail the placement check. The slack before repair fell to
  -539 ps. It was taken out again.
- Run 14. The fabric pins start over the west context column, so that the
  request FIFO sits under its address pins. The overflow fell to 14 edges, on
  the east side of the context channel's mouth at the top, and the router's
  passes were still removing one or two a pass when they ended. A hundred
  passes (run 15) ended at the same 14 edges, each one track over its
  adjusted capacity, in one column at x = 92.9 um from y = 130 to 150 um,
  with no edge short of real tracks. Run 15 and its record follow.

2. Figures
==========

The following table gives each run after repair on the global routes.

===  ================================================  ========  ========  ========
Run  Change                                            WNS ps    Hold ps   Overflow
===  ================================================  ========  ========  ========
03   first pass (density 0.62)                         +5.9      +8.2      1,171
04   pin shapes, fabric pins over the centre           +32.9     +9.3      258
05   placement density 0.45                            -2.7      +9.0      102
06   fetch engine region under the fabric pins         +13.0     +5.0      881
07   request FIFO region only                          -26.1     +4.1      168
08   context tag macro on the south edge               -49.5     +8.5      74
09   stacks back to back, egress region                +38.4     +4.7      379
10   egress in the east strip, lower adjustments       -115.4    -36.1     135
11   egress strip and under the east column            +27.8     +5.1      99
12   stacks with a gap, egress band on the south edge  +27.9     +8.3      38
14   fabric pins from the west context column          +38.6     +9.2      14
===  ================================================  ========  ========  ========

Run 06's overflow is that of its first global route, because its count after
repair was overwritten by the next run before it was read.

3. Not checked
==============

No run from 04 to 14 was routed in detail, since none reached a global route
without overflow. Runs 10 and 11 ran on script edits that were committed
later in 87020ce, and their figures are those of the table of runs. The congestion picture of the flow was not written in any
of these runs, because the global route that it repeats in OpenROAD stopped
without writing the picture, and no error reached the flow.
