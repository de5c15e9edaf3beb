Release 1.4 runs
================

Release 1.4 is to show that ``make signoff`` gives SIGNOFF PASS from two
clean checkouts that route to different layouts. Each attempt runs two clean
clones of one commit on this machine, with empty ``build/`` folders and
different thread counts. Three attempts have been made. In the third, runs
E and F of commit c3670ec, signed off at commit 72c92db, both gave SIGNOFF
PASS at both levels, with flat timing and the project's own checks passing.
That is release 1.4, and its figures come from run E.

First attempt: runs A and B
---------------------------

Two clean clones of commit e547611 ran ``make signoff`` side by side: run A
with ``NUM_CORES=8`` and run B with ``NUM_CORES=7``, both started at 12:05.
Neither reached sign-off.

Commit e547611 holds the fixes of ``runs/run_to_run.rst``: the lookup's
field registers (db1ea40), the split of long and wide nets after placement
(6f64110), and the ECO stage that routes again only the nets that it changes
(e547611).

What happened in runs A and B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Both slices routed with room and needed no ECO: the ECO stage kept the
  router's database as it was (X16 in A, X18 in B).
* Run A's engine missed setup by 8.4 ps and had 1.1 ps of hold at FF once
  routed, under the stage's 2 ps guard. Its ECO stage X17 added 154 delay
  cells and destroyed the wires of 1,474 nets. The router stopped twice on a
  pin without access point, each time in its third pass and on a net that
  the stage had not touched::

      [ERROR DRT-1231] Pin u_register_block.core_rdata\[31\]$_SDFFCE_PP0P_/SE does not have access point
      [ERROR DRT-1231] Pin u_crossbar.g_input\[0\].storage\[248\]$_DFFE_PP_/D does not have access point

  The stage then routed every net again from its guides in the same
  session, and the router stalled::

      [INFO DRT-0199]   Number of violations = 5326.
      [ERROR FLW-0987] detailed routing left 5326 violations

  Run A stopped there after 4 h 10 min, with no engine GDS.
* Run B's engine missed setup by 31.7 ps and hold at FF by 3.1 ps once
  routed. Its ECO stage X19 was in its first routing pass beside X17, and
  the two sessions held 22 to 24 GB each of the machine's 47 GB. X19 was
  stopped first, and then ended, to keep X17 from running out of memory.
  Run B therefore has no engine GDS either.
* Run B's slice was signed off on its own afterwards (sign-off S28, run
  with ``make signoff-slice`` in that clone). It gives SIGNOFF FAIL on one
  check, the clock slew at TT on one pin, and passes the other 25::

      fail slew/func/TT: 143.77 ps (at most 60), u_visited_pipeline.history_index[19]$_DFF_P_/CLK; 1 of 4089 pins over

  That register hung on a clock leaf whose other six loads lie 100 um away.
  Run A's slice has the same leaf, at 146.7 ps at SS. The engine's clock
  tree already gave such outliers a buffer of their own, and the slice now
  does too (commit 9c4d74e).

Figures of runs A and B
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A (8 threads)
     - Run B (7 threads)
   * - slice global route: setup at SS, hold at FF, cells
     - +8.7 ps, +7.8 ps, 23,845
     - +8.7 ps, +7.8 ps, 23,845
   * - slice detailed route: time, memory, wire, vias
     - 63 min, 13.9 GB, 189,855 um, 261,110
     - 79 min, 16.7 GB, 189,865 um, 260,735
   * - slice routed: setup at SS, hold at FF, worst slew slack
     - +18.0 ps, +5.9 ps, 34.9 ps (R14)
     - +16.9 ps, +4.2 ps, 44.3 ps (R15)
   * - slice ECO stage
     - kept as routed (X16)
     - kept as routed (X18)
   * - slice sign-off
     - not run
     - S28: SIGNOFF FAIL, clock slew at TT on 1 pin; setup +16.9 ps,
       hold +4.2 ps
   * - engine global route: setup at SS, hold at FF, cells
     - +25.4 ps, +13.1 ps, 28,690
     - +25.9 ps, +15.0 ps, 28,872
   * - engine detailed route: time, memory, wire
     - 45 min, 23.2 GB, 391,307 um
     - 50 min, 23.0 GB, 390,284 um
   * - engine routed: setup at SS, hold at FF (E17, E18)
     - -8.4 ps, +1.1 ps
     - -31.7 ps, -3.1 ps
   * - engine worst setup endpoint
     - ``g_slice[7].u_row.ctrl_vertex[5]`` from
       ``u_core_reset_sync.reset_out_n``
     - ``g_slice[7].u_row.ctrl_vertex[14]``, same start
   * - engine worst hold endpoint at FF
     - ``u_core_reset_sync.stage`` SI, +1.1 ps
     - the same, -3.1 ps
   * - engine ECO stage
     - X17: 21 SLVT swaps (setup +26.3 ps), 154 delay cells, two DRT-1231
       stops, route stalled at 5,326 violations
     - X19: 21 SLVT swaps (setup +31.9 ps), 176 delay cells, stopped in
       its first routing pass

The two slices part in detailed routing and end 1.1 ps of setup and 1.7 ps
of hold apart, well inside the slice's room after global routing. The
engines part from placement, because they read different slice views, and
end 23.3 ps of setup apart. Both engines' worst setup endpoints are the top
row's registers, reset straight from the spine's reset synchronizer at the
bottom of the spine. Those registers now reset from their row's own
registered reset (commit 27bc00e).

The ECO stage of commit 19f9af0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run X20 ran the ECO stage of commit 19f9af0, which routes every signal net
from its guides whenever it edits, on run A's routed engine (E17) with 10
threads, outside ``make``. It made X17's edits (21 swaps, 154 delay cells),
routed in six passes to 0 violations, and kept the database at +34.3 ps of
setup at SS, +9.4 ps of hold at FF and 38.2 ps of slew slack, with no swap
needed after the route, in 37.8 minutes::

    [INFO FLW-0986] detailed routing left 0 violations
    [INFO FLW-0980] after  setup  slow  WNS     34.3 ps  TNS       0.0 ps
    [INFO FLW-0980] after  hold   fast  WNS      9.4 ps  TNS       0.0 ps

X20's database was not finished to GDS or signed off.


Second attempt: runs C and D
----------------------------

Commit e1e0ca0 adds the three fixes that followed the first attempt: the
ECO stage that routes every net from its guides when it edits (19f9af0),
the row registers' reset from the row's registered reset (27bc00e), and the
slice clock tree's own buffer for an outlier load (9c4d74e). Two clean
clones of it ran from 17:11. Run C ran ``make signoff NUM_CORES=8`` in one
go and ended after 3 h 24 min. Run D used ``NUM_CORES=7``. It was held after
the engine's global route until run C had left its engine's routing
stages, so that the two engine routers (22 GB each) never ran at once, and
then ran ``make signoff NUM_CORES=7`` in the same checkout.

What happened in runs C and D
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Both slices reached the same figures after global routing (+10.8 ps of
  setup at SS, +10.0 ps of hold at FF). Run C's slice routed to -2.4 ps, and
  its ECO stage X21 swapped 9 cells to SLVT for +10.7 ps with no new route.
  Run D's slice routed to +2.0 ps and was kept as routed (X23).
* Run C's engine routed to +8.6 ps of setup and +5.8 ps of hold at FF with
  13.3 ps of slew slack, and its ECO stage X22 kept it as routed. The top
  row's reset path, run A's worst, is gone from the worst paths.
* Run C's sign-off gives SIGNOFF OPEN at both levels. At the slice (S29)
  one check is open, the clock slew at TT, on four registers of one clock
  leaf, against the pending row of the first attempt::

      OPEN  clocks       8 of 10 items passed, 163 s
      fail slew/func/TT: 65.78 ps (at most 60), u_fetch_control.buffer_read[0]$_SDFF_PP0_/CLK; 4 of 4089 pins over
      SIGNOFF OPEN pqe_slice (not signed off): 25 passed; open: clocks

  At the engine (S30) every check of the engine's own passes, and only
  ``levels`` is open, because it reads the slice's verdict::

      SIGNOFF OPEN pqe_engine (not signed off): 27 passed; open: levels

* In run C, flat timing passes in both modes at both corners (setup +8.6 ps
  at SS, hold +5.4 ps at FF), and so do the hand-off check, both scan
  simulations, the SLVT share (slice 9.2%, engine 4.1%), idle power (8.2%),
  the floorplan check and the four-state check.
* Run D's slice, checked alone with ``signoff run --only clocks`` (S31),
  misses the clock slew on the same four registers at 64.49 ps.
* Run D's engine routed to -22.1 ps of setup, +2.2 ps of hold at FF and
  1.1 ps of slew slack, outside the guard band. Its ECO stage X24 swapped
  11 cells to SLVT (+8.5 ps), added 175 delay cells for hold, routed every
  signal net again from its guides to 0 violations, and kept the database::

      [INFO FLW-0986] detailed routing left 0 violations
      [INFO FLW-0980] after  setup  slow  WNS     26.2 ps  TNS       0.0 ps
      [INFO FLW-0980] after  hold   fast  WNS     13.2 ps  TNS       0.0 ps
      [INFO FLW-0990] ECO done in 47.1 minutes: 175 delay cells, 182 cells added, 7 resized, 11 swapped, 377 nets changed, 30050 routed again

  Run D's full slice sign-off (S33) then gave SIGNOFF OPEN with 25 checks
  passed and ``clocks`` open, as S31. Run D's flat timing passes in both
  modes at both corners (setup +2.0 ps at SS, hold +4.8 ps at FF), and so do
  its hand-off check, both scan simulations and the idle power check
  (8.1%). Run D's engine sign-off and the rest of its own checks were still
  running when this record was written, and are not part of it. With its
  slice open, run D could not give SIGNOFF PASS.

Figures of runs C and D
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C (8 threads)
     - Run D (7 threads)
   * - slice global route: setup at SS, hold at FF
     - +10.8 ps, +10.0 ps
     - +10.8 ps, +10.0 ps
   * - slice detailed route: time, memory, wire, vias
     - 53 min, 13.4 GB, 191,356 um, 262,162
     - 68 min, 13.3 GB, 191,360 um, 262,531
   * - slice routed: setup at SS, hold at FF (R16, R17)
     - -2.4 ps, +5.4 ps
     - +2.0 ps, +4.8 ps
   * - slice ECO stage
     - X21: 9 SLVT swaps, +10.7 ps, no new route
     - X23: kept as routed
   * - slice clock slew at TT, worst of 4,089 pins
     - 65.78 ps on 4 pins (S29)
     - 64.49 ps on 4 pins (S31)
   * - engine global route: setup at SS, hold at FF
     - +25.5 ps, +14.4 ps
     - +26.6 ps, +15.0 ps
   * - engine detailed route: time, memory, wire, vias
     - 41 min, 22.0 GB, 388,569 um, 329,954
     - 46 min, 22.9 GB, 385,458 um, 329,961
   * - engine routed: setup at SS, hold at FF (E19, E20)
     - +8.6 ps, +5.8 ps
     - -22.1 ps, +2.2 ps, 1.1 ps of slew slack
   * - engine ECO stage
     - X22: kept as routed
     - X24: 11 SLVT swaps (+8.5 ps), 175 delay cells, every signal net
       routed again to 0 violations; kept at +26.2 ps, +13.2 ps and
       30.7 ps of slew slack, in 47.1 min
   * - sign-off
     - slice S29: SIGNOFF OPEN, clocks; engine S30: SIGNOFF OPEN, levels
     - slice S33: SIGNOFF OPEN, clocks (64.486 ps on 4 pins); engine
       sign-off not recorded
   * - flat timing: setup at SS, hold at FF
     - +8.6 ps, +5.4 ps, pass
     - +2.0 ps, +4.8 ps, pass

The slices again part only in detailed routing, and end 4.4 ps of setup
and 0.6 ps of hold apart. The engine's setup fell from global route to the
routed database by 16.9 ps in run C and by 48.7 ps in run D, so the two
routed engines lie 30.7 ps apart. Run C's stayed inside the ECO stage's
guard band, and run D's ECO stage brought its engine back to +26.2 ps.

The slice's clock leaves
~~~~~~~~~~~~~~~~~~~~~~~~

The four registers hang on the clock leaf ``clknet_leaf_20_core_clk_band_regs``
with the outlier register of the first attempt,
``u_visited_pipeline.history_index[19]``. The rule of commit 9c4d74e gave
that register its own buffer, placed halfway between the leaf's driver and
the register, on the leaf net. Read with run C's sign-off parasitics at TT,
the leaf's driver switches in 12.9 ps, the halfway buffer's input sees 143.5
ps, and the four registers 27 um from the driver see 65.3 to 65.8 ps. The
leaf carries 25.5 fF of wire, and the routed net lies on M2 (68.5 um) and
M3 (74.5 um), with 8.9 um on M4.

The flow sets the clock layers to M4 and M5 at the slice, but the global
router keeps a clock net to those layers only when it clocks no register
itself. A leaf net therefore routes on the signal layers, at about twice
the resistance of M5, and the placement estimate, which uses the clock
wire's resistance only for such nets too, did not show the slew.

The fix (commits 59130ec and c7ced5a) keeps long wires off leaf nets. Where a load of
a leaf lies more than 25 um from every other load, the near loads other
than buffers now go behind a buffer of their own as well, so the leaf net feeds only buffers and
routes on the clock layers. A split group that holds a register gets its
buffer at its centre, and only a group of buffers gets its buffer halfway to
the driver. The tree builder's dummy loads no longer count as outliers.

Run CK2 rebuilt run C's slice from its placement with that rule, with 7
threads beside run D, through routing, the ECO stage and GDS. The leaf net
now lies on M4 (83.5 um) and M5 (78.9 um), and each of its two buffers
drives a net of under 30 um. Global route gave +13.6 ps of setup and +9.2
ps of hold at FF, the route +15.9 ps and +6.7 ps, and the ECO stage kept
the routed database. The slice's sign-off on CK2 (S32, without
``--record``) passes every check but two::

    PASS  slack        36 of 36 items passed, 53 s
    FAIL  clocks       10 of 11 items passed, 339 s
            fail pending/slew/*/TT: nothing fails under the pending row pqe_slice:clocks:slew/*/TT: remove the row
    FAIL  record       20 of 22 items passed, 0 s
    SIGNOFF FAIL pqe_slice (not signed off): 25 passed; failed: clocks, record

The clock slew at TT is now 28.724 ps at most, on
``u_visited_pipeline.test_stage_bits[2]``. The ``clocks`` failure is the
pending row that no longer has a miss under it. The ``record`` check
compares with the release 1.3 figures in ``runs/signoff.csv``, since S32
did not record, and fails on the synthesized cell count and wire length,
which the RTL changes since then have moved. The port skew at SS is 44.7
ps against 50 (42.5 ps in S29). CK2 was not a clean run, and no engine was
built on it.

At the engine, the rule of 59130ec also gave the level-1 net to the
crossbar's clock gate two new buffers, one in front of the gate, because
the net's only other load is a dummy load of the tree builder. Commit
c7ced5a leaves such a net alone, and keeps near loads that are all buffers
on the leaf. Run CK3 ran the engine's clock tree and global route stages of
run C with that rule, on 4 threads: the crossbar gate's net was left alone,
and global route gave +25.8 ps of setup and +14.4 ps of hold at FF, against
+25.5 and +14.4 ps in run C. Run CK4 rebuilt run C's slice with it, on 7
threads, to +10.4 ps of setup and +5.1 ps of hold at FF, kept as routed.
Its sign-off S34, run with ``--only clocks,slack,electrical``, passes
``slack`` and ``electrical`` and gives 28.667 ps of clock slew at TT, but the
port skew at SS has risen to 46.4 ps against 50.

Third attempt: runs E and F
---------------------------

Commit c3670ec adds the slice clock tree rule of commits 59130ec and
c7ced5a to the second attempt's commit. Two clean clones of it ran from
23:08. Run E ran ``make signoff NUM_CORES=8`` in one go. Run F used
``NUM_CORES=7`` and was held after the engine's global route. When run E's
slice had routed, its sign-off checks ``clocks`` and ``slack`` (S35) showed
the clock slew at TT at 29.98 ps, so the pending row of the slice's clock
slew had no miss left. Commit 72c92db removed the row, and both clones were
moved to that commit before their sign-off stages. It changes only
``signoff/pending``, which no layout stage reads.

What happened in runs E and F
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Both slices reached the same figures after global routing (+13.7 ps of
  setup at SS, +9.6 ps of hold at FF). Run E's slice routed to +11.5 ps and
  +3.0 ps, and run F's to +10.4 ps and +5.1 ps. Both ECO stages kept the
  router's databases (X25 and X27). The leaf that missed in the second
  attempt now routes on the clock layers, and the clock slew at TT is
  29.98 ps in run E and 28.67 ps in run F.
* Run E's engine reached +25.1 ps of setup and +14.8 ps of hold after global
  routing and routed to +7.8 ps and +2.9 ps, with 4.3 ps of slew slack,
  under the ECO stage's 5 ps guard. Its ECO stage X26 found no setup
  endpoint to swap, added 241 delay cells for hold, routed every signal net
  again from its guides to 0 violations, and kept the database::

      [INFO FLW-0986] detailed routing left 0 violations
      [INFO FLW-0980] after  setup  slow  WNS     18.4 ps  TNS       0.0 ps
      [INFO FLW-0980] after  hold   fast  WNS     12.4 ps  TNS       0.0 ps
      [INFO FLW-0992] after: 0 pins over the slew limit, 0 over the capacitance limit, worst slew slack 20.4 ps
      [INFO FLW-0990] ECO done in 51.9 minutes: 241 delay cells, 244 cells added, 4 resized, 0 swapped, 456 nets changed, 30065 routed again

* Run E's sign-off gives SIGNOFF PASS at both levels (S37 and S38)::

      SIGNOFF PASS pqe_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
      SIGNOFF PASS pqe_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

  Flat timing passes in both modes at both corners (setup +11.5 ps at SS,
  hold +2.6 ps at FF), and so do the hand-off check (worst 1.0 ps, 0.80%),
  both scan simulations, the SLVT share (slice 9.2%, engine 4.1%), idle
  power (8.1%), the floorplan check and the four-state check with its
  self-tests. ``make signoff`` exited 0 after 4 h 18 min, beside run F.
* Run F was let go when run E's engine had finished its ECO stage, but run
  E's sign-off and its own checks were then still to come. With both
  running, the kernel's out-of-memory killer ended run F's engine router
  after 21.8 minutes (peak 21.7 GB)::

      Command terminated by signal 9
      make: *** [Makefile:201: signoff-layout] Error 2

  ``make signoff NUM_CORES=7`` was started again in the same checkout. It
  found every slice stage and the engine's global route up to date and
  began again at the engine's detailed routing, from the same database.
* Run F's engine reached +25.9 ps of setup and +14.3 ps of hold after
  global routing, and routed to -12.3 ps and +0.1 ps, with 2 pins over the
  slew limit (slew slack -10.5 ps). Its ECO stage X28 swapped 12 cells to
  SLVT, which took setup to +16.1 ps and cleared both slew pins, added 307
  delay cells for hold, routed every signal net again from its guides to 0
  violations in seven passes, and kept the database::

      [INFO FLW-0986] detailed routing left 0 violations
      [INFO FLW-0980] after  setup  slow  WNS     30.2 ps  TNS       0.0 ps
      [INFO FLW-0980] after  hold   fast  WNS     13.0 ps  TNS       0.0 ps
      [INFO FLW-0992] after: 0 pins over the slew limit, 0 over the capacitance limit, worst slew slack 33.9 ps
      [INFO FLW-0990] ECO done in 62.8 minutes: 307 delay cells, 312 cells added, 5 resized, 12 swapped, 544 nets changed, 30064 routed again

* Run F's sign-off gives SIGNOFF PASS at both levels (S39 and S40)::

      SIGNOFF PASS pqe_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
      SIGNOFF PASS pqe_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

  Its flat timing passes in both modes at both corners (setup +10.4 ps at
  SS, hold +4.9 ps at FF), and so do its hand-off check, both scan
  simulations, the SLVT share, idle power, the floorplan check and the
  four-state check. The second ``make signoff`` of run F exited 0 at 06:29.

Figures of runs E and F
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E (8 threads)
     - Run F (7 threads)
   * - slice global route: setup at SS, hold at FF, cells
     - +13.7 ps, +9.6 ps, 23,841
     - +13.7 ps, +9.6 ps, 23,841
   * - slice detailed route: time, memory, wire, vias
     - 55 min, 14.4 GB, 191,600 um, 262,216
     - 59 min, 13.3 GB, 191,637 um, 262,770
   * - slice routed: setup at SS, hold at FF (R18, R19)
     - +11.5 ps, +3.0 ps
     - +10.4 ps, +5.1 ps
   * - slice ECO stage
     - X25: kept as routed
     - X27: kept as routed
   * - slice clock slew at TT, port skew at SS (S35, S36)
     - 29.98 ps, 46.96 ps
     - 28.67 ps, 46.40 ps
   * - engine global route: setup at SS, hold at FF, cells
     - +25.1 ps, +14.8 ps, 29,350
     - +25.9 ps, +14.3 ps, 29,368
   * - engine detailed route: time, memory, wire, vias
     - 46 min, 22.5 GB, 386,928 um, 330,498
     - 54 min, 22.4 GB, 387,132 um, 330,168
   * - engine routed: setup at SS, hold at FF, slew slack (E21, E22)
     - +7.8 ps, +2.9 ps, 4.3 ps
     - -12.3 ps, +0.1 ps, -10.5 ps on 2 pins
   * - engine ECO stage
     - X26: 241 delay cells, every signal net routed again to 0
       violations; kept at +18.4 ps, +12.4 ps and 20.4 ps of slew slack, in
       51.9 min
     - X28: 12 SLVT swaps (+16.1 ps), 307 delay cells, every signal net
       routed again to 0 violations; kept at +30.2 ps, +13.0 ps and 33.9 ps
       of slew slack, in 62.8 min
   * - sign-off
     - slice S37: SIGNOFF PASS; engine S38: SIGNOFF PASS
     - slice S39: SIGNOFF PASS; engine S40: SIGNOFF PASS
   * - engine clock slew at TT
     - 57.58 ps (limit 60)
     - 56.00 ps (limit 60)
   * - flat timing: setup at SS, hold at FF
     - +11.5 ps, +2.6 ps, pass
     - +10.4 ps, +4.9 ps, pass

The slices part only in detailed routing, and end 1.1 ps of setup and 2.1
ps of hold apart. The engines reach +25.1 and +25.9 ps after global routing
and route to +7.8 and -12.3 ps, 20.1 ps apart. Both engines needed their
ECO stage, which kept them at +18.4 and +30.2 ps.

What was not run
----------------

Run D's engine sign-off was ended with the session in which it ran, and
left no report. Runs CK2 to CK4 were rebuilds from run C's databases, not
clean runs, and were not signed off in full. In the third attempt, run F's
first engine route was ended by the out-of-memory killer and started again
from the same database, as described above. Both runs of every attempt
were made on this machine, and none on a second machine.
