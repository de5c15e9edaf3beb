Slice clock by region and engine repairs after sign-off S6 and S7
==================================================================

Runs R6 and E8 took the clock misses of sign-off S6 (slice layout R5) and
S7 (engine layout E7) at their cause. Both started from the placed
databases of R5 and E7, whose flow up to placement is unchanged. R6 ran with
3 threads to global routing and 4 in detailed routing, and E8 with 3 or 4
threads. E8 used the slice views of R5, so its figures judge the engine's
own changes and not the pair. Figures at global routing come from the
project's own measurement on the global router's parasitics at SS and FF.

Slice: one tree for each region
-------------------------------

The slice routes on M1 to M5 only. M4 is the horizontal layer, and the
macros block it, so no horizontal wire crosses the macro band. A clock net
with loads in two pin channels therefore runs up into the logic band and
back, and global routing gave such nets four to ten times the wire that
the placement estimate had counted (run C8). In S6 the worst clock pin,
``u_lookup.read_field[2]``, hung on a leaf whose buffer stood in the
visited SRAM's channel, 55 um away across the parent arrays.

The root's loads are now split by region before the tree is built: the
logic band and each of the three pin channels get a buffer of their own at
the channel's mouth, and the tree builder builds and balances the tree
below each of them. In R6a the regions held 251, 361, 52 and 116 loads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Port registers at SS (min, mean, max, ps)
     - Worst clock slew at SS
     - Setup SS / hold FF
   * - R6a
     - regions
     - 389.9, 415.0, 430.3
     - 84.4 ps, ``g_parent[0].u_parent_update.entry_parent[0]``
     - +15.9 / +5.8 ps
   * - R6b
     - leaf buffers moved into the region of their registers
     - 390.4, 415.1, 430.2
     - 83.9 ps, ``entry_parent[3]`` of the same unit
     - +17.6 / +7.7 ps
   * - R6c
     - the same, regions judged per macro column
     - 378.7, 436.2, 447.6 (2 over 50 ps)
     - 61.4 ps
     - +5.1 / +6.3 ps
   * - R6d
     - port branches aimed at the port registers' mean
     - 410.1, 436.7, 446.4
     - 60.1 ps
     - +8.8 / +5.2 ps

The slow leaf of R6a belongs to a clock gate whose 26 registers lie in two
channels. The tree builder put the leaf buffer at its branch point,
(40.0, 88.2) um in the band above the parent array, and its 13 registers
lay 15 to 25 um below in the channel. R6b moved a leaf buffer to the centre
of its registers when the two lay in different regions, but it took the
band to start above the tallest macro (88.32 um), so this buffer, at
87.6 um over a parent array that ends at 86.16 um, still counted as in the
channel and was not moved (6 moved). R6c judges the band above each macro
column separately and moved 12.

In R6c the mean of the port registers came 17 ps after the mean of all
registers (436.2 against 419.0 ps), while the fetch request branch was still
aimed 30 ps ahead of the latter, so ``fetch_rsp_ready`` and
``fetch_req_valid`` stood 57.5 ps ahead of the port registers' mean. Port
budgets and the port skew limit count from the port registers' mean, so in
R6d every branch aims at it. The port registers then lie within 26.6 ps of
their mean at SS and 37.6 ps at FF, against the limit of 50.

The region buffers and the tree builder's own balance of the gated trees
raised the slice's insertion delay: the registers' mean is 417.8 ps at SS by
global-route parasitics in R6d, against 319.0 ps in R5's view, and the fetch
request registers stand at 410 ps, over the 350 ps that the specification
holds them to.

Engine: clock gates, slice inputs, lockup latch, spine balance
--------------------------------------------------------------

- The crossbar's and the walker's clock gates are ICGx5, as the trunk gate
  is. In E7 the crossbar's ICGx1 drove its tree at 229 ps of slew.
- After global routing, an input pin of a slice whose edge is slower than
  150 ps gets a BUFx4 halfway along its wire. In E8a 220 pins were over,
  and 7 after the first round. Sign-off S7 had read 45 of these crossbar
  nets at up to 419 ps, and flat timing a 510 ps hold delay cell behind one.
  A first attempt called ``insert_buffer`` without a name and the router's
  process stopped with signal 11 in ``makeNewInstName``, and a second held
  the pins with ``set_max_transition``, which OpenSTA accepts only on ports,
  clocks and designs (STA-0100).
- The lockup latch stands beside its launching flop. Placed halfway to the
  next segment, it hung 84.9 ps of clock slew at TT in S7.

E8a reached global routing with setup -14.3 ps at SS on ``fetch_rsp_data``
into slice 1, hold +10.0 ps at FF. The spine had been balanced to the
slices' registers at the tree stage (15.0 ps after them), but on the routed
database the spine's registers were 75.3 ps after the slices' by
global-route parasitics and 65.4 ps by the placement estimate. Legalizing
the spine's delay chain, which is inserted stacked at one point, and the
repairs after it account for the difference. E8b took stages out of the
chain after global routing, which brought the gap to 7.0 ps, but the
estimator then stopped with EST-0104 (inconsistent parasitics state) at the
next buffer insertion, after the chain's nets had been destroyed inside the
incremental global route. E8c takes the stages out at the end of the clock
tree stage, once the cells are legal: three of them, from 65.4 ps to
3.4 ps, with setup +8.1 ps at SS and hold +8.7 ps at FF.

Memory
------

The machine has 47 GB. The release run's engine router (23 GB at its peak)
ran beside E8c's and R6d's routers, and the kernel's out-of-memory killer
stopped it (signal 9) in its second optimization iteration. E8c's router was
stopped by hand to give the release room, and the release's ``make
signoff`` was run again in the same checkout, where it went on from the
engine's global route. Later, with the release's sign-off sessions running,
the same killer stopped R6d's router after two hours on 4 threads, in its
fourth optimization iteration with 53 violations left. R6d was routed again
from its global route on 7 threads. The router's iterations repeated the
first run's (6,327 violations after the first), and at the end of this pass
it was in its fourth iteration with 771 violations left, so R6d has not
been signed off. E8c was not routed in this pass, so its changes are judged
at global routing only. The engine's clock script was then reorganized
without a change of function, and its clock tree stage run again from E8's
placement gave the same figures as E8c (spine 3.4 ps after the slices'
registers, setup +8.1 ps at SS, hold +8.7 ps at FF).
