.. ==============================================================================
.. README.rst  Table of layout and sign-off runs
.. ==============================================================================

====
Runs
====

Every run that decided something is listed below, failed ones too, with the
commit of the RTL and scripts that it used. A run marked "+ edits" ran on the
commit named with the script edits that its record describes, which were
committed after it. Slack is in ps, at SS (0.63 V, 100 C) for setup and FF
(0.77 V, 0 C) for hold, in ``func``. Before the route stage it comes from the
layout's own estimate of wires; after it, from extracted wires. Overflow
counts the global-route gcell edges over their adjusted capacity, and DRC the
detailed router's violations. Area is the standard-cell area without taps and
macros.

1. Table
========

The following table gives each run, the stage that it reached and its figures.

===  ===================  ========  ==============  =======  =======  ======  ========  =====  ========  =======
Run  Name                 Commit    Stage reached   WNS      TNS      Hold    Overflow  DRC    Area um2  Cells
===  ===================  ========  ==============  =======  =======  ======  ========  =====  ========  =======
00   first synthesis      (none)    synthesis       --       --       --      --        --     --        53,748
01   entries per step 8   8cea709   detail place    0.0      0.0      --      --        --     12,629    70,800
02   entries per step 4   8cea709   detail place    0.0      0.0      --      --        --     12,531    70,834
03   first full pass      8a1b99f   GDS             +28.3    0.0      +5.5    1,171     998    13,511    80,759
04   pins                 8a1b99f   global route    +32.9    0.0      +9.3    258       --     --        --
05   density              8a1b99f   global route    -2.7     -4.3     +9.0    102       --     --        --
06   fetch band           8a1b99f   global route    +13.0    0.0      +5.0    881       --     --        --
07   request FIFO band    8a1b99f   global route    -26.1    -234.7   +4.1    168       --     --        --
08   tag on south edge    8a1b99f   global route    -49.5    -293.8   +8.5    74        --     --        --
09   stacks, egress       8a1b99f   global route    +38.4    0.0      +4.7    379       --     --        --
10   egress strip         8a1b99f   global route    -115.4   -1249.5  -36.1   135       --     --        --
11   egress east column   8a1b99f   global route    +27.8    0.0      +5.1    99        --     --        --
12   stack gap, south     6c1aab3   global route    +27.9    0.0      +8.3    38        --     --        --
13   context band cap     6c1aab3   detail place    --       --       --      --        --     --        --
14   fabric pins west     341def5   global route    +38.6    0.0      +9.2    14        --     --        --
15   first route          d1d59ac   GDS             +60.0    0.0      +6.4    14        1      13,778    84,098
16   tag spacing          dcd5465   GDS             +56.5    0.0      +8.0    10        0      13,838    84,660
17   port buffers         dcd5465   global route    +31.6    0.0      +8.7    17        --     --        --
18   tag grid, ECO        c8bb3f5   sign-off        +56.0    0.0      +5.4    6         0      13,787    84,049
19   own-target margins   994829f+  global route    +43.6    0.0      +2.4    5         --     --        --
20   M6, M7 reserve       994829f+  global route    --       --       --      5         --     --        --
21   stacked macro gaps   994829f+  global route    +32.7    0.0      +5.7    12        --     --        --
22   unweighted route     994829f+  global route    +25.2    0.0      -1.4    2         --     --        --
23   egress wait RTL      443372a+  GDS             +53.8    0.0      +2.5    15        0      13,792    84,208
24   electrical rounds    443372a+  GDS             +53.8    0.0      +2.5    15        0      13,792    84,208
25   clock cluster span   443372a+  GDS             +18.3    0.0      +3.3    2         0      14,115    88,912
26   context channel      443372a+  GDS             +7.0     0.0      +5.2    1         0      14,082    88,511
27   no clock root rule   443372a+  global route    +1.7     0.0      +1.8    1         --     --        --
28   run 26 committed     862c245   GDS             +7.0     0.0      +5.2    1         0      14,082    88,511
29   tap reach, ports     c75d7f0+  GDS             +26.7    0.0      +3.4    1         0      13,909    86,006
30   wide clock net       c75d7f0+  GDS             +27.0    0.0      +3.5    1         0      --        --
31   first clean run      9e6140f   sign-off        +27.0    0.0      +3.5    1         0      13,869    85,458
32   re-closed base       b4cbd34   sign-off        +26.7    0.0      +3.4    1         0      13,869    85,459
33   split clock roots    6908bc3   sign-off        +43.9    0.0      +6.4    0         0      14,114    88,534
34   area price 3         9f000c6+  route           +21.5    0.0      +8.2    --        --     13,788    --
35   slack for area       9f000c6+  route           +22.0    0.0      +6.1    1         --     13,665    --
36   scan order by leaf   9f000c6+  GDS             +25.9    0.0      +9.6    0         0      13,575    80,296
37   scan order, 15 um    9f000c6+  route           +32.5    0.0      +7.9    1         --     13,289    --
38   scan order, 40 um    8c5965a   sign-off        +41.3    0.0      +11.0   0         0      13,486    79,206
39   clusters 25 um       9f000c6+  GDS             +22.0    0.0      +13.4   0         0      13,490    79,174
40   spare groups         a236f01+  global route    --       --       --      2         --     --        --
41   spares in two rows   a236f01+  global route    --       --       --      2         --     --        --
42   spares off macros    a236f01+  global route    --       --       --      1         --     --        --
43   spares 12 um away    80e5e6a   GDS             --       --       --      0         0      13,821    81,914
44   spares in egress     1acf458   GDS             +27.2    0.0      +9.7    0         0      13,874    82,858
45   port fault mends     d0394e9+  global route    -3.0     -3.0     +8.6    1         --     --        --
46   kept line fetch      a34c92d   global route    +18.1    0.0      +11.6   2         --     --        --
47   M6 keeps back 5%     a34c92d+  global route    +18.1    0.0      +11.6   2         --     --        --
48   M6 keeps back none   4b23601   GDS             +14.6    0.0      +10.5   0         --     13,970    82,929
49   leaf nets split      6f698dc   sign-off        --       --       --      0         0      13,975    82,837
50   store in generate    9606f5f   global route    -31.2    -173.6   +6.6    1         --     --        --
51   store packed         6930ae4   GDS             +35.6    0.0      +7.4    0         --     --        --
52   clock nets split     411fa17   sign-off        +43.8    0.0      +3.0    0         0      14,103    83,765
53   parent registers     0de2c9f   GDS             +15.1    0.0      +10.6   0         0      --        --
54   parents packed       8f12310   global route    -27.3    -56.3    +8.3    2         --     --        --
55   range banks          5c8f0b6   global route    +21.3    0.0      +7.7    1         --     --        --
56   routability          5c8f0b6+  GDS             -11.7    -16.1    +10.8   0         0      --        --
57   setup after edits    01d9f9f   sign-off        +2.0     0.0      +10.8   0         0      15,570    91,057
===  ===================  ========  ==============  =======  =======  ======  ========  =====  ========  =======

Run 00 was made on an earlier draft of the RTL that was not committed, and is
kept for its cell count alone. Runs 01 and 02 give the placed slack after
repair; before repair it was -36.7 ps and -77.0 ps. Runs 04 to 14 give the
slack after repair on the global routes, and the overflow after that repair,
except run 06, whose count after repair was overwritten by the next run
before it was read; its overflow is that of its first global route. Run 13
failed in detailed placement. Runs 15 and 16 give the slack after repair on
extracted wires, and run 16 the same figures again after finish. Run 18
gives the figures after its electrical stage (then called the ECO stage) and
finish, and passed the whole sign-off run at +67.1 ps of setup and +5.2 ps of
hold. Runs 19 to 22 and 27 give the figures after repair on global routes,
and the others after finish. Run 20's slack was overwritten before it was
read, and run 22 gives its hold before the routed repair. Run 31's whole
sign-off run failed on one port buffer. Run 32 is the layout of the first
recorded sign-off run of both revisions, and runs E1 and E2 in ``08_eco.rst``
are ECO revisions on it. Run 33 is the layout of the recorded runs of
commits d8b0d3b, stopped when its ECO revision E4 failed the frozen check, and
dad2ca0, whose ECO revision is E5 (``signoff.rst``). No flow script changed
between commits 6908bc3 and dad2ca0. Runs 34, 35 and 37 give the slack and
area of their clock tree stage; 35 and 37 stopped at the route stage on one
edge over capacity, and 34 was stopped in its electrical stage. Runs 36, 38
and 39 give the figures after finish. Run 38 is the layout of the recorded
run of commit 8c5965a, which rebuilt it byte for byte, and E6 is its ECO
revision (``09_area.rst``, ``signoff.rst``). Runs 40 to 42 stopped at the
route stage on edges over capacity, and their slack was not read. Run 43's
slack was not read either; it passed the whole sign-off run of the base
alone, which measured its memory (``signoff.rst``). Run 44 gives the figures
after finish, E7 is its ECO revision and M1 the metal revision on E7
(``10_spares.rst``, ``11_metal.rst``). From run 40 on, the cells and area
hold the 2,142 spare cells and their 239.4 um2. Runs 45 to 48 give the slack
and hold after repair on the global routes; 45 to 47 stopped at the route
stage on edges over capacity, and 48 went to GDS and failed the slew limit on
one clock net (``12_port_faults.rst``). Run 49 is the layout of the recorded
run of commit 6f698dc, and E8 its ECO revision. Both sign-off runs failed the
port buffer rule on one input, and the base's RTL check stopped with an
error; the run was stopped after those results, and its slack was not read
(``13_signoff.rst``). Run 50 stopped at the route stage on one edge over
capacity, and gives its slack after repair on the global routes. Run 51 is the
layout of the recorded run of commit 6930ae4, and E9 its ECO revision. Their
sign-off runs had not ended when work on them stopped, so the row gives the
slack after repair on the global routes, and E9 failed the slew limit on one
clock tree pin (``13_signoff.rst``). Run 52 is the layout of the recorded run
of commit 411fa17, and E10 its ECO revision. It differs from run 51 only from
the electrical stage on, which split that clock net, and gives the figures
after finish (``13_signoff.rst``). Runs 53 to 57 are layouts of the range
banks of nested walks (``14_nested_walks.rst``). Runs 54 and 55 stopped at the
route stage on edges over capacity and give their slack after repair on the
global routes, and the others give the figures after finish. Run 56 ran on
commit 5c8f0b6 with the placement edit of commit ca9b519. Run 57 is the layout
of the recorded run of commit 01d9f9f, and E11 its ECO revision.

Up to run 32 the overflow after repair was read from the congestion report of
the last global route. When that route stores no markers, the router writes
the markers of the route before it into the report, as run 32's log shows:
its last route stored none, and the one edge that the flow counted was its
first route's. The logs of runs 19 to 31 were not read again for this, so
their counts after repair may be first-route counts too. From run 33 the flow counts the
markers of each route in the database after clearing them before it.

2. Records
==========

The following records give the cause and the fix of each decision.

==========================  ==============================================================
Record                      Runs
==========================  ==============================================================
01_entries_per_step.rst     00 to 02, size at 8 and 4 entries a step
03_first_full_pass.rst      03, first pass from RTL to GDS
04_congestion.rst           04 to 14, global-route overflow
05_first_route.rst          15 to 17, detailed route
06_grid_and_electrical.rst  18, tag macro grid and electrical repair
07_base_closure.rst         19 to 33, re-closure of the base
08_eco.rst                  E1 to E5, the ECO revision on runs 32 and 33
09_area.rst                 34 to 39 and E6, area recovery of the base
10_spares.rst               40 to 44 and E7, spare cells in the base
11_metal.rst                M1, the metal-only change of the check order
12_port_faults.rst          45 to 51, E8 and E9, six port faults mended and laid out
13_signoff.rst              49, 51, 52 and E8 to E10, recorded sign-off runs of the six mends
14_nested_walks.rst         53 to 57 and E11, range banks of nested walks, and their sign-off
15_utilization.rst          57 and E11, the utilization listed as a miss, and their sign-off
signoff.rst                 the whole sign-off runs of release 1.2's three revisions, and its
                            release run
==========================  ==============================================================

The pictures of run 57, from the recorded run of commit 01d9f9f, are
``placement.png`` (placed cells and macros), ``spares.png`` (the spare groups
in red on the placement, macros in grey), ``layout.png`` (routed, supply nets
and M5 to M9 left out) and ``congestion.png`` (the global route's use of the
free tracks by gcell, in the worse direction, from blue at 50% to red at
100%, with rings on any edge over capacity, of which run 57 has none);
``layout_eco.png`` is the routed ECO revision E11. ``patch.png`` is release
1.2's metal revision M1, its spare (red) and changed nets by layer, M1 blue,
M2 green, M3 yellow and M4 pink. ``placement_run18.png`` and ``congestion_run18.png`` are
run 18's placement, with the egress region that kept the south-east empty, and
its congestion map of edges over capacity, taken unchanged from the commit
that recorded run 18.

``flow/picture.tcl``, ``flow/congestion_map.py`` and ``flow/cell_map.py`` made
them, through ``make signoff``.
