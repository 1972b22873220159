.. ==============================================================================
.. 10_spares.rst  Spare cells in the base, runs 40 to 44
.. ==============================================================================

=======================================
Runs 40 to 44: spare cells in the base
=======================================

Release 1.1 had no spare cells, so a fault found once the masks are made could
only be mended with new base layers. These runs put spare groups into the base
after global placement (``flow/spares.tcl``, Block Specification, section
9.3) and re-close the base and the ECO revision with them. Each run is the
flow from the floorplan on, since the settings changed, with the synthesized
netlist of release 1.1. Runs 40 to 42 used commit a236f01 with the script
edits given below, run 43 is commit 80e5e6a and run 44 is commit 1acf458.
E7 is the ECO revision of run 44.

1. Runs
=======

===  ==============================================  ============  ========  ===========  ========
Run  Change                                          Stage         Overflow  Utilization  Distance
===  ==============================================  ============  ========  ===========  ========
40   Groups of one row on the grid and at the        global route  2         --           --
     farthest cells
41   Two rows a group, 8 um from the macros          global route  2         --           --
42   As 41, with the cells that global placement     global route  1         --           --
     left on macros taken out of the cover
43   As 42, 12 um from the macros                    GDS           0         54.32%       52.6 um
44   As 43, groups in the egress region joined to    GDS           0         54.44%       19.4 um
     its group
===  ==============================================  ============  ========  ===========  ========

Overflow is the count of gcell edges over capacity after repair on the global
routes, which the route stage accepts only at 0. Distance is the largest
distance from a standard cell to a group's centre on the routed database, as
the target check measures it.

- **Run 40.** Two gcell edges at (97.5, 46.7) um ended one track over, at the
  west pin edge of the east context column. A group of one row, 6.8 um wide,
  sat 8 um from it in the channel between the context columns, where the
  macros' hold buffers crowd.
- **Run 41.** With each group in two rows and 8 um from the macros, the two
  edges moved to the east pin edge of the same column and to its west edge.
  Three groups sat on the context columns and the context tag macro: the cover
  had taken as sites a few cells that global placement left over macros, and
  the legalizer then pushed those groups against the macros' pins.
- **Run 42.** With those cells left out of the cover, one edge stayed at
  (218.3, 102.0) um, the east pin edge of the west list column where its two
  macros meet, 11 um from a group in the list channel.
- **Run 43.** At 12 um from the macros, the groups in the context channel take
  its middle and the one in the list channel stands 12 um from the pins.
  Global routing ended with no edge over capacity, and the layout routed with
  0 violations. But the legalizer had kept the groups out of the egress region,
  so the east strip held none and its cells lay up to 52.6 um from a group.
- **Run 44.** The 13 groups that fall in the egress region are made members
  of its group. Every cell now lies within 19.4 um, and global routing again
  ends with no edge over capacity. This is the base of release 1.2.

The heat map of run 44's global route (``congestion.png``) shows the nearest
full channel at the east pin edge of the west list column, x 213 to 223 um,
as on run 38.

2. Base and ECO revision, before and after
==========================================

The following table gives run 44 and E7 against run 38 and E6, the base and
ECO revision of release 1.1, from the flow's own reports. Slack is in ps at the
flow's extraction, hold at FF at each revision's own uncertainty. Sign-off's
figures of the recorded run are in ``signoff.rst``.

=================================  ==========  ==========  ===========  ===========
Figure                             Run 38      Run 44      E6           E7
=================================  ==========  ==========  ===========  ===========
Setup slack at SS                  +41.3       +27.2       +41.4        +27.1
Hold slack at FF                   +11.0       +9.7        +6.0         +4.7
Cells, taps and fill left out      79,206      82,858      79,307       82,941
Cells that serve the function      79,206      80,716      79,307       80,799
Cell area, taps left out (um2)     13,485.7    13,873.9    13,493.1     13,880.0
Spare cells                        --          2,142       --           2,142
Spare area (um2)                   --          239.4       --           239.4
Hold cells, share of cell area     1.58%       2.01%       1.58%        2.01%
Utilization                        53.56%      54.44%      53.57%       54.45%
ECO cells added, resized, moved    --          --          101, 97, 41  83, 89, 17
=================================  ==========  ==========  ===========  ===========

The cell area grew by 388.2 um2: the spares 239.4, hold cells 74.0, repair
buffers 45.9, the clock tree 23.9 (119 spare flops and their leaves) and other
logic 15.1, less inverters and load-enable cells. The hold cells grew from
3,445 to 4,450, most of them (762) at other logic, where they end before a
gate rather than at a register, and 63 at SRAM inputs. Setup repair at global
route removed 22 hold cells of the clock tree stage on run 44, which the stage
now lists so that the hold lists stay complete. The worst setup path at SS on
run 44 runs from the context cache's stage 3 register through the 65-bit
bounds compare to the result register, with 27.2 ps in hand.

3. Spares by kind
=================

The base holds 119 groups of the following cells.

=================  ======  =========
Cell               Cells   Area um2
=================  ======  =========
INVx1              238     10.4
BUFx2              119     8.7
NAND2x1            238     20.8
NOR2x1             238     20.8
AND2x2             119     10.4
OR2x2              119     10.4
AOI21x1            119     13.9
AOI22x1            119     17.3
OAI21x1            119     13.9
OAI22x1            119     17.3
XOR2x1             119     20.8
XNOR2x1            119     20.8
SDFHx1             119     43.4
TIEHIx1            119     5.2
TIELOx1            119     5.2
Total              2,142   239.4
=================  ======  =========

Of the 119 groups, 88 stand on the grid of 19.8 x 18.6 um and 31 at the cells
farthest from the grid points, most of them in the channels and along the
core's edges. ``spares.png`` marks them on run 44's placement. The scan shift
run passed on all 8 chains of run 44, E7 and the metal revision, with the 119
spare flops on the seven ``clk`` chains of 2,760 or 2,761 flops.

4. Not run
==========

No variant of the group contents or pitch was laid out: the pitch follows from
the reach of the weakest gate, and the share of 1.73% lies inside the 1 to 2%
aimed at. The hold cells at other logic were counted but not traced further.
