Bruchsala-PQE specification
===========================

Bruchsala-PQE is a path-query engine for a graph database accelerator. It
answers shortest-path queries between a source and a target vertex of a
window of 32,768 vertices by bidirectional breadth-first search, in ASAP7 at
1.0 GHz. The accelerator carries 16 engines. Each engine is built in two
levels: the top level ``pqe_engine``, which holds the central spine, and
eight instances of one hardened partition ``pqe_slice``. Vertex ``v``
belongs to slice ``v[2:0]`` and sits at local index ``v[14:3]`` there.

The engine's ports, registers and externally visible behaviour are given in
the Engine interface document. This document gives the internal
organisation, the channels between the spine and the slices, the memories,
clocks and resets, the floorplan and the derivation of the main sizes.

Operation
---------

A start copies the source and target and opens the clock gates. The spine
sends ``clear`` to every slice, and each slice clears its visited bitmap
through the bitmap's write port in 128 cycles and empties its frontier
FIFOs. The spine then seeds the source on the forward side and the target on
the reverse side, one after the other, each as a probe whose parent is the
vertex itself. A seed that finds its vertex already visited by the other
side is a meeting at 0 hops.

The search then runs in levels. Before each level the spine ends the query
when the side to be expanded has no frontier (no path) or when the levels
done on both sides add up to 64 (too long). Otherwise it broadcasts
``expand`` for the side whose frontier is smaller, the forward side on a
tie. Each slice pops the entries of that side's current level from its
frontier FIFO, requests each vertex's neighbor list from its fetch unit,
and turns every neighbor word into a probe ``{neighbor, side, parent}``. The
crossbar delivers each probe to the slice that owns the neighbor. There
the visited pipeline reads the bitmap word that holds both side bits of the
vertex. A vertex new on the probe's side gets its bit set, its parent
written and its local index pushed into that side's FIFO. A vertex new on
the probe's side whose opposite bit is set is a meeting vertex, and the
slice reports it to the spine.

After the last probe of a level, each slice sends one end-of-level marker
to each of the eight slices, starting with its own index. The crossbar keeps
the order between any input and any output, so a slice that has received
eight markers holds every probe of the level. The slice then waits until
its probe queue, visited pipeline and parent update queues are empty, and
reports level done with the count of its new frontier entries and an
overflow flag. When all eight slices have reported, the spine adds the
counts and either starts the next level or ends the query.

At the end of the first level with a meeting, the spine keeps the first
meeting vertex reported (the lowest slice index among reports of one cycle)
and the path walker reads the parents. With ``F`` forward and ``R`` reverse
levels done, the meeting vertex is ``PATH[F]``, ``PATH[i-1]`` is the forward
parent of ``PATH[i]`` for ``i`` from ``F`` down to 1, and ``PATH[j]`` is the
reverse parent of ``PATH[j-1]`` for ``j`` from ``F+1`` to ``F+R``. Every
meeting of the first such level lies at forward depth ``F`` and reverse
depth ``R``, because a meeting at a smaller reverse depth would have been
found in an earlier level through its forward parent.

Probe format
------------

A probe or marker is 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Probe
     - Marker
   * - 31
     - 0
     - 1
   * - 30
     - side (0 forward, 1 reverse)
     - 0
   * - 29:15
     - parent vertex
     - sending slice in bits 17:15
   * - 14:0
     - neighbor vertex; bits 2:0 select the destination slice
     - destination slice in bits 2:0

Slice ports
-----------

Every slice port is registered inside the slice next to its pin, and every
spine port that faces a slice is registered in the spine. Single-cycle
pulses below are one ``core_clk`` cycle wide.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Function
   * - ``core_clk``
     - 1
     - in
     - slice clock from the spine's gated slice trunk
   * - ``core_rst_n``
     - 1
     - in
     - registered core reset from the spine, active low, synchronous
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - as at the engine
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - two scan chains
   * - ``fetch_req_valid``, ``fetch_req_ready``, ``fetch_req_vertex``
     - 1, 1, 16
     - out, in, out
     - vertex request, as at the engine
   * - ``fetch_rsp_valid``, ``fetch_rsp_ready``, ``fetch_rsp_data``
     - 1, 1, 32
     - in, out, in
     - neighbor stream, as at the engine
   * - ``xbar_out_valid``, ``xbar_out_data``
     - 1, 32
     - out
     - probe or marker to the crossbar
   * - ``xbar_out_credit``
     - 1
     - in
     - pulse: one entry of the crossbar's input queue for this slice is free
   * - ``xbar_in_valid``, ``xbar_in_data``
     - 2, 64
     - in
     - two lanes of probes and markers from the crossbar, lane ``k`` in bits ``32k+31:32k``; lane 0 is older than lane 1
   * - ``xbar_in_credit``
     - 1
     - out
     - pulse: one probe queue entry is free
   * - ``lookup_req_valid``, ``lookup_req_side``, ``lookup_req_index``
     - 1, 1, 12
     - in
     - parent lookup of local index ``lookup_req_index`` on one side
   * - ``lookup_rsp_valid``, ``lookup_rsp_parent``
     - 1, 16
     - out
     - lookup answer, exactly 4 cycles after the request is sampled
   * - ``ctrl_valid``, ``ctrl_command``, ``ctrl_side``, ``ctrl_vertex``
     - 1, 2, 1, 15
     - in
     - command pulse from query control
   * - ``stat_done``, ``stat_count``, ``stat_overflow``
     - 1, 11, 1
     - out
     - pulse: a command has completed; count and overflow of the expanded side's new entries
   * - ``stat_meet_valid``, ``stat_meet_vertex``
     - 1, 15
     - out
     - pulse: a meeting vertex was found
   * - ``stat_idle``
     - 1
     - out
     - no fetch list outstanding, fetch port signals low, all queues and pipelines empty, all crossbar credits returned, no command in progress

Commands
--------

.. list-table::
   :header-rows: 1

   * - ``ctrl_command``
     - Name
     - Action
     - ``stat_done``
   * - 0
     - ``clear``
     - write 0 to all 128 bitmap words, empty both frontier FIFOs, clear overflow flags, and take the slice's own index from ``ctrl_vertex[2:0]``
     - once, with count 0, when the bitmap is clear
   * - 1
     - ``seed``
     - handle ``{ctrl_vertex, ctrl_side, parent ctrl_vertex}`` as a probe; sent only to the owning slice
     - once, with count 1 or 0, when the probe has left the pipeline and its parent is written
   * - 2
     - ``expand``
     - expand the entries of side ``ctrl_side`` that are in the FIFO when the command arrives
     - once, after eight markers and with every queue empty
   * - 3
     - ``stop``
     - during an ``expand``: issue no more requests and discard the neighbors of lists already requested; the level then ends as usual. Otherwise ignored
     - none of its own

The eight slices are identical and are instantiated without parameters,
so each slice learns its own index from the ``clear`` that starts every
query. The spine sends ``clear`` to slice ``s`` with ``ctrl_vertex`` equal
to ``s``, sends each seed only to the slice that owns its vertex, and
broadcasts ``expand`` and ``stop``.

The spine sends a command only when every slice that it addresses has
reported done for the previous one, except ``stop``, which may come at any
time. A seed that is a meeting reports ``stat_meet_valid`` before its
``stat_done``. During an ``expand``, a meeting is reported at least one
cycle before the slice's ``stat_done``.

Parent lookup timing
--------------------

The walker's request leaves the walker's issue register, passes the spine's
row register beside the slice's row, and is sampled by the slice's input
register. The slice applies it to the parent array at the next edge,
selects the 16-bit field into a register and drives it from its output
register. The answer passes the row register on the way back and is
captured by the walker. From issue to capture this is 7 cycles for every
slice, within the limit of 8. Lookups come only after level done, when the
parent update queues are empty, and they take the array port ahead of any
update.

Crossbar
--------

The crossbar has an input queue of 8 probes for each slice, filled from
the slice's ``xbar_out`` channel. The slice holds one credit for each
entry, spends one with each probe or marker it sends, and gets one back with
each ``xbar_out_credit`` pulse. Every cycle each output takes up to two
probes from different input queue heads, chosen round-robin, and drives
them on lanes 0 and 1. The crossbar holds one credit for each entry of the
output slice's probe queue (``PROBE_QUEUE_DEPTH``) and gets one back with
each ``xbar_in_credit`` pulse. The probes from one input to one output
therefore arrive in the order sent. The crossbar is registered at both ends
and at its centre.

Throughput
----------

The search was modelled cycle by cycle with the structure of this document
on random directed graphs with out-degree
uniform from 12 to 16 and randomly numbered vertices. The 32,768-vertex
graph was run with 128 source and target pairs, and a graph of 2^26
vertices, whose searches consist mostly of levels of 2,700 and 38,000
probes, with 16 pairs. The sustained rate counts levels of at least 1,024
probes, each from its first probe to its level done.

.. list-table::
   :header-rows: 1

   * - ``PROBE_QUEUE_DEPTH``
     - Sustained, 32K graph
     - Sustained, 2^26 graph
     - Whole search, 32K graph (L = 8 / 32)
   * - 16
     - 5.19
     - 6.12
     - 2.71 / 2.21
   * - 32
     - 5.32
     - 6.37
     - 2.73 / 2.23
   * - 64
     - 5.33
     - 6.49
     - 2.73 / 2.23

The rates are in probes a cycle and do not depend on the fetch latency L
between 8 and 32 cycles, because eight outstanding lists of 12 to 16 words
hide up to about 84 cycles. The fetch link of the slice that holds the most
frontier entries sets the length of a level, and head-of-line blocking in
the crossbar and the end-of-level markers take most of the rest. Without the
output speedup the sustained rate on the 32K graph falls to 3.97, in line
with the head-of-line saturation of 0.62 probes per output per cycle. Every
depth holds the 10% margin over 4 probes a cycle (4.4), so the depth is
chosen by cell count among all three. The first synthesis of the slice at
a depth of 32 gave 15,314 cells (14,704 placed standard cells and 2,567
taps after global placement). A depth of 64 adds about 3,000 cells and
brings the slice nearest 20,000, so ``PROBE_QUEUE_DEPTH`` is 64. The bench's
workload measures 5,178 probes per thousand cycles sustained at that depth
and 5,166 at 32.

The model turns a level around in 26 cycles plus the fetch latency when
nothing contends, 2 cycles over the budget of 24 cycles plus the fetch
latency, because the crossbar input queue and the probe queue each spend a
cycle on the write. The cost is under 1% of the sustained rate. The rate of
a single query whose only large level is just over 1,024 probes can fall
below 4 (3.98 in one of the 47 such queries), so the target holds for the
rate over a workload, not for every query.

The RTL meets the budget on a chain, one list a level. There the turnaround
is 24 cycles at fetch latencies of 5 and 6 (bench test ``lookup``), counted
from the rising edge that transfers the last neighbor word to the first
rising edge at which the next request is valid. When a level holds more
than one list, the end-of-level markers of several slices can meet in the
crossbar and the turnaround can be longer. It is not specified for such
levels.
Fetch control sends a word that finds its neighbor buffer empty straight to
the crossbar and sends its first marker in the cycle that finds the level
drained. Slice control reports level done in the cycle that the eighth
marker leaves the probe queue. Query control adds the held counts in one
register stage and chooses the next command from that sum directly, and
the first frontier pop of a level comes with the expand command.

Parameters
----------

The package ``pqe_pkg`` holds the sizes shared by both levels.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``PROBE_QUEUE_DEPTH``
     - 64
     - slice probe queue entries
   * - ``XBAR_INPUT_DEPTH``
     - 8
     - crossbar input queue entries for each slice
   * - ``FETCH_OUTSTANDING``
     - 8
     - fetch requests outstanding for each slice
   * - ``FRONTIER_ENTRIES``
     - 1024
     - entries of one frontier FIFO
   * - ``MAX_HOPS``
     - 64
     - longest path returned

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Per slice
     - Macro
     - Organisation
   * - visited bitmap
     - 1
     - ``fakeregfile_128x64``
     - word ``idx[11:5]``, bit ``{idx[4:0], side}``; bit-masked write port, separate read port
   * - parent arrays
     - 4
     - ``fakeram_256x128``
     - side ``s`` uses arrays ``2s`` and ``2s+1``; array ``2s+idx[0]``, word ``idx[11:4]``, field ``idx[3:1]`` (16 bits, parent vertex in bits 14:0)
   * - frontier FIFOs
     - 2
     - ``fakeram_256x64``
     - one a side; four 16-bit entries a word, local index in bits 11:0

Here ``idx`` is the vertex's local index ``v[14:3]``. The single-port arrays
have no write mask, so a parent update reads the word, merges the field and
writes the word back. Every macro sits behind a wrapper module, and the
project's behavioural models of the three macros follow the kit's LEF pins
and Liberty timing.

Every clock pin of a macro takes the slice's ``core_clk`` without inversion,
and every other input is launched by a rising edge of ``core_clk``. An input
therefore holds from the falling edge of its clock pin to the rising edge
that samples it. The models stop the simulation with an error when an input
changes in that window.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 1.000 ns
     - 10 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 5.000 ns, asynchronous to ``core_clk``
     - 10 ns

Each domain takes its reset through a two-flop synchronizer whose flops have
no asynchronous clear, so assertion and release are both synchronous, and
every other flop resets synchronously. The spine registers the synchronized
core reset once more for the slices, and each slice registers it again at
its pin.

Three clock gates sit at the spine's clock root: one for the slice trunk,
one for the crossbar and one for the path walker. Each is open while the
engine is busy, while the synchronized core reset is asserted, for 16
cycles after its release, and while ``test_mode`` is 1.

``reg_clk`` and ``core_clk`` meet only in the register block. The access
crosses by a request and acknowledge pair, each through a two-flop
synchronizer. Read data is held in ``core_clk`` registers while the
acknowledge is high. Address, write data and direction are loaded into
``reg_clk`` registers as the request rises. These registers have no reset
and change only as the next request rises, which the register side allows
only while its synchronized acknowledge is low. A register reset therefore
cannot change them while the core may still take the request. The
synchronized core reset crosses to ``reg_clk`` through its own
synchronizer, and the register side drops an access only while that copy
shows the core in reset. The core takes a request only from 16 cycles after
its reset is released, so a request raised earlier waits until then.

Reset tests
~~~~~~~~~~~

The engine bench covers the reset behaviour of the Engine interface
document, section Resets, with the runs below. A run is
``+test=NAME +seed=N`` of the engine bench, and every reset in a case is at
its minimum length (40 ``core_clk`` or 8 ``reg_clk`` cycles) unless the case
says otherwise. An access that is open while ``core_rst_n`` is low is
acknowledged normally if the core had served it before the reset, and is
dropped otherwise. Either way the bench requires ``reg_ack`` within 5.5
``reg_clk`` cycles of the later of the fall of ``core_rst_n`` and the rise
of ``reg_req``, which allows 4 cycles for the register side to see the
reset, one for the acknowledge and half a cycle for the bench's sampling on
the falling edge. Run ``min_reset`` 9 holds three parts: the directed
minimum-length cases, a sweep of each reset over every cycle of a transfer
(sweep), and 40 rounds from random states (rounds).

.. list-table::
   :header-rows: 1

   * - Case
     - Bench run
     - Checked
   * - core reset alone in a running query
     - ``core_reset`` 7, ``min_reset`` 9 (rounds)
     - fetch request valid and response ready low from the eighth cycle of the reset, every core register at its reset value, ``access_dropped`` set by accesses in the reset, a normal query after it
   * - register reset alone in a running query, with an access open
     - ``reg_reset`` 8, ``min_reset`` 9 (rounds)
     - the query ends with the reference result, ``SOURCE`` and ``TARGET`` hold the value of the last write that may have taken effect, ``access_dropped`` clear
   * - access in the first ``core_clk`` cycle after ``core_rst_n`` rises
     - ``min_reset`` 9 (writes of ``SOURCE`` from 6 before to 24 after; sweep: reads of ``ID`` from 3 cycles before to 20 after the release, starts from 0 to 20 after)
     - answered with data, or with 0 and ``access_dropped``; dropped if it arrives in the reset; answered from cycle 16 on; a start that is taken returns a path
   * - access in the first ``reg_clk`` cycle after ``reg_rst_n`` rises
     - ``min_reset`` 9 (sweep, rounds)
     - acknowledged within 12 ``reg_clk`` cycles, with the value that the interrupted access left
   * - core reset at its minimum length alone
     - ``core_reset`` 7, ``min_reset`` 9 (all parts)
     - as for the core reset alone
   * - register reset at its minimum length alone
     - ``reg_reset`` 8, ``min_reset`` 9 (all parts)
     - as for the register reset alone; ``reg_req`` held high in the reset is ignored; ``STATUS``, ``SOURCE``, ``TARGET``, ``HOPS``, ``LOOKUP_CYCLES``, the four counters and ``PATH`` are kept
   * - both resets at their minimum lengths together
     - ``min_reset`` 9 (one overlap; sweep: register reset from 10 ``core_clk`` cycles before the core reset to 45 after, in steps of 5; rounds)
     - core reset values, ``access_dropped`` set only by accesses after the register reset, the first access after the last release answered once the core has been out of reset for 16 cycles
   * - reset from a random state
     - ``min_reset`` 9 (rounds: random reset kind, point in the query, open access and its phase, register contents and fetch timing)
     - all of the above for the kind of reset drawn
   * - core reset in each cycle of a read and of a write
     - ``min_reset`` 9 (reads of ``ID`` and writes of ``SOURCE`` in each of 40 cycles from the request, reads of ``SOURCE`` in every third; sweep: reads of ``ID``, writes of ``TARGET`` and starts, 60 cycles from the request, past the fall of ``reg_ack``)
     - read data ``ID`` or 0 with ``access_dropped``; an access acknowledged before the reset is not dropped; the 5.5-cycle bound above; no write or start takes effect after the release
   * - register reset in each cycle of a transfer
     - ``reg_reset`` 8 (writes of ``SOURCE`` and starts, in steps of about half a ``reg_clk`` cycle until ``reg_ack`` rises), ``min_reset`` 9 (sweep: reads of ``SOURCE``, writes of ``TARGET`` and starts, each ``core_clk`` cycle for 60 cycles from the request)
     - an acknowledged write took effect, any other at most once; no ``start_error``; the first access after the release sees the final outcome
   * - register reset while the core takes an access in its first cycles after a core reset
     - ``min_reset`` 9 (writes of ``SOURCE`` = 1 raised 9 to 11.6 ``core_clk`` cycles after the core reset's release, with the register reset from 11 to 31.7 cycles after it, in steps of 0.53)
     - the write takes effect as written or not at all (``SOURCE`` reads 1 or 0); no query starts; ``TARGET`` and ``LOOKUP_CYCLES`` keep their reset values

In every bench run, the register block's assertion ``a_held_access_stable``
requires the held address, write data and direction to stay unchanged while
the core may still take the request: from the rise of the request until the
core's acknowledge, and while the core's synchronized request is high.

Power-up from an unknown state, with both resets at their minimum lengths, is
covered by the four-state reset check on the gate netlist
(``tests/fourstate/run.sh``) and not by a bench run. The bench drives
``reg_req`` high in a register reset only from its third ``reg_clk`` cycle,
after the two synchronizer stages. With Verilator 5.046, the
sweep of run ``min_reset`` 9 acknowledged every access open in a core
reset within 23.7 ns of the later of the fall and the request, answered reads
normally up to 18.7 ns after ``core_rst_n`` fell, answered reads of ``ID``
from the eighth ``core_clk`` cycle after the release, and acknowledged the
first access after a register reset in at most 11 ``reg_clk`` cycles.

Scan plan
---------

Each slice has two chains. The engine has 16 chains: chain ``2s+k`` starts
with one sixteenth of the spine's flops and continues through chain ``k``
of slice ``s``. Flops are swapped to scan flops after the floorplan and
stitched by location after global placement, along a serpentine of 10.8 um
bands. At the engine the serpentine runs up the spine, and the four chains
of each slice row take the four segments beside that row, in the order
0, 1, 8, 9, 2, 3, 10, 11, 4, 5, 12, 13, 6, 7, 14, 15, so that every chain
enters its slice close by. The scan flops have only an inverted output, so a
chain inverts at every flop. ``scan_out`` shows the last flop of a chain,
which is read only in shift mode, so the functional constraints cut setup to
it and keep its hold check.

The engine's 75 ``reg_clk`` flops come last in the serpentine, behind the
``core_clk`` flops, so that every chain starts in the ``core_clk`` domain
and every ``scan_in`` keeps the ``core_clk`` input budget. Only the last
segment of the order changes domain. A lockup latch (DLLx1, transparent
while the launching clock is low) stands where it passes from ``core_clk``
to ``reg_clk``, and another where its ``reg_clk`` flops enter the slice's
chain. Both shift clocks rise together at the pins, but the ``core_clk``
tree reaches the spine's flops about 700 ps later than the ``reg_clk`` tree
reaches its own, which the latch's half period covers. A segment never ends
on a synchronizer's flop, because the lockup latch, slice chain or
``scan_out`` behind it would then read the synchronizer's first stage in
another domain. The stitcher puts the nearest other flop of the same domain
in that place.

``scan_en`` and ``test_mode`` get a port buffer and a buffer tree at both
levels. The tree is built after placement by grouping the loads by place,
at most 24 to a buffer, each buffer at the centre of its loads, and is
repaired again after global routing with the global router's parasitics. A
repair buffer had been left 50 um from its 30 loads at 660 ps of slew.
Every ``scan_out`` has a port buffer placed at its port.

RTL files
---------

Each module is in its own file under ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Function
   * - ``pqe_pkg``
     - both
     - shared parameters
   * - ``pqe_slice``
     - slice
     - slice top level and port registers
   * - ``pqe_fetch_control``
     - slice
     - frontier pops, fetch requests, parent tags, probe building, markers
   * - ``pqe_probe_queue``
     - slice
     - two-write, one-read flop FIFO with credit return
   * - ``pqe_visited_pipeline``
     - slice
     - bitmap test and set with forwarding, meeting detection, clear
   * - ``pqe_parent_update``
     - slice
     - read-modify-write queue for one parent array, and lookup reads
   * - ``pqe_frontier``
     - slice
     - one frontier FIFO with word packing, level count and overflow
   * - ``pqe_lookup``
     - slice
     - lookup request decode and field select
   * - ``pqe_slice_control``
     - slice
     - command decode, marker counting, done and idle
   * - ``pqe_engine``
     - top
     - engine top level
   * - ``pqe_crossbar``
     - top
     - 8x8 crossbar with output speedup of two
   * - ``pqe_query_control``
     - top
     - level sequencing, side choice, meeting capture, stop and abort, clock enables
   * - ``pqe_path_walker``
     - top
     - parent lookups, path buffer, lookup latency monitor
   * - ``pqe_register_block``
     - top
     - register port, register map and clock crossing
   * - ``pqe_parent_ram``, ``pqe_frontier_ram``, ``pqe_visited_ram``
     - slice
     - SRAM wrappers
   * - ``pqe_clock_gate``, ``pqe_sync``, ``pqe_reset_sync``
     - both
     - clock gate, synchronizer and reset synchronizer wrappers

Floorplan
---------

The engine is a rectangle of two columns of four slices with the spine
between them. Row ``r`` holds slice ``r`` on the left in orientation R0 and
slice ``r+4`` on the right in MY, so every slice has its fetch pins on the
engine's edge and its spine pins on the spine. A 4.32 um strip along each
side edge holds the fetch port buffers and its own taps. The control band
below the slices holds the register block and query control, next to the
register pins on the bottom edge. Every offset lies on a 2.16 um grid, a whole
number of rows, sites and M4 and M5 tracks, so each slice and its pins land
on the engine's tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - slice die
     - 144.72 x 140.4 um
     - core at 54% utilization, below
   * - slice core
     - 142.56 x 136.08 um
     - 2.16 um margins at the top and bottom keep the outer rail vias, and 1.08 um at the sides keep the rail pins off the edge
   * - slice macro channels
     - 16.87 um
     - a 14 um row, the shortest that gets taps beside a macro, plus two 1.08 um halos; the pin escape needs 9.8 to 11.2 um
   * - channel between slice rows
     - 4.32 um
     - at most 12 um by the requirements; two rows of 2.16 um hold the rails
   * - spine
     - 36.72 um
     - set from the first placement, not yet derived from the spine's cell count
   * - control band
     - 21.6 um
     - set from the first placement, to hold the register block and query control next to their pins
   * - engine core
     - 343.44 x 598.32 um
     - two slice columns, the spine, the strips and four slice rows over the band
   * - engine die
     - 347.76 x 602.64 um (0.2096 mm2)
     - the core with a 2.16 um margin on every side

Inside a slice, the macros stand in a band along the bottom edge in data-flow
order: the two frontier FIFOs in one column at the fetch edge, the four
parent arrays in two back-to-back pairs in the middle, and the visited bitmap
at the spine edge. Pairs are mirrored so that two pin edges share one
channel, and each macro's wrapper logic is placed in its channel. The two
FIFOs stand 2.16 um apart, which with the 1.08 um halos leaves no row
between them. Abutted, the read data pin at the top of the lower FIFO and
the bottom pin of the upper one left the router no legal M4 access, and the
same spacing fault was found there in two routed slices. The logic
band runs along the top edge. Fetch pins are on the left edge above the FIFO
column and every other pin is on the right edge, with ``core_clk`` at the
same place on every slice (y = 70.188 um).

Slice area
~~~~~~~~~~

The RTL is frozen. Later changes need a reason from a report, a review or a
failing test. The slice core follows from the placed slice of the frozen
RTL: macros 7,303.3 um2, standard cells 2,903.8 um2 and taps 80.1 um2 make
10,287 um2, and at 54% that is 19,050 um2. The core of 142.56 x 136.08 um
(19,400 um2) gives 53.0%, and the slice die is 144.72 x 140.4 um.

The engine outline follows from the slice die. A slice column is the slice
width, 144.72 um, and a row pitch is the slice height plus the 4.32 um
channel, 144.72 um, both on the 2.16 um grid. Across, the core holds two
4.32 um strips, two slice columns, the 36.72 um spine and four 2.16 um
halos: 343.44 um. Upward it holds the 21.6 um control band, a 2.16 um halo,
three row pitches and one slice height: 598.32 um. With the 2.16 um margin
the engine die is 347.76 x 602.64 um.

Power grid
~~~~~~~~~~

The slice has M1 and M2 rails and M5 straps, which cross the macros' M4
supply stripes and are the slice's supply pins, 5.4 um apart. The engine
carries straps on M5, M6 and M7 over the spine and the main mesh on M8 and
M9, 1.6 um wide at a 6.25 um pitch a rail. Over each slice it adds M6 straps
at a 2.16 um pitch and M7 straps 0.3 um beside each M5 pin of the same rail,
which join the slice's pins to the mesh. Mirrored slices get their own M7
offsets. Each rail is fed at bumps on a 50 um square pitch, the VDD bumps at
(25 + 50i, 25 + 50j) um from the die's origin and the VSS bumps 25 um to the
right of them. A bump's pad is 16 um wide, so three M9 straps of its rail run
under it, and the sign-off IR analysis feeds the rail at each of them, 252
VDD and 216 VSS feed points in all. Note
that the analysis draws a slice's whole current from the midpoints of its M5
pins, so the M6 and M7 straps over the slices are sized for that rather than
for the spread current of the real slice. The static drop limit of 3% a rail is
shared as 2% for the engine grid and 1% inside a slice, because the drops of
the two levels add.

Clock trees
-----------

Inside a slice no horizontal wire can cross the macro band, because the
slice routes on M1 to M5 and the macros block M4, its horizontal layer. A
clock net with loads in two pin channels therefore runs up into the logic
band and back. The root's loads (registers and the 122 clock gates) are
split by region before the tree is built: the logic band and each of the
three pin channels get a buffer of their own, a channel's at its mouth, and
the tree builder makes and balances one tree below each, with a buffer at
least every 60 um. A point over a macro column belongs to the band once it
is above that column, and a point between two columns once it is above
both. The SRAM clock pins are
taken off the clock while the tree is built, because the tree builder
otherwise balances them on a macro tree of their own. Each then gets a clock
buffer of its own beside its pins, fed from the ancestor of its nearest leaf
that sets it nearest 40 ps ahead of the registers' mean at SS, since the
registers behind clock gates that launch the SRAM addresses come early. The
tree's wires are estimated on M5, and clock nets are routed on M4 and M5.
After the tree, a leaf buffer that the tree builder left in another region
than the centre of its registers moves to that centre, so that the long
wire is the branch's, with a single load. A clock net whose estimated slew
exceeds 150 ps at any load (at SS) is split into groups of about four loads
behind buffers of their own, halfway to a group that lies more than 30 um
away.

The fetch link's registers stand on the outer edge, across the slice from
the clock pin, and the tree reaches them about 100 ps after the mean. After
the tree they move to branches of their own, and the registers behind a
clock gate move with their gate to a second branch. Each branch is a buffer
fed from the ancestor net of its old leaf, at the place along that net where
its registers' mean arrival at SS comes closest to its target, among the
places where their clock slew stays under 50 ps and their mean within 40 ps
of the port registers' mean. Every branch aims at the mean of the port
registers, from which the port budgets and the port skew limit count and
which came 17 ps after the mean of all registers once the tree was built by
region. The request output registers aim 30 ps ahead of it, which the
output budget gains. The response input registers aim at the mean, because
an early capture takes the same time from the input budget.

Every other port register whose clock arrives more than 40 ps from that
mean after the tree moves in the same way, in groups of about twelve by
place, to branches aimed at the mean. The port skew limit is 50 ps, and the
visited pipeline's spine-edge registers had come 74 ps late on deep leaves.

Once every branch hangs on the tree, a clock net with 12 loads or more
spread over more than 100 um (half perimeter) is split by place in the same
way. The tree's root net had come to carry the seven SRAM buffers and the
port branches, 438 um of wire after global routing, and its far pins came
about 150 ps later than the placement estimate had shown.

After global routing the flow repairs the clock leaves again with the
global router's parasitics. A clock buffer whose loads see more than 70 ps
of slew at SS there takes the next larger buffer, since one leaf that the
placement estimate passed read 61.5 ps at TT against the limit of 60 ps.

At the engine the slice trunk is built by the flow, not by the tree builder.
The trunk gate is an ICGx5 on the clock port. Through repeaters at most
100 um apart it drives one buffer at the centre of the four slice rows, which drives one buffer at the centre of each
pair of rows, which drives one buffer at each row. The row buffer feeds the
two slices of its row, whose clock pins are symmetric about the spine's
centre line, so every branch of one level has the same length and every
slice pin is reached at one latency. The trunk gate is kept off the clock
while the tree builder makes the spine's tree, so that it is neither
balanced as a sink nor buffered again.

The spine's registers must meet the slices' own registers, which the trunk
reaches first and the slice's tree after it. The flow reads the slice's
insertion delay at SS and at FF from the records written with its timing
views, and adds delay buffers (BUFx24, SLVT) between the clock port and the
spine's tree until the spine's mean arrival is as far behind the slices'
registers at one corner as it is ahead at the other. The trunk and the
slice's tree keep their wire delay at every corner, which no buffer chain
does, and a BUFx2 (RVT) chain left the spine 71 ps ahead at FF when it was
balanced at SS. The chain is inserted at one point and legalized with the
rest of the tree, which left the spine 65 ps later than the slices'
registers at SS (run E8). Once the cells are legal, stages nearest the port
are taken out again while the spine stays more than half a stage later.
The crossbar's and the walker's gates are ICGx5 like the trunk gate, because
an ICGx1 drove the crossbar's tree at 229 ps of slew.

The query control's ``clock_enable`` register drives the enables of the
trunk, crossbar and walker gates. Its input logic gathers every slice's
status and takes most of a period, while the trunk gate on the clock port
sees the clock about 850 ps before the spine's registers. The register's
clock therefore moves up its own branch of the spine's tree, as far as its
input still has 10 ps of setup slack, and timing repair shortens the wire
to the gates. The row registers take the crossbar's gated
clock, whose gate has the trunk's enable, so the spine's tree balances them
with the rest of the spine.

Timing budgets
--------------

Every port budget counts from the mean clock arrival at the registers. At
the engine the fetch ports get 400 ps outside, which leaves 570 ps of the
1,000 ps period after the 30 ps uncertainty. The slice's fetch inputs may
change 60 ps before its mean arrival (``-min -60``), which covers the spine's
balance between the corners. The slice's own insertion delay
to its fetch registers is held to 350 ps at SS, which leaves 220 ps. Of that,
the slice keeps 150 ps for clock-to-output and its own wire, and 70 ps is
left for the engine's strip buffer and wire. The response input registers
capture on a branch aimed at the mean, so the slice's input budget of
470 ps leaves the engine's strip the same 70 ps beyond the link's 400 ps.
At the engine the budget counts from the mean of the engine's registers,
so any lag of the spine's mean behind the slices' registers is taken from
the strip's 70 ps.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Input delay
     - Output delay
     - Derivation
   * - ``fetch_*``
     - 470 ps
     - 820 ps
     - output: 1,000 - 30 - 150; input: 400 outside plus 70 in the strip
   * - all others
     - 500 ps
     - 500 ps
     - registered at both ends, half the period each side

The slice keeps hold delay cells at its input pins, whose delay grows
steeply with the edge that reaches them, and its timing model does not show
this to the engine. In flat timing of layouts R5 and E7 a crossbar input at
256 ps of slew took 510 ps through one such cell. The engine therefore holds
the edge at every slice input to 150 ps after global routing, with a
repeater halfway along a slower wire, against its general limit of 320 ps.

The spine's ``scan_in`` ports reach only the scan inputs of the first flops
of the slice chains, which the scan multiplexers ignore while ``scan_en`` is
0. The slice's timing model cannot carry that case analysis, so the engine's
functional constraints cut setup from ``scan_in`` with that reason, keep the
hold check and leave the paths to the shift mode. The chain structure that
this rests on is checked by the floorplan check, which traces every chain.

The parent lookup takes 7 cycles from the walker's issue register to its
capture register for every slice: the walker's issue register, the row
register, the slice's input register, the array read, the slice's field
register and output register, the row register and the capture.
