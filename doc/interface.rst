..
   ===========================================================================
   interface.rst  Ports, formats and behaviour of the key resolver
   ===========================================================================

=====================================
MKR Key Resolver: Interface Datasheet
=====================================

1 Design
========

The key resolver ``mkr`` turns RDMA memory keys into direct segments for one
400G port of the NIC. The transport sends requests on the ``req_`` link at the
west edge. Each request names a key, a 64-bit offset, a length, the rights it
needs, a protection domain and a tag. The block answers on the ``seg_`` link at
the east edge with one or more segments, each naming a direct key, an offset
and a length. A direct key resolves to one segment after one context lookup
and check. An indirect key points to a list of (key, offset, length) entries in
host memory, which the block walks, splitting the range at entry boundaries and
descending through nested indirect keys to a depth of 4. Contexts and list
lines are cached inside the block and fetched on a miss through an AXI4 read
master on the ``fab_`` port at the north edge. The same ``req_`` link carries
configuration packets, which write contexts, drop cached contexts and list
lines, and set the enable bit and the context table base.

This datasheet gives what can be seen at the ports. The internal pipeline,
memories, floorplan and timing are in the MKR Key Resolver Block Specification.

2 Ports
=======

2.1 Port list
-------------

The block has the following ports. The ``req_`` and ``seg_`` ports are
sampled or driven on the rising edge of ``clk``, and the ``fab_`` ports on that
of ``clk_fab``.

=================  ====  =====  ========  =====  ==========================================
Port               Dir   Width  Clock     Edge   Function
=================  ====  =====  ========  =====  ==========================================
``clk``            in    1      \-        South  Core clock, 900 MHz (1.111 ns)
``clk_fab``        in    1      \-        South  Fabric clock, 800 MHz (1.250 ns), asynchronous
                                                 to ``clk``
``rst_n``          in    1      \-        South  Core reset, active low, asserted
                                                 asynchronously
``rst_fab_n``      in    1      \-        South  Fabric reset, active low, asserted
                                                 asynchronously
``scan_en``        in    1      \-        South  Scan shift enable, 0 in functional mode
``scan_mode``      in    1      \-        South  Scan mode, 0 in functional mode
``scan_in``        in    8      \-        South  Scan chain inputs
``scan_out``       out   8      \-        South  Scan chain outputs
``req_valid``      in    1      clk       West   Request beat valid
``req_ready``      out   1      clk       West   Block accepts a request beat
``req_data``       in    160    clk       West   Request beat (section 3)
``seg_valid``      out   1      clk       East   Segment valid
``seg_ready``      in    1      clk       East   Translation accepts the segment
``seg_data``       out   160    clk       East   Segment (section 4)
``fab_arvalid``    out   1      clk_fab   North  AXI read address valid
``fab_arready``    in    1      clk_fab   North  AXI read address ready
``fab_araddr``     out   40     clk_fab   North  AXI read address
``fab_arid``       out   4      clk_fab   North  AXI read ID
``fab_arlen``      out   8      clk_fab   North  AXI burst length minus one (0 or 3)
``fab_rvalid``     in    1      clk_fab   North  AXI read data valid
``fab_rready``     out   1      clk_fab   North  AXI read data ready
``fab_rdata``      in    256    clk_fab   North  AXI read data
``fab_rid``        in    4      clk_fab   North  AXI read ID
``fab_rresp``      in    2      clk_fab   North  AXI read response
``fab_rlast``      in    1      clk_fab   North  AXI last beat of a burst
=================  ====  =====  ========  =====  ==========================================

``scan_out`` is tied low in the RTL and driven by the chains once they are
stitched. In functional mode ``scan_en`` and ``scan_mode`` must be held at 0.

2.2 Transfers
-------------

A transfer takes place at a rising edge of the link's clock at which its valid
and ready are both high. Cycle counts in this datasheet are counted in core
clock edges from one transfer edge to another.

``req_ready`` is driven from a register, so the transport can see it before the
edge. The block places no rule on ``req_valid`` and ``req_data`` between
transfers. ``seg_valid`` stays high with ``seg_data`` unchanged until the
segment is transferred, unless the core reset is asserted. The AXI port follows
the AXI4 handshake rules, except while its own reset is asserted.

Each valid and ready output is gated at the port by the raw reset input of
its domain, as the following table shows. Each falls in the cycle in which that
reset is asserted, before the next clock edge, so no link can complete a
transfer that the logic behind it would lose.

=================  ==============
Output             Gated by
=================  ==============
``req_ready``      ``rst_n``
``seg_valid``      ``rst_n``
``fab_arvalid``    ``rst_fab_n``
``fab_rready``     ``rst_fab_n``
=================  ==============

3 Requests
==========

3.1 Resolve request
-------------------

A resolve request is one beat with the following layout.

===========  ==================  =============================================
Bits         Field               Meaning
===========  ==================  =============================================
[1:0]        kind                0 for a resolve request (section 3.2)
[11:2]       tag                 Returned in each segment of the request
[15:12]      rights              Bit 0 local read, bit 1 local write, bit 2
                                 remote read, bit 3 remote write
[31:16]      protection domain   Compared with the context's domain
[63:32]      key                 Key to resolve
[127:64]     offset              Byte offset in the key's range
[159:128]    length              Byte count, 0 is a bounds error
===========  ==================  =============================================

The block does not interpret the tag. A transport that reuses a tag while an
earlier request with the same tag is still outstanding cannot tell their
segments apart.

3.2 Kinds
---------

The kind field selects how a beat is handled, as follows.

====  ======================  =================================================
Kind  Name                    Handling
====  ======================  =================================================
0     resolve                 Resolved as in section 6
1     configuration           First beat of a configuration packet (section 3.3)
2     continuation            Second beat of a context write
3     reserved                Answered with one segment of status BAD_KIND
====  ======================  =================================================

3.3 Configuration packets
-------------------------

A configuration packet starts with a kind 1 beat. The first beat carries the
tag in [11:2], the operation code in [15:12] and a key in [63:32]. The
remaining fields depend on the operation, as the following table gives. Bits
[31:16], and every bit that the operation's fields do not use, are ignored.

=====  =====================  ===================================  ==============================================
Op     Name                   Fields of the first beat             Effect
=====  =====================  ===================================  ==============================================
0      context write          [159:64] context bits [95:0]         Places the context of ``key`` in the key
                                                                   context cache as a fill does. A continuation
                                                                   beat must follow.
1      invalidate key         [63:32] key                          Drops ``key`` from the key context cache
2      invalidate all keys    none                                 Drops all cached contexts
3      invalidate list range  [103:64] host start address,         Drops each cached list line whose 128-byte
                              [159:128] byte length                line overlaps [start, start + length). A
                                                                   length of 0 drops none.
4      invalidate all lines   none                                 Drops all cached list lines
5      enable                 [103:64] context table base (bits    Sets the context table base and the enable
                              [68:64] ignored), [128] enable       bit (section 13)
6..15  reserved               none                                 Answered BAD_CONFIG, no effect
=====  =====================  ===================================  ==============================================

The continuation beat of a context write has kind 2 in [1:0] and carries
context bits [253:96] in [159:2]. Context bits [255:254] are written as 0. The
range of an invalidate list range is taken in 41 bits, so it does not wrap past
the top of the 40-bit host address space.

Malformed packets are handled as follows:

* A continuation beat that does not follow a context write's first beat is
  dropped without an answer. This covers a third beat after a complete context
  write and a continuation that arrives after a reset.
* When a context write's first beat is followed by a beat of another kind, the
  context write is answered BAD_CONFIG and has no effect. The beat that
  followed is then handled as a new request in the usual way. Later beats can
  be accepted before that answer leaves, and it still leaves ahead of their
  segments.
* Reserved operation codes are answered BAD_CONFIG and have no effect.

The first beat of a context write is fenced like any configuration packet
(section 7). Once the fence has been reached, the block accepts one more beat,
and the packet is applied only when that beat is its continuation. While the
block waits for that beat, ``req_ready`` is high in every second cycle. There
is no time limit between the two beats.

4 Segments
==========

4.1 Segment layout
------------------

A segment has the following layout.

===========  ==================  =============================================
Bits         Field               Meaning
===========  ==================  =============================================
[31:0]       key                 Direct key of the segment
[95:32]      offset              Byte offset in that key's range
[127:96]     length              Byte count
[137:128]    tag                 Tag of the request or packet
[138]        first               First segment of its request
[139]        last                Last segment of its request
[143:140]    status              Section 4.2
[159:144]    protection domain   The request's domain, 0 in configuration
                                 answers
===========  ==================  =============================================

4.2 Status codes
----------------

The status field takes the following codes. Codes 11 to 15 are not used.

====  ============  ===========================================================
Code  Status        Cause
====  ============  ===========================================================
0     OK            Resolved segment
1     CONFIG_DONE   A configuration packet has taken effect
2     KEY_INVALID   The context's valid bit is 0
3     RIGHTS        A requested right is not granted
                    (rights & ~context rights is not 0)
4     PD            The request's protection domain differs from the context's
5     BOUNDS        Length 0, offset below the context's base, offset + length
                    above base + range length (compared in 65 bits), or a list
                    that ends before the range is covered
6     DEPTH         An indirect key found at level 5
7     FETCH_ERROR   An AXI read answered with a response other than OKAY, or
                    the fabric side was in reset or flushing (section 12.3)
8     BAD_KIND      Request kind 3
9     DISABLED      Resolve request while the enable bit is 0
10    BAD_CONFIG    Reserved operation code, or a context write without its
                    continuation beat
====  ============  ===========================================================

Any status other than OK and CONFIG_DONE ends its request. The error segment is
the last segment of the request (last = 1). Its first flag is 1 only when no
earlier segment of the request was sent. Segments with status OK that were sent
before the error stay valid.

4.3 Fields by status
--------------------

The key, offset and length fields of a segment are filled as follows. The tag
is always the tag of the request or packet. "Presented" means the key, offset
and length of the sub-request at the level where the check or fetch failed
(section 6.1), as the level received them, before any of its range was
resolved.

+--------------------------+----------------------+--------------+--------------+-----------+
| Status                   | Key                  | Offset       | Length       | Domain    |
+==========================+======================+==============+==============+===========+
| OK                       | direct key           | offset in    | byte count   | request's |
|                          |                      | that key     |              |           |
+--------------------------+----------------------+--------------+--------------+-----------+
| CONFIG_DONE, BAD_CONFIG  | first beat's [63:32] | 0            | 0            | 0         |
+--------------------------+----------------------+--------------+--------------+-----------+
| KEY_INVALID, RIGHTS, PD, | presented key        | presented    | presented    | request's |
| DEPTH, and BOUNDS from a |                      |              |              |           |
| check                    |                      |              |              |           |
+--------------------------+----------------------+--------------+--------------+-----------+
| BOUNDS from a list that  | the indirect key     | 0            | length still | request's |
| ends early, or whose     | whose list ended     |              | uncovered    |           |
| entry count is 0         |                      |              |              |           |
+--------------------------+----------------------+--------------+--------------+-----------+
| FETCH_ERROR              | key whose context or | presented    | presented    | request's |
|                          | list line was being  |              |              |           |
|                          | read                 |              |              |           |
+--------------------------+----------------------+--------------+--------------+-----------+
| BAD_KIND, DISABLED       | request's key        | request's    | request's    | request's |
+--------------------------+----------------------+--------------+--------------+-----------+

A FETCH_ERROR from a list line read carries the key of that list and the
offset and length that its level received. This holds at every level, also
when the walk has returned to the list from a nested key. The length of a list
with entry count 0 is the whole length that its level received, since none of
it is covered.

Configuration answers have first = last = 1. So do BAD_KIND and DISABLED
answers.

5 Host memory formats
=====================

5.1 Key context
---------------

The context of key K is the 32-byte record at host address base + 32 K, summed
in 40 bits, where base is the context table base (section 13). Byte 0 holds
bits [7:0]. The record has the following fields.

===========  =======================  ========================================
Bits         Field                    Use
===========  =======================  ========================================
[0]          valid                    0 answers KEY_INVALID
[1]          indirect                 1 for a key that points to a list
[5:2]        rights granted           Same bit order as the request's rights
[23:8]       protection domain        Compared with the request's domain
[95:32]      base                     First byte offset of the key's range
[159:96]     range length             Byte count of the key's range
[192:160]    list address [39:7]      Indirect keys only, lists are 128-byte
                                      aligned
[223:208]    entry count              Indirect keys only
others       reserved                 Ignored
===========  =======================  ========================================

5.2 List entries and lines
--------------------------

A list entry is 128 bits with the following fields.

===========  ========  ========================================
Bits         Field     Use
===========  ========  ========================================
[31:0]       key       Key of the entry's range
[95:32]      offset    Offset in that key where the entry starts
[127:96]     length    Byte count of the entry, 0 covers nothing
===========  ========  ========================================

Entry i lies at list address + 16 i, summed in 40 bits, which is line i / 8
of the list and position i mod 8 in that line (integer division). A line is
128 bytes, eight entries, and is read as four AXI beats. Beat k holds bytes 32k
to 32k + 31 of the line, with entry 2k in ``fab_rdata[127:0]`` and entry
2k + 1 in ``fab_rdata[255:128]``.

6 Resolution
============

6.1 Levels and checks
---------------------

The request's key is at level 1. A sub-request at level L has a key K, an
offset and a length, and takes its rights and protection domain from the
request. The block looks up the context C of K and runs the following checks.

=====  =======  ==========================================  ===========
Order  Check    Passes when                                 Fails with
=====  =======  ==========================================  ===========
1      Valid    C.valid is 1                                KEY_INVALID
2      Domain   the request's domain equals C's domain      PD
3      Rights   C grants all requested rights               RIGHTS
4      Bounds   the length is not 0, the offset is not      BOUNDS
                below C.base, and offset + length does
                not exceed C.base + C.range length, both
                sums taken in 65 bits
5      Depth    C is direct, or L is at most 4              DEPTH
=====  =======  ==========================================  ===========

The checks are made in the order of the table, and the first that fails ends
the request with its status. The order is the same at every level, for direct
keys and for every key of a walk. A request of another protection domain
therefore gets PD whatever rights it asks for, and learns nothing of the
rights that the key grants.

A direct C yields one segment (K, offset, length) with status OK. An indirect C
at level 1 to 4 is resolved by walking its list. Before any of this, a resolve
request is answered DISABLED while the enable bit is 0.

A context with valid = 0 is cached like any other, so a lookup of such a key
hits and answers KEY_INVALID without a fetch.

6.2 Walking a list
------------------

The walk of an indirect C with offset ``off`` and length ``len`` works on the
relative offset rel = off - C.base. The entries are taken from index 0 with a
running prefix sum P, so that P_0 = 0 and P_(i+1) = P_i + l_i, where l_i is the
length of entry i. Entry i covers [P_i, P_i + l_i). The first entry with
P_i + l_i > rel covers rel, and yields the sub-request

* key k_i,
* offset o_i + (rel - P_i),
* length min(len, P_i + l_i - rel),

at level L + 1, where k_i and o_i are the entry's key and offset. That length
is taken from ``len``, rel moves to P_(i+1), and the walk goes on at entry i + 1
until ``len`` is used up. Entries of length 0 cover nothing. When the walk runs
past the entry count with length left, the request ends with BOUNDS (section
4.3). An indirect key whose entry count is 0 reads no list line and ends the
request with BOUNDS at once, at level 1 and when nested. Offsets are computed
modulo 2 to the power 64. A sub-request whose offset wraps fails the bounds
check at its level, and its BOUNDS segment carries its key, the offset modulo
2 to the power 64 and its length.

Sub-requests are resolved depth first. The segments of one request therefore
leave in the order of their offsets in the request's range, the first with
first = 1 and the last with last = 1.

6.3 Caching and host memory
---------------------------

Contexts are cached in 256 entries (two ways of 128 sets, the set being
key[6:0]), and list lines in 64 lines (direct mapped, the index being bits
[12:7] of the host address). A cached copy is used until it is replaced by a
fill or dropped by a configuration packet. Software that changes a context or
a list in host memory must write host memory first, and then drop the cached
copy with an invalidate packet or replace a context with a context write. That
packet's answer marks the point from which no segment uses the old copy.

An invalidate of one key (op 1) or of all keys (op 2) never drops a list line.
Changing the context table base does not drop cached contexts, so it must be
followed by an invalidate of all keys.

A context write must carry exactly the context that software has already
written to the host table. The written context can later be evicted by a fill,
and the next miss on that key then reads the host table.

6.4 Registering a key again
---------------------------

A key can be retired and registered again with a new context whose list lies
at the same host address as the old list. The same holds when another key
takes over that list address. Software must take the following steps in this
order:

1. Write the new context and the new list into host memory.
2. Send an invalidate of the list range (op 3) that covers the list, or of all
   lines (op 4).
3. Send an invalidate of the key (op 1) or of all keys (op 2), or a context
   write (op 0) of the new context.

From the answer to step 3 on, every request on the key is resolved with the
new context and the new list. A request on the key that is accepted between
step 1 and that answer may be resolved with the old or the new context, and
with the old or the new list lines.

Without step 2 the old line can stay cached, and requests on the key then
resolve against the old entries after the answer to step 3. The block cannot
detect this, because the new context points at the same line address (finding
R3 of the MKR Key Resolver Design Review, section 1). If step 2 is sent before
step 1, a walk on another key that shares the line can fetch the old list
again and cache it.

7 Configuration fences
======================

Every configuration packet is a fence. The block holds it, with ``req_ready``
low, until all earlier requests have left the block (all of their segments
transferred) and all fetches have settled. It then applies the packet, sends the
answer, and only then accepts the next beat. So an invalidate never meets a
fill in flight, and from its answer on no segment uses the dropped context or
line. The BAD_CONFIG answer to a context write that a beat of another kind has
broken does not hold the port in this way (section 3.3). The invalidate
packets that sweep a tag array do the sweep inside the fence, which takes 128
cycles for op 2, 192 cycles for op 3 and 64 cycles for op 4.

A configuration answer leaves after all segments of earlier requests, and
before any segment of a later request.

8 Ordering
==========

Segments of one request leave in offset order (section 6.2). Segments of
different requests may interleave in any order, and the tag tells them apart. A
direct-key hit can leave before the segments of an earlier request that needed
a walk. Configuration answers are ordered as in section 7.

9 Latency and throughput
========================

9.1 Fixed latency
-----------------

A request that needs no walk leaves exactly 7 cycles after its ``req_``
transfer, provided ``seg_ready`` is high in each cycle from its transfer to
its departure and the request is not one of the exceptions below. With the
``req_`` transfer at edge n, ``seg_valid`` rises after edge n + 6 and the
segment is transferred at edge n + 7. This covers:

* a direct key whose context hits in the cache, with status OK or a check error,
* an indirect key whose context hits and which fails a check at level 1,
* DISABLED and BAD_KIND answers.

Walker segments never delay such a request. The lookup port is shared with the
walker and with context fills (section 11.8), but the owner of each lookup
cycle is chosen two cycles ahead and ``req_ready`` is that choice, so a request
that would be delayed is not accepted in that cycle. At the egress a direct
answer goes to the output register ahead of any queued segment.

9.2 Recovery after a stall
--------------------------

After an edge at which ``seg_valid`` is high and ``seg_ready`` is low (a
refused edge), ``req_ready`` is low in the next cycle. It stays low until the
egress queue is empty and no request accepted before the refused edge is left
in the lookup pipeline or the mid-die stage. Walker segments and configuration
answers do not enter the egress queue in that time, so the queue empties while
``seg_ready`` is high. Because a direct answer goes to the output register
ahead of the queue, the fixed latency of section 9.1 holds for every direct hit
whose ``seg_ready`` is high from its transfer to its departure, including the
hits accepted right after a recovery.

9.3 Walk step
-------------

A walk reads one list line every 5 cycles while it searches that list, and each
read handles at most one covered entry. With all lookups and lines
hitting, ``seg_ready`` high and no direct traffic at the egress, the segments
of one walk that come from adjacent entries i and i + 1 of one list, both
naming direct keys, leave exactly 5 cycles apart. This holds whatever the
number of active walks, and whether or not the two entries lie in one line.

Entries of length 0 cost no extra read when they share a line with the next
covered entry. When entries of length 0 follow a covered entry to the end of
its line, the walk reads that line once more, which adds 5 cycles. A line that
holds no covered entry costs one read of 5 cycles.

Descending into a nested key and returning to the parent's list are not walk
steps. Their latencies are design figures of the MKR Key Resolver Block
Specification (section 4.6), not limits checked at the ports.

9.4 Throughput
--------------

With only direct-key hits offered and ``seg_ready`` high, one segment leaves
every cycle.

Each key on a resolution path takes one lookup on the single lookup port,
which starts one lookup a cycle. A request whose range covers p direct entries
of one indirect key takes p + 1 lookups, and each nested indirect level adds
one more lookup for its key. The sustained rate of a workload is therefore
at most 1000 S / L segments per 1,000 cycles, where S is the number of segments
and L the number of lookups of its requests. A walk also yields at most one
segment per 5 cycles, so the bound is reached only with five or more walks
searching at once. The following table gives examples.

================================================  ========  =======  ======================
Request                                           Segments  Lookups  Bound per 1,000 cycles
================================================  ========  =======  ======================
Direct key                                        1         1        1000
Indirect key, range in one direct entry           1         2        500
Indirect key, range over 4 direct entries         4         5        800
Four nested indirect levels, one entry each       1         5        200
================================================  ========  =======  ======================

The testbench prints the following figures.

============================  ===================  ==============================================
Figure                        Bound                Measured as
============================  ===================  ==============================================
``segments_per_kcycle``       at least 1000        ``seg_`` transfers per 1,000 cycles over 4,000
                                                   cycles or more, direct-key hits offered every
                                                   cycle, ``seg_ready`` high
``direct_latency_cycles``     at most 8            Longest count from a direct-key hit's ``req_``
                                                   transfer to its ``seg_`` transfer, over every
                                                   run, counted under the rules of section 9.1
``walk_step_cycles``          at most 5            Longest interval between the OK segments of
                                                   adjacent entries i and i + 1 of one list,
                                                   both naming direct keys, under the conditions
                                                   of section 9.3
``walk_segments_per_kcycle``  reported against     Segments per 1,000 cycles of indirect traffic,
                              1000 S / L           with S and L counted over the workload's keys
============================  ===================  ==============================================

The design gives 7 for ``direct_latency_cycles`` and 5 for
``walk_step_cycles``.

9.5 Egress sharing
------------------

Walker segments and configuration answers leave in cycles in which no direct
answer is due at the output register. A walker segment that comes from the
lookup of a covered entry takes the place of the direct answer that its lookup
cycle would otherwise have carried, so it does not wait. A segment formed
without a lookup (a list that ends early, a fetch error), and a segment that
finds another one waiting, can be held back by direct answers.

While ``seg_ready`` stays high, at most 24 direct answers leave in a row while
a walker segment or configuration answer waits at the egress. When direct
answers have held a waiting segment back in 8 cycles in a row, the block keeps
``req_ready`` low for one cycle. The request that is not accepted at the end of
that cycle is missing from the direct stream 7 cycles later, and the waiting
segment leaves in its place, so the design lets at most 16 direct answers pass
it. ``req_ready`` is closed in this way only while a segment waits, and direct
hits alone keep the throughput of section 9.4.

10 Fabric port
==============

The fabric port is an AXI4 read master with 256-bit data. The AXI fields that
are not ports have the fixed values below.

==========  =======  ====================================
Field       Value    Meaning
==========  =======  ====================================
ARSIZE      5        32 bytes a beat
ARBURST     1        INCR
ARCACHE     0        Device, non-bufferable
ARPROT      0        Unprivileged, secure, data
ARLOCK      0        Normal access
==========  =======  ====================================

The block sends two kinds of read, as follows.

============  ======  ==============================  ========================
Read          ARLEN   ARADDR                          Data
============  ======  ==============================  ========================
Context       0       base + 32 K, 32-byte aligned    One beat, the context
List line     3       line address, 128-byte aligned  Four beats, section 5.2
============  ======  ==============================  ========================

The read ID is the number of the walk context (0 to 15) that needs the data. A
walk context waits for at most one read at a time, so at most 16 reads are
outstanding and no two of them share an ID. An ID is not used again until its
read has completed or, after a core reset, been drained. Beats of different IDs
may arrive interleaved. The fabric side sends no read whose ID still has a
read outstanding. ``fab_rready`` is registered. It is low while the fabric side
is in reset, and otherwise only while the response FIFO (8 beats) and the beat
register in front of it have no room for another beat. While the fabric side
flushes (section 12.4) it stays high and the beats are dropped.

Any response other than OKAY on a beat marks its read as failed. A normal
access never receives EXOKAY, and the block treats it as an error like SLVERR
and DECERR. The block still accepts all beats of the burst. A failed context
read ends its walk with FETCH_ERROR, and the context is not cached. A failed
line read ends the walk that sent it with FETCH_ERROR and leaves the line
invalid. Walks that joined that fill read the line again, which sends a new
read. The outcome of a beat with an unknown ID, of an extra or missing beat,
or of ``fab_rlast`` in the wrong place is not specified.

Misses on a list line that is already being fetched join that fetch, so no
line is read twice at once. Misses on one key are not merged. Each walk context
that misses sends its own context read under its own ID, so two reads of the
same context address can be outstanding (section 11.1).

11 Where requests meet
======================

This section gives the outcome wherever requests can meet on one key, one list
line, one memory, one AXI ID or one walk context. Where it says that the order
is free, the testbench must accept any order.

11.1 Two misses on one key
--------------------------

Both requests take walk contexts, and each sends a context read. Which fill
lands first is free. Each fill chooses its way again just before it writes, as
the MKR Key Resolver Block Specification gives (section 4.8), so the key never
sits in both ways.

After a walk's context fill has written the cache, no other fill and no
invalidate of one key takes the lookup port until that walk's retry lookup has
been granted, and that retry goes ahead of the walker's other retries. The
retry therefore reads the context that the walk's read brought, however many
fills of other keys of the same set are waiting, and the request is resolved
with it. A retry would miss again only if an invalidate of all keys swept the
tags in between, and it would then send a new read. Such an invalidate is a
fence (section 7), so it is applied only once no walk is active.

11.2 A miss and an invalidate of one key
----------------------------------------

The invalidate is a fence, so it waits until the request that missed has left
and its read has settled. The fill therefore lands before the invalidate, and
the invalidate drops it. Requests accepted after the invalidate's answer
miss and read the context again. A context write meets a miss in the same
way, and a request accepted after its answer uses the written context.

11.3 A line fill over a line that a walk has just hit
-----------------------------------------------------

The list port serves line reads and fill writes in separate cycles. The first
beat of a fill clears the line's valid bit, and the last beat sets it with the
new tag. A walk that has read the line before the fill began uses the data it
read, which was whole and valid. Its next read of that line misses, and it
fetches the line again. No walk reads a line that is half old and half
new. When a line misses while another line of the same index is being filled,
its read is sent only after that fill has ended and each walk that waited for
that fill has read its line (section 11.7).

11.4 A list line and the invalidate of its key
----------------------------------------------

The list line outlives the invalidate of its key (section 6.3). Requests that
meet a key registered again over its old list address are resolved as section
6.4 gives.

11.5 Direct hits and walks
--------------------------

A direct-key hit accepted after a request that needs a walk can leave before
that request's segments. Segments of the two requests may interleave in any
order. The segments of each request stay in offset order.

11.6 Configuration fences
-------------------------

A configuration packet takes effect after all earlier requests have left and
before any later request is accepted (section 7). Two packets in a row are
fenced one after the other.

11.7 Five or more walks missing at once
---------------------------------------

A walk whose line misses releases its slot on the list port, waits for its
fill, and then asks for a slot again. Walks missing on one line share one read.
Walks missing on different lines send one read each. The order in which the
reads complete, and so the order in which the walks resume, is free. A walk
that holds a slot keeps reading every 5 cycles meanwhile. Fill beats are
written in free slots, with priority for the next free one, so a fill waits
only while all five slots are held by walks that are hitting, and those walks
end or miss in a bounded time.

Only one line fill of each list-cache index is in flight, and its first beat
clears the line that the index held. When a fill ends, the walk that sent it
and every walk waiting on that index ask for a slot again, and no new fill of
that index starts until each of them has taken one. A walk whose line misses
at that index in the meantime sends its read only after that. Every walk that
waited for a fill therefore reads the line that it waited for, or, when it
needs another line of the index, sends its own read after the others have
read theirs, so no walk waits without bound.

11.8 The lookup port
--------------------

The context cache starts one lookup a cycle, and the owner of each lookup
cycle is chosen two cycles ahead. Every read of a list slot whose line tag
matches holds one lookup cycle, ahead of all others, for the lookup of its
covered entry. When the read covers no entry, that cycle stays unused. The
other cycles go first to context fills, each of which takes two cycles in a
row, and then in turn to the ingress and the walker's retries (lookups after a
context fill, and lookups of a segment that found the walker's output register
full). After a walk's context fill, fills wait until that walk's
retry has been granted, and that retry goes first among the retries (section
11.1). The timing of a fill on the port is given in the Block Specification
(section 4.3). ``req_ready`` can therefore fall for single cycles while walks
are active and for two cycles at each context fill, and stays low while five
walks whose lines hit hold every cycle. It also falls for one cycle when a
segment has waited at the egress (section 9.5). The walk stacks are addressed
by walk context and word, so walks do not meet in them.

11.9 One walk context and one AXI ID
------------------------------------

Requests that need a walk (a context miss or an indirect key) wait in the walk
admission queue (8 entries) and take walk contexts in the order of the queue.
A walk context serves one request, through all its levels, until its last
segment has been sent. It is given to a new request only when its read, if any,
has completed, or after a fabric reset under the rule of section 12.3. The
AXI ID equals the context number, so no two reads share an ID.

11.10 Nested walks
------------------

A walk keeps the presented range of each list on its path until it leaves that
list, for the fields of a fetch error (section 4.3). Each walk keeps these
ranges in storage of its own, so walks that descend into nested keys at the
same time do not wait for each other. A descent waits only for a free list
read slot, and the lookups of nested walks share the lookup port with the
ingress (section 11.8). The segments of each request stay in offset order,
and the order between requests is free as in section 8.

12 Resets
=========

12.1 Reset inputs and port gating
---------------------------------

Each domain has its own reset, asserted asynchronously and released through a
reset synchronizer in the block. While ``scan_mode`` is 1, the raw inputs drive
the resets directly. The valid and ready outputs are gated by the raw reset
inputs (section 2.2), so they fall in the cycle in which a reset is asserted.
During a core reset the block ignores ``req_valid``, ``req_data`` and
``seg_ready``. During a fabric reset it ignores the ``fab_`` inputs.

Each reset must be held asserted for at least 16 cycles of both clocks, and
both clocks must run while either reset is asserted and for 16 cycles of each
clock after its release, so that the flush handshake of section 12.4 can
complete.
The reset of one domain leaves the other running.

12.2 Core reset alone
---------------------

While ``rst_n`` is asserted and the fabric runs:

* Requests in the block are lost without a segment, and a segment on the
  ``seg_`` link is withdrawn. The transport must treat all requests
  outstanding at the reset as lost.
* The enable bit and the context table base return to 0, and all walk
  contexts are freed.
* The fabric side finishes the reads already sent, holds ``fab_rready`` high
  and drops the data, sends no new read, and then reports that the drain is
  done. Until it sees the reset, a few ``clk_fab`` cycles after the assertion,
  it may still send reads that were waiting in the request FIFO, and it drains
  these as well. A read whose address is on the port (``fab_arvalid`` high)
  when the reset is asserted stays there until accepted, and is then drained.

The fetch path opens again only when every read sent has returned its last
beat, so the fabric must complete every read of this master across a core
reset. After ``rst_n`` is released, the block sweeps both tag arrays to clear
their valid bits, which takes 128 cycles. ``req_ready`` stays low during the
sweep and rises within 136 cycles of the release. A request that needs a fetch
before the drain is done waits for it, and is then fetched as usual. After the
reset each context and line misses once, and resolve requests are answered
DISABLED until an enable packet sets the enable bit.

12.3 Fabric reset alone
-----------------------

While ``rst_fab_n`` is asserted and the core runs:

* ``fab_arvalid`` and ``fab_rready`` are low, and reads in flight are lost.
* Within 6 core cycles of the assertion, the core sees that the fabric side is
  in reset. From then on each walk waiting for a read ends with FETCH_ERROR,
  including walks that joined a line fill and walks whose data was already in
  the response FIFO. A line that was partly written stays invalid.
* New misses end with FETCH_ERROR until the fabric side is out of reset
  and the flush of section 12.4 has completed.
* Requests that hit in both caches are resolved as usual, with their normal
  latency.

System rule: ``rst_fab_n`` may be released only after the host fabric has
discarded all reads that this master had outstanding, so that no beat of an
old read arrives after the release and all AXI IDs are free. The block does not
wait for those reads. It clears the busy bits of their IDs in the reset and
uses the IDs again once the fetch path has reopened. A beat offered after the
release and before that is accepted and dropped, but a later one would be taken
as data of a new read with the same ID.

A fetch that is needed within the first 16 core cycles after ``rst_fab_n`` is
released may either end with FETCH_ERROR or succeed. Fetches needed later
are sent to the fabric.

12.4 Reset and flush handshake
------------------------------

The two domains share two asynchronous FIFOs of 8 entries. The request FIFO
carries read addresses from the core side to the fabric side, and the response
FIFO carries read beats back. No domain reset clears their pointers. Each side
clears its own two pointers in a handshake that either reset starts. The core
side owns the request write and response read pointers, and the fabric side
the request read and response write pointers. Each side runs a small state
machine. The core side has the following states.

=========  ================  ==================================================
State      Flops set         Core side
=========  ================  ==================================================
RUN        ``core_run``      Pushes read addresses and pops read beats.
STOP       none              Moves nothing. Raises the flush request as soon as
                             the fabric's done flag is low.
REQUEST    ``core_request``  Holds the flush request. Waits until the fabric
                             side is done and its own pointers are cleared.
ACK        ``core_ack``      Has dropped the request. Waits until the fabric
                             side is open again and both fabric pointers read
                             zero.
=========  ================  ==================================================

The core side leaves RUN for STOP when it sees the fabric side out of OPEN or
in HOLD. From ACK it goes back to STOP when it sees the fabric side in HOLD,
and otherwise on to RUN. A core reset forces it out of RUN and ACK. During the
reset the flush request is raised unless the fabric's done flag is up, and a
request that is up stays up, so that the done flag of an abandoned round
cannot answer a new one. The fabric side has the following states.

=========  ================  ==================================================
State      Flops set         Fabric side
=========  ================  ==================================================
OPEN       ``fabric_open``   Takes read addresses to the AR port and writes
                             accepted beats into the response FIFO.
HOLD       ``fabric_hold``   Entered by a fabric reset. Keeps its pointers as
                             they were. Once out of reset, keeps
                             ``fab_rready`` high and drops every beat.
FLUSH      none              Clears its pointers, sends no new read, keeps
                             ``fab_rready`` high and drops every beat.
DONE       ``fabric_done``   Keeps its pointers at zero, sends no read, keeps
                             ``fab_rready`` high and drops every beat.
=========  ================  ==================================================

The fabric side leaves OPEN for FLUSH when it sees the core's flush request or
the core in reset. It leaves HOLD for FLUSH, once ``rst_fab_n`` has been
released, when it sees the flush request. It leaves FLUSH for DONE when no read
is outstanding, that is when the busy bit of every ID is clear. It leaves DONE
for OPEN when it sees the flush request low, the core out of reset, and both
core pointers at zero. The two sides exchange the following status bits, each
through a two-flop synchronizer, besides the Gray pointers of the two FIFOs.

=====================  ==============  ===========================================
Bit                    Direction       Meaning
=====================  ==============  ===========================================
``core_reset_flag``    core to fabric  Core domain in reset
``core_request``       core to fabric  Flush requested (core side in REQUEST)
``fabric_open``        fabric to core  Fabric side in OPEN
``fabric_hold``        fabric to core  Fabric side in HOLD, in or just out of its
                                       reset
``fabric_done``        fabric to core  Fabric side in DONE, flush complete
=====================  ==============  ===========================================

A fabric reset alone runs as follows:

1. ``rst_fab_n`` falls, and ``fab_arvalid`` and ``fab_rready`` fall with it.
   At the next ``clk_fab`` edge the fabric side enters HOLD, and its address
   and beat registers and the busy bits are reset. At that edge a beat already
   in the beat register is still written to the response FIFO, and an address
   taken from the request FIFO at that edge is dropped. From then on its
   pointers stay as they were.
2. The core side sees ``fabric_hold`` and leaves RUN. It sets the lost flag,
   which ends every walk waiting for a read with FETCH_ERROR, clears its
   pointers, and raises ``core_request``.
3. After ``rst_fab_n`` is released and its synchronizer has released the
   fabric logic, the fabric side sees the request and enters FLUSH. At the
   next edge it clears its pointers and, since no read is outstanding after
   the reset, enters DONE.
4. The core side sees ``fabric_done`` and enters ACK.
5. The fabric side sees ``core_request`` low and both core pointers at zero,
   and enters OPEN.
6. The core side sees ``fabric_open``, ``fabric_done`` low and both fabric
   pointers at zero, enters RUN and clears the lost flag. This happens about
   12 core cycles after the release.

A core reset alone runs as follows:

1. ``rst_n`` falls, and ``req_ready`` and ``seg_valid`` fall with it. At the
   next ``clk`` edge the core side leaves RUN and raises ``core_request`` and
   ``core_reset_flag``. A push or pop enabled before the reset completes at
   that edge, and the core pointers move no further.
2. The fabric side sees either bit and enters FLUSH, and clears its pointers
   at the next edge.
3. The core side sees ``fabric_open`` low and clears its pointers, also while
   its reset is still asserted.
4. The fabric side drains the reads that it has sent. When the last beat of
   the last of them has arrived, it enters DONE.
5. Once ``rst_n`` has been released, the core side sees ``fabric_done`` and
   enters ACK. Steps 5 and 6 of the fabric reset follow, and the fabric side
   also waits for ``core_reset_flag`` to fall before it enters OPEN.

When both domains are reset, the fabric side stays in HOLD until its own reset
is released and then flushes as above, and it stays in DONE while the core is
in reset. The fetch path therefore opens only when both domains are out of
reset. A further reset of either domain during the handshake starts it again.
A fabric reset sends the core side from ACK back to STOP, and the core side
raises a new request only once the done flag of the last round has fallen.

Each side clears its pointers only after the other side has stopped moving its
own. The core side clears them whenever it is out of RUN and sees the fabric
side out of OPEN, and they do not move again until it is back in RUN. The
fabric side clears them at every edge in FLUSH and DONE, the first one edge
after it enters FLUSH, and holds them in HOLD, which covers its own reset. The
pointers take their write, read and clear enables from registers of their
side, not from a reset input, so at the first edge of a reset they move whole,
as the registers before the reset enabled them, and then stop. Each side
opens again only after it has seen the other side's pointers at zero. The FIFO
storage is not cleared, because the pointers never expose an entry that was
not written after the clear. What happens to the
traffic in flight is given in the following table.

==========================  ==============================  ==============================
Traffic                     Core reset alone                Fabric reset alone
==========================  ==============================  ==============================
Address in the request      Sent only if the fabric side    Discarded by the clear, or
FIFO                        takes it before it sees the     dropped if taken out at the
                            reset, else discarded by the    first edge of the reset. Its
                            clear                           walk ends with FETCH_ERROR
Address on the AR port      Stays until accepted, then      Withdrawn, ``fab_arvalid``
                            drained                         falls at the assertion
Read accepted by the        Drained, its beats accepted     Lost. The block does not wait
fabric                      and dropped                     for it (section 12.3)
Beat in the response FIFO   Discarded by the clear          Discarded by the clear, unless
                                                            the core took it before it
                                                            saw the reset
Beat on the R port          Accepted and dropped            Not accepted during the reset.
                                                            After the release, accepted
                                                            and dropped until OPEN
==========================  ==============================  ==============================

The ready and valid outputs rise again as the following table gives.

=================  ==================================  ==================================
Output             After ``rst_n``                     After ``rst_fab_n``
=================  ==================================  ==================================
``req_ready``      After the tag sweep, within 136     Not affected
                   cycles of the release
``seg_valid``      When a segment is ready             Not affected
``fab_arvalid``    For a read needed after the drain   For a read needed after the
                   and the return to OPEN              return to OPEN
``fab_rready``     Not affected, high during the       Rises at the third ``clk_fab``
                   drain                               edge after the release, so the
                                                       first beat can transfer at the
                                                       fourth, and stays high until
                                                       OPEN
=================  ==================================  ==================================

12.5 First cycle after a reset
------------------------------

After ``rst_n`` is released, ``req_ready`` stays low until the tag sweep ends,
so a request offered in the first cycle after the release is accepted when
``req_ready`` rises and is then handled as usual. ``seg_valid`` is low until a
segment is ready.

After ``rst_fab_n`` is released, ``fab_rready`` stays low until the fabric
side's reset synchronizer has released its logic, and is then high until the
flush of section 12.4 has completed. ``fab_arvalid`` rises only for a read that
is needed after the flush. Under the system rule of section 12.3 no beat is due
then. A miss offered in the first cycle after the release ends as section 12.3
states.

12.6 Reset inside a context write
---------------------------------

A core reset between the first beat of a context write and its continuation
clears the parser. The first beat gets no answer and the context is not
written. A continuation beat that arrives after the reset opens no packet, so
it is dropped without an answer, and the beats that follow it are handled
normally.

13 Architectural state
======================

The block has no register file that the host can read. The configuration
packets set the following state.

=====================  =====  ===========  ===========================  ================================
State                  Width  Reset value  Set by                       Use
=====================  =====  ===========  ===========================  ================================
Enable                 1      0            Op 5, first beat [128]       Resolve requests are answered
                                                                        DISABLED while it is 0
Context table base     40     0            Op 5, first beat [103:64],   Host address of key 0's context
                                           bits [4:0] read as 0
=====================  =====  ===========  ===========================  ================================

The contents of the two caches are changed by ops 0 to 4 and by fills. A core
reset clears both.
