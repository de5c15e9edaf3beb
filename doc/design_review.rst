Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was found later by
reading the plan and by simulation. Each row gives the failing case, its severity, the fix that
the plan and this specification now carry, and the test or run that covers
it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With no query running the slice trunk gate is shut, so the slice flops, which reset synchronously, see no edge during core reset and leave reset with unknown fetch outputs, credits and pointers. A core reset in mid-query freezes the slices with ``fetch_req_valid`` high.
     - high
     - Every clock gate is also open while the synchronized core reset is asserted and for 16 cycles after its release. The minimum core reset length counts the synchronizer, the spine's reset register and the slice's port register.
     - the four-state simulation after reset; bench run ``test=core_reset``
   * - R2
     - A meeting drops the run bit and the gate closes while a slice still has fetch lists outstanding, so the fetch unit streams into frozen registers and the next query starts with stale tags.
     - high
     - ``busy`` lasts until every slice is idle and the walker has finished, and the gates follow ``busy``. A start while busy is ignored and sets ``start_error``.
     - bench run ``test=abort``
   * - R3
     - An input-queued 8x8 crossbar saturates near 4.9 probes a cycle, and with a level barrier of about 30 cycles plus fetch latency a degree-16 query averaged about 2 probes a cycle. Markers sent in one order by every slice collide.
     - high
     - Output speedup of two, markers starting at the sender's own index, a turnaround budget of 24 cycles plus the fetch latency, the sustained rate defined over levels of at least 1,024 probes, and a throughput model with 10% margin before the RTL.
     - the throughput model's table in the specification; bench run ``test=workload`` (``probes_per_kcycle``)
   * - R4
     - The meeting vertex's parent update waits behind queued read-modify-writes to the same array and is written after the walker's first lookup, which returns a parent from an earlier query.
     - high
     - A slice reports level done, also after a stop, only when its parent update queues and pipeline are empty.
     - bench run ``test=stale_parent``
   * - R5
     - Six 16.72 um macros and one 8.36 um macro leave 26 um of a 135 um band for four pin channels, while about 1,556 macro signals and 1,500 wrapper flops need those channels.
     - high
     - Each macro's wrapper logic sits in its pin channel, so only a few dozen signals a macro reach the logic band. Channels are sized from pin and cell counts, and the slice may be wider at the same area.
     - slice global route on the designed floorplan: no overflow in runs R2, R4, C8 and R5 (23.3% of the M1 to M5 resources in R5), and R5 routed with no violation
   * - R6
     - A reverse search that fetches out-neighbors reports a path through an edge in the wrong direction, or no path where one exists.
     - medium
     - The request is ``{side, v}``, and a reverse request returns in-neighbors.
     - bench run ``test=directed``; reference model tests
   * - R7
     - An overflow and a meeting in one level gave a path or an abort depending on which came first.
     - medium
     - An overflow marks the side's next frontier as lost. At the level's end a meeting returns the path, and otherwise the query ends with ``overflow``.
     - bench run ``test=overflow`` at two fetch latencies
   * - R8
     - A core reset during a register read clears the data before ``reg_clk`` samples it, and a start write whose acknowledge is cleared is performed again after the reset.
     - medium
     - Read data is captured in a ``reg_clk`` register before ``reg_ack``. An access open at a core reset is acknowledged without effect and sets ``access_dropped``, and the core takes no request while in reset.
     - bench run ``test=min_reset``
   * - R9
     - Read from the clock root, the trunk and slice tree leave no room for the fetch output budget in the 570 ps after the 400 ps budget and uncertainty.
     - medium
     - Port budgets count from the mean arrival at the registers, which at the engine are the slice clock pins. The slice's own insertion delay to its fetch output registers is held to 350 ps at SS, and the slice's output budget is written from it.
     - the slice's port budgets in its constraints; engine sign-off timing on ``fetch_`` ports: the outputs pass in runs S5 and S7, the response inputs miss by 25.6 ps (S5) and 12.7 ps (S7) because the spine's clock lags the slices' registers; flat timing gives the slices' insertion to their fetch registers as 340.5 to 345.3 ps on average at SS (R5 and E7), and 413.9 to 419.4 ps with the clock-by-region tree of R8 and E11, over the budget, and 318.2 to 321.7 ps with the SLVT tree and ICGx3 gates of R10 in E13b, within it; in release 1.1 (R11 in E14) the slices' insertion reaches 344.8 ps at most, within it, and the fetch ports pass in S19 and S20; in release 1.2 (R12 in E15) it reaches 314.3 ps at most, and the fetch ports pass in S22 and S23; in release 1.3 (R13 in E16) it reaches 315.0 ps at most, and the fetch ports pass in S24 and S25
   * - R10
     - A first synthesis below 20,000 cells would push the probe queue to 64 entries only to add cells.
     - medium
     - The depth is chosen only among depths at which the throughput model holds the target, and the model's figures at 16, 32 and 64 stand in the specification.
     - the throughput model's table; bench run ``test=workload`` at the chosen depth
   * - S1
     - A reset asserted asynchronously into synchronous-reset flops reaches some address and data flops of a register crossing before the clock edge and the request flop after it, so the core performs a corrupted write. The same holds for the clock gate enables.
     - high
     - Both reset synchronizers use flops without asynchronous clear, so assertion and release are synchronous, and no flop sees a reset change between its clock edges. The minimum reset lengths count the extra cycles.
     - the crossing check of sign-off, which holds the raw resets to synchronizer chains: the reset entries pass in run S7 (in S5 the register reset's first stage also fed a scan lockup latch); the four-state reset simulation; bench run ``test=reg_reset``
   * - S2
     - A register request held high across a register reset is either performed twice or never acknowledged.
     - medium
     - The controller drops ``reg_req`` while ``reg_rst_n`` is low. An interrupted access may or may not take effect, never twice. The port finishes the interrupted crossing before it takes the next request.
     - bench run ``test=reg_reset``
   * - S3
     - One FIFO holds the unexpanded entries of a level and the new entries of the next, so whether it overflows depends on fetch timing, and a model that compares the next frontier with 1,024 predicts the wrong result.
     - medium
     - Overflow is certain above 1,024 new entries, impossible when both levels fit in 1,024, and timing-dependent between. The reference model and the bench accept either outcome only in that range.
     - reference model tests; bench run ``test=overflow``
   * - S4
     - ``SOURCE`` written during the clear of a running query changes the seeds of that query.
     - medium
     - ``SOURCE`` and ``TARGET`` are copied when a start is accepted, and the seeds come from the copies.
     - bench run ``test=operand_write``
   * - S5
     - After a core reset the core takes a waiting request only once it is ready, at an edge that is asynchronous to ``reg_clk``. A register reset that clears the held address, write data and direction at that moment lets the core sample a mix of old and cleared bits, so a write of ``SOURCE`` = 1 can be performed as a start.
     - high
     - The held address, write data and direction have no reset and change only as the next request rises.
     - the register block's assertion ``a_held_access_stable`` in every bench run; bench run ``test=min_reset`` (register reset while the core takes a write in its first cycles after a core reset)
