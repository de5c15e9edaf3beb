Run-to-run differences
======================

A clean clone of release 1.3 (commit c9657c8), built with
``make signoff NUM_CORES=12`` on another machine of the same kind, stopped in
the engine's ECO stage, although the same commit had given SIGNOFF PASS at
both levels here. That run is kept in the runs table as row M1. This record
finds the stage at which runs part, and the paths whose slack moves with the
route, and gives the fixes of release 1.4.

Where runs part
---------------

Three comparisons were read from the stage databases (SHA-1 of each
``.odb``), the flow's stage summaries and the router's logs:

* releases 1.2 and 1.3 (R12 against R13, E15 against E16), both at
  ``NUM_CORES=12`` on this machine, with the same slice and engine inputs up
  to the ECO stage;
* run T8, the slice of commit c9657c8 at ``NUM_CORES=8`` on this machine,
  against R13, stopped in its third routing pass;
* run M1 against R13 and E16, from the figures of its log.

.. list-table::
   :header-rows: 1

   * - Stage
     - R12 and R13, 12 threads
     - T8 (8 threads) and R13
     - M1 and R13, E16 (12 threads, other machine)
   * - synthesis, floorplan
     - same database
     - same database
     - same cell counts
   * - global and detailed placement
     - same database
     - same database
     - engine: 334,298.8 um against 334,281.1 um, since the slice views
       differ
   * - clock tree
     - same database
     - database differs, same summary (setup +9.9 ps, 23,982 cells)
     - not in the log
   * - global route
     - same figures (231,667 um, 205,682 vias, setup +14.9 ps)
     - 24,915 cells against 24,917, 2,665 SLVT against 2,589, setup
       +14.9 ps, hold at FF +6.7 against +6.6 ps
     - slice setup +14.9 ps in both
   * - detailed route
     - same violations in every pass (8,653, 1,070, 820, 16 ...), same
       wire length (188,286 um) and via count
     - 8,687 and 1,231 violations in the first two passes, against 8,653
       and 1,070
     - slice setup -11.1 ps against -7.0 ps before the ECO stage
   * - ECO stage
     - same result (X10 and X13)
     - not run
     - slice -3.1 ps against +10.7 ps; engine -27.5 ps against +19.5 ps,
       database refused

On one machine at one thread count the layouts repeat exactly, through
routing and the ECO stage, at both levels. At another thread count the
databases part at the clock tree stage and the figures at global routing,
by two cells. On another machine at the same thread count, global routing
gives the same slack and the routes part. The engine then parts from its
placement onwards, because it reads the slice's timing views.

The swing that matters comes from routing. Between R13 and M1 the slice's
setup before its ECO stage moved by 4.1 ps, and between E16 and M1 the
engine's by 54.1 ps (-38.4 against +15.7 ps), on the same global-route
slack (+25.0 against +25.6 ps). The old ECO stage then routed every signal
net again, and moved the engine's setup by 58 ps in E16 and by 43 ps in M1,
in opposite directions.

The paths that move
-------------------

The worst paths of R13 and E16 were read with global-route parasitics
(``5_1_grt.odb``) and with the ECO stage's extraction of the routed database.

**Slice, lookup response.** The sixteen ``u_lookup.response_parent``
registers were the slice's worst endpoints once routed (-7.0 to +30.7 ps)
and none of them was within 80 ps of failing at global route. The path runs
from the shared field select register ``u_lookup.read_select[1]``, through a
BUFx8 of 65 loads, out to the four parent arrays' channels, and back to the
response register through six wire repeaters::

    u_lookup.read_select[1]$_DFF_P_/QN   73.4  401.3
    place2927/Y (BUFx8, 65 loads)       110.8  545.6
    wire5826/Y, wire5825/Y              122.8  760.8
    _30881_ ... _30923_ (select tree)   255.3 1016.1
    wire5711/Y ... wire5708/Y           228.8 1244.9
    slack                                        -7.0

**Slice, probe queue read select.** The 38 pins over the slew limit before
X13 (322 to 330 ps against 320) are all loads of one net, ``net2916``: the
probe queue's read pointer bit 0 through a BUFx8 and a BUFx10 to 97 loads
of the read multiplexer.

**Engine, row registers.** The engine's worst endpoints and all seven slew
pins before X14 are the row registers of rows 3 and 7 at the top of the
spine, fed from ``u_query_control.ctrl_command[0]`` at the bottom. M1's
two slew pins (``place5628/A``, ``place5665/A``) are on the same nets. The
placement's repair left repeaters 117, 145 and 145 um apart up the spine
(``place5632`` at y = 141.8 um, ``place5631`` at 258.9, ``place5629`` at
403.6, ``place5628`` beside the register at 548.4), and the last wire gave
336 ps of slew at ``place5628/A``::

    place5631/Y (BUFx8)     79.3 1281.4
    place5629/Y (BUFx8)    170.3 1451.6
    place5628/Y (BUFx2)    173.2 1624.9
    slack                         -38.4

Placement and global-route parasitics carry no slew degradation along a
wire, so the resizer passed these nets at placement and after global
routing. How much of their wire delay survives depends on the layers and
detours of the route, and that is what moved between E16 and M1.

Fixes
-----

Each miss is fixed where it arises, so that both levels reach the ECO stage
with room, and the ECO stage's result follows from its own edits.

**Lookup (commit db1ea40).** Each parent array has its own one-hot field
register, set only when that array is read. The field select then sits in
that array's channel, and only 16 bits an array travel to the response
register. The lookup still takes 7 cycles. Both benches, coverage and the
mutant runs pass (runs LK4 and LK5), with the survivors listed in the
README.

**Long and wide nets (commit 6f64110).** After placement's own repair,
signal nets are split to 100 um at both levels and to 32 loads at the
slice. At the slice the split found 149 nets over the fanout limit and 27
long wires, and added 332 buffers. At the engine it found 929 long wires and
added 1,145 buffers. A split costs setup at placement, which the placement's
setup repair recovers:

.. list-table::
   :header-rows: 1

   * - Setup at SS, hold at FF
     - Slice R13
     - Slice P2
     - Engine E16
     - Engine P3
   * - detailed placement
     - +4.3 ps, -41.6 ps
     - +1.4 ps, -39.6 ps
     - +14.3 ps
     - +5.7 ps, -24.5 ps
   * - clock tree
     - +9.9 ps
     - +15.6 ps, +9.5 ps
     - -4.1 ps, +15.0 ps
     - +24.4 ps, +14.6 ps
   * - global route
     - +14.9 ps, +6.6 ps
     - +8.7 ps, +7.8 ps
     - +25.0 ps, +14.8 ps
     - +25.2 ps, +15.0 ps
   * - standard cells at global route
     - 24,917
     - 23,845
     - 27,612
     - 28,460

P2 is the slice of commits db1ea40 and 6f64110, P3 the engine of commit
6f64110 on R13's slice views, both run to global route. At P2's global
route the worst endpoints are the fetch input registers, whose inputs carry
three hold delay cells each (3.6 ps in a separate timing session with the
same guides). Their path is short and local, so its routed slack depends
little on the route.

Global routing with ``-resistance_aware`` was tried on E16's clock tree
database (run RA1). Its setup after global routing was +27.5 ps against
+25.0 ps, and its first routing pass left 11,280 violations against
11,198. The run was stopped in its second pass to free memory for the
runs above, so its routed timing is not known, and the option is not used.

**ECO stage (commit e547611).**

* Extraction runs in an openroad session of its own, on the database as
  written, before and after the route. The ECO session reads the SPEF for
  each corner and never extracts, so its wires stay as the router wrote
  them.
* A database that meets the guard band (2 ps of setup and of hold, 5 ps
  under the slew limit, no capacitance miss) is kept as it is. Otherwise
  SLVT swaps come first. If they clear every miss, the database is written
  with the router's own wires, and no net is routed again.
* Otherwise the stage repairs, places the changed cells with every other
  cell locked, and destroys the wires of the nets whose pins changed or
  moved, and those of the cells beside them (0.5 um in the row, and the
  rows above and below). Every other net keeps its route.
* After the route, one round of SLVT swaps runs on the new extraction, and
  the stage keeps the database only if it meets the guard band.
* A pin without access point (DRT-1231) stops the router. The stage then
  destroys that net's wires and routes again. After a second such stop it
  destroys every signal net's wires and routes from the guides.

Run X15 tried the new stage, before the neighbour rule and the fallback, on
R13's routed database (6 threads). Its edits were those of X13: 12 swaps,
48 delay cells, 50 cells added and 25 resized, on 150 nets. The router kept
the other routes, but stopped twice on a pin without access point, each
time in its third pass, each time elsewhere in the slice, and each time on
a net that the stage had not touched::

    [ERROR DRT-1231] Pin u_probe_queue.entries\[2\]\[24\]$_DFFE_PP_/SI does not have access point
    [ERROR DRT-1231] Pin ctrl_vertex_q\[13\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_probe_queue.entries\[43\]\[12\]$_DFFE_PP_/SI does not have access point

Its first passes left 1,555, then 2,672 and 3,804 violations, and each
pass took about 12 minutes. X15 was stopped in its third attempt. The stage
now falls back to the guides of every net after the second stop.
Runs X15b and X15c ran the stage's last part alone on R13: the extraction
in its own session, the swap round after the route, and the guard band.
X15b refused the database as it should (slew slack -7.2 ps at 30 pins,
FLW-0989), and X15c, with the slew guard set to -20 ps, kept it after 12
swaps, at +10.5 ps of setup.

Release 1.4 runs
----------------

Two clean clones of commit e547611 were built side by side, at 8 and 7
threads (``runs/release_1.4.rst``). Both slices routed with room, +18.0 and
+16.9 ps of setup and +5.9 and +4.2 ps of hold, so their ECO stages kept
the router's databases: the slice's swing between the two routes was 1.1 ps
of setup, against 4.1 ps between R13 and M1 before the fixes, and its room
after global routing is 8.7 ps.

The engines routed to -8.4 and -31.7 ps of setup, against +25.4 and
+25.9 ps after global routing, so the engine's swing is still larger than
its room. Its worst endpoints have moved from the query control's command
to the synchronous reset of the same top-row registers. Their reset now
comes from the row's own registered reset (commit 27bc00e), which leaves a
single load a row on the long net. The engine's hold at FF, +1.1 and
-3.1 ps once routed against +13.1 and +15.0 ps at global route, sent both
ECO stages to their edit path, on the scan input of the core reset
synchronizer's first stage.

In run A the ECO stage that routes only the changed nets met the same stop
as X15, twice, and its third attempt in the same session stalled at 5,326
violations. The stage has gone back to routing every signal net from its
guides whenever it edits (commit 19f9af0). It keeps the extraction in a
session of its own, the swap-only path, the swap round after the route and
the guard band. On run A's routed engine that stage (run X20) routed to 0
violations and kept the database at +34.3 ps of setup and +9.4 ps of hold
at FF. Routing only the changed nets stays open: the next attempt has to
start each routing attempt in a fresh session.

Run B's slice sign-off (S28) failed the clock slew at TT on one register,
which hung 100 um from the other loads of its clock leaf in both runs. The
slice's clock tree now gives such a load its own buffer (commit 9c4d74e);
after the clock tree stage that register hangs alone on a buffer 34 um
away.

Release 1.4, second attempt
---------------------------

Commit e1e0ca0 was built from two clean clones at 8 and 7 threads (runs C
and D). The slices again reached the same figures after global routing
(+10.8 ps of setup, +10.0 ps of hold) and parted in detailed routing, to
-2.4 and +2.0 ps of setup, a swing of 4.4 ps against 10.8 ps of room. The
engines reached +25.5 and +26.6 ps after global routing and routed to +8.6
and -22.1 ps, a swing of 30.7 ps. Run C's engine met the ECO stage's guard
band as routed. Run D's went to the edit path: 11 SLVT swaps took it to
+8.5 ps, and the stage then added 175 delay cells for hold and routed every
signal net again, to 0 violations in 47.1 minutes, and kept the database
at +26.2 ps of setup and +13.2 ps of hold at FF (X24).

So the slice now reaches its ECO stage with more room than its swing, and
the engine does not: its setup still falls by 17 to 49 ps from global
route to the routed database. The engine depends on its ECO stage, which
since commit 19f9af0 has routed every net to 0 violations each time it was
run (X20 and X24).

Both slices missed the clock slew at TT on four registers of one leaf.
That miss comes from the clock tree rule, not from the route: the leaf was
routed on M2 and M3 in both runs, because the global router keeps only
non-leaf clock nets to the clock layers (``runs/release_1.4.rst``).

Release 1.4, third attempt
--------------------------

Commit c3670ec, with the slice clock tree rule of commits 59130ec and
c7ced5a, was built from two clean clones at 8 and 7 threads (runs E and
F). The slices reached the same figures after global routing (+13.7 ps of
setup, +9.6 ps of hold) and routed to +11.5 and +10.4 ps of setup and +3.0
and +5.1 ps of hold: a swing of 1.1 ps of setup and 2.1 ps of hold. Both
were kept as routed, and both give the clock slew at TT under 30 ps.

The engines reached +25.1 and +25.9 ps after global routing and routed to
+7.8 and -12.3 ps, a swing of 20.1 ps, against 30.7 ps in the second
attempt. Hold at FF fell from +14.8 and +14.3 ps to +2.9 and +0.1 ps. Both
ECO stages took the edit path: run E's on its slew slack of 4.3 ps, under
the stage's 5 ps guard, and run F's on its setup and on 2 slew pins, which
12 SLVT swaps cleared. Each then added delay cells for hold and routed
every signal net again from its guides, to 0 violations, and kept the
database at +18.4 ps (X26) and +30.2 ps (X28) of setup, with +12.4 and
+13.0 ps of hold at FF. Both runs then gave SIGNOFF PASS at both levels,
with flat timing passing (``runs/release_1.4.rst``).

The engine therefore still reaches its ECO stage without a guard band
larger than its swing. The ECO stage has now routed every net to 0
violations in each of its runs since commit 19f9af0 (X20, X24, X26 and
X28).
