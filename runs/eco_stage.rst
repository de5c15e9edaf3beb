ECO stage on the routed database
================================

The ECO stage (``flow/lib/eco.tcl``, make target ``BLOCK-eco``) takes a
level's routed database, extracts it, and mends the setup and hold misses
that remain, so that the finish stage can write the GDS from its output.
Runs X1 to X3 had left it off the path to the GDS (see the closure record). X4 and X5 follow
the sequence of an ECO round: extraction read for each corner,
``remove_fillers``, ``global_route -start_incremental``, the repairs,
``detailed_placement`` with every unchanged cell locked, the changed nets'
wires destroyed, ``global_route -end_incremental`` and ``detailed_route``.

X4, slice layout R7
-------------------

X4 ran on a copy of the release layout R7 (sign-off S9) with 4 threads.
Its extraction read setup -17.2 ps at SS (TNS -154.3 ps) and hold -0.8 ps
at FF (TNS -1.2 ps), against -17.2 ps and -1.8 ps in S9.

The first attempt stopped in setup repair, in the resizer's rebuffering::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_probe_queue.read_pointer\[0\]$_SDFF_PN0_/QN
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_lookup.read_select\[1\]$_DFF_P_/QN'
      and net '_04001_' at grid (75525, 41895): found route to 1 pins, expected 3

The routed database holds the router's guides, not global routes, so the
resizer can't buffer or clone on it. Setup is now repaired by sizing and
Vt alone (``-skip_buffering -skip_gate_cloning``), and hold by the stage's
own delay cells, each kept only where its endpoint still meets setup with
the block's margin.

The second attempt resized 11 cells (the resizer's own figure for setup
then read +15.7 ps) and added 62 hold delay cells in two rounds, which
changed 146 nets. The guides of every net were kept, unlike X3. The router
read the unchanged nets' wires and broke some of them into zero-length
segments, its first iteration ended with 889,825 violations, and the
process then stopped with signal 11 after 19 minutes::

    Completing 100% with 889825 violations.
    Error2: bp.y() >= ep.y()( 56169 90765 ) ( 56169 90765 )
    Error: checkConnectivity break, net fetch_rsp_data[4]
    Segmentation fault

A fresh route of the slice has about 6,300 violations after its first
iteration, so the router cannot take over wires that it did not route in
the same session, whether the unchanged nets keep their guides (X4) or not
(X3).

X5: every signal wire destroyed, the guides kept
------------------------------------------------

The stage now destroys the wires of every signal net once the incremental
global route has given the changed nets their guides, and the router works
from the guides of all nets, which keep the unchanged nets' global routes.
This costs a detailed route of the whole block, about an hour for the
slice on 8 threads, and is done only where the routed database misses
setup or hold.

X5 ran on slice layout R9b, whose routed database missed setup. Its
extraction read setup -9.1 ps at SS (TNS -41.2 ps, 14 endpoints into
``g_parent[3]``'s SRAM write data and the lookup's response register) and
hold +5.7 ps at FF. Repair resized 52 cells (51 of them to a faster Vt),
after which the resizer's own figure for setup read +16.3 ps, and put 37
hold delay cells where hold had fallen under the 10 ps margin. That changed
182 nets, and the wires of all 25,339 signal nets were destroyed. The first
attempt (6 threads) was stopped by the kernel's out-of-memory killer
(signal 9) in the router's second iteration, while the engine's router and
sign-off S12 ran beside it. Its first iteration had ended with 9,053
violations, as a fresh route of the slice does.

The second attempt ran alone on 8 threads and finished in 58.4 minutes.
The router's iterations followed those of a fresh route (9,053 violations
after the first, 1,350 after the second, 55 after the fourth) and ended
with none. The stage then placed the fill cells, extracted the layout
again and compared the slack with its own figures before the changes:

.. list-table::
   :header-rows: 1

   * - Check and corner
     - Before (ps)
     - After (ps)
   * - Setup at SS
     - -9.1 (TNS -41.2)
     - +16.3
   * - Hold at SS
     - +20.8
     - +25.2
   * - Setup at FF
     - +91.9
     - +86.2
   * - Hold at FF
     - +5.7
     - +6.5

The finish stage then wrote the GDS from the stage's database, and
sign-off S13 ran on it. Timing and clocks pass there (setup +16.2 ps at SS,
hold +5.6 ps at FF, port skew 23.1 ps, clock slew 41.2 ps at TT), but the
layout does not::

    fail rules/Min_Area/M2: 8401 in build/signoff/pqe_slice/routing/violations.txt
    fail rules/Corner_Spacing/M3: 1624 in build/signoff/pqe_slice/routing/violations.txt
    fail rule/V1.M2.EN.2: 8437 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
    fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 9.063 um, ...
    fail slew/func/SS: 17 pins over; worst _23361_/A1 0.3324 ns (at most 0.32)

The router reported no violation, and the database it wrote is smaller
than a fresh route's (its DEF 18 MB against R8's 32 MB for the same number
of nets), so the minimum-area patches and via end caps that the router adds
have not reached the stage's output. Why they are lost was not found in
this pass. S13 also lacked the synthesized netlist in its trial folder, so
its ``gatesim``, ``size`` and ``equiv`` checks could not run, which counts
as a failure. Whether the 17 slew pins come from the ECO or from R9b itself
was not read.

The stage therefore stays off the path to the GDS: ``BLOCK-final`` takes
the router's own database, and ``BLOCK-eco`` runs the stage on its own.
