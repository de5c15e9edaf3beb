Engine placement at 1.0 GHz
===========================

Runs E1 and E2 took ``pqe_engine`` through synthesis, the floorplan and
placement with ``make pqe_engine-place`` on 4 threads. Each slice is a
macro, timed by a Liberty model written one corner a session from the placed
slice of run P2, without a clock tree inside it. The engine has no scan
chains yet. The engine core is 343.44 x 598.32 um, with slices of
144.72 x 140.4 um.

E1
--

The slices then spanned the whole control band, and detailed placement first
stopped with DPL-0036 on tie cells left outside the band's group. Once
``band.tcl`` added them, placement ended 78.2 ps short. The worst paths ran
from ``scan_in`` straight into slice 7::

    setup slow         WNS -78.2 ps, TNS -166.2 ps

Those paths carry no data in functional mode, because ``scan_in`` feeds only
the scan input of the first flop of a chain, which its multiplexer ignores
while ``scan_en`` is 0. The slice's timing model cannot see that case
analysis. The functional constraints therefore cut setup from ``scan_in``
with a written reason, keep its hold check, and leave it to shift mode,
where it is timed at 10 ns. The band was narrowed to the span of the register
pins and snapped to the engine's 2.16 um grid.

E2
--

.. list-table::
   :header-rows: 1

   * - Figure
     - E1
     - E2
   * - setup WNS / TNS at SS
     - -78.2 / -166.2 ps
     - +52.0 / 0 ps
   * - hold WNS at FF
     - +14.1 ps
     - +14.0 ps
   * - top-level standard cells
     - 22,816
     - 22,832
   * - flops, clock gates
     - 5,414, 68
     - 5,414, 68
   * - SLVT share of cells
     - 5.5%
     - 5.5%

The worst path in E2 ends at the query control's meeting vertex registers.
Shift mode meets setup by 932 ps and hold by 40.6 ps at SS.

E3, engine scan chains
----------------------

E3 swapped the spine's 5,414 flops for scan flops and stitched them into the
16 planned chains, each from its ``scan_in`` port through one sixteenth of
the spine's flops into its slice chain::

    [INFO FLW-0920] Stitched 5414 scan flops into 16 chains of 338, 338, 339, ...

Two faults of the stitcher were found on the way and fixed: a rebuilt scan
flop lost its place in the control band's group, which left the band empty
and made global placement diverge (GPL-0304), and the chains could not find
the slice input behind a port buffer (FLW-0921). The placed engine then
missed setup by 1,020.6 ps at SS (TNS -4,900.5 ps), against +52.0 ps in E2.
The paths were not read before the stop, so the cause is not known, and the
engine configuration stays without chains until it is. The stitcher's fixes
are kept.

E4, engine scan chains in row order
-----------------------------------

E4 stitched the same 16 chains, with two changes made from reading the E3
configuration. The serpentine's segments are given to the chains in row
order (0, 1, 8, 9, 2, 3, 10, 11, ...), so that each chain's spine segment
lies beside the slice row that it enters; in E3 chain 8 ended in the middle
of the spine and ran about 300 um down to slice 4. The functional
constraints also cut setup to ``scan_out``, which only the shift mode reads.
Which of the two removed the E3 miss was not separated::

    [INFO FLW-0913] Swapped 5414 flops for scan flops.
    [INFO FLW-0920] Stitched 5414 scan flops into 16 chains of 338, 338, 338, 339, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - E3
     - E4
   * - setup WNS / TNS at SS
     - -1,020.6 / -4,900.5 ps
     - +10.3 / 0 ps
   * - hold WNS at FF
     - +8.0 ps
     - +9.2 ps
   * - top-level standard cells
     - 22,827
     - 22,814

The scan shift simulation flushed a pattern through all 16 chains of the E4
netlist with the placed slice netlist: each chain holds 338 or 339 spine
flops and the 2,031 flops of its slice chain.

Not done
--------

The clock tree, routing and sign-off of the engine are recorded in
``runs/clock_trees.rst`` and the run table. The top level holds about 23,700
cells after synthesis, against the plan's estimate of 15,000. The crossbar
takes about 13,000 of them and the path buffer about 4,800.
