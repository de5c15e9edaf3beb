Engine to GDS
=============

Runs E5, T7, R3 and S3 took ``pqe_engine`` from the RTL to a GDS with ``make
pqe_engine-route`` on 6 threads and ``make pqe_engine-final`` on 8 (commits
9397b16 to 41db220), against the slice views written from the slice's clock
tree database of run C6. The sign-off run S3 read the views written from the
slice's final database of run R2.

E5, placement
-------------

The first attempt stopped in the stitcher::

    [ERROR FLW-0921] scan_in[0] feeds 0 block scan inputs, not one

With the HB delay cells freed for hold repair, ``buffer_ports`` had taken
HB3xp67 as the port buffer, which the stitcher did not follow to the slice.
The stitcher now follows HB cells too, and the engine's ports take BUFx4,
since an HB3 at a fetch input cost about 90 ps at SS. The second attempt
stitched 16 chains of 338 or 339 spine flops with one lockup latch::

    [INFO FLW-0924] Inserted 1 lockup latches between clock domains (reg_clk 75, core_clk 5339 flops).

The placement summary first read -807 ps. It timed the stage with the
constraints written at synthesis, before the scan flops existed, so the
conditional cut to ``scan_out`` was missing. Read with the committed
constraints, placement met setup by 11.2 ps at SS, with 22,863 cells at
81.1% of the core outside the slices.

T7, clock tree
--------------

Two trial runs on a copy of the previous placement (4 threads) set the spine
balance and the enable register. A BUFx2 (RVT) delay chain halves its delay
from SS to FF, while the trunk and the slice's tree keep their wire delay, so
balanced at SS it left the spine 71 ps ahead of the slices at FF. With BUFx24
(SLVT) the last step read::

    [INFO FLW-0958] spine registers 4.7 ps (SS) and 23.6 ps (FF) before the slices' registers

The trunk gate's enable missed by 106 ps with its register on the spine's
tree. Hung at the port, the register's input missed by 600 ps instead. The
flow now moves the register's clock up its own branch until its input has
10 ps left, which chose the 23rd delay buffer of the tree builder's chain,
and repair then met the gate. After repair the stage read -39.6 ps at SS and
+5.4 ps of hold at FF, with 25,876 cells. The worst paths were the
``fetch_req_ready`` inputs, whose slice model asks for 167 ps of setup at its
pin.

R3, routing
-----------

Global routing had no overflow. Detailed routing took 57 minutes::

    [INFO DRT-0199]   Number of violations = 11216.
    [INFO DRT-0199]   Number of violations = 1910.
    [INFO DRT-0199]   Number of violations = 1333.
    [INFO DRT-0199]   Number of violations = 0.

The GDS merge stopped on the register file's empty kit layout, as at the
slice, and passed with the same allowance.

S3, sign-off
------------

``signoff run signoff/pqe_engine.toml --record`` passed lock, placement, size,
design, structure, parasitics, corners, crossings, grid, bench, power,
exceptions, sdc, coverage and routing, and failed these::

    fail setup/func/SS: -0.060357 ns, g_slice[5].u_row.lookup_req_index[3]$_SDFF_PN0_/QN to g_slice[3].u_slice/lookup_req_index[3]; 44 of 11809 endpoints miss
    fail hold/func/FF: -0.043505 ns, g_slice[1].u_slice/xbar_out_data[30] to u_crossbar.entry_data[62]$_DFF_P_/D; 67 of 11821 endpoints miss
    fail hold/shift/SS: -0.69098 ns, u_register_block.request$_SDFFE_PN0P_/QN to u_register_block.u_core_sync.stage$_SDFF_PN0_/D; 122 of 11823 endpoints miss
    fail slew/func/TT: 126.3 ps (at most 60), u_crossbar.entry_data[121]$_DFF_P_/CLK; 110 of 5415 pins over
    fail drop/VDD: 5.3103 % (at most 2), 37.2 mV at g_slice[4].u_slice (267.348, 96.12)
    fail shorts: 2 shorts: scan_in[2] to the inside of g_slice[0].u_slice, VDD to VSS to the inside of g_slice[2].u_slice to the inside of g_slice[6].u_slice
    fail macros: 16 of 1136 macro inputs differ from the synthesised netlist: g_slice[7].u_slice/scan_in[0], ...
    fail lef/pqe_slice: 11 differences from the LEF that the layout was made with
    fail crossings/func: core_clk to reg_clk: no bound on the paths to u_register_block.hold_addr[1]$_SDFFE_PN0P_/SI

The shift-mode hold misses of S1 (-670.6 ps) were on chains that crossed
from ``reg_clk`` to ``core_clk`` flops. With one lockup latch they are gone
from the chains, and what is left at -691 ps is the functional crossing into
the register port's synchronizers, which the shift constraints do not bound.
The gate-level runs stop at 1 ns on a slice assertion before the first reset,
as at the slice. Each miss stands in ``signoff/pending``.

The project's own checks on the final netlists
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation, slice (``make scan-sim BLOCK=pqe_slice``)
     - pass, 2 chains of 2,031 flops
   * - scan shift simulation, engine (``make scan-sim BLOCK=pqe_engine``)
     - pass, 16 chains of 2,369 or 2,370 flops, one lockup latch in chain 0
   * - SLVT share (``make vt-share``)
     - pass, slice 5.3%, engine 7.1%
   * - idle power at TT (``make idle-power``)
     - pass, 8.3% of full load (2.843 mW against 34.263 mW); the SRAMs'
       power is left out, and their views are typical only, so this is an
       estimate
   * - flat timing (``make flat-timing``)
     - fail in every session, see ``runs/flat_timing/summary.txt``; the
       slices' fetch registers at most 287.4 ps after the slice clock pin at
       SS, within 350 ps
   * - floorplan check (``make check-floorplan``, placed slice)
     - pass, 12 rules

X1 and X2, ECO trials
---------------------

X1 ran ``flow/lib/eco.tcl`` on a copy of the routed engine of run S1 (4
threads). With the constraints read after the SPEF at each corner, the copy
read -17.3 ps of setup at SS and -40.4 ps of hold at FF, near sign-off's
-16.3 and -43.1. Repair resized 66 cells and added 135 hold buffers, and left
the eight ``fetch_req_ready`` inputs at -40.4 ps, whose setup slack was under
5 ps. The detailed route that followed assigned tracks to every net again:
its first pass ended at 1,138,698 violations in 22 GB, and OpenROAD then
crashed (exit 139). X2 destroyed the wire of the one net of the slice's
spacing fault on a copy of run R2 and ran the router alone; it too began
with track assignment on all 106,519 vertical wires and was stopped after
nine minutes. The ECO stage stays off the path to the GDS until its route
touches only the changed nets.

E6, engine from the slice of run R4
-----------------------------------

E6 rebuilt the engine from synthesis against the final views of the slice's
run R4 (insertion 296.8 ps at SS, 204.9 ps at FF), with the changes that
sign-off S3 called for: repeaters between the trunk gate and the trunk's
root (two over 272 um), split clock nets above 50 ps estimated slew, a
repair of the test port nets after the tree, a port buffer on every scan
input, clock nets on M4 to M7, and the grid with M6 and M7 straps over the
slices and a 6.25 um mesh on M8 and M9. After the tree the spine's
registers were 4.4 ps (SS) ahead of the slices' registers::

    [INFO FLW-0961] 2 repeaters over the 272 um from the trunk gate to the root
    [INFO FLW-0958] spine registers 4.4 ps (SS) and 4.7 ps (FF) before the slices' registers

The tree stage read -14.8 ps of setup and +8.9 ps of hold at FF. After
global routing and repair, setup was -42.7 ps at the slices' fetch_rsp_data
inputs (56 endpoints) and hold met its 10 ps margin; there was no overflow.
Detailed routing took 49 minutes and ended with no violation.

Sign-off S5 ran on E6 with the committed constraints, in which scan_in[0]
keeps the core_clk budget (a reg_clk budget had been in place while E6 was
laid out, and was withdrawn because the early sign-off of the synthesized
netlist then found a reg_clk to core_clk path without a bound). Its figures
are in ``runs/signoff.csv`` and its misses in ``signoff/pending``.
