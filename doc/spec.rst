..
   ===========================================================================
   spec.rst  Block specification of the key resolver
   ===========================================================================

=======================================
MKR Key Resolver: Block Specification
=======================================

1 Design
========

``mkr`` resolves RDMA memory keys for one 400G port of the NIC, and the NIC
carries two copies. Requests arrive from the transport at the west edge, and
resolved segments leave to address translation at the east edge, both on
160-bit valid/ready links in the 900 MHz core clock. A direct key resolves to
one segment after one lookup in a 256-entry key context cache and a check of
valid bit, protection domain, rights and bounds. An indirect key points to a
host-resident list of 128-bit (key, offset, length) entries. A walker with 16
contexts searches the list eight entries per step with a running prefix sum,
splits the range at entry boundaries and descends through nested indirect keys
to a depth of 4, checking at every level. List lines are held in a 64-line
cache. Misses are fetched through an AXI4 read master with 256-bit data at the
north edge, in an 800 MHz fabric clock that is asynchronous to the core. The
block is one level, hardened flat in ASAP7 with 12 SRAM macros and 88,933
cells that serve the function on run 57 (section 4.11), in a 2:1 core of
297.0 x 148.5 um. Direct-key hits leave after a
fixed 7 cycles, and a walk reads its next list line every 5 cycles.

What is seen at the ports is specified in the MKR Key Resolver Interface
Datasheet, which this specification does not repeat. The top module is
``mkr``. Two revisions are delivered, the base ``mkr`` and the ECO revision
``mkr_eco`` (section 9). The base's sign-off configuration includes the
locked limits, and the ECO revision has a separate configuration that includes
the same limits.

2 Interfaces and pins
=====================

Each interface has one port prefix and one die edge, so that data crosses the
block west to east as it crosses the NIC pipeline. The pins are as follows.

=====  ===========================  ===========  =====  ============
Edge   Interface                    Prefix       Pins   Layers
=====  ===========================  ===========  =====  ============
West   Transport requests           ``req_``     162    M4, M6
East   Segments to translation      ``seg_``     162    M4, M6
North  Fabric AXI4 read master      ``fab_``     319    M5, M7
South  Clocks, resets and scan      ``scan_``    22     M5, M7
=====  ===========================  ===========  =====  ============

The 665 pins are placed by script, sorted by bus and bit, alternating between
the two layers of their edge. The ``req_`` and ``seg_`` pins are spread over
the full height of their edges. The ``fab_`` pins are spread over the north
edge from the west context column to the list macros, from about x = 58 um
to x = 179 um (x counted from the west core edge), above the fetch engine and
the key context cache. Over the list macros a pin could be reached only on the
upper layers. The south pins are grouped near the middle of the south edge,
where the clock enters.

Each port is driven by, or drives, a register placed at its edge. The AXI
fields that never change are fixed values inside the block and have no pins.

3 Clocks, resets and modes
==========================

3.1 Clocks and modes
--------------------

The block has two clocks, with the names and periods below. The sign-off
limits and the constraints use exactly these names.

========  ===========  =====================  ===========  ======================================
Clock     Port         Functional             Scan shift   Domain
========  ===========  =====================  ===========  ======================================
Core      ``clk``      900 MHz (1.111 ns)     100 MHz      Everything except the fabric side
Fabric    ``clk_fab``  800 MHz (1.250 ns),    100 MHz      AXI port registers, the write side of
                       asynchronous to                     the response FIFO and the read side of
                       ``clk``                             the request FIFO
========  ===========  =====================  ===========  ======================================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 by case analysis and both clocks run at 10 ns. The block
has full scan and clock gating. Each clock domain has its own chains, so no
chain crosses a domain and no lockup latch is needed. The 8 chains are shared
between the domains in proportion to their flop counts after the first
synthesis, and are balanced within each domain. Each chain takes its
registers from a strip of the first placement, and is ordered once the clock
tree stands: the registers of one leaf net follow each other, nearest first,
and the chain goes on to the nearest leaf group, with a price of 40 um of
distance on leaving a clock gate's tree while that tree has groups left in
the chain, and one on a group whose clock comes late. A shift link's capture
clock then seldom comes later than its launch clock, and few links need a
hold cell. Clock gates, synchronizers and
SRAMs are instantiated only through wrappers, and the clock gate wrapper takes
``scan_en`` as its test enable.

3.2 Resets
----------

Each domain has its own reset, ``rst_n`` and ``rst_fab_n``, asserted
asynchronously and released through a two-flop reset synchronizer.
``scan_mode`` selects the raw reset input, so that scan controls both resets.
ASAP7 has no scan flop with an asynchronous reset, so the synchronizer flops
are the only ones that are reset asynchronously. Control flops take a
synchronous reset from the synchronized reset of their domain. Data registers,
the status synchronizers, and the storage and pointers of the two asynchronous
FIFOs take no reset. The FIFO pointers are cleared only by the flush handshake
of the interface datasheet (section 12.4). Each ready and valid output is gated
at its port by the raw reset of its domain, so it falls in the cycle in which
the reset is asserted.

After the core reset, the two tag macros are swept to clear their valid bits
(128 cycles, the line tags in the first 64), and ``req_ready`` stays low until
the sweep ends. A reset of one domain leaves the other running. The behaviour
of each reset alone, the flush handshake and the rule for releasing
``rst_fab_n`` are given in the interface datasheet (section 12).

3.3 Clock domain crossings
--------------------------

The two domains meet only at the crossings below. Each is bounded by a maximum
delay of one core period (1.111 ns) that ignores clock latency, with hold
timing cut, because each is either a Gray-coded pointer or a level signal
sampled by a two-flop synchronizer.

========================  ==============  ==============================================
Crossing                  Direction       Structure
========================  ==============  ==============================================
Request FIFO              core to fabric  AR requests of 45 bits (address 40, ID 4,
                                          line flag 1), 8 entries, 4-bit Gray pointers
Response FIFO             fabric to core  R beats of 263 bits (data 256, ID 4, response
                                          2, last 1), 8 entries, 4-bit Gray pointers
Core in reset             core to fabric  Two-flop synchronizer
Flush request             core to fabric  Two-flop synchronizer
Fabric open               fabric to core  Two-flop synchronizer
Fabric hold               fabric to core  Two-flop synchronizer
Fabric done               fabric to core  Two-flop synchronizer
========================  ==============  ==============================================

Each FIFO pointer crosses through a synchronizer of four two-flop stages. The
FIFO storage is written in the source domain and read through the synchronized
pointers, so its data paths fall under the same bound. The five status bits
and the handshake that they carry are given in the interface datasheet
(section 12.4).

4 Units and pipeline
====================

4.1 Units
---------

The block contains the following units, each a module in its own file.

===================  ======================  =====================================================
Unit                 Module                  Function
===================  ======================  =====================================================
Ingress              ``mkr_ingress``         Port register, kind decode, configuration packets and
                                             their fences, walk admission queue
Lookup arbiter       ``mkr_lookup_arbiter``  Owner of each lookup cycle: slot reads, context
                                             fills, ingress and walker retries
Key context cache    ``mkr_ctx_cache``       256 contexts, two ways by 128 sets, one lookup a
                                             cycle, checks, fills
List-segment cache   ``mkr_list_cache``      64 direct-mapped lines of 1,024 bits, miss merge,
                                             fill beats written as they arrive
Search               ``mkr_search``          Running prefix sum and covering-entry compare over
                                             ``ENTRIES_PER_STEP`` entries a step, range split
Walker               ``mkr_walker``          16 walk contexts, five list read slots, walk stack
                                             push and pop, presented ranges
Fetch engine         ``mkr_fetch``           AXI4 read master, 16 IDs, both FIFOs, reset
                                             handshake
Egress               ``mkr_egress``          Merges the fixed-latency path with walker segments and
                                             configuration answers, queue, output register
===================  ======================  =====================================================

``ENTRIES_PER_STEP`` is 8 by default and may be set to 4. It is the main lever
on the cell count. The queues, the round-robin pickers and the asynchronous
FIFOs are modules of their own.

4.2 Direct path
---------------

A direct-key hit takes 7 cycles from its ``req_`` transfer to its ``seg_``
transfer, one below the limit of 8. The stages, counted in core clock edges
from the transfer edge, are as follows.

=====  ================  ========================================  ===========================
Edge   Stage             Work in the cycle before the edge         Placed
=====  ================  ========================================  ===========================
0      Input register    Transfer from the port                    West edge
1      Tag read          Set address (key[6:0]) to the tag macro   West of centre
2      Data read         Tag compare, way select, {set, way} to    Key context cache
                         the four data macros
3      Capture           256-bit context out of the data macros    Beside the data macro pins
4      Checks            Valid, domain, rights, bounds (65 bits),  East of the key context
                         segment formed                            cache
5      Mid-die register  Travel east                               South-east band
6      Output register   Travel east, merge with the egress queue  East edge
7      Transfer          ``seg_valid`` high, ``seg_ready`` high    Port
=====  ================  ========================================  ===========================

The checks are made in the order of the Interface Datasheet (section 6.1) at
every level.

The path spans the die west to east, so the checks and the mid-die register
are placed along that line. ``seg_ready`` stops only the egress. Requests that
need a walk leave this path at the checks stage for the walk admission queue
(section 4.7).

4.3 Lookup port
---------------

The key context cache has one lookup port, because each of its macros has one
port. A lookup reads the tag macro at one edge and the selected way from the
four data macros at the next, so one lookup starts each cycle. The ingress,
the walker and the context fills share the port. The lookup arbiter names the
owner of each lookup cycle two cycles ahead, in the following order:

1. A cycle held by a list read slot. Every slot read whose line tag matches
   holds the lookup cycle whose tag read falls at edge 5 of that read (section
   4.4), and the hold is decided at its prefix stage. The walk uses that cycle for the lookup of
   the covered entry. When the read covers no entry, the cycle stays unused.
2. A context fill, which takes two consecutive cycles and is granted only
   where neither of them is held by a slot.
3. The ingress and the walker's retries, in turn when both ask. A retry is the
   lookup of a walk after its context fill, or the lookup again of a segment
   that found the walker's output register full.

No lookup starts during a tag sweep. The ingress's grant is the register that
drives ``req_ready``, so a request is accepted only into a lookup cycle that it
owns, and an accepted direct hit keeps its fixed latency. A segment that the
walker forms without a lookup (a list that ends early, a fetch error) leaves
through the walker's output register in a cycle in which no lookup result of
the walker arrives.

A context fill, from the fetch engine or from a context write, holds the port
for two consecutive edges. At the first edge it reads the tag set again and
chooses its way (section 4.8). At the second it writes the tag word and the
four data words of that way. An invalidate of one key takes the same two edges
and writes the tag word alone. The tag and the data must be written at the
same edge, because a lookup whose tag read fell between a data write and a
later tag write would match the old tag and take the new key's context. No
lookup reads the tags between the re-read and the write, and no lookup reads
the data macros at the write edge. A lookup whose tag read falls at the edge
after the write sees the new tag with no bypass, because the tag macro is
written at one edge and read at a later one.

After a walk's context fill, that walk's retry comes before any other fill.
Once the fill's tag and data are written, the walker masks the fill request to
the arbiter until the walk's retry has been granted, so no other fill, context
write or invalidate of one key takes the port in that time. The walker also
offers that walk's retry first among its retries. The retry therefore reads
the context that the walk's read brought. Without the hold, fills of two other
keys of the same set could replace it before the retry, and with a steady
fabric latency the walks of one set could fetch in rotation without end. A tag
sweep is not held back, and would make the retry miss and send a new read. An
invalidate of all keys is a fence, however, and is applied only while no walk
is active.

A walker lookup carries the entry's offset and its in-entry part apart, and
the lookup adds them in the data read stage of section 4.2 in 65 bits. A carry
out of bit 63 marks the sub-request as wrapped, and a wrapped sub-request
fails the bounds check with the offset modulo 2 to the power 64. The walker
saves the sum and the mark together when the lookup must be made again after
a context miss or a full output register, so the retry fails in the same way.

4.4 Walk loop
-------------

A walk that searches a list reads its next line 5 cycles after the previous
read. The loop stages, counted in edges from the edge at which the macros
take the line index, are as follows.

=====  ======================  ==================================================  ====================
Edge   Stage                   Work in the cycle before the edge                   Placed
=====  ======================  ==================================================  ====================
0      Read                    Line index from the macro input register to the     List channel
                               four list macros and the line tag macro
1      Capture                 Line tag compare, 1,024-bit line into registers     Beside the list
                               beside the macro pins                               macro pins
2      Prefix                  Running prefix sums of the 8 entry lengths, with    List channel
                               entries outside the list taken as 0
3      Compare                 Covering-entry compare and priority encode, the     List channel
                               selected entry registered
4      Next address            Next position, covered length and in-entry          List channel
                               offset. Next line index into the macro input
                               register, covered entry into the lookup register
5      Next read               As edge 0                                           List channel
=====  ======================  ==================================================  ====================

Each read handles at most one covered entry. A range that covers several
entries of one line reads that line again for each of them. The lookup of the
covered entry's key takes the cycle held for the slot (section 4.3). Its tag
read falls at edge 5 and its result at edge 8, and its segment goes to the
walker's output register at edge 9. The next read does not wait for that
lookup. When the lookup ends in an indirect key, a check error, a miss, or a
segment that finds the walker's output register full, the read made at edge 5
for the same walk is dropped at its compare stage and the walk leaves its
slot.

With ``ENTRIES_PER_STEP`` = 4, the prefix sums, compares and first covering
entry of entries 0 to 3 are formed in the prefix stage. Those of entries 4 to
7 are formed in the compare stage, with the first half's total carried in, and
the first half's choice stands when it found an entry. The loop stays at 5
cycles.

4.5 List read slots
-------------------

The list read port (the line tag macro and the four list data macros, read
together) is shared by five slots, because the loop of section 4.4 is five
stages deep. In each cycle the decision stage either continues the walk whose
step leaves the compare stage, or, when that step ended its list, missed or
was dropped, leaves the cycle to a fill beat or to another walk. A walk that
searches a list therefore reads every 5 cycles however many walks are active,
and other walks wait for a free slot. Waiting walks take free slots round
robin. A slot whose step was dropped stays empty for one turn, and no walk
takes a slot in a cycle in which a parent is pushed into the walk stack.

A walk whose line misses releases its slot, waits for the fill, and then asks
for a slot again. A walk whose entry lookup misses in the key context cache
also releases its slot while the context is fetched. The list cache holds one
fill beat at a time and writes it in the next cycle in which no line is read.
While a beat waits, no walk takes a free slot, so fill beats take free slots
first. Each beat writes one macro. The first beat of a fill also clears the
line's valid bit, and the last sets it with the new tag unless a beat of the
fill carried an error response. A walk that waited for a fill must therefore
take its slot before the next fill of that index starts, which section 4.8
ensures.

4.6 Descent and return
----------------------

Descending into a nested key and returning to the parent are separate
latencies, not steps of one list. Both are counted from read to read, with all
lookups and lines hitting and a read slot free when the walk asks for one.

============  ==========================  ===================================================
Move          Latency                     From and to
============  ==========================  ===================================================
Walk step     5 cycles                    One read of a list to the next read of the same
                                          list
Descent       13 cycles                   The parent's read that finds the covering entry to
                                          the child's first read
Return        19 cycles, 23 to level 1    The child's read that finds its last covered entry
                                          to the parent's next read
============  ==========================  ===================================================

A walk leaves its slot when it descends or returns and takes a free slot for
the next list, so both figures grow by any wait for a free slot. The descent
takes the result of the entry's lookup at edge 8 of the parent's read, writes
the child's list position and pushes the parent's state into the walk stack at
edge 9, and makes the child's first read at edge 13. When the covering entry
is the last one that the parent's range needs, the parent is not pushed, and
the walk does not return to it. The return waits for the result of the child's
last entry lookup, pops the parent's state at edge 13, and reads the parent's
list at edge 19. A return to level 1 also reads the request's first range back
from the stack, which adds 4 cycles.

An indirect key whose entry count is 0 has no list to read. Its walk reads no
line, at admission at level 1 or at a descent, and ends at once with BOUNDS in
the fields of a list that ends early (Interface Datasheet, sections 4.3 and
6.2).

The parent's state is small: the list's key and level, line address, position
in the line, entries left and remaining length. The parent resumes at an entry
boundary, so no prefix sum is stored. Each walk has four stack words. Three
hold the parents at levels 1 to 3, and the fourth keeps the range that the
request presented at level 1.

A fetch error carries the range that the level of the failing list received
(Interface Datasheet, section 4.3), so each list's presented range is kept
until the walk leaves that list. Each walk has three range banks of its own,
and a descent writes the child's range into the bank of the child's level, as
the following table gives. A deeper descent writes only a deeper bank, so the
range of a pushed parent stays in place while the walk is below it.

=====  ==========================  ==========================================
Level  Range bank                  Written
=====  ==========================  ==========================================
1      First bank                  At admission, and on a return to level 1
                                   from the fourth stack word
2      First bank                  At the descent to level 2
3      Second bank                 At the descent to level 3
4      Third bank                  At the descent to level 4
=====  ==========================  ==========================================

A descent to level 2 overwrites level 1's range in the first bank. That is
why level 1's range is also kept in the fourth stack word and is read back on
a return to level 1. An error segment takes the bank of its list's level.
Because the banks belong to the walk, no descent waits for another walk.

4.7 Queues
----------

The walk admission queue holds requests that need a walk context (a context
miss or an indirect key). Whether a request needs one is known only at its
result stage, so the ingress counts a credit for every request between the
port and that stage. It opens the port only while the entries in the queue
and those requests together number fewer than 8. The depth of 8 is derived as
follows.

+----------------------------------------------------------+---------+
| Contribution                                             | Entries |
+==========================================================+=========+
| Requests in the input register and the tag read, data    | 5       |
| read, capture and result stages                          |         |
+----------------------------------------------------------+---------+
| Request in transfer in the cycle in which the credit is  | 1       |
| counted                                                  |         |
+----------------------------------------------------------+---------+
| Request accepted in the next cycle, because req_ready is | 1       |
| registered                                               |         |
+----------------------------------------------------------+---------+
| Request waiting for a walk context with the port still   | 1       |
| open                                                     |         |
+----------------------------------------------------------+---------+
| Depth                                                    | 8       |
+----------------------------------------------------------+---------+

In a stream of direct hits, requests in flight hold six credits, so the port
stays open while one request waits for a walk context and closes while two or
more wait. Of the two queues, a shortage of admission credits closes the port,
and so does the egress, during its recovery from a stall and for one cycle at
each gap request (below).

The egress queue holds the segments that are still on their way when the
output register is refused by ``seg_ready``. A refused output register closes
the request port in the same cycle, through the register that drives
``req_ready``, so no request is accepted after the refused edge. Walker
segments and configuration answers are taken only while the queue holds fewer
than 3 entries and no direct answer is in the mid-die stage, so that at most
one segment is written a cycle. One that is taken while the queue is empty and
the output register is free goes straight to the output register. The depth
of 10 is derived as follows.

+----------------------------------------------------------+---------+
| Contribution                                             | Entries |
+==========================================================+=========+
| Direct answers in the mid-die, result, capture, data     | 6       |
| read and tag read stages and the input register at the   |         |
| refused edge                                             |         |
+----------------------------------------------------------+---------+
| Request transferred at the refused edge                  | 1       |
+----------------------------------------------------------+---------+
| Walker segments and configuration answers                | 3       |
+----------------------------------------------------------+---------+
| Depth                                                    | 10      |
+----------------------------------------------------------+---------+

A direct answer in the mid-die stage goes to the output register ahead of the
queue, so a direct hit whose ``seg_ready`` is high from its transfer on keeps
its fixed latency whatever the queue holds. After a refused edge,
``req_ready`` stays low, and walker segments and configuration answers stay
out of the queue, until the queue, the mid-die stage and the ingress lookup
pipeline are empty.

Because direct answers go first, a segment at the queue head or at the queue
input would wait without end behind direct hits offered every cycle. The
egress counts the cycles in a row in which a direct answer in the mid-die
stage holds such a segment back. At 8 it sets a gap request register for one
cycle, which clears the ingress's open term, so the arbiter's grant register
that drives ``req_ready`` is low in the next cycle. No request enters that
lookup cycle, and the mid-die stage is empty 7 cycles after the gap request.
In that cycle the queue head takes the output register and a waiting walker
segment enters the queue, or, with the queue empty, the waiting segment goes
straight to the output register. One empty cycle is therefore enough for a
waiting segment to leave. The count restarts at every empty mid-die cycle, so
at most one gap request is outstanding. ``req_ready`` stays a register output,
with one more term in the logic ahead of it. The bound that results is given
in the Interface Datasheet (section 9.5).

4.8 Caches
----------

The key context cache has 128 sets of two ways. The set is key[6:0] and the tag
is key[31:7]. Tag word bits [31:0] hold way 0 ({valid, tag} in [25:0], the
replacement bit in [26]) and bits [63:32] hold way 1. Data macro k holds
context bits [64k + 63:64k] at address {set, way}.

A fill chooses its way when it reads the tag set again, not when its key
missed. It takes the way that holds its key, else an empty way (way 0 first),
else the way that the replacement bit names. Every fill sets the bit to the
way it did not write. Hits leave the bit unchanged, because the single-ported
tag macro cannot be written on each hit. Context misses are not merged
(Interface Datasheet, section 10), so when two fills of one key land, the later
one finds the key and rewrites its way, and one key never sits in both ways.
An invalidate of one key clears the valid bit of the way that holds it and
leaves the replacement bit unchanged.

The list-segment cache has 64 direct-mapped lines of 128 bytes. The line address
is the host address shifted right by 7, the index is line address bits [5:0],
and the tag word is {valid, line address bits [32:6]}. Entries 2k and 2k + 1 of
each line are held in list macro k, so one fill beat is one macro word.

At most one fill is in flight for each index. A miss on the line that is being
fetched joins that fetch. A miss on another line of an index that is being
filled sends no read. Its walk waits for that fill to end and then reads its
line again, and that read starts the line's own fill if it still misses. Beats
of two lines therefore never mix in one index. When a fill ends with an error,
only the walk that sent the read ends with a fetch error. The walks that
joined it read the line again, which misses and sends a new read.

When a line fill ends, its walk and every walk waiting on that index are woken
and marked. From the cycle in which the fill ends, no new fill of that index
starts while a marked walk on that index has not yet taken a read slot. A walk
whose line misses there in that time keeps its fetch, gives the fetch
launch to the other walks, and asks again. A marked walk loses its mark when
it takes a slot, because its read then comes before the first beat of any
later fill can clear the line's valid bit. Every walk that waited for a fill
therefore reads the line that it waited for, or, when it needs another line
of the index, sends its own read after the others have read theirs, and waits
are bounded.

4.9 Fetch engine
----------------

The fetch engine sends context reads of one beat and line reads of four beats
and holds both asynchronous FIFOs of section 3.3. The AXI ID of a read is the
number of the walk context that needs it, and a walk waits for at most one
read at a time. The fabric side also keeps a busy bit for each ID, set when the
address leaves the request FIFO and cleared at the last beat, and sends no
read whose ID is busy. An ID is therefore not used again until its read has
completed or been drained. The AR and R channels have their own port
registers, and ``fab_rready`` is registered from the room left in the response
FIFO. Beats are steered to the list cache or to the key context cache by
whether the walk of their ID fetches a line. Any response other than OKAY marks
the beat as an error.

During a core reset the fabric side drains the reads already sent, and new
reads wait for the drain to end. During a fabric reset each waiting walk ends
with a fetch error. The handshake between the two sides is given in the
interface datasheet (section 12.4).

The FIFO pointers and entries are cleared by no reset, so their write, read
and clear enables are taken from registers alone, never from a term of the
core or fabric reset. Those resets are asserted asynchronously, and such a
term would reach a pointer and the clock gates of the entries at different
times, so a reset just before an edge could move a pointer past an entry that
was not written. The fabric side takes its clear from its state registers. It
clears its pointers at every ``clk_fab`` edge in FLUSH and DONE and holds them
in HOLD, which covers its own reset. At the first edge of a reset each side's
pointers still move as the registers before the reset enabled them, and the
reset state stops them from the next edge on.

4.10 Protocol models
--------------------

Keeping the caches coherent with host memory through the invalidate is a main
job of the block, so the invalidate, fill and lookup protocol is model-checked
in Murphi before the cache RTL is written. One model covers the messages
between the units and one the key context cache pipeline edge by edge, with
its tag read and later tag write. They include two misses on one key, a miss
and an invalidate on one key, a line fill over a line that a walk has just
hit, a list line that outlives the invalidate of its key, and fills that
evict each other at one context set or one list index. Their sizes, runs and
traces are given in the mkr Protocol Models (sections 3 and 5).

Both models have been checked exhaustively, each at two sizes, and pass under
the rules below. Each hazard that they found is kept as a variant of a model
that must end in its counterexample. The rules are as follows.

==========================================  ===========================================  ===================
Counterexample                              Rule                                         Stated in
==========================================  ===========================================  ===================
Invalidate of every key and list lines      Key invalidates never drop list lines        Interface
                                                                                         Datasheet, 6.3
Re-registered key over an old list line     Host write, then list invalidate, then key   Interface
                                            operation                                    Datasheet, 6.4
Walk that holds its slot over a line miss   Slot released on a line miss, fill beats     Section 4.5
                                            first to a free slot
Fill that uses the victim chosen at its     Way chosen at the fill's re-read of the tag  Section 4.8
miss                                        set
Fill that takes the port without notice     Fill granted ahead by the arbiter, holding   Section 4.3
                                            two consecutive edges
Fill that writes data ahead of its tag      Tag and data written at one edge             Section 4.3
Context fills between a fill and its retry  No fill or invalidate granted from a fill's  Section 4.3
                                            end until its walk's retry is granted, and
                                            that retry ahead of other retries
Line fills between a fill and its readers   No new fill at an index while a walk woken   Section 4.8
                                            by its last fill has not taken a read slot
Kept fetch request behind a later miss      A miss kept back by those walks is sent as   Section 4.8
                                            soon as the last of them takes a slot,
                                            ahead of later misses at the index
==========================================  ===========================================  ===================

The first of these was a fault of the model, and its fix states the rule. The
models also check progress. A retry reads the context that its own fill
wrote, and a walk misses its line at most twice in a row. Without the last
three rules these bounds fail, and the message model's traces come back to an
earlier state, so the loss repeats without end. The bounds limit what a walk
can lose, not how long it waits for a read slot, the lookup port or the
fabric. In the models a configuration reaches a cache only with every walk
idle, so an invalidate of all keys that clears a held walk's context is not
covered. They leave out nested keys, the checks and statuses, resets, fetch
errors, the egress and the reserved lookup cycles of held slots, which the
testbench covers as the MKR Key Resolver Test Plan gives.

4.11 Size
---------

The requirements estimate about 50,000 cells. The design has more, and the
following table gives its counts on run 57 (run table), the base of the
present RTL, against run 52, the base before the range banks of section 4.6,
run 44, the base of release 1.2 with its spare cells, run 38, the base of
release 1.1, and run 33, the base of release 1.0. The spares serve no function
until a metal change uses them, so the count compared with the estimate
leaves them out.

===============================================  ==========  ==========  ==========  ==========  ==========
Count                                            Run 33      Run 38      Run 44      Run 52      Run 57
===============================================  ==========  ==========  ==========  ==========  ==========
Synthesized cells                                55,475      55,475      55,475      56,398      61,256
Registers among them                             21,699      21,699      21,699      21,981      24,819
Cells after detailed placement, taps left out    73,687      73,687      75,868      77,129      82,288
Cells on the routed database, taps and fill out  88,534      79,206      82,858      83,765      91,057
Spare cells among them                           --          --          2,142       2,124       2,124
Cells that serve the function                    88,534      79,206      80,716      81,641      88,933
Clock tree buffers, SRAM clock taps included     3,511       3,511       3,685       3,701       4,641
Hold cells (delay cells and hold buffers)        8,725       3,313       4,204       4,760       5,017
Cell area, taps left out (um2)                   14,114.1    13,485.7    13,873.9    14,103.2    15,570.3
===============================================  ==========  ==========  ==========  ==========  ==========

Registers are 41% of the synthesized cells. The synthesized netlist of run 57
holds them by unit as follows.

======================  =========
Unit                    Registers
======================  =========
Walk scheduler          11,328
Search pipeline         3,020
Fetch engine            2,877
Ingress parser          2,852
Egress                  1,941
Key-context cache       1,451
List-segment cache      1,341
Lookup arbiter, resets  9
Total                   24,819
======================  =========

The count is set by the register bits. The 16 walk contexts hold about 700
bits each (key, offset, remaining length, level, rights, the segment being
formed and the presented ranges of three levels), the fetch engine's FIFOs hold eight 263-bit beats and the requests,
the egress queue holds ten segments, and the search pipeline holds the
captured 1,024-bit line and its prefix and compare stages.

The cell area by class (``make area-classes``, run records 09 and 10) is as
follows, in um2. The synthesized column is that of the RTL of runs 33 to 44,
as the floorplan stage holds it. Run 57 has 153 clock gates.

=====================================  ===========  ========  ========  ========  ========  ========
Class                                  Synthesized  Run 33    Run 38    Run 44    Run 52    Run 57
=====================================  ===========  ========  ========  ========  ========  ========
Registers (as QN-only flops)           6,328.1      6,328.1   6,328.1   6,328.1   6,410.4   7,238.0
Scan flop growth over them             --           1,578.5   1,578.5   1,578.5   1,599.1   1,806.0
Other logic                            3,037.0      3,093.5   3,090.6   3,105.7   3,194.7   3,437.4
Repair buffers (slew, load, setup)     --           1,266.5   1,139.5   1,185.4   1,140.0   1,232.6
Clock tree                             --           493.0     493.0     516.9     563.8     618.7
Hold cells                             --           714.7     223.3     297.3     311.2     339.5
Spare cells                            --           --        --        239.4     237.4     237.4
Inverters reading a register output    267.9        227.4     222.6     221.9     221.7     220.3
Load-enable cells                      245.5        224.9     221.7     211.5     233.2     220.4
Scan enable tree                       --           155.6     156.7     157.4     159.5     179.7
Clock gates (121, 123 on run 52)       31.8         31.8      31.8      31.8      32.3      40.3
Total, taps left out                   9,910.3      14,114.1  13,485.7  13,873.9  14,103.2  15,570.3
=====================================  ===========  ========  ========  ========  ========  ========

Synthesis already chooses the QN-only flop (DFFHQNx1) for every register, and
6,113 of its 8,755 inverters read a register's output, for 28% of the
registers; the scan swap exchanges each flop for the scan flop (SDFHx1) one
for one and adds no inverter. Load-enable cells are those that drive a
register's D pin and read that register's own output, 2,069 cells in the
synthesized netlist; of its 4,146 AO32x1 cells on D pins the others select
between data. On the layouts, inverters and load-enable cells behind a repair
buffer count as other logic. Placement adds the scan enable tree and timing
repair, and the clock tree and hold repair add the rest. Run 38 differs from
run 33 only in the order of the scan chains, set after the clock tree
(section 3.1), which took 5,412 hold cells and 127 um2 of repair buffers out.

With ``ENTRIES_PER_STEP`` at 4 the count did not fall: 55,442 synthesized
cells against 55,356 at 8, and 70,834 placed cells against 70,800, while the
worst placed slack before repair was 40 ps worse (runs 01 and 02). The value
stays at its planned 8. No logic was added or removed to move the count.

5 Memories
==========

The block uses 12 macros of the ASAP7 platform, listed below. All but the walk
stacks are single-ported.

==================  =====================  =====  ============  ============  ==============================================
Use                 Macro                  Count  Size (um)     Area (um2)    Organization
==================  =====================  =====  ============  ============  ==============================================
Context data        ``fakeram_256x64``     4      16.72 x 42.0  2,808.96      One 64-bit slice of each 256-bit context,
                                                                              address {set, way}
Context tags        ``fakeram7_128x64``    1      16.72 x 21.6  361.15        Two 32-bit ways a set, with the replacement
                                                                              bit
List lines          ``fakeram7_64x256``    4      33.25 x 46.8  6,224.40      Entries 2k and 2k + 1 of each line in macro
                                                                              k
Line tags           ``fakeram7_64x28``     1      14.63 x 6.0   87.78         27 address bits and a valid bit
Walk stacks         ``fakeregfile_64x64``  2      8.36 x 28.0   468.16        One 128-bit word over both macros, address
                                                                              {context, word}, four words a walk
Total                                      12                   9,950.45
==================  =====================  =====  ============  ============  ==============================================

Each macro has its signal pins on one vertical edge on M4, which is its west
edge in R0, and its supply pins as M4 stripes across its width. A macro
therefore faces its logic with R0 (pins west) or MY (pins east), and no other
orientation is used. The obstructions cover M1 to M4, so signals may cross a
macro on M5 to M7. The macros have 3,259 signal pins, of which 1,745 are
inputs other than clocks.

The macros' Liberty is a single typical view. Sign-off derates it by 10%, so
the read time of 218 ps becomes 240 ps, and each input needs 50 ps of hold.
Figures in this specification that rest on these models are estimates.
Only ``fakeram_256x64`` ships a usable simulation model, so the project writes
behavioural models of all five types.

6 Throughput and latency
========================

The testbench prints the following figures, and the locked goals hold the
first three.

============================  ====================  ================================================
Figure                        Bound                 Definition
============================  ====================  ================================================
``segments_per_kcycle``       at least 1000         Output transfers per 1,000 cycles over 4,000
                                                    cycles or more, direct-key hits offered every
                                                    cycle, ``seg_ready`` high
``direct_latency_cycles``     at most 8 (design 7)  Longest count from a direct-key hit's ``req_``
                                                    transfer to its ``seg_`` transfer, over every
                                                    run, while ``seg_ready`` stays high
``walk_step_cycles``          at most 5 (design 5)  Longest count between the OK segments of
                                                    adjacent entries i and i + 1 of one list, both
                                                    naming direct keys, under the conditions of
                                                    the Interface Datasheet (section 9.3). The two
                                                    come from consecutive reads of the list
``walk_segments_per_kcycle``  1000 S / L            Segments per 1,000 cycles of indirect traffic,
                                                    reported against the bound below
============================  ====================  ================================================

The single lookup port bounds the rate of indirect traffic, since each key on
a resolution path takes one lookup. A request whose range covers p direct
entries of one indirect key takes one lookup for the indirect key and one for
each entry, p + 1 in all. Each nested indirect level adds one more lookup for
its key. The port starts one lookup a cycle, so a workload with S segments
and L lookups runs at most at

   rate = 1000 S / L segments per 1,000 cycles.

A single range in one entry gives 1000 x 1 / 2 = 500. A range over four
entries gives 1000 x 4 / 5 = 800. A chain of four nested indirect keys ending
in one direct entry gives 1000 x 1 / 5 = 200. One walk yields at most one
segment per 5 cycles (200 per 1,000 cycles), so the bound is reached only when
five or more walks search at once. The workload run measures the rate against
the bound computed from the keys it uses, which it prints as
``walk_segments_bound_per_kcycle``, and the README names the lookup port as
what limits indirect throughput. The measured rate is to be entered with
the run that gave it.

The workload run is one sustained, mixed workload of direct, indirect and
nested keys, with misses and fills. The first three figures come from windows
inside it or from the runs that target them, and its activity gives the power,
so the walk loop, the list channel and the fills are busy in it.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a 2:1 rectangle, wide west to east, at 54% utilization, counted
as standard cells, taps and macros over the core area on the final routed
database before fill. The plan's first estimate of 8,600 um2 of cells gave a
core of 262 x 131 um. The first synthesis gave more cells than that estimate,
so the flow derives the core from the synthesized netlist as follows, and the
outline is fixed at RTL freeze (section 11).

==========================================  ================
Item                                        Value
==========================================  ================
Cell area after the scan flop swap          11,484 um2
Growth to the routed design                 1.20
Cells, routed                               13,781 um2
Macros (section 5)                          9,950 um2
Core area at 54% ((13,781 + 9,950) / 0.54)  43,947 um2
Height, sqrt(43,947 / 2), on the row grid   148.5 um
Width, twice the height                     297.0 um
==========================================  ================

The growth of 1.20 covers taps, placement buffers, the clock tree and timing
and hold repair. The first pass to GDS (run 03 of the run table) grew from
11,484 to 13,511 um2 (1.18) and reached 53.8% utilization. The core edge lies
1.35 um inside the die on every side.

7.2 Regions
-----------

The regions follow the data flow from west to east, as the following table
gives. The x ranges are measured from the west core edge.

=================  ==============  =============================================================
Region             x (um)          Contents
=================  ==============  =============================================================
West               0 to 54         Ingress port registers, parser and admission queue, along the
                                   ``req_`` pins
West of centre     56 to 131       Key context cache from the south edge (75 x 84 um): two
                                   columns of two data macros facing a 24 um channel, the tag
                                   macro against the back of the east column on the south edge
Centre             131 to 180      Walk stacks one above the other with a 20 um gap, walker,
                                   lookup arbiter, and at the north end the fetch engine and
                                   both FIFOs under the ``fab_`` pins
North-east         180 to 279      List macros against the north edge as two columns of two
                                   facing a 30 um channel (97 x 94 um), holding line capture,
                                   prefix sums, compare and fill data drivers, and the line tag
                                   macro below the channel's south end
South-east         180 to 281      Below the list macros: walker and search logic from the south
                                   edge, and the egress band (y from 21.4 to 37.6), which holds
                                   the direct path's mid-die register and the egress queue
East               281 to 297      Egress output registers, in the 16 um strip along the
                                   ``seg_`` pins
South              middle          Clock entry, reset synchronizers and scan ports, near the
                                   south pins
=================  ==============  =============================================================

The egress cells are held in a region of the east strip and a band under the
list macros that stops 15 um short of the list channel's mouth, so that the
late ``seg_ready`` input reaches their clock gates. No other cell enters the
region. The band's height holds the egress cells (708 um2) at the placement
density of 0.45, which gives 16.2 um. Up to run 18 the band reached the south
edge (98.5 x 37.6 um), and about 90 x 40 um of the south-east stayed empty
while the rest of the core was denser than planned. The placement pictures of
runs 18 and 28 in ``runs/`` show both.

The context tag macro stood first at the head of the west column, as the plan
drew it. That left a band of 40 um over the context macros for all traffic
between the west and east halves, and global routing overflowed there (run 03
and the congestion record of the run table). On the south edge it leaves
64 um. The walk stacks stood first one above the other, a wall of 56 um across
the centre, and stand back to back since.

7.3 Macro placement
-------------------

The macros are placed by a script that finds them by query and applies the
rules below. The placement is given in the following table, with x and y of
the lower left corner from the core's lower left corner.

=====================  =============  =================  ===========  =============
Macro                  Group          x, y (um)          Orientation  Pins face
=====================  =============  =================  ===========  =============
Context data 0         West column    56.43, 0.04        MY           East
Context data 1         West column    56.43, 42.14       MY           East
Context data 2         East column    96.93, 0.04        R0           West
Context data 3         East column    96.93, 42.14       R0           West
Context tags           South edge     113.89, 0.04       MY           East
Walk stack, high       Centre         152.28, 36.19      R0           West
Walk stack, low        Centre         152.28, 84.52      R0           West
List lines 0           West column    182.41, 101.56     MY           East
List lines 1           West column    182.41, 54.57      MY           East
List lines 2           East column    245.70, 101.56     R0           West
List lines 3           East column    245.70, 54.57      R0           West
Line tags              Below channel  223.34, 48.33      R0           West
=====================  =============  =================  ===========  =============

Each group's macros face a shared channel. The key context columns face a
23.76 um channel, and the list columns a 30 um channel. The walk stacks stand
one above the other with a 20 um gap for horizontal routes. Entries 0 to 3 of a line
are in the west list column and entries 4 to 7 in the east, so the prefix sum
runs across the channel once. The list macros are flush with the north core
edge and the key context macros with the south core edge. All positions lie
on the placement grid.

The list channel carries about 2,100 macro pins: 1,024 read data, 1,024 write
data, and the addresses and enables, with the line tag macro's 65 pins below
it. Each read bit is captured beside its pin, and the 256-bit fill bus reaches
all four macros. The width is set by the signals that must run along the
channel past the middle of a column: the fill bus (256 signals) and the half of
the captured line that the prefix and compare stages need from the far pair of
macros (512 signals). These 768 signals run on M3, M5 and M7, which offer 27.8,
20.8 and 15.6 tracks per um. Taking 40% of those tracks for through routes,
and leaving the rest to pin access, the M5 straps and local wiring, gives

   768 / (0.4 x 64.2 tracks per um) = 30 um.

The channel's width is judged on the global-route congestion map. If the
channel does not route, the fallback is to turn the columns back to back, each
facing its own channel, with the first half's prefix total carried over the
macros on M5 to M7.

The key context channel carries 694 pins but only about 200 signals along it,
which need under 8 um of tracks at the same rate. It was first 18.36 um wide,
the minimum row of 14 um and the two 2 um keep-outs. The hold buffers of both
columns' inputs, about five a pin for the 50 ps that the macros need, then
crowded the west pin edge of the east column, and 12 of 15 gcell edges over
capacity lay there (run 23). At 23.76 um none do (run 26).

7.4 Keep-outs and tap rows
--------------------------

Each macro has a placement keep-out of 2 um on each side. Each row segment
left between two macros, or between a macro and the core edge, is either
absent (the keep-outs meet, or the macro is flush with the edge) or at least
14 um wide, so that each row holds its end caps and tap cells and no sliver
rows remain. The narrowest rows are the 14 um of the key context channel and
the 18 um strip east of the list macros.

7.5 Routing layers and power grid
---------------------------------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid is built
as follows:

* M1 and M2 rails along the standard cell rows,
* M5 and M6 straps over the rows at a pitch of 5.4 um, M7 straps at 21.6 um,
* M5 straps at 2.4 um over each macro that join its M4 supply pins,
* over the 6 um line tag macro, also M6 stripes at 2.4 um and M7 straps at
  5.4 um, because only one core M6 stripe of each rail and no M7 strap
  crosses it,
* an M8 and M9 mesh at 21.6 um whose M9 straps are the block's supply pins
  (``VDD`` and ``VSS``), with the M8 stripes placed so that one of each rail
  crosses the line tag macro.

Static IR drop must stay within 3% per rail at the SS corner (18.9 mV at
0.63 V), with 1.5 mW added for each SRAM (18 mW in all) to the power of the
workload run. Sign-off measured 2.19% on VDD and 1.91% on VSS on run 18.
Before the line tag macro had straps of its own, the current of that macro
ran along a single M6 stripe, and the drop there was 6.25% (run 16).

8 Timing budgets
================

8.1 Targets
-----------

The slow corner is ASAP7 SS (0.63 V, 100 C) with 5% derates, early and late,
on cells and nets. Hold is also signed off at FF (0.77 V, 0 C). The targets of
both revisions are as follows.

==============================================  ==================  ==================
Item                                            Base                After the ECO
==============================================  ==================  ==================
Setup uncertainty                               33 ps               33 ps
Hold uncertainty                                5 ps                10 ps
Maximum transition                              160 ps              120 ps
Transport input delay (``req_`` inputs)         500 ps              500 ps
Translation output delay (``seg_`` outputs)     500 ps              500 ps
Ready signals (``req_ready``, ``seg_ready``)    500 ps              500 ps
Fabric input and output delay                   500 ps of 1,250 ps  500 ps of 1,250 ps
Scan shift period                               10 ns               10 ns
SLVT share of cells                             at most 32%         at most 32%
Hold buffer share of cell area                  under 8%            under 8%
==============================================  ==================  ==================

Port delays are counted from the mean arrival of the clock at the port
registers, so the insertion delay of the tree is not charged to the port
budget. The inside of each port path then has the following budget.

==================================  ==================================  ==========
Path                                Arithmetic                          Budget
==================================  ==================================  ==========
``req_`` input to input register    1,111 - 500 - 33                    578 ps
Output register to ``seg_`` output  1,111 - 500 - 33                    578 ps
``seg_ready`` to output register    1,111 - 500 - 33                    578 ps
``fab_`` input or output            1,250 - 500 - 33                    717 ps
Core register to register           1,111 - 33                          1,078 ps
Macro read stage (estimate)         1,078 - 240 (derated read)          838 ps
==================================  ==================================  ==========

LVT cells may be used without limit, and SLVT is kept for the paths that need
it, mainly the macro read stages of both loops and the checks stage.

8.2 Hold at the macros
----------------------

The 1,745 macro inputs need 50 ps of hold (estimate, from the typical model).
The plan meets it with useful skew: the clock pins of the macros arrive a few
tens of picoseconds early on the register tree. That costs the address and
write-data paths what it gives the read paths. The clock tree is frozen in the
ECO, so the skew is set against the ECO's 10 ps of hold uncertainty from the
start, not the base's 5 ps. The delay cells that remain are counted at the
first clock tree and must leave the hold buffer share under 8% in both
revisions.

As measured, the plan's early arrival of the SRAM clock pins is 30 ps at SS
on the mean of the register tree. Each SRAM's clock tap is fed from the tree
net within 120 um whose arrival comes nearest the plan, and the nets lie apart
in steps of one buffer, so the clock tree stage reached 29.0 to 55.8 ps early
at SS (6.9 to 33.5 ps at FF) for eleven of the twelve SRAMs on runs 33 and 38.
The context tag macro found no tree net early enough within reach, and its
clock arrives 3.9 ps after the register mean at SS (0.9 ps at FF). With that
skew, 25 hold cells stand on 14 of the 1,745 macro inputs on run 38 (38 on 29
inputs on run 33): 13 at context data macro 1, 11 at the context tag macro and
1 at list data macro 2. The hold buffer share is 1.58% of cell area in both
revisions (run 38 and E6), and the ECO found no hold endpoint to repair. Since
the macro inputs hold so few hold cells, the skew was not raised further and
the address and write-data setup paths were not charged.

9 ECO plan
==========

The ECO revision adopts 10 ps of hold uncertainty and a maximum transition of
120 ps. It is a script on the routed base database, with no RTL change. The
clock tree, macros, pins and flops stay frozen, at most 2,000 cells are added
or resized and at most 400 moved, and setup stays met. The ECO netlist must be
equivalent to the frozen netlist, and its record counts the cells added,
resized and moved and reports the hold buffer share.

Placement keeps free sites in and beside the macro channels, where the hold and
slew fixes will land. From the first routed base run, the run record counts the
endpoints, in both modes and at both corners, with hold slack under 5 ps,
which the raised uncertainty will fail, and the nets with a transition above
120 ps. If that count predicts more than about 1,000 ECO cells, the base hold
and slew repair takes a margin, chosen from the count and recorded with its
reason, so that the ECO stays inside its limits.

The ECO's targets are not in the base limits. The ECO configuration carries
them itself: its constraints set 10 ps of hold uncertainty and a 120 ps
maximum transition, its frozen table names what stays fixed, and its goals
bound cells added plus cells resized at 2,000 and cells moved at 400. A short
project script checks that the ECO constraints carry the ECO's values.

9.1 Measured exposure
---------------------

The base is repaired to its own targets, with guard bands set from the gap
between the flow's figures and sign-off's on run 18: 2 ps of hold margin over
the 5 ps uncertainty (a gap of 0.2 ps) and 10% of slew margin (a gap of 2.2%).
On run 33 that leaves no endpoint with hold slack under 5 ps and 49 nets over
120 ps, all of the scan enable tree, so 49 ECO cells are predicted (run 32: 15
endpoints and 3 nets, counted then with the scan ports held constant, which
hid that tree). That is far under about 1,000, so the base takes no ECO
margin (run record 07). On run 38, the base of release 1.1, the count is again
no endpoint under 5 ps and 46 nets, so 46 ECO cells are predicted (run record
09), and on run 44, the base of release 1.2 with its spares, no endpoint and
49 nets, for 49 predicted ECO cells. The useful skew on the SRAM clocks stays
set against 10 ps, because the tree is frozen.

9.2 The ECO
-----------

``eco/eco.tcl`` runs on a copy of the routed base, with the ECO constraints
of ``eco/``, which read the base's and set the two values. It repairs slew at
SS and hold at SS and FF in both modes in up to three rounds, checks setup
after each, legalizes only new and resized cells, reroutes only the nets that
they touch, and fills and writes the revision's DEF, netlist, SPEF and GDS.
Its sign-off configuration, ``signoff/mkr_eco.toml``, proves equivalence
against the base's final netlist. Its hold margin is 4 ps over the ECO's
uncertainty, because sign-off read FF hold 2.4 ps below the script's
extraction on the first ECO run (E1, 1 ps margin), which failed by 1.3 ps.
A driver that the repair leaves over the slew aim (120 ps less 10%) is
upsized, and a round ends only when no pin is over the aim. The held cells
(clock tree cells, macros and registers) are locked in place for the whole
ECO, since repair otherwise legalizes them around the buffers it inserts, and
the script stops if any of them has changed. On run 33 the ECO
(E5) added 132 cells, resized 93 and moved 16 by its own count (run record
08), on run 38 (E6) it added 101, resized 97 and moved 41, for 7.4 um2
(run record 09), and on run 44 (E7) it added 83, resized 89 and moved 17, for
6.0 um2 (run record 10).

The clock tree is frozen in the ECO, so the base builds it to the ECO's
120 ps. Each net of a tree buffer that spans more than 180 um of
half-perimeter gets a second driver of the same cell beside the first, which
takes half of the loads: on run 32 one such root net, from a gated clock to
five tree buffers, read 125.9 ps in sign-off. Run 33 split 33 nets, and run
52 split 16.

Once the base is routed, the electrical stage holds every clock net to the
ECO's aim of 108 ps at its own extraction. A driver over the aim is upsized,
up to BUFx24, the one buffer larger than the tree's BUFx16f, and a buffer's
net that stays over it is split as above, with its three nets routed again.
The stage then extracts again and repeats for any net that the split has
taken over the aim. On run 51 a root net of 151.8 um, under the split span,
was routed over 194.6 um and read 118.4 ps at the stage and 123.1 ps in the
ECO revision's sign-off. On run 52 a BUFx24 brought it to 115.9 ps, and it
was split. The second large load took the clock gate's output to 122.1 ps,
and an ICGx2 took the ICGx1's place. In the ECO revision (E10), at the ECO's
extraction, the two halves read 51.9 and 65.5 ps and the gate's output
64.3 ps. The clock edits move arrivals, so the stage then repairs setup once
more on extracted wires, with clock nets, hold and limits left alone. On run
56 the edits had taken the worst setup slack from +1.0 ps to -11.7 ps.

9.3 Spare cells
---------------

The base carries spare cells, so that a fault found after the masks are made
can be mended by a change of metal and via masks alone. The spares are placed
in groups once global placement has spread the logic (``flow/spares.tcl``),
ahead of scan stitching. Each group holds the following 18 cells, all RVT, so
that the SLVT share does not grow.

=================  =======  ==============================================
Cell               Count    Use
=================  =======  ==============================================
INVx1              2        Inversion, and inverted inputs of other gates
BUFx2              1        A long or heavily loaded connection
NAND2x1, NOR2x1    2 each   Most small control fixes
AND2x2, OR2x2      1 each   Gating or merging of a condition
AOI21x1, OAI21x1   1 each   Three-input and-or fixes
AOI22x1, OAI22x1   1 each   Four-input and-or fixes, a two-way select
XOR2x1, XNOR2x1    1 each   Parity, compares, inversion under control
SDFHx1             1        A register, scan flop
TIEHIx1            1        A constant 1
TIELOx1            1        Holds every spare input low
=================  =======  ==============================================

A spare cannot be sized once it is used, so every gate is x1 or stronger. At
SS a NOR2xp33 rises in about 290 ps into 28 um of wire and three loads
(6.2 fF), against the ECO's 120 ps. Of the chosen cells the weakest, OAI22x1,
reaches the ECO's aim of 108 ps (120 ps less 10%) at an input slew of 40 ps
into 6.35 fF. Three loads take about 1.8 fF, which leaves about 4.5 fF for
wire, or 26 um at the signal estimate of 0.173 fF per um. A spare therefore
serves logic within about 20 um of its group, and the groups are spaced so
that every standard cell lies within 20 um of a group's centre (Manhattan).
Groups sit at the points of a grid of 19.8 x 18.6 um that fall off the macros
and their halos, and then at the cell farthest from every group until none is
farther than 20 um. A group keeps 12 um from a macro's side, where the
macros' pins and hold buffers crowd the channels, and takes the middle of a
channel narrower than 24 um. A group that falls in the egress region joins
its group, since the legalizer keeps other cells out of the region. The base
holds 118 groups, 2,124 cells and 237.4 um2, 1.52% of its standard-cell area
(run 57). Placement and repair after the groups are placed move cells, so on
the routed database the farthest standard cell lies 19.5 um from a group.

Every spare input is tied low through the group's TIELOx1, and every gate
output is left open. The gates, the ties and the tie nets are held from
repair and sizing. The spare flop is a scan flop with D tied low, clocked from
the ungated ``clk`` at a leaf of its tree, and is stitched into the chains
like every other flop, so that a used spare keeps full scan and the floorplan
and scan shift checks cover it. It is not held from the tree builder, which
stops on a held sink. The spares are left out of the count of cells that
serve the function (section 4.11).

9.4 Metal-only changes
----------------------

The spares of section 9.3 allow a fault found after the masks are made to be
mended by a change of metal and via masks alone. The scripts that make such a
revision stand in ``eco/metal/``, with the sign-off configuration
``signoff/mkr_metal.toml`` and the bad cases ``tests/cases/metal_*``. They
made the metal revision ``mkr_metal`` of release 1.2 on that release's ECO
revision, and they run at commit 71c1ce7 (release 1.2). They are not part of
the build or of CI, and no metal revision is delivered with the present RTL.

10 Risks
========

The known risks and the planned answers are as follows.

+--------------------------------------+--------------------------------------------------------------+
| Risk                                 | Planned answer                                               |
+======================================+==============================================================+
| The search loop (1,024-bit read,     | Capture beside the macro pins, prefix and compare in         |
| prefix adders and compares, next     | separate stages, five fixed read slots, one covered entry a  |
| read address) in 5 cycles            | read, useful skew on the macro clocks. With ENTRIES_PER_STEP |
|                                      | = 4, each half takes one stage.                              |
+--------------------------------------+--------------------------------------------------------------+
| The direct path spans the die in 8   | A mid-die register, and one cycle of slack in the plan       |
| cycles                               |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Fill and read fanout crowd the list  | Channel width from the pin count, density limits in the      |
| channel                              | channel, fill beats written one macro at a time, back to     |
|                                      | back columns as the fallback                                 |
+--------------------------------------+--------------------------------------------------------------+
| Hold into macros against setup, and  | Useful skew set against 10 ps, free sites for the ECO,       |
| the tighter slew, in the same        | exposure counted from the first routed run                   |
| channels                             |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Indirect throughput below one        | Bound stated and measured. The single-ported context macros  |
| segment a cycle                      | allow one lookup a cycle.                                    |
+--------------------------------------+--------------------------------------------------------------+
| The macro models are typical only    | Sign-off derates them by 10%, and the figures that rest on   |
|                                      | them are marked as estimates                                 |
+--------------------------------------+--------------------------------------------------------------+

11 Status
=========

The base, ECO and metal revisions of release 1.2 passed sign-off on run 44,
its ECO revision E7 and the metal revision M1: the recorded run of commit
0207132 ended with SIGNOFF PASS for all three, and every own check passed on
each (runs/signoff.rst). Release 1.2 is commit 71c1ce7, and its release run
on a clean checkout of that commit ended with SIGNOFF PASS for all three, the
record check passing and every own check passing. Release 1.1 (commit
193df5c, run 38 and E6) and release 1.0 (commit 5cf03c2, run 33 and E5) came
before it.

The metal revision is not part of this delivery, and is built at commit
71c1ce7 (section 9.4). The base and ECO revisions were laid out again from
the present RTL as run 57 and E11, and neither is signed off: their
utilization, 58.28% and 58.29%, misses the target of 54% +- 1 (section
11.1). The miss stands in the pending list with its figure and cause, and the
floorplan and targets checks print it as a miss and end OPEN. The recorded
run of commit 8bac51d ended with SIGNOFF PASS for both, and every own check
passed but the targets checks, which ended OPEN on that miss (run record 15).
Section 11.2 gives the figures of run 57 and E11.

11.1 RTL freeze
---------------

The RTL is frozen at commit 1487740: the files of ``rtl/`` and ``macros/`` as
that commit holds them. A later change to them needs a reason from a report,
a review or a failing test, and is recorded with it.

The outline at freeze is derived in section 7.1 from the cell area of the
frozen RTL after the scan flop swap (11,484 um2 from 54,975 synthesized
cells) and from the drawn macro placement of section 7.3. It is a core of
297.0 x 148.5 um, a 2:1 rectangle, which the flow's settings hold fixed from
here on. On the routed database of run 18 (run table) the standard cells,
taps and macros fill 54.23% of it before fill.

The first change after freeze was made for a finding of the Design Review
(section 2): walker segments starved behind direct answers. A segment
at the egress left only in a cycle without a direct answer in the mid-die
stage, so with direct hits offered every cycle it could wait without bound,
and in one testbench run it waited 419 cycles. The egress now passes a segment
that it takes into an empty queue straight to a free output register, and a
segment that direct answers have held back for 8 cycles closes the request
port for one cycle through a gap request register (section 4.7). The change
is confined to the egress, the open term of the ingress and the wiring between
them. The bound that results is stated in the Interface Datasheet (section
9.5).

Synthesis of the changed RTL gives the following figures against those of the
frozen RTL.

=====================  ==========  ================
Figure                 Frozen RTL  After the change
=====================  ==========  ================
Synthesized cells      54,975      55,475
Registers              21,694      21,699
Cell area (um2)        19,602.6    19,609.7
=====================  ==========  ================

The outline did not move. The change adds 7.1 um2 of cell area, about 0.02%
of the core, and the core stays 297.0 x 148.5 um. The layouts from run 23 on
(run table) are of the changed RTL.

The later changes take the check order of the Interface Datasheet (section
6.1) into the RTL and mend faults found in testing at the ports. Each is
recorded with its reason in its commit. They are the check order, the hold of
the lookup port after a walk's context fill (section 4.3), the marks of walks
woken by a line fill (section 4.8), the carry of the lookup's offset sum
(section 4.3), the end of a list of entry count 0 without a read (section
4.6), the range banks of nested walks (section 4.6) and the FIFO enables of
the fetch engine (section 4.9). Their synthesis figures are those of run 57 in
sections 4.11 and 11.2. The outline did not move. The range banks added 2,838
registers and 1,073.6 um2 of synthesized cell area, and took the routed
utilization from 54.96% (run 52, the RTL before them) to 58.28% (run 57), over
the target of 54% +- 1. The routed standard cells grew by 1,467 um2, and the
target's upper edge of 55% lies 1,447 um2 below run 57. The target is
missed, and the base and ECO revisions are not signed off on utilization.

The area recovery of release 1.1 changed no RTL. Its reason was the targets
check's miss on the ECO revision of release 1.0 (55.0007% against 53 to 55%)
and the area table of section 4.11. Gating the clock of load-enable register
groups through the clock gate wrapper, in place of their hold muxes, was
weighed group by group from measured costs (run record 09, section 3.2): the
groups of 8 bits or more within 40 um would return at most about 24 um2,
0.1% of the core, and the large groups span 158 to 313 um, where a gated tree
costs buffers and repair. The order of the scan chains (section 3.1), a flow
change, brought the base from 54.98% to 53.56%, and no group was changed. A
gate added later would follow the scan and reset rules of the existing
gates: the wrapper takes ``scan_en`` as its test enable.

11.2 Measured figures
---------------------

The following figures were measured on the present RTL, with the run that
gave each (run table). Run 57 is the base and E11 its ECO revision, and run 44
and E7 are those of release 1.2.

======================================  ==================================  ==========
Figure                                  Value                               Run
======================================  ==================================  ==========
Synthesized cell count                  61,256 (24,819 registers)           57
Placed cell count, taps left out        82,288, of which 2,124 spares       57
Routed cell count and area              91,057, 15,570.3 um2                57
Routed cells that serve the function    88,933 base, 88,997 ECO             57, E11
Spare cells, groups and area            2,124 in 118 groups, 237.4 um2      57
Core outline at RTL freeze              297.0 x 148.5 um                    57
Utilization on the routed database      58.28% base, 58.29% ECO             57, E11
Utilization, release 1.2                54.44% base, 54.45% ECO             44, E7
Hold buffer share of cell area          1.71% in both revisions             57, E11
``walk_segments_per_kcycle`` and bound  708 against 793                     bench
Static IR drop per rail, base           2.33% VDD, 2.12% VSS                57
Power at SS, mixed workload             65.87 mW base, 65.88 ECO            57, E11
Power at SS, release 1.2                65.87 mW base, 65.88 ECO            44, E7
ECO cells added, resized and moved      64, 62 and 7 (script)               E11
======================================  ==================================  ==========

The SRAM clock arrivals reached are given in section 8.2. On run 32 the
range was 20.8 to 46.2 ps at SS.
