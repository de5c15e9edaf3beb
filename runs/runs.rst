Runs
====

One row for each run that decided something. Timing is setup at the slow
(SS) and hold at the fast (FF) corner, from the flow's own summary of the
stage: ideal clocks up to placement, propagated clocks with placement
parasitics at the clock tree stage. Sign-off figures, with extracted
parasitics, are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - DRC
     - Standard cells
     - Record
   * - P1
     - ``pqe_slice``, depth 32
     - detailed placement
     - +12.4
     - 0
     - -10.8
     - not run
     - not run
     - 14,704
     - Slice placement at 1.0 GHz
   * - P2
     - ``pqe_slice``, depth 64
     - detailed placement
     - +11.1
     - 0
     - -10.4
     - not run
     - not run
     - 20,211
     - Slice placement at 1.0 GHz
   * - E1
     - ``pqe_engine``
     - detailed placement
     - -78.2
     - -166.2
     - +14.1
     - not run
     - not run
     - 22,816
     - Engine placement at 1.0 GHz
   * - E2
     - ``pqe_engine``
     - detailed placement
     - +52.0
     - 0
     - +14.0
     - not run
     - not run
     - 22,832
     - Engine placement at 1.0 GHz
   * - E3
     - ``pqe_engine``, 16 scan chains
     - detailed placement
     - -1,020.6
     - -4,900.5
     - +8.0
     - not run
     - not run
     - 22,827
     - Engine placement at 1.0 GHz
   * - E4
     - ``pqe_engine``, 16 chains in row order
     - detailed placement
     - +10.3
     - 0
     - +9.2
     - not run
     - not run
     - 22,814
     - Engine placement at 1.0 GHz
   * - C4
     - ``pqe_slice``
     - clock tree
     - +7.3
     - 0
     - +10.5
     - not run
     - not run
     - 27,976
     - Clock trees at 1.0 GHz
   * - T4
     - ``pqe_engine``
     - clock tree
     - -11.0
     - -11.0
     - -85.6
     - not run
     - not run
     - 29,716
     - Clock trees at 1.0 GHz
   * - T5
     - ``pqe_engine``, hold mended
     - clock tree
     - -122.4
     - -983.5
     - +8.9
     - not run
     - not run
     - 29,796
     - Clock trees at 1.0 GHz
   * - T6
     - ``pqe_engine``, hold mended within setup
     - clock tree
     - -11.0
     - -11.0
     - -57.2
     - not run
     - not run
     - 29,740
     - Clock trees at 1.0 GHz
   * - R1
     - ``pqe_slice``
     - detailed routing, stopped at 50 violations
     - not read
     - not read
     - not read
     - 0
     - 50
     - 27,976
     - Clock trees at 1.0 GHz
   * - C5
     - ``pqe_slice``, HB cells free, 5 ps hold margin
     - clock tree
     - +7.3
     - 0
     - +5.0
     - not run
     - not run
     - 23,268
     - Clock trees at 1.0 GHz
   * - P3
     - ``pqe_slice``, HB cells free
     - detailed placement
     - +14.4
     - 0
     - -10.4
     - not run
     - not run
     - 20,200
     - Clock trees at 1.0 GHz
   * - S1
     - ``pqe_engine``, routed from T6
     - detailed routing and fill (no GDS merge)
     - -16.3 (sign-off)
     - not read
     - -43.1 (sign-off, func)
     - 0
     - 0 (router)
     - 29,910
     - Sign-off runs
   * - C6
     - ``pqe_slice``, fetch branches, test port trees
     - clock tree
     - +7.0
     - 0
     - +4.4
     - not run
     - not run
     - 23,518
     - Slice to GDS
   * - R2
     - ``pqe_slice``, from C6
     - detailed routing, fill and GDS
     - -30.1 (sign-off)
     - -208.2 (sign-off)
     - -38.4 (sign-off)
     - 0
     - 1
     - 24,446 placed
     - Slice to GDS
   * - E5
     - ``pqe_engine``, lockup latch, BUFx4 port buffers
     - detailed placement
     - +11.2
     - 0
     - +8.7
     - not run
     - not run
     - 22,863
     - Engine to GDS
   * - T7
     - ``pqe_engine``, SLVT delay chain, enable register tap
     - clock tree
     - -39.6
     - -539.0
     - +5.4
     - not run
     - not run
     - 25,876
     - Engine to GDS
   * - R3
     - ``pqe_engine``, from T7
     - detailed routing, fill and GDS
     - -60.4 (sign-off)
     - -627.2 (sign-off)
     - -43.5 (sign-off, func)
     - 0
     - 0 (router)
     - 26,111
     - Engine to GDS
   * - C7a
     - ``pqe_slice``, split clock nets, own SRAM clock buffers, 25 ps setup margin
     - global routing, stopped
     - +0.8 (global routes)
     - 0
     - -38.7 (global routes)
     - 0
     - not run
     - 24,191
     - Slice clock tree after sign-off S2
   * - C7b
     - ``pqe_slice``, SRAM clocks after the split, 15 ps setup margin
     - global routing, stopped
     - not read
     - not read
     - -142.9 (global routes)
     - 0
     - not run
     - 24,191
     - Slice clock tree after sign-off S2
   * - C7c
     - ``pqe_slice``, far split buffers halfway
     - global routing, stopped
     - -37.3 (global routes)
     - -62.9 (global routes)
     - -91.3 (global routes)
     - 0
     - not run
     - 24,100
     - Slice clock tree after sign-off S2
   * - R4
     - ``pqe_slice``, SRAM clocks 40 ps ahead (C7d)
     - detailed routing, fill and GDS
     - +3.7 (sign-off S4)
     - 0 (sign-off S4)
     - -25.8 (sign-off S4)
     - 0
     - 1
     - 24,102 after the tree
     - Slice clock tree after sign-off S2
   * - E6
     - ``pqe_engine``, from R4's views, new grid, trunk repeaters
     - detailed routing, fill and GDS
     - -25.6 (sign-off S5)
     - -823.1 (sign-off S5)
     - -25.1 (sign-off S5)
     - 0
     - 0 (router)
     - 25,784 after the tree
     - Engine to GDS
   * - C8
     - ``pqe_slice``, closure trial
     - global routing, stopped
     - -13.9 (global routes)
     - -62.4 (global routes)
     - -35.7 (global routes)
     - 0
     - not run
     - 26,643
     - Closure pass after sign-off S4 and S5
   * - R5
     - ``pqe_slice``, closure changes
     - detailed routing, fill and GDS
     - +4.6 (sign-off S6)
     - 0 (sign-off S6)
     - -3.4 (sign-off S6)
     - 0
     - 0
     - 24,257 after the tree
     - Closure pass after sign-off S4 and S5
   * - E7
     - ``pqe_engine``, from R5's views, chains from core_clk, row registers kept
     - detailed routing, fill and GDS
     - -53.2 (sign-off S7)
     - -268 (sign-off S7)
     - -4.6 (sign-off S7)
     - 0
     - 0 (router)
     - 26,258 after the tree
     - Closure pass after sign-off S4 and S5
   * - R6a
     - ``pqe_slice``, clock regions
     - global routing, stopped
     - +15.9 (global routes)
     - 0
     - +5.8 (global routes)
     - 0
     - not run
     - not read
     - Slice clock by region and engine repairs
   * - R6b
     - ``pqe_slice``, leaf buffers in their registers' region
     - global routing, stopped
     - +17.6 (global routes)
     - 0
     - +7.7 (global routes)
     - 0
     - not run
     - not read
     - Slice clock by region and engine repairs
   * - R6c
     - ``pqe_slice``, regions judged per macro column
     - global routing, stopped
     - +5.1 (global routes)
     - 0
     - +6.3 (global routes)
     - 0
     - not run
     - not read
     - Slice clock by region and engine repairs
   * - R6d
     - ``pqe_slice``, branches aimed at the port registers' mean
     - see the record
     - +8.8 (global routes)
     - 0
     - +5.2 (global routes)
     - 0
     - see the record
     - 24,392 after the tree
     - Slice clock by region and engine repairs
   * - E8a
     - ``pqe_engine`` on R5's views, ICGx5 gates, slice input repeaters
     - global routing, stopped
     - -14.3 (global routes)
     - -89.5 (global routes)
     - +10.0 (global routes)
     - 0
     - not run
     - 26,696 after global routing
     - Slice clock by region and engine repairs
   * - E8c
     - ``pqe_engine``, spine stages taken out once placed
     - see the record
     - +5.0 (global routes)
     - 0
     - +10.0 (global routes)
     - 0
     - see the record
     - 26,272 after the tree
     - Slice clock by region and engine repairs
   * - R7
     - ``pqe_slice``, release 1.0, flow of R5
     - detailed routing, fill and GDS
     - -17.2 (sign-off S9)
     - -154.3 (sign-off S9)
     - -1.8 (sign-off S9)
     - 0
     - 0
     - 25,240 placed
     - Release 1.0
   * - E9
     - ``pqe_engine``, release 1.0, from R7's views
     - detailed routing, fill and GDS
     - -21.9 (sign-off S10)
     - -21.9 (sign-off S10)
     - -10.0 (sign-off S10)
     - 0
     - 0 (router)
     - 26,327 placed
     - Release 1.0
   * - R8
     - ``pqe_slice``, R6d's tree, repair after global routing with margins
     - detailed routing, fill and GDS
     - +8.8 (sign-off S11)
     - 0
     - +1.6 (sign-off S11)
     - 0
     - 0
     - 25,109 after global routing
     - Slice layouts R8 and R9, engine layouts E10 and E11
   * - R9a
     - ``pqe_slice``, ICGx3 gates, BUFx12f clock driver, cluster size 30
     - global routing, stopped
     - +14.3 (global routes)
     - 0
     - +8.5 (global routes)
     - 0
     - not run
     - 24,911 after global routing
     - Slice layouts R8 and R9, engine layouts E10 and E11
   * - R9b
     - ``pqe_slice``, ICGx3 gates, BUFx12f clock driver
     - detailed routing, fill and GDS
     - -10.6 (global routes)
     - -42.9 (global routes)
     - +7.8 (global routes)
     - 0
     - 0 (router)
     - 24,948 after global routing
     - Slice layouts R8 and R9, engine layouts E10 and E11
   * - E10
     - ``pqe_engine`` on views of R6d's global route
     - detailed routing, stopped
     - +10.0 (global routes)
     - 0
     - +10.0 (global routes)
     - 0
     - not read
     - not read
     - Slice layouts R8 and R9, engine layouts E10 and E11
   * - E11
     - ``pqe_engine`` on R8's views
     - detailed routing, fill and GDS
     - -14.3 (sign-off S12)
     - -32.4 (sign-off S12)
     - -9.4 (sign-off S12)
     - 0
     - 0 (sign-off S12)
     - 26,985 in the final netlist
     - Slice layouts R8 and R9, engine layouts E10 and E11
   * - X4
     - ECO on a copy of R7, changed nets' wires destroyed
     - detailed routing, crashed
     - -17.2 before (extraction)
     - -154.3 before
     - -0.8 before
     - 0
     - 889,825 after the first iteration
     - 62 cells added, 11 resized
     - ECO stage on the routed database
   * - X5
     - ECO on R9b, every signal net routed again from the guides
     - detailed routing, fill and GDS; sign-off S13 fails routing, DRC and LVS
     - -9.1 before, +16.3 after (extraction)
     - -41.2 before, 0 after
     - +5.7 before, +6.5 after
     - 0
     - 0 (router); 8,401 Min_Area on M2 in S13
     - 37 cells added, 52 resized
     - ECO stage on the routed database
   * - R10
     - ``pqe_slice``, R8's placement, the clock tree in SLVT
     - detailed routing, fill and GDS
     - +0.3 (sign-off S14)
     - 0
     - +5.1 (sign-off S14)
     - 0
     - 0 (sign-off S14)
     - 24,697 after global routing
     - Slice layout R10, engine layouts E12 and E13
   * - E12a
     - ``pqe_engine`` on R8's views, hold margin 30 ps
     - clock tree, stopped by RSZ-0060
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 6,216 hold buffers when stopped
     - Slice layout R10, engine layouts E12 and E13
   * - E12
     - ``pqe_engine`` on R8's views, margins 25 and 15 ps, repeaters on slice edges
     - detailed routing, fill and GDS
     - +11.6 (global routes)
     - 0
     - +14.1 (global routes)
     - 0
     - 0 (router)
     - 28,000 after global routing
     - Slice layout R10, engine layouts E12 and E13
   * - E13a
     - ``pqe_engine`` on R10's views, row registers moved alone
     - detailed routing, stopped
     - -162.9 (tree stage)
     - -334.9 (tree stage)
     - +13.6 (tree stage)
     - not read
     - not run
     - not read
     - Slice layout R10, engine layouts E12 and E13
   * - E13b
     - ``pqe_engine`` on R10's views, row registers moved with their inverters and buffers
     - detailed routing, fill and GDS
     - -3.1 (sign-off S17, stopped after timing)
     - -5.2 (sign-off S17)
     - +4.4 (ECO stage's extraction, flow constraints)
     - 0
     - 0 (router)
     - 27,852 after global routing
     - Slice layout R10, engine layouts E12 and E13
   * - X6a
     - ECO on R9b, database written before the second extraction, HB cells free
     - detailed routing, rejected by the stage; finish and sign-off to judge the layout
     - -9.1 before, -30.1 after (extraction)
     - -41.2 before, -31.4 after
     - +5.7 before, +6.3 after
     - 0
     - 0 (router and sign-off)
     - 55 cells added, 30 resized
     - ECO stage: the database written before the second extraction
   * - X6b
     - ECO on R9b, HB cells barred from the slew repair
     - detailed routing, fill and GDS; SIGNOFF PASS in S16
     - -9.1 before, +14.1 after (sign-off S16)
     - -41.2 before, 0 after
     - +5.7 before, +6.4 after (sign-off)
     - 0
     - 0 (sign-off S16)
     - 42 cells added, 43 resized
     - ECO stage: the database written before the second extraction
   * - X7
     - ECO on E13b, SLVT swaps alone
     - no new route; fill and GDS; SIGNOFF PASS in S18
     - -3.1 before, +5.7 after (sign-off S18)
     - -5.2 before, 0 after
     - +4.4 before and after (sign-off S18)
     - 0
     - 0 (no new route)
     - 11 cells swapped
     - ECO stage: the database written before the second extraction
   * - R11
     - ``pqe_slice``, release 1.1
     - detailed routing, ECO X8, fill and GDS; SIGNOFF PASS in S19
     - -5.3 after routing, +16.9 after X8 (sign-off S19)
     - -5.3 after routing, 0 after X8
     - +5.6 (sign-off S19)
     - 0
     - 0 (sign-off S19)
     - 24,713
     - Release 1.1
   * - X8
     - ECO on R11, SLVT swaps alone
     - no new route; fill and GDS
     - -5.3 before, +16.9 after
     - -5.3 before, 0 after
     - +6.4 before and after
     - 0
     - 0 (no new route)
     - 13 cells swapped
     - Release 1.1
   * - E14
     - ``pqe_engine``, release 1.1, from R11's views
     - detailed routing, ECO X9, fill and GDS; SIGNOFF FAIL in S20 (clock
       slew at 2 pins)
     - +11.5 after routing, +8.3 after X9 (sign-off S20)
     - 0
     - +3.2 after routing, +12.3 after X9 (sign-off S20)
     - 0
     - 0 (sign-off S20)
     - 27,704
     - Release 1.1
   * - X9
     - ECO on E14, hold and slew repair
     - every signal net routed again with its guides; fill and GDS
     - +11.5 before, +8.3 after
     - 0
     - +3.2 before, +12.3 after
     - 0
     - 0
     - 168 delay cells, 172 cells added, 1 resized
     - Release 1.1
   * - CK1
     - ``pqe_engine``, E14's placement, outlier clock buffers
     - detailed routing, ECO stage, fill and GDS; slack, electrical and
       clocks pass in S21 (partial)
     - -5.9 after routing, +28.5 after its ECO stage (sign-off S21)
     - -5.9 after routing, 0 after
     - -2.1 after routing, +11.2 after (sign-off S21)
     - 0
     - 0 after its ECO stage (router's count)
     - 172 delay cells added by its ECO stage
     - Release 1.1

   * - R12
     - ``pqe_slice``, release 1.2 (RTL of 882f68b)
     - detailed routing, ECO X10, fill and GDS; SIGNOFF PASS in S22
     - -7.0 after routing, +10.7 after X10 (sign-off S22)
     - -7.0 after routing, 0 after X10
     - +5.4 (sign-off S22)
     - 0
     - 0 (sign-off S22)
     - 24,967
     - Release 1.2
   * - X10
     - ECO on R12, swaps, slew repair and hold
     - every signal net routed again with its guides; fill and GDS
     - -7.0 before, +10.7 after
     - -7.0 before, 0 after
     - +5.1 before, +8.7 after
     - 0
     - 0
     - 12 cells swapped, 48 delay cells, 50 cells added, 25 resized
     - Release 1.2
   * - E15
     - ``pqe_engine``, release 1.2, from R12's views
     - detailed routing, ECO X11 and X11b (both refused), finish by hand
       from X11b; SIGNOFF FAIL in S23 (pin slew at 1 pin)
     - -38.4 after routing, +27.8 (sign-off S23)
     - -44.9 after routing, 0 (sign-off S23)
     - -0.7 after routing, +13.2 (sign-off S23)
     - 0
     - 0 (sign-off S23)
     - 27,612 at global route
     - Release 1.2
   * - X11
     - ECO on E15
     - every signal net routed again with its guides; refused with 1 slew
       pin over
     - -38.4 before, +19.5 after
     - -44.9 before, 0 after
     - -0.7 before, +13.1 after
     - 0
     - 0
     - 15 cells swapped, 151 delay cells, 164 cells added, 4 resized
     - Release 1.2
   * - X11b
     - second ECO round on X11's database
     - every signal net routed again; refused with the same pin over
       (333.6 ps)
     - +19.5 before, +27.1 after
     - 0
     - +13.1 before, +13.2 after
     - 0
     - 0
     - 24 delay cells, 25 cells added, 1 resized
     - Release 1.2
   * - X12
     - ECO on E15's routed database with the repeater step of commit
       b2f632f, 6 threads
     - every signal net routed again with its guides; accepted, 0 slew
       pins over
     - -38.4 before, +19.5 after
     - -44.9 before, 0 after
     - -0.7 before, +13.1 after
     - 0
     - 0 (router's count)
     - 15 cells swapped, 151 delay cells, 1 repeater, 165 cells added, 4
       resized
     - Release 1.3
   * - R13
     - ``pqe_slice``, release 1.3 (RTL of 882f68b)
     - detailed routing, ECO X13, fill and GDS; SIGNOFF PASS in S24
     - -7.0 after routing, +10.7 after X13 (sign-off S24)
     - -7.0 after routing, 0 after X13
     - +5.4 (sign-off S24)
     - 0
     - 0 (sign-off S24)
     - 24,967
     - Release 1.3
   * - X13
     - ECO on R13, swaps, slew repair, repeater step and hold
     - every signal net routed again with its guides; no repeater placed;
       fill and GDS
     - -7.0 before, +10.7 after
     - -7.0 before, 0 after
     - +5.1 before, +8.7 after
     - 0
     - 0
     - 12 cells swapped, 48 delay cells, 50 cells added, 25 resized
     - Release 1.3
   * - E16
     - ``pqe_engine``, release 1.3, from R13's views
     - detailed routing, ECO X14, fill and GDS; SIGNOFF PASS in S25
     - -38.4 after routing, +19.5 (sign-off S25)
     - -44.9 after routing, 0 (sign-off S25)
     - -0.7 after routing, +14.1 (sign-off S25)
     - 0
     - 0 (sign-off S25)
     - 27,777 in the final netlist
     - Release 1.3
   * - X14
     - ECO on E16, as X12 on 12 threads
     - every signal net routed again with its guides; accepted, 0 slew
       pins over
     - -38.4 before, +19.5 after
     - -44.9 before, 0 after
     - -0.7 before, +13.1 after
     - 0
     - 0
     - 15 cells swapped, 151 delay cells, 1 repeater, 165 cells added, 4
       resized
     - Release 1.3
   * - M1
     - both levels, release 1.3 (c9657c8) on another machine, 12 threads
     - slice through its ECO stage; engine ECO stage, database refused
       (FLW-0989)
     - slice +14.9 at global route, -11.1 before and -3.1 after its ECO
       stage; engine +25.6 at global route, +15.7 before and -27.5 after
     - not in the log
     - slice +8.5 after its ECO stage; engine -4.7 before
     - not in the log
     - 2 slew pins left at the engine
     - 21,312 and 23,927 synthesized
     - ``runs/run_to_run.rst``
   * - T8
     - ``pqe_slice``, c9657c8, 8 threads
     - stopped in the third detailed routing pass
     - +14.9 at global route
     - 0
     - +6.7 at global route
     - 0
     - 8,687 and 1,231 in the first two passes
     - 24,915 at global route
     - ``runs/run_to_run.rst``
   * - X15
     - ECO on R13, only changed nets routed again, 6 threads
     - stopped in its third routing attempt after two DRT-1231 stops
     - -7.0 before
     - -7.0 before
     - +5.1 before
     - 0
     - 1,555, 2,672 and 3,804 in the first pass of each attempt
     - 12 swaps, 48 delay cells, 50 cells added, 25 resized
     - ``runs/run_to_run.rst``
   * - X15b, X15c
     - last part of the ECO stage on R13, 2 threads
     - X15b refused (slew slack -7.2 ps), X15c kept with the slew guard at
       -20 ps
     - -7.0 before, +10.5 after 12 swaps
     - 0 after the swaps
     - +5.1
     - 0
     - 0, no route
     - 12 swaps
     - ``runs/run_to_run.rst``
   * - RA1
     - ``pqe_engine``, E16's clock tree database, ``-resistance_aware``
     - stopped in the second detailed routing pass
     - +27.5 at global route
     - 0
     - +14.5 at global route
     - 0
     - 11,280 in the first pass
     - not read
     - ``runs/run_to_run.rst``
   * - P2
     - ``pqe_slice``, commits db1ea40 and 6f64110, 4 threads
     - global route
     - +1.4 placed, +15.6 clock tree, +8.7 global route
     - 0
     - +7.8 at global route
     - 0
     - not run
     - 23,845 at global route
     - ``runs/run_to_run.rst``
   * - P3
     - ``pqe_engine``, commit 6f64110, on R13's views, 4 threads
     - global route
     - +5.7 placed, +24.4 clock tree, +25.2 global route
     - 0
     - +15.0 at global route
     - 0
     - not run
     - 28,460 at global route
     - ``runs/run_to_run.rst``
   * - LK4, LK5
     - ``signoff run --only lock,design,bench,coverage,mutants`` at the
       slice (LK4) and the engine (LK5), commit db1ea40
     - pass; survivors 94 (slice), 6 and 92 (engine)
     - bench 5,178 probes per thousand cycles, lookup 7 cycles
     -
     -
     -
     -
     -
     - ``runs/run_to_run.rst``
   * - R14
     - ``pqe_slice``, release 1.4 run A (e547611), 8 threads
     - detailed routing, ECO X16, fill and GDS; not signed off
     - +8.7 at global route, +18.0 routed
     - 0
     - +7.8 at global route, +5.9 routed
     - 0
     - 0
     - 23,845 at global route
     - ``runs/release_1.4.rst``
   * - X16
     - ECO on R14
     - database kept as routed (FLW-0981)
     - +18.0
     - 0
     - +5.9
     - 0
     - 0
     - no change
     - ``runs/release_1.4.rst``
   * - E17
     - ``pqe_engine``, release 1.4 run A, from R14's views
     - detailed routing
     - +25.4 at global route, -8.4 routed
     - -8.4 routed
     - +13.1 at global route, +1.1 routed
     - 0
     - 0
     - 28,690 at global route
     - ``runs/release_1.4.rst``
   * - X17
     - ECO on E17, only changed and neighbouring nets routed again
     - stopped: two DRT-1231 stops, then 5,326 violations after 64 passes
       (FLW-0987)
     - -8.4 before, +26.3 after 21 swaps
     - -8.4 before
     - +1.1 before
     - 0
     - 5,326
     - 21 swaps, 154 delay cells, 307 nets changed, 1,474 neighbouring
       nets
     - ``runs/release_1.4.rst``
   * - R15
     - ``pqe_slice``, release 1.4 run B (e547611), 7 threads
     - detailed routing, ECO X18, fill and GDS; SIGNOFF FAIL in S28 (clock
       slew at TT on 1 pin)
     - +8.7 at global route, +16.9 routed and in S28
     - 0
     - +7.8 at global route, +4.2 routed and in S28
     - 0
     - 0 (S28)
     - 23,845 at global route; 20,495 synthesized
     - ``runs/release_1.4.rst``
   * - X18
     - ECO on R15
     - database kept as routed (FLW-0981)
     - +16.9
     - 0
     - +4.2
     - 0
     - 0
     - no change
     - ``runs/release_1.4.rst``
   * - E18
     - ``pqe_engine``, release 1.4 run B, from R15's views
     - detailed routing
     - +25.9 at global route, -31.7 routed
     - -38.7 routed
     - +15.0 at global route, -3.1 routed
     - 0
     - 0
     - 28,872 at global route
     - ``runs/release_1.4.rst``
   * - X19
     - ECO on E18, as X17
     - stopped in its first routing pass, for memory beside X17
     - -31.7 before, +31.9 after 21 swaps
     - -38.7 before
     - -3.1 before
     - 0
     - not finished
     - 21 swaps, 176 delay cells, 331 nets changed, 1,527 neighbouring
       nets
     - ``runs/release_1.4.rst``
   * - X20
     - ECO stage of commit 19f9af0 on E17 (run A's routed engine), 10
       threads, outside ``make``
     - every signal net routed again from its guides; accepted
     - -8.4 before, +34.3 after
     - -8.4 before, 0 after
     - +1.1 before, +9.4 after
     - 0
     - 0 (11,045, 1,835, 1,568, 50, 1, 0 over six passes)
     - 21 swaps, 154 delay cells, 0 swaps after the route; 37.8 min
     - ``runs/release_1.4.rst``
   * - LK6
     - ``signoff run --only lock,design,bench,coverage,mutants`` at the
       engine, commit 27bc00e
     - pass; survivors 6 and 92
     - bench 5,178 probes per thousand cycles
     -
     -
     -
     -
     -
     - ``runs/release_1.4.rst``
   * - R16
     - ``pqe_slice``, release 1.4 run C (e1e0ca0), 8 threads
     - detailed routing, ECO X21, fill and GDS; SIGNOFF OPEN in S29 (clock
       slew at TT on 4 pins)
     - +10.8 at global route, -2.4 routed, +10.7 after X21 and in S29
     - -5.0 routed, 0 after X21
     - +10.0 at global route, +5.4 routed and in S29
     - 0
     - 0 (S29)
     - 23,854 at global route
     - ``runs/release_1.4.rst``
   * - X21
     - ECO on R16
     - 9 SLVT swaps, no new route (FLW-0990)
     - -2.4 before, +10.7 after
     - -5.0 before, 0 after
     - +5.4
     - 0
     - 0
     - 9 swaps
     - ``runs/release_1.4.rst``
   * - E19
     - ``pqe_engine``, release 1.4 run C, from R16's views
     - detailed routing, ECO X22, fill and GDS; SIGNOFF OPEN in S30 (only
       ``levels``, from S29)
     - +25.5 at global route, +8.6 routed and in S30
     - 0
     - +14.4 at global route, +5.8 routed and in S30
     - 0
     - 0 (S30)
     - 29,250 at global route
     - ``runs/release_1.4.rst``
   * - X22
     - ECO on E19
     - database kept as routed (FLW-0981)
     - +8.6
     - 0
     - +5.8
     - 0
     - 0
     - no change
     - ``runs/release_1.4.rst``
   * - R17
     - ``pqe_slice``, release 1.4 run D (e1e0ca0), 7 threads
     - detailed routing, ECO X23, fill and GDS; clock slew at TT on 4 pins
       in S31 (``--only clocks``)
     - +10.8 at global route, +2.0 routed
     - 0
     - +10.0 at global route, +4.8 routed
     - 0
     - 0
     - 23,854 at global route
     - ``runs/release_1.4.rst``
   * - X23
     - ECO on R17
     - database kept as routed (FLW-0981)
     - +2.0
     - 0
     - +4.8
     - 0
     - 0
     - no change
     - ``runs/release_1.4.rst``
   * - S31
     - ``signoff run --only clocks`` on R17
     - clock slew at TT 64.49 ps on 4 of 4,089 pins
     -
     -
     -
     -
     -
     -
     - ``runs/release_1.4.rst``
   * - S33
     - slice sign-off of run D (``make signoff``) on R17
     - SIGNOFF OPEN: 25 passed, clocks open (64.486 ps at TT on 4 pins)
     - +2.0
     - 0
     - +4.8
     - 0
     - 0
     -
     - ``runs/release_1.4.rst``
   * - E20
     - ``pqe_engine``, release 1.4 run D, from R17's views, held after
       global route until run C left its engine's routing stages
     - detailed routing, ECO X24; finish and sign-off not recorded
     - +26.6 at global route, -22.1 routed
     - -22.1 routed
     - +15.0 at global route, +2.2 routed
     - 0
     - 0
     - 29,314 at global route
     - ``runs/release_1.4.rst``
   * - X24
     - ECO on E20, every signal net routed again from its guides
     - accepted (FLW-0990)
     - -22.1 before, +8.5 after 11 swaps, +26.2 after the route
     - -22.1 before, 0 after
     - +2.2 before, +13.2 after
     - 0
     - 0 (10,673, 1,587, 1,233, 35, 2, 2, 0 over seven passes)
     - 11 swaps, 175 delay cells, 377 nets changed, 30,050 routed again;
       47.1 min
     - ``runs/release_1.4.rst``
   * - CK2
     - ``pqe_slice`` from R16's placement, clock tree rule of commit
       59130ec, 7 threads
     - detailed routing, ECO stage (kept as routed), fill and GDS; sign-off
       S32 gives 28.7 ps of clock slew at TT and fails only the pending
       row that has no miss left and the record
     - +13.6 at global route, +15.9 routed
     - 0
     - +9.2 at global route, +6.7 routed
     - 0
     - 0
     - 23,832 at global route
     - ``runs/release_1.4.rst``
   * - CK3
     - ``pqe_engine`` from run C's placement, clock tree rule of commit
       c7ced5a, 4 threads
     - global routing
     - +24.9 at the clock tree stage, +25.8 at global route
     - 0
     - +14.0 at the clock tree stage, +14.4 at global route
     - 0
     - not run
     -
     - ``runs/release_1.4.rst``
   * - CK4
     - ``pqe_slice`` from R16's placement, clock tree rule of commit
       c7ced5a, 7 threads
     - detailed routing, ECO stage (kept as routed), fill and GDS; S34
       (``--only clocks,slack,electrical``): clock slew at TT 28.667 ps,
       port skew at SS 46.4 ps
     - +13.7 at global route, +10.4 routed and in S34
     - 0
     - +9.6 at global route, +5.1 routed and in S34
     - 0
     - 0
     - 23,841 at global route
     - ``runs/release_1.4.rst``
   * - R18
     - ``pqe_slice``, release 1.4 run E (c3670ec), 8 threads
     - detailed routing, ECO X25, fill and GDS
     - +13.7 at global route, +11.5 routed and in S37
     - 0
     - +9.6 at global route, +3.0 routed and in S37
     - 0
     - 0
     - 23,841 at global route
     - ``runs/release_1.4.rst``
   * - X25
     - ECO on R18
     - database kept as routed (FLW-0981)
     - +11.5
     - 0
     - +3.0
     - 0
     - 0
     - no change
     - ``runs/release_1.4.rst``
   * - S35
     - ``signoff run --only clocks,slack`` on R18
     - clock slew at TT 29.98 ps, port skew at SS 46.96 ps; only the pending
       row with no miss under it fails
     - +11.5
     - 0
     - +3.0
     -
     -
     -
     - ``runs/release_1.4.rst``
   * - R19
     - ``pqe_slice``, release 1.4 run F (c3670ec), 7 threads
     - detailed routing, ECO X27, fill and GDS
     - +13.7 at global route, +10.4 routed
     - 0
     - +9.6 at global route, +5.1 routed
     - 0
     - 0
     - 23,841 at global route
     - ``runs/release_1.4.rst``
   * - X27
     - ECO on R19
     - database kept as routed (FLW-0981)
     - +10.4
     - 0
     - +5.1
     - 0
     - 0
     - no change
     - ``runs/release_1.4.rst``
   * - S36
     - ``signoff run --only clocks,slack`` on R19 (commit 72c92db)
     - clocks and slack pass: clock slew at TT 28.667 ps, port skew at SS
       46.40 ps
     - +10.4
     - 0
     - +5.1
     -
     -
     -
     - ``runs/release_1.4.rst``
   * - E21
     - ``pqe_engine``, release 1.4 run E, from R18's views
     - detailed routing, ECO X26, fill and GDS
     - +25.1 at global route, +7.8 routed
     - 0
     - +14.8 at global route, +2.9 routed
     - 0
     - 0
     - 29,350 at global route
     - ``runs/release_1.4.rst``
   * - X26
     - ECO on E21, every signal net routed again from its guides
     - accepted (FLW-0990)
     - +7.8 before, +18.4 after the route and in S38
     - 0
     - +2.9 before, +12.4 after and in S38
     - 0
     - 0 (10,943 after the first pass)
     - 0 swaps, 241 delay cells, 456 nets changed, 30,065 routed again;
       51.9 min
     - ``runs/release_1.4.rst``
   * - S37
     - slice sign-off of run E (``make signoff``, commit 72c92db) on R18
     - SIGNOFF PASS: 26 passed
     - +11.5
     - 0
     - +3.0
     - 0
     - 0
     -
     - ``runs/release_1.4.rst``
   * - S38
     - engine sign-off of run E on E21 after X26
     - SIGNOFF PASS: 28 passed
     - +18.4
     - 0
     - +12.4
     - 0
     - 0
     -
     - ``runs/release_1.4.rst``
   * - E22
     - ``pqe_engine``, release 1.4 run F, from R19's views; its first
       detailed route ended by the out-of-memory killer and started again
     - detailed routing, ECO X28, fill and GDS
     - +25.9 at global route, -12.3 routed
     - -12.3 routed
     - +14.3 at global route, +0.1 routed
     - 0
     - 0
     - 29,368 at global route
     - ``runs/release_1.4.rst``
   * - X28
     - ECO on E22, every signal net routed again from its guides
     - accepted (FLW-0990)
     - -12.3 before, +16.1 after 12 swaps, +30.2 after the route
     - -12.3 before, 0 after
     - +0.1 before, +13.0 after
     - 0
     - 0 (11,222, 1,683, 1,132, 55, 1, 1, 0 over seven passes)
     - 12 swaps, 307 delay cells, 544 nets changed, 30,064 routed again;
       62.8 min
     - ``runs/release_1.4.rst``
   * - S39
     - slice sign-off of run F (``make signoff``, commit 72c92db) on R19
     - SIGNOFF PASS: 26 passed
     - +10.4
     - 0
     - +5.1
     - 0
     - 0
     -
     - ``runs/release_1.4.rst``
   * - S40
     - engine sign-off of run F on E22 after X28
     - SIGNOFF PASS: 28 passed
     - +30.2
     - 0
     - +13.0
     - 0
     - 0
     -
     - ``runs/release_1.4.rst``
   * - R20
     - ``pqe_slice``, release 1.5 run G, 12 threads (built at 0f823d7,
       whose slice inputs equal those of 6e22d81)
     - detailed routing, ECO X29, fill and GDS
     - +13.7 at global route, +11.9 routed and in S41
     - 0
     - +9.6 at global route, +4.8 routed and in S41
     - 0
     - 0
     - 23,841 at global route
     - ``runs/release_1.5.rst``
   * - X29
     - ECO on R20
     - database kept as routed (FLW-0981)
     - +11.9
     - 0
     - +4.8
     - 0
     - 0
     - no change
     - ``runs/release_1.5.rst``
   * - E23
     - ``pqe_engine``, release 1.5 run G (6e22d81), from R20's views
     - detailed routing, ECO X30, fill and GDS
     - +26.0 at global route, +20.9 routed
     - 0
     - +14.9 at global route, -1.7 routed
     - 0
     - 0
     - 29,066 at global route
     - ``runs/release_1.5.rst``
   * - X30
     - ECO on E23, every signal net routed again from its guides
     - accepted (FLW-0990)
     - +20.9 before, +34.0 after the route and in S42
     - 0
     - -1.7 before, +12.4 after and in S42
     - 0
     - 0 (11,442 after the first pass)
     - 0 swaps, 164 delay cells, 297 nets changed, 29,877 routed again;
       29.8 min
     - ``runs/release_1.5.rst``
   * - S41
     - slice sign-off of run G (``make signoff``, commit 6e22d81) on R20
     - SIGNOFF PASS: 26 passed
     - +11.9
     - 0
     - +4.8
     - 0
     - 0
     -
     - ``runs/release_1.5.rst``
   * - S42
     - engine sign-off of run G on E23 after X30
     - SIGNOFF FAIL: 27 passed, gatesim failed on the synthesized netlist
       from one random start (an assertion enabled before the reset
       reached it)
     - +34.0
     - 0
     - +12.4
     - 0
     - 0
     -
     - ``runs/release_1.5.rst``
   * - S43
     - slice sign-off at commit 240151a on R20, the same databases
     - SIGNOFF PASS: 26 passed
     - +11.9
     - 0
     - +4.8
     - 0
     - 0
     -
     - ``runs/release_1.5.rst``
   * - S44
     - engine sign-off at commit 240151a on E23 after X30, the same
       databases
     - SIGNOFF PASS: 28 passed
     - +34.0
     - 0
     - +12.4
     - 0
     - 0
     -
     - ``runs/release_1.5.rst``

The bench figures come from the bench runs of sign-off S43 and S44 (and
S22 to S25 and S37 to S40 before them) at a probe queue depth of 64: 5,178 probes per thousand
cycles sustained, 3,324 over the whole search, and 7 cycles for every parent
lookup. At a depth of 32 (run LK3) the same workload gave 5,166. Runs B1 and
B2, on the RTL before the level turnaround change, gave 5,181 and 5,192.
