Release 1.3
===========

Release 1.3 is commit b2f632f, release 1.2's design and flow with one
change to the ECO stage: a load that the resizer leaves over the slew limit
on the extracted parasitics gets a repeater halfway between its driver and
itself. ``make signoff NUM_CORES=12`` ran in a clean clone of commit
b2f632f with an empty ``build/`` folder. It built the slice (layout R13,
with its ECO stage X13), its views and the engine (layout E16, with its ECO
stage X14) to GDS without a stop, wrote the hand-off views, and ran the
sign-off command at both levels and the project's own checks, in 3 h 46 min.

The slice gave SIGNOFF PASS. The engine passed every check that judges the
layout, and its verdict was SIGNOFF FAIL only because the pending row of the
slew pin that X14 repaired no longer had anything to cover::

    fail pending/slew/*: nothing fails under the pending row pqe_engine:electrical:slew/*: remove the row

The row was removed (commit 6c4b411), and ``make signoff NUM_CORES=12`` was
run again in the same checkout at that commit. Every layout stage was up to
date, so it merged the GDS again and ran the sign-off command at both levels
(S24 at the slice, S25 at the engine) and the project's own checks on the
same layouts. Both levels give SIGNOFF PASS, and flat timing and every own
check pass. The clone has no lock folder beside it, so ``lock`` read N/A;
``signoff lock`` in the project's checkout gives LOCK PASS.

Layout steps
------------

For the first hour the slice ran beside run X12 (below) on 6 threads, which
slowed its detailed route.

.. list-table::
   :header-rows: 1

   * - Step
     - Slice
     - Engine
   * - synthesis to detailed placement
     - 6 min
     - 7 min
   * - clock tree
     - 6 min
     - 8 min
   * - global route
     - 4.3 min
     - 3.6 min
   * - detailed route
     - 38 min (15.4 GB)
     - 32 min (24.6 GB)
   * - ECO stage
     - 37.5 min (X13)
     - 35.8 min (X14)

Both levels synthesize to the RTL of 882f68b as in release 1.2: 21,305 cells
at the slice and 23,919 at the engine. With the same thread count the
layouts repeat release 1.2's up to the engine's ECO stage. The engine's
placement has the same wire length (334,281.1 um after detailed placement),
and X13 and X14 start from the same misses as X10 and X11.

The repeater step
-----------------

In release 1.2 the engine's ECO stage X11 left one pin over the slew limit,
the ``D`` input of ``g_slice[3].u_row.ctrl_vertex[2]`` at 333.6 ps, at the
far end of a 142 um run on M3 (``runs/release_1.2.rst``). The global-route
estimate of E15 read 11.6 ps at that pin (24.3 fF on the net), which showed
no slew loss along the wire, so no repair before routing saw it. After
routing the pin is over the limit on the extracted parasitics (the flow's
extraction of E15's final database gives the net 5.0 kohm and 30.3 fF). The
resizer decides on a split by its own estimate of the wire, from the Steiner
tree and a fixed resistance and capacitance per micron, and by that estimate
the net needs none, so both ECO rounds of release 1.2 left it as it was.

The ECO stage now lists the loads still over the limit after its repair, and
takes each net's slow loads off it with one BUFx4 halfway between the driver
and their centre, which quarters the wire delay on either side. Run X12
tried it on release 1.2's routed engine on 6 threads. It placed exactly one
repeater, on that net::

    [INFO FLW-0995] repeater on net5346 for 1 loads at (156.1, 472.0) um
    [INFO FLW-0996] 1 repeaters for loads still over the slew limit
    [INFO FLW-0992] after: 0 pins over the slew limit, 0 over the capacitance limit
    [INFO FLW-0990] ECO done in 62.3 minutes: 151 delay cells, 165 cells added, 4 resized, 335 nets changed, 28382 routed again

X14 in the release did the same on 12 threads, in 35.8 minutes. At the
slice, X13 placed no repeater, and its outcome equals X10's.

.. list-table::
   :header-rows: 1

   * - ECO stage figure
     - X11 (release 1.2)
     - X14 (release 1.3)
   * - setup at SS, before and after
     - -38.4 ps, +19.5 ps
     - -38.4 ps, +19.5 ps
   * - hold at FF, before and after
     - -0.7 ps, +13.1 ps
     - -0.7 ps, +13.1 ps
   * - slew pins, before and after
     - 7, 1 (refused)
     - 7, 0 (accepted)
   * - cells
     - 15 swapped, 151 delay cells, 164 added
     - 15 swapped, 151 delay cells, 1 repeater, 165 added
   * - nets routed again
     - 28,383
     - 28,382

Verdicts
--------

Slice (S24 on R13): SIGNOFF PASS, 26 checks pass. Every figure equals S22 on
R12.

.. list-table::
   :header-rows: 1

   * - Figure
     - S24 (R13)
   * - setup at SS
     - +10.7 ps, ``u_lookup.read_select[1]`` to
       ``u_lookup.response_parent[8]``
   * - hold at FF
     - +5.4 ps, ``fetch_req_ready`` to ``u_fetch_control.stage_count[0]``
   * - pin slew at SS
     - 308.1 ps at most
   * - clock slew at TT
     - 33.2 ps
   * - port skew at SS
     - 24.1 ps
   * - IR drop, VDD and VSS
     - 0.38% and 0.38%
   * - DRC, LVS, routing
     - pass

Engine (S25 on E16): SIGNOFF PASS, 28 checks pass, among them DRC, LVS,
routing, crossings, levels and the die area goal (209,574 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - S25 (E16)
     - S23 (E15, release 1.2)
   * - setup at SS
     - +19.5 ps, ``u_crossbar.g_input[3].read_select[4]`` to
       ``u_crossbar.xbar_in_data[17]``
     - +27.8 ps
   * - hold at FF
     - +14.1 ps, ``u_path_walker.path[930]`` to ``path[900]`` (scan
       input)
     - +13.2 ps
   * - pin slew at SS
     - 287.1 ps at most (``place4801/A``), 0 pins over 320
     - 333.6 ps, 1 pin over (fail)
   * - clock slew at TT
     - 46.1 ps, 0 of 5,561 pins over 60
     - 46.2 ps
   * - IR drop, VDD and VSS
     - 1.06% and 1.21%
     - 1.06% and 1.21%

E15 was finished by hand from the refused database of a second ECO round,
so its setup figure comes from a different route of the spine.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - pass in 4 sessions: func setup +10.7 ps at SS, hold +25.9 ps at SS
       and +8.7 ps at FF, shift setup +37.4 ps and hold +8.7 ps at FF,
       every endpoint constrained; fetch insertion 315.0 ps at most (limit
       350)
   * - ``make handoff-check``
     - pass: abstract matches the GDS; Liberty against flat timing within
       1.1 ps, worst 0.65% (``reg_rdata[7]`` at FF)
   * - ``make scan-sim-slice``, ``make scan-sim-engine``
     - pass: 2 chains of 2,031 flops, and 16 chains of 2,378 or 2,379 with
       2 lockup latches
   * - ``make vt-share``
     - pass: SLVT 10.5% of the slice's cells, 5.6% of the engine's
   * - ``make idle-power``
     - pass: 3.374 mW idle against 40.471 mW at full load, 8.3% (estimate,
       SRAM power left out)
   * - ``make fourstate``
     - pass, and both self-test cases fail as they must
   * - ``make check-floorplan``
     - pass: 12 rules, utilization 53.2%

The bench runs of both sign-off runs give 5,178 probes per thousand cycles
sustained, 3,324 over the whole search, and 7 cycles for every parent
lookup.

Not run or not kept
-------------------

- The sign-off verdicts S24 and S25 come from the second ``make signoff`` in
  the same checkout, after the pending row was removed. It rebuilt no layout
  stage. The first run's checks gave the same figures at both levels.
- The repeater step judges loads by the ECO stage's own extraction. A load
  that the new route pushes over the limit is not repeated in the same
  round, and the stage then refuses its database.
- After the release, the comment above the ECO stage's repeater step was
  corrected: the resizer's own wire estimate, not a lower resistance per
  micron, is why it leaves such a net. The step's commands are those of
  commit b2f632f.
- The layout pictures of both levels were written from the final databases
  of R13 and E16 after the sign-off runs, by ``make pqe_slice-route-image``
  and ``make pqe_engine-route-image``.
