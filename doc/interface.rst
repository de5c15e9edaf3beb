Engine interface
================

``pqe_engine`` answers one shortest-path query at a time between a source
and a target vertex of a 32,768-vertex window. The management controller
loads the query and reads the result through the register port on
``reg_clk``. The eight fetch links, one for each slice, connect to the
chip's fetch unit on ``core_clk``. This document gives everything that can
be seen at the engine's ports, and is the reference for verification.

Vertex ``v`` (15 bits) belongs to slice ``v[2:0]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - 1
     - in
     - 
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``reg_clk``
     - 1
     - in
     - 
     - register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - register port reset, active low
   * - ``fetch_req_valid``
     - 8
     - out
     - ``core_clk``
     - vertex request valid, bit ``s`` for slice ``s``
   * - ``fetch_req_ready``
     - 8
     - in
     - ``core_clk``
     - vertex request ready
   * - ``fetch_req_vertex``
     - 128
     - out
     - ``core_clk``
     - bits ``16s+15:16s`` for slice ``s``: ``{side, v}``
   * - ``fetch_rsp_valid``
     - 8
     - in
     - ``core_clk``
     - neighbor word valid
   * - ``fetch_rsp_ready``
     - 8
     - out
     - ``core_clk``
     - neighbor word ready
   * - ``fetch_rsp_data``
     - 256
     - in
     - ``core_clk``
     - bits ``32s+31:32s`` for slice ``s``: neighbor in ``[14:0]``, empty list in ``[30]``, last in ``[31]``; bits 29:15 are ignored
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - access request, four-phase
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - access acknowledge, four-phase
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 12
     - in
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 through all scan testing, 0 in functional mode
   * - ``scan_en``
     - 1
     - in
     - static
     - 1 selects shift
   * - ``scan_in``
     - 16
     - in
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``core_clk``
     - scan chain outputs

Fetch links
-----------

Both directions of a fetch link are valid/ready channels. A word moves in
every cycle in which valid and ready are both high at the rising edge of
``core_clk``. Once valid is raised, the word and valid are held until the
transfer. The engine may drop ``fetch_rsp_ready`` at any time.

A request ``{side, v}`` asks for the out-neighbors of ``v`` when ``side`` is 0
(forward search) and for its in-neighbors when ``side`` is 1 (reverse
search). The fetch unit answers the requests of one link in order. Each
answer is a list of one or more words: a list of ``n`` neighbors is ``n``
words with bit 31 set in the last, and an empty list is one word with bits
31 and 30 set and bits 14:0 ignored. A slice has at most eight requests
outstanding, so a fetch unit needs no more than eight requests of buffering
for each link. A neighbor may appear more than once in a list, and a list
may name the requested vertex itself.

``fetch_req_valid`` and ``fetch_rsp_ready`` are low whenever the engine is
not busy and from the eighth ``core_clk`` cycle of a core reset. The fetch
unit is reset with ``core_rst_n``.

Register port
-------------

An access is a four-phase handshake. The controller sets ``reg_write``,
``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``, holding all of
them until it sees ``reg_ack`` high. The engine raises ``reg_ack`` when the
access is done, with the read data on ``reg_rdata``. The controller then
drops ``reg_req``, and the engine drops ``reg_ack``. A new access may begin
once ``reg_ack`` is low. Every access crosses to ``core_clk`` and back.
Outside resets, ``reg_ack`` rises within 6 ``reg_clk`` cycles of
``reg_req``.

Reads of undefined addresses return 0. Writes to them and to read-only
registers are ignored. Fields not shown read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x5051_4501``
   * - 0x001
     - ``CONTROL``
     - WO
     - bit 0 ``start``, bit 1 ``abort``; reads as 0
   * - 0x002
     - ``STATUS``
     - bits 8 and 9 W1C, the other bits RO
     - bit 0 ``busy``; bits 3:1 ``result``; bit 8 ``start_error``; bit 9 ``access_dropped``
   * - 0x003
     - ``SOURCE``
     - RW
     - bits 14:0 source vertex
   * - 0x004
     - ``TARGET``
     - RW
     - bits 14:0 target vertex
   * - 0x005
     - ``HOPS``
     - RO
     - bits 22:16 and 30:24 the levels done on the forward and the reverse side, bits 6:0 their sum, which after a path is its hop count
   * - 0x006
     - ``LOOKUP_CYCLES``
     - RO, W clears
     - bits 7:0 least, bits 15:8 most cycles of a parent lookup since the last clear
   * - 0x008
     - ``SEARCH_PROBES``
     - RO
     - probes of the last query's search, which are its neighbor words other than empty-list words (the seeds are not counted)
   * - 0x009
     - ``SEARCH_CYCLES``
     - RO
     - cycles from the first seed to the last level done of the last query, or to the last seed's done when no level is expanded
   * - 0x00A
     - ``SUSTAINED_PROBES``
     - RO
     - probes of the last query's levels of at least 1,024 probes
   * - 0x00B
     - ``SUSTAINED_CYCLES``
     - RO
     - cycles of those levels, each from its first probe to its level done
   * - 0x040 to 0x080
     - ``PATH[i]``
     - RO
     - bits 14:0 vertex ``i`` of the last path, source at ``PATH[0]``

The result codes are:

.. list-table::
   :header-rows: 1

   * - ``result``
     - Name
     - Meaning
   * - 0
     - none
     - no query has ended since reset
   * - 1
     - path
     - a shortest path was found; ``HOPS`` and ``PATH`` hold it
   * - 2
     - no path
     - a frontier became empty, so the target cannot be reached
   * - 3
     - too long
     - every path, if any, is longer than 64 hops
   * - 4
     - overflow
     - a frontier FIFO overflowed in a level that found no meeting
   * - 5
     - aborted
     - the controller wrote ``abort``

``result``, ``HOPS``, ``PATH`` and the four counters are written when a query
ends and keep their values until the next query ends. Their values are
undefined while ``busy`` is 1. ``PATH`` entries above ``HOPS`` are undefined.
After ``aborted``, ``HOPS``, ``PATH`` and the four counters are undefined.

Query
-----

A query is loaded by writing ``SOURCE`` and ``TARGET`` and then ``CONTROL``
with ``start`` set. ``SOURCE`` and ``TARGET`` are copied when a start is
accepted, so writes to them while ``busy`` is 1 affect only the next query.
``busy`` reads 1 from the acknowledge of the start write until the query
has ended, every fetch list that the engine requested has been received in
full, and all internal queues are empty. Once ``busy`` reads 0, the fetch
links are quiet and no neighbor word is owed to the engine.

The search expands the forward side (from the source, over out-neighbors)
and the reverse side (from the target, over in-neighbors) one level at a
time. Each level expands the side whose frontier is smaller, and the
forward side on a tie. The query ends after the first level in which a
vertex is reached by both sides, and the path is a shortest one. When
several shortest paths exist, which one is returned is free. A query whose
source equals its target returns a path of 0 hops. Before each level the
engine first ends the query with ``no path`` when the side to be expanded
has an empty frontier, and then with ``too long`` when the completed levels
of both sides add up to 64.

A frontier overflow is a property of each slice and side. A slice holds at
most 1,024 frontier entries of one side, which are the unexpanded entries of
the level being expanded plus the new entries of the next level. If a
slice's new entries of the next level exceed 1,024, the overflow is certain.
If the entries of both levels together fit in 1,024, overflow is impossible.
Between the two, whether it occurs depends on fetch timing. An overflow does
not stop the level. At the end of that level, the path is returned if a
meeting was found in the level, and otherwise the query ends with
``overflow``. The outcome of a level with both a meeting and an overflow
therefore does not depend on timing.

``abort`` ends a running query with ``aborted``. The level in progress stops
issuing fetch requests, the neighbors of lists already requested are
received and discarded, and ``busy`` falls once the engine is drained. An
abort while the path is being read out also ends with ``aborted``. An abort
while ``busy`` is 0 is ignored. A write that sets both ``start`` and
``abort`` is taken as ``start`` alone.

A start written while ``busy`` is 1 is ignored and sets ``start_error``. The
start that ends a query cannot race with that query, because ``busy`` falls
only after the end.

Parent lookups
--------------

The path is read out by one parent lookup for each hop. A lookup takes the
same number of ``core_clk`` cycles from issue to capture for every slice,
at most 8. The engine measures every lookup and keeps the least and the
most in ``LOOKUP_CYCLES``. A write to ``LOOKUP_CYCLES`` and a core reset
clear it to least 255 and most 0.

Throughput
----------

A level's rate is its probes (neighbor words other than empty-list words)
divided by the cycles from its first probe to its level done. The
sustained rate is ``SUSTAINED_PROBES`` divided by ``SUSTAINED_CYCLES``, over
the levels of at least 1,024 probes. The engine sustains at least 4 probes
a cycle on randomly numbered random graphs with out-degree uniform from 12
to 16 and a fetch latency of 8 to 32 cycles, with the fetch unit ready on
every cycle.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asserted and released asynchronously.
Each is taken into its own domain by a two-flop synchronizer that also
synchronizes assertion, so no flop sees the reset arrive between clock
edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - The other domain
   * - ``core_rst_n``
     - 40 ``core_clk`` cycles, with ``reg_clk`` running
     - the query, the result registers, ``start_error``, ``SOURCE``, ``TARGET``, ``LOOKUP_CYCLES``, all slices
     - keeps running; an open access ends as below
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles, with ``core_clk`` running
     - the register port handshake and ``access_dropped``
     - keeps running; a running query is not disturbed

The core domain needs 2 cycles to take the reset in and 3 more to reach
every slice through the clock gate and the slice's reset register, and the
register side needs up to 4 ``reg_clk`` cycles (20 ns) to see that the core
is in reset. The minimum core reset covers both with margin. A core reset
sets ``result``, ``HOPS``, ``PATH`` and the four counters to 0. An access
that starts 16 or more ``core_clk`` cycles after ``core_rst_n`` rises is
served, and a start served then runs normally. One that starts after the
release but earlier is served or dropped.

While the core is in reset, the register port stays live. An access that
the core has not yet served when it enters reset, or that arrives while it
is in reset, is acknowledged with read data 0 and without effect, and sets
``access_dropped``. An access that the core served before its reset
reached the register side (up to 4 ``reg_clk`` cycles) is acknowledged
normally. A write whose acknowledge the controller has seen took
effect exactly once. A dropped read returns 0 in every bit,
``access_dropped`` included, and the next read of ``STATUS`` shows it. Read
data is held in a ``reg_clk`` register from before ``reg_ack`` rises until
``reg_ack`` falls, so a core reset cannot change it.

From the third rising ``reg_clk`` edge after ``reg_rst_n`` falls until it
rises, ``reg_ack`` is low and ``reg_req`` is ignored.
The controller must drop ``reg_req`` when ``reg_rst_n`` falls and keep it
low until ``reg_rst_n`` rises. An access interrupted by a register reset
has taken effect as written or not at all, and the controller must read
back what it needs to know. The first access may start in the first
``reg_clk`` cycle after ``reg_rst_n`` rises. If it starts in the first 5
``reg_clk`` cycles while the core is in reset, it is dropped or served, and
``access_dropped`` tells which. It is acknowledged once the engine has
finished the interrupted access, within 12 ``reg_clk`` cycles, also while
the core is in reset.

Modes
-----

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift mode
``test_mode`` and ``scan_en`` are 1 and both clock ports run at 10 ns. Every
flop of the engine is on one of the 16 chains from ``scan_in[i]`` to
``scan_out[i]``. While ``test_mode`` is 1 every clock gate is open.
