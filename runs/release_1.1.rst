Release 1.1
===========

Release 1.1 is commit 8039ebd. ``make signoff NUM_CORES=12`` ran once in a
clean clone of that commit with an empty ``build/`` folder. It built the
slice (layout R11, with its ECO stage X8), its views, the engine (layout
E14, with its ECO stage X9) and its hand-off views, and then ran the
sign-off command at the slice (run S19), at the engine (run S20) and the
project's own checks side by side. It took 3 h 17 min (11,804 s) and ended
with exit status 2, because S20 gives SIGNOFF FAIL on the clock slew at two
pins. Every other check passes at both levels, flat timing passes, and so
do the own checks. The run recorded both levels' figures in
``runs/signoff.csv``.

The clone has no lock folder beside it, so the ``lock`` check read N/A in
both runs. ``signoff lock`` in the project's checkout gives LOCK PASS.

Layout steps
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Slice
     - Engine
   * - synthesis to detailed placement
     - 4 min
     - 9 min
   * - clock tree
     - 6 min
     - 8 min
   * - global route
     - 4 min
     - 4 min
   * - detailed route
     - 35 min (15.4 GB)
     - 36 min (25.1 GB)
   * - ECO stage
     - 0.4 min (X8)
     - 38.3 min (X9)
   * - finish
     - 2 min
     - 5 min

The slice's placement and clock tree repeat those of R10 exactly (the same
estimated wire length after detailed placement, and the same clock tree
messages). Its detailed route, at 12 threads against R10's 6, did not: the
wire from the ``core_clk`` pin to the root buffer carries 18.3 fF against
13.7 fF, so every register's clock comes about 18 ps later at SS and the
slow view's mean insertion is 287.9 ps against 270.5 ps.

ECO stages
----------

The slice's router left setup at -5.3 ps at SS. X8 swapped 13 cells to
SLVT, with no new route, and took it to +16.9 ps (hold +6.4 ps at FF).

The engine's router left setup at +11.5 ps, hold at +3.2 ps at FF and four
pins over the slew limit. X9 added 168 delay cells and one resized cell,
destroyed the wires of 28,293 signal nets with their guides kept and
routed them again with 0 violations, in 38.3 minutes. Its own report reads
setup +8.3 ps, hold +12.3 ps at FF and no slew miss.

Verdicts
--------

Slice (S19): SIGNOFF PASS, 26 checks pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - S19 (R11)
     - S14 (R10)
   * - setup at SS
     - +16.9 ps, ``fetch_req_ready`` to ``u_fetch_control.stage_count[1]``
     - +0.3 ps (estimate)
   * - hold at FF
     - +5.6 ps, ``fetch_rsp_data[12]`` to its port register
     - +5.1 ps
   * - pin slew at SS
     - 310.6 ps at most
     - 284.2 ps
   * - clock slew at TT
     - 42.7 ps
     - 45.9 ps
   * - port skew at SS
     - 25.1 ps
     - 26.0 ps
   * - IR drop, VDD and VSS
     - 0.44% and 0.36%
     - 0.43% and 0.36%
   * - DRC, LVS, routing
     - pass
     - pass

Engine (S20): SIGNOFF FAIL. 27 checks pass, among them DRC, LVS, routing,
the static IR drop (1.27% on VDD and 1.26% on VSS, against 2%), crossings,
levels and the die area goal (209,574 um2). One check fails::

    fail slew/func/TT: 90.543 ps (at most 60), u_crossbar.entry_data[238]$_DFF_P_/CLK; 2 of 5636 pins over
    fail slew/shift/TT: 90.543 ps (at most 60), u_crossbar.entry_data[238]$_DFF_P_/CLK; 2 of 5636 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - S20 (E14)
     - S18 (E13b)
   * - setup at SS
     - +8.3 ps, ``g_slice[3].u_row.spine_lookup_rsp_valid`` to
       ``u_path_walker.position[5]``
     - +5.7 ps
   * - hold at FF
     - +12.3 ps, ``u_query_control.command_vertex[2]`` to
       ``u_register_block.source[0]`` (scan input)
     - +4.4 ps
   * - pin slew at SS
     - 295.0 ps at most
     - 316.4 ps
   * - clock slew at TT
     - 90.5 ps, 2 pins over 60 (fail)
     - 48.2 ps
   * - IR drop, VDD and VSS
     - 1.27% and 1.26%
     - 1.07% and 1.22%

The clock slew miss
-------------------

The second pin over is ``g_slice[1].u_row.spine_stat_count[1]`` at 63.8 ps,
read by a timing session on the final database and its SPEF at TT, which
gives the same 90.5 ps at the first.

Both pins are outliers of their clock nets. ``u_crossbar.entry_data[238]``
sits 60 um below the four row registers that share its split buffer
(``split_51_clknet_leaf_30_crossbar_clock_regs``), because the split step's
k-means groups put it with its nearest cluster. ``spine_stat_count[1]`` is
44 um from the nearest other load of ``clknet_leaf_1_crossbar_clock_regs``,
a leaf that the split step left whole because its estimated slew was under
50 ps. The tree builder placed both the same way in E14's clock tree stage,
and the estimate at global route read only 59.4 ps on the first pin.

Outlier buffers (CK1)
---------------------

The engine's clock tree step now gives its own buffer to a load whose
nearest fellow load on its clock net lies more than 25 um away
(``CLOCK_SPLIT_RADIUS``, commit 7e45120). Run CK1 took E14's placement
through the clock tree, global route, detailed route, the ECO stage and
the finish stage with that change, in a scratch folder on 12 threads, with
R11's views.

The step added 13 clock buffers to E14's 92 split buffers: one for an
outlier on each of nine nets left whole, and four for outliers taken out of
split groups, among them both pins of S20. In CK1's clock tree ``u_crossbar.entry_data[238]`` hangs on
``split_54_clknet_leaf_30_crossbar_clock_regs`` and ``spine_stat_count[1]``
on ``split_96_clknet_leaf_1_crossbar_clock_regs``, each placed halfway
between its leaf driver and the register.

.. list-table::
   :header-rows: 1

   * - Stage
     - E14
     - CK1
   * - clock tree: setup at SS, hold at FF
     - +25.9 ps, +14.5 ps
     - +26.0 ps, +14.5 ps
   * - global route: setup at SS, hold at FF
     - +27.4 ps, +15.0 ps
     - +25.5 ps, +15.0 ps
   * - detailed route: setup at SS, hold at FF
     - +11.5 ps, +3.2 ps
     - -5.9 ps, -2.1 ps
   * - ECO stage: setup at SS, hold at FF
     - +8.3 ps, +12.3 ps (X9)
     - +28.5 ps, +11.2 ps (7 SLVT swaps, 172 delay cells, 28,272 nets
       routed again, 0 violations, 35.9 min)
   * - clock slew at TT, routed, ahead of the ECO stage
     - 90.5 ps, 2 pins over 60
     - 53.6 ps, none over 60
   * - sign-off, final database
     - S20: clocks fail (90.5 ps)
     - S21: slack, electrical and clocks pass; clock slew 54.3 ps at TT,
       0 of 5,636 pins over; setup +28.5 ps, hold +11.2 ps

The clock slews ahead of the ECO stage come from a timing session at TT on
the router's database, extracted with the kit's rules; the same session on
E14's final database and SPEF reads 90.5 ps, as S20 does. S21 is
``signoff run --only slack,electrical,clocks`` on CK1's final database.
The other checks of the sign-off command, DRC, LVS and the IR drop among
them, were not run on CK1, so CK1 is not signed off.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - pass in 4 sessions: func setup +8.3 ps at SS, hold +25.7 ps at SS and
       +6.4 ps at FF, shift setup +91.1 ps and hold +6.4 ps at FF, every
       endpoint constrained; fetch insertion 344.8 ps at most (limit 350)
   * - ``make handoff-check``
     - pass: abstract matches the GDS (535 pins); Liberty against flat
       timing within 1.1 ps, worst 0.77% (``reg_rdata[21]`` at FF)
   * - ``make scan-sim-slice``, ``make scan-sim-engine``
     - pass: 2 chains of 2,031 flops, and 16 chains of 2,383 or 2,384 with
       2 lockup latches
   * - ``make vt-share``
     - pass: SLVT 8.8% of the slice's cells, 8.5% of the engine's
   * - ``make idle-power``
     - pass: 3.485 mW idle against 40.769 mW at full load, 8.5% (estimate,
       SRAM power left out)
   * - ``make check-floorplan``
     - pass: 12 rules, utilization 53.2%
   * - ``make fourstate``
     - pass, and its self-tests fail the runs without a reset and with a
       short one, as expected

The flat timing files in ``runs/flat_timing`` and the pictures
``runs/pqe_engine_route.png`` and ``runs/pqe_slice_route.png`` come from
this run, the pictures drawn by ``make pqe_engine-route-image`` and ``make
pqe_slice-route-image`` in the release checkout after it.
