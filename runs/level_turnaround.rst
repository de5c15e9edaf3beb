Level turnaround
================

The plan budgets the level turnaround, from the last neighbor word of a
level to the first fetch request of the next, at 24 cycles plus the fetch
latency. The RTL of commit 827288a takes 32, and the throughput model 26.
The runs below traced the 32 cycles in the engine bench, tried three RTL
changes on the bench, and took them through global route at both levels.
The three changes went into the RTL together at commit 882f68b, with a
bench test for the mutant that they let through, and the release 1.2 run
builds both levels from that commit.

Runs
----

- LT0 to LT3 and LT123: engine bench, ``+test=lookup +seed=11``, with a bound
  trace module outside the repository, on the RTL of 827288a, on each change
  and on all three together.
- LC1 to LC3: ``signoff run --only design,bench,coverage`` at both levels on a
  copy with the change applied, and the slice unit bench for changes 2 and 3.
- LW: engine bench, ``+test=workload``, seeds 1 to 8.
- LM1 to LM3: ``signoff run --only mutants`` at the engine for change 1 and
  at the slice for changes 2 and 3.
- LC123 and LM123: ``signoff run --only design,bench,coverage`` and
  ``--only mutants`` at both levels with all three changes.

Where the cycles go (LT0)
-------------------------

A chain level from slice 0 to slice 1. Slice 0 sends its markers to slices 0
to 7 in turn, so slice 7 reports last and sets the turnaround.

.. list-table::
   :header-rows: 1

   * - Edges
     - Step
     - Unit
     - Cycles
   * - 1 to 3
     - list closes into the neighbor buffer, probe into the ``xbar_out``
       port register, ``marking`` set from the registered drain state
     - fetch control
     - 3
   * - 4 to 11
     - eight markers, one a cycle
     - fetch control
     - 8
   * - 12 to 14
     - crossbar input register, input queue write, grant into the lane
       register
     - crossbar
     - 3
   * - 15 to 17
     - ``xbar_in`` port register, probe queue write, marker popped and
       counted
     - slice
     - 3
   * - 18 to 19
     - level done into the ``stat_done`` port register, row register
     - slice control, row register
     - 2
   * - 20 to 26
     - completion seen, counts held, three sum stages, LEVEL_END,
       LEVEL_CHECK and the expand command
     - query control
     - 7
   * - 27 to 32
     - row register, ``ctrl`` port register, expand decoded, frontier pop,
       request register, transfer
     - row register, slice
     - 6

Against the budget, the RTL spends 3 more cycles before the first marker,
1 more on the marker count register and 5 more in query control, which
takes 6 cycles from level done to the expand command against 1. It spends
1 fewer from the slice to query control. The crossbar and the path from
the expand command to the request match the budget. The model counts 4 and
4 cycles in the crossbar, where the RTL has 3 and 3, and leaves out the
fetch control, marker count and query control cycles, so it reads 26.

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - Change
     - Units
     - Turnaround (LT)
     - Bench, coverage (LC) and mutants (LM)
     - Probe rate, seed 1 and 8-seed mean (LW)
     - Whole-search rate
   * - none (LT0)
     -
     - 32
     - pass
     - 5192 and 5251
     - 3149
   * - 1: counts summed in one stage, LEVEL_END and LEVEL_CHECK decided in
       the last sum cycle
     - query control
     - 28
     - pass; survivors as listed in the README
     - 5192 and 5251
     - 3251
   * - 2: neighbor buffer bypass, first marker in the cycle that finds the
       level drained
     - fetch control
     - 30
     - pass; survivors as listed
     - 5164 and 5249
     - 3173
   * - 3: level done in the cycle the eighth marker pops, first frontier
       pop on the expand command
     - slice control, fetch control, probe queue
     - 30
     - pass; survivors as listed
     - 5205 and 5265
     - 3192
   * - 1, 2 and 3 (LT123)
     -
     - 24
     - pass at both levels (LC123); mutants pass with a new survivor at
       the engine (LM123, below)
     - 5178 and 5263
     - 3324

Each change keeps the slice port registers, the row registers, the parent
lookup (7 cycles on every slice) and the rule that a slice reports level
done only with its parent update queues and visited pipeline empty.
Together they meet the budget, and the bench's workload takes 22,960
cycles against 23,555.

With all three changes, the engine's mutant run (LM123) has a survivor
beside the three that the README lists: survivor 111, the ``finished``
signal of slice 1's fetch control inverted in the patched code. The bench
does not catch it, so the changes need a test for it before they are
taken.

Slice through global route (LG1)
--------------------------------

Run LG1 took the slice with all three changes through ``make pqe_slice-grt``
(3 threads), in a clone of commit 827288a. Its flow summary at global route
reads setup +14.9 ps at SS and hold +6.6 ps at FF, against +2.4 ps and
+5.0 ps for the unchanged slice at the same stage of the release run. The
synthesized slice has 21,312 cells against 21,242. The new paths keep
their room, with global-route parasitics at SS::

    xbar_out_valid$_SDFF_PN0_/D                       343.23 (MET)
    xbar_out_data[20]$_SDFF_PN0_/D                    161.57 (MET)
    stat_done$_SDFF_PN0_/D                            213.05 (MET)
    g_frontier[0].u_frontier.read_pointer[9]$_SDFF_PP0_/D  160.71 (MET)   from ctrl_*_q

The worst endpoints of LG1 are the fetch port paths that bound the slice
without the changes too.

Run LG2 took the engine with change 1 through ``make pqe_engine-grt`` (3
threads), on the slice views of the release 1.1 run. Its flow summary at
global route reads setup +27.8 ps at SS and hold +14.7 ps at FF, against
+27.4 ps and +15.0 ps for the unchanged engine at the same stage of the
release run, with 23,927 synthesized cells against 24,013. The worst
endpoints of query control are the row register paths that it had before::

    u_query_control.count_hold[53]$_SDFFE_PP0P_/D      31.71 (MET)
    u_query_control.done_mask[6]$_SDFF_PN1_/D          32.81 (MET)
    u_query_control.ctrl_valid[0]$_SDFF_PN0_/D         34.00 (MET)

The one-stage sum and the issue decision are not among its eight worst.
Neither LG1 nor LG2 was routed or timed by the sign-off command.

Taken into the RTL
------------------

The release 1.1 run was already rebuilding both levels from the frozen RTL
when the runs above were made, so the changes waited for the next layout
pass. At global route they cost nothing: the new slice paths keep 160 ps or
more, and the issue decision of query control is not among its worst
endpoints.

Survivor 111 of LM123 inverts the register output of ``finished`` in slice
1, with the inverted value fed back, so the signal toggles every cycle from
the expand command. The marker barrier already holds back the level's end
until slice 1's last marker has reached slice 0, so the only effect is that
slice 1 reports level done one cycle late when it is the last slice and the
toggle is low in that cycle. The phase is fixed by the time from the expand
command to the level's end, and at a fetch latency of 5 every chain level
that slice 1 ends falls on a high phase. The lookup test now runs a forward
and a reverse 64-hop chain at a fetch latency of 6, which moves every
level's end by one cycle, and requires the same turnaround as the chains at
5.

Runs on commit 882f68b:

- LK1: engine bench on a copy with the survivor written into the RTL of
  fetch control (slice 1 only). The bench of 827288a passes on it. The new
  bench fails it::

      ERROR at 58353.9 ns: chain levels at fetch latency 6 turn around in 24 to 25 cycles against 24

- LK2: ``signoff run --only design,bench,coverage,mutants`` at both levels.
  Every group passes. The engine's mutant run catches 48 of 50, with 111
  caught by ``test=lookup,seed=11``. Its two survivors (5 and 92) and the
  slice's one (94) are those that the README lists.
- LK3: engine bench at ``PROBE_QUEUE_DEPTH`` 32 on a copy, for the
  specification's table: 5,166 probes per thousand cycles sustained,
  against 5,178 at 64.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 827288a
     - Commit 882f68b
   * - Chain turnaround, last word to next request
     - 32 cycles
     - 24 cycles, at fetch latencies 5 and 6
   * - Sustained rate, workload seed 1
     - 5,192 probes per thousand cycles
     - 5,178
   * - Whole-search rate
     - 3,149
     - 3,324
   * - Workload cycles
     - 23,555
     - 22,960
