Level turnaround
================

The plan budgets the level turnaround, from the last neighbor word of a
level to the first fetch request of the next, at 24 cycles plus the fetch
latency. The RTL of commit 827288a takes 32, and the throughput model 26.
The runs below traced the 32 cycles in the engine bench and tried three RTL
changes on the bench only. None of them is in the RTL, so the layouts and
sign-off runs are unchanged, and the miss stays in ``signoff/pending``.

Runs
----

- T0 to T3 and T123: engine bench, ``+test=lookup +seed=11``, with a bound
  trace module outside the repository, on the RTL of 827288a, on each change
  and on all three together.
- C1 to C3: ``signoff run --only design,bench,coverage`` at both levels on a
  copy with the change applied, and the slice unit bench for changes 2 and 3.
- W: engine bench, ``+test=workload``, seeds 1 to 8.
- M1 to M3: ``signoff run --only mutants`` at the engine for change 1 and
  at the slice for changes 2 and 3.

Where the cycles go (T0)
------------------------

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
     - Turnaround (T)
     - Bench, coverage (C) and mutants (M)
     - Probe rate, seed 1 and 8-seed mean (W)
     - Whole-search rate
   * - none (T0)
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
   * - 1, 2 and 3 (T123)
     -
     - 24
     - lookup and the eight workload seeds pass; the full set, coverage and
       mutants were not run
     - 5178 and 5263
     - not run

Each change keeps the slice port registers, the row registers, the parent
lookup (7 cycles on every slice) and the rule that a slice reports level
done only with its parent update queues and visited pipeline empty.
Together they meet the budget.

Why the RTL was not changed
---------------------------

None of the changes has been placed or timed. Each adds logic to a
full-cycle path that is already among the worst of its level: change 1
deepens the issue cone of query control, which held the engine's worst
setup endpoint in S10 and S12; change 2 runs from the fetch response
registers across the slice to the ``xbar_out`` port registers; change 3
runs from the ``ctrl`` port registers at the spine edge to the frontier and
request stage at the fetch edge, and from the probe queue head to
``stat_done``. The slice closed at +0.3 ps (S14) and the engine at +5.7 ps
(S18), so taking the changes needs a new layout of both levels and flat
timing. The sustained rate, which the specification requires, holds at
5.192 probes a cycle without them.
