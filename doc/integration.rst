..
   ===========================================================================
   integration.rst  Notes for placing mkr on the NIC
   ===========================================================================

====================================
MKR Key Resolver: Integration Notes
====================================

1 Design
========

``mkr`` resolves RDMA memory keys into direct segments for one 400G port. The
NIC carries two copies, one per port. Each copy takes requests from its
transport at the west edge, sends segments to its address translation at the
east edge, and reads contexts and lists from host memory through its own AXI4
read master at the north edge. Clocks, resets and scan enter at the south
edge. The block is hardened flat in ASAP7, with 12 SRAM macros, in a core of
297.0 x 148.5 um, fixed at RTL freeze. Its ports and behaviour are given in
the MKR Key Resolver Interface Datasheet, and its internals in the Block
Specification.

2 Clocks and resets
===================

The NIC must supply the following clocks and resets to each copy.

=============  ==========================================  ==========================================
Pin            Supply                                      Notes
=============  ==========================================  ==========================================
``clk``        900 MHz (1.111 ns), the NIC core clock      100 MHz in scan shift
``clk_fab``    800 MHz (1.250 ns), the host fabric clock   Asynchronous to ``clk``, 100 MHz in scan
                                                           shift
``rst_n``      Core reset, active low                      Asserted asynchronously, released through
                                                           a synchronizer in the block
``rst_fab_n``  Fabric reset, active low                    As ``rst_n``, with the release rule below
``scan_en``    Scan shift enable                           0 in functional mode
``scan_mode``  Scan mode                                   0 in functional mode, 1 in scan, where it
                                                           hands every reset to its raw pin
=============  ==========================================  ==========================================

Each reset must be held for at least 16 cycles of both clocks. Both clocks
must run while either reset is asserted and for 16 cycles of each clock after
its release, because the two domains clear their shared FIFOs through a
handshake (Interface Datasheet, section 12.4). The two resets may be asserted
separately. A reset of one domain leaves the other running.

Across a core reset alone the block keeps ``fab_rready`` high, drops the beats
of the reads that it had sent, and sends no new read until the last of them has
returned. The fabric must therefore complete every read of this master while
the core is reset.

The release of ``rst_fab_n`` is a system rule. It may be released only after
the host fabric has discarded every read that this master had outstanding. The
block forgets those reads in the reset and reuses their AXI IDs once its fetch
path has reopened, about 12 core cycles after the release, so a beat of an old
read arriving after that would be taken as data for a new read.

The scan chains are ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted at 100 MHz
with both clocks at 10 ns. Each chain stays inside one clock domain. The number
of chains in each domain is fixed at the first synthesis and recorded with
its run. The order of the registers in each chain is set after the clock tree,
by leaf net and clock gate, and the flow writes it to ``scan_chains.rpt`` in
the build folder, from ``scan_in`` to ``scan_out``. The ECO revision keeps
the base's order. The 119 spare flops are in the chains like every other flop.

3 Port timing
=============

Each port is registered at its edge inside the block. The NIC must meet the
following budgets, which are counted from the mean arrival of the clock at
the block's port registers.

=====================================  =========  ===============================================
Ports                                  Clock      Budget
=====================================  =========  ===============================================
``req_valid``, ``req_data``            ``clk``    Input delay at most 500 ps of 1,111 ps
``req_ready``                          ``clk``    Output delay at most 500 ps
``seg_valid``, ``seg_data``            ``clk``    Output delay at most 500 ps
``seg_ready``                          ``clk``    Input delay at most 500 ps
``fab_`` inputs                        clk_fab    Input delay at most 500 ps of 1,250 ps
``fab_`` outputs                       clk_fab    Output delay at most 500 ps
=====================================  =========  ===============================================

``req_ready`` is driven from a register. ``seg_ready`` is used inside the
block in the same cycle, by the output register at the east edge and by the
logic that closes the request port. No port has a combinational path from an
input to an output, apart from the raw resets, which reach the valid and ready
outputs of their domain through one gate each so that these fall as soon as a
reset is asserted.

4 Pins and abstract
===================

The pins are on the following edges and layers.

=====  ========================  =====  =======
Edge   Interface                 Pins   Layers
=====  ========================  =====  =======
West   ``req_``                  162    M4, M6
East   ``seg_``                  162    M4, M6
North  ``fab_``                  319    M5, M7
South  Clocks, resets and scan   22     M5, M7
=====  ========================  =====  =======

The ``fab_`` pins lie between about x = 59 um and x = 180 um from the west
core edge, and the south pins near the middle of the south edge. Both copies
are placed in R0, so that each keeps these sides and the west to east flow of
the NIC pipeline. The block uses M1 to M7 for signals and M8 and M9 for its
power mesh, so the NIC routes no signal over it.

5 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, and the NIC's
grid connects to them from above. The block's static IR drop is held at 3% of
the supply on each rail at the SS corner (18.9 mV at 0.63 V), with each of its
12 SRAMs taken as 1.5 mW. This is the block's own share. The drops of the
levels add, so the NIC grid must keep its own drop to the block's M9 pins
within the remainder of the chip's budget. On the mixed workload run the base
revision takes 65.87 mW at SS, and its worst drop is 2.33% (14.7 mV) on VDD
and 2.12% (13.4 mV) on VSS (run 57, recorded run of commit 01d9f9f), and the
ECO revision takes 65.88 mW with the same drops. The spare cells draw
leakage alone, since their inputs are tied. All are estimates, because the
SRAM power is only what their Liberty views and the 1.5 mW allowance give.

6 Revisions
===========

Two revisions are delivered, each with GDS, LEF, Liberty at SS, TT and FF,
the final netlist, SPEF, the SDC of each mode and timing reports, in folders
of their own (README, section 2). Neither is signed off: the standard cells,
taps and macros fill 58.28% (base) and 58.29% (ECO) of the core, against the
target of 54% +- 1 (Block Specification, section 11.1). The outline, the pins
and the views are those given here.

====================  ==============================  ==================================
Revision              Goes to                         Made from
====================  ==============================  ==================================
Base, ``mkr``         The first tapeout               The RTL, by the flow
ECO, ``mkr_eco``      The next stepping               A script on the routed base, with
                                                      no RTL change
====================  ==============================  ==================================

The ECO revision keeps the base's ports, pins, pin order, macros, registers
and clock tree, so both abstracts have the same pins. Its netlist is proved
equivalent to the base's, so the two revisions give the same answer to every
request, with the check order of the Interface Datasheet (section 6.1), and
the same latencies and rates. The metal revision ``mkr_metal`` of release 1.2
is not part of this delivery. It is built at commit 71c1ce7, and its check
order is that of both delivered revisions.

The revisions differ as follows. The figures are the flow's own, at its
extraction, for run 57 and its ECO revision E11.

=======================================  ================  ================
Item                                     Base              ECO revision
=======================================  ================  ================
Hold uncertainty                         5 ps              10 ps
Maximum transition                       160 ps            120 ps
Constraints                              ``constraints/``  ``eco/``
Cells added, resized, moved              \-                64, 62, 7
Spare cells, of which used               2,124, none       2,124, none
Hold buffer share of cell area           1.71%             1.71%
Setup slack at SS                        +2.0 ps           +0.4 ps
Hold slack at FF                         +10.8 ps at 5 ps  +5.9 ps at 10 ps
=======================================  ================  ================

The ECO's changed cells are buffers, hold cells and resized or swapped cells,
all of standard masters. A top level that was timed against one revision's
Liberty must be timed again with the other's, because arcs through the
changed cells move by a few picoseconds.

6.1 What the models leave out
-----------------------------

The Liberty models of every revision are written from the extracted wires of
the final layout, one corner a run, and leave out the block's own port
drivers, so the top level's drivers and loads apply. They leave out
exceptions that name a ``-to`` point, which in this block are only the bounds
between ``clk`` and ``clk_fab`` on internal paths, and the SRAMs' timing,
which is typical at every corner, so arcs through the macros are estimates.
The ECO revision's transition limit of 120 ps is met inside the block, on the
clock tree too, which the base builds to that limit because the ECO keeps it.
The models give only the port arcs, so a transition inside the block is not
seen at the top level.

7 Two copies on the NIC
=======================

The two copies are identical and share nothing inside the NIC other than their
clocks. Each has its own transport, translation and fabric connections, its own
resets, and its own configuration (enable bit and context table base), which
its transport sets with configuration packets. Both copies use AXI IDs 0 to 15,
so the fabric interconnect must tell the two masters apart by its own port or
ID extension. When the two copies share a context table or lists in host
memory, software must send each invalidate to both copies, because each holds
its own cached copy.
