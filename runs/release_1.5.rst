Release 1.5 run
===============

Release 1.5 carries the register block's held access without a reset
(commit c8a1aa1). The change is in the engine's RTL alone, so both levels
were built again by ``make signoff`` in one clean clone on this machine at
12 threads (run G), and every sign-off check and the project's own checks
were run on the result.

Cause and fix
-------------

After a core reset the core takes a waiting register request only once it
is ready, 16 ``core_clk`` cycles after the synchronized release, at an edge
that is asynchronous to ``reg_clk``. The register reset cleared
``hold_write``, ``hold_addr`` and ``hold_wdata`` together with the request.
A register reset whose synchronized edge fell just before the core's taking
edge therefore changed the held bits inside their setup and hold window, and a
write of ``SOURCE`` = 1 could be performed as a start in ``CONTROL``. A
zero-delay simulation shows only the whole old or the whole cleared value,
so no bench check at the ports could see it.

The three fields now load only as the request rises and have no reset.
The assertion ``a_held_access_stable`` in the register block holds them
unchanged from the rise of the request until the core's acknowledge and
while the core's synchronized request is high. Before the fix, on a scratch
copy of commit 0f823d7 with the assertion added, bench runs
``test=reg_reset`` and ``test=min_reset`` fail on it::

    %Error: pqe_register_block.sv:313: Assertion failed in pqe_engine_tb.dut.u_register_block.a_held_access_stable: 'assert' failed.

The new case of run ``min_reset`` (40 writes of ``SOURCE`` = 1 raised 9 to
11.6 cycles after a core reset's release, each with a register reset 11 to
31.7 cycles after it) fails on its own at 2,705 ns, with the rest of the
run cut out. After the fix the engine's design, bench, coverage and mutant
groups pass, with the two survivors that the README lists.

Run G
-----

A clean clone of commit 0f823d7 started the slice at 12:23
(``make pqe_slice-final pqe_slice-views NUM_CORES=12``), since the slice's
inputs do not change with the fix. When it ended at 13:52 the clone was
moved to commit 6e22d81, and ``make signoff NUM_CORES=12`` found every
slice stage up to date and built the engine from synthesis. Commit 6e22d81
differs from c8a1aa1 only by a comment in the engine's functional
constraints.

Layout
~~~~~~

The slice (layout R20) gives the same figures at global routing as runs E
and F of release 1.4: 23,841 cells, +13.7 ps of setup at SS and +9.6 ps of
hold at FF. Routed, it has +11.9 ps and +4.8 ps, inside the ECO stage's guard band,
so the stage kept the router's database (X29)::

    [INFO FLW-0980] before setup  slow  WNS     11.9 ps  TNS       0.0 ps
    [INFO FLW-0980] before hold   fast  WNS      4.8 ps  TNS       0.0 ps
    [INFO FLW-0981] Every slack and slew meets the guard band, the database is kept as it is.

The engine (layout E23) has 29,066 cells at global routing, 284 fewer than
in release 1.4, with +26.0 ps of setup and +14.9 ps of hold. The detailed
route took 32.9 minutes to 0 violations and kept +20.9 ps of setup, a loss
of 5.1 ps against 17 to 49 ps in runs C to F of release 1.4, but hold at FF
fell to -1.7 ps. The ECO stage (X30) added 164 delay cells in five hold
rounds, routed every signal net again from its guides to 0 violations in
29.8 minutes, and accepted the result::

    [INFO FLW-0980] before hold   fast  WNS     -1.7 ps  TNS      -1.7 ps
    [INFO FLW-0982] hold round 1: 143 delay cells kept, 0 endpoints without setup room
    [INFO FLW-0980] after  setup  slow  WNS     34.0 ps  TNS       0.0 ps
    [INFO FLW-0980] after  hold   fast  WNS     12.4 ps  TNS       0.0 ps
    [INFO FLW-0990] ECO done in 29.8 minutes: 164 delay cells, 165 cells added, 1 resized, 0 swapped, 297 nets changed, 29877 routed again

The held-access flops that synthesis keeps (12 of address, 15 of write
data and the direction, since the core reads no other write data bits) now
have a load enable and no reset, so synthesis puts them behind a clock gate
of their own on ``reg_clk`` (net ``_22456_``, 28 loads). The tree builder
balances the other ``reg_clk`` registers to that branch with two delay
buffers, so
``reg_clk`` reaches its 75 registers 185.7 ps after its pin at SS (44.4 ps
of spread), against 85.7 ps in release 1.4. The register port's timing
keeps +103.8 ps of setup in flat timing, and its port registers are 24.2
ps apart at SS.

Sign-off
~~~~~~~~

The slice's sign-off S41 gives SIGNOFF PASS (26 checks). The engine's
sign-off S42 gives SIGNOFF FAIL on one check, gatesim, and passes the other
27. Every run of the synthesized netlist from the third random start failed
at 4.0 ns, inside the bench's opening core reset::

    fail synth/test=stalls,seed=12: fails from seed3: %Error: pqe_slice_control.sv:122: Assertion failed in pqe_engine_tb.dut.u_g_slice[2].u_slice.u_slice_control.a_command_when_done: 'assert' failed.

The core reset reaches a slice's control through four registers (two
synchronizer stages, the spine's reset register and the slice's port
register), and all four start arbitrary. A random 1 in the last of them
enabled the assertion for one cycle before the real reset arrived, while
the slice's command register had loaded from random spine registers. The
engine's netlist changed with the fix, so the random start fills other
flops than in release 1.4, where the same assertion passed. The final
netlist passed all 12 runs from every start.

Commit 240151a makes every assertion block wait for its reset to be held
for four consecutive cycles, which the arbitrary stages alone cannot give.
The change is simulation-only code under ```ifndef SYNTHESIS``. Synthesis
from commit 240151a gives a slice netlist identical byte for byte to run
G's, and an engine netlist that differs only in the source line attributes
of 2,436 lines (which the layout does not read). The clone was moved to
commit 240151a, and the sign-off command was run again on run G's
databases: ``make signoff-slice`` (S43), then ``make signoff-engine`` and
``make fourstate`` (S44).

Both give SIGNOFF PASS: S43 at the slice (26 checks) and S44 at the engine
(28 checks), and the four-state check passes. Gatesim passes 24 of 24 runs
at the engine, and the engine's coverage is 99.2% of lines and 98.7% of
branches::

    SIGNOFF PASS pqe_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pqe_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures that S43 and S44 recorded.

Figures of run G
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Engine
   * - setup at SS, sign-off
     - +11.9 ps
     - +34.0 ps
   * - hold at FF, sign-off
     - +4.8 ps
     - +12.4 ps
   * - flat timing, setup at SS and hold at FF
     - +11.9 ps and +4.8 ps, both modes
     -
   * - port register skew at SS
     - 46.5 ps (``fetch_req_vertex[12]``)
     - 24.2 ps (``reg_clk``), 38.1 ps in shift (``core_clk``)
   * - clock slew at TT
     - 28.8 ps
     - 53.6 ps
   * - pin slew, worst corner
     - 265.4 ps at SS
     - 280.6 ps at FF
   * - static IR drop, VDD and VSS
     - 0.39% and 0.38%
     - 1.07% and 1.21%
   * - SLVT share
     - 9.2%
     - 4.2%
   * - idle power
     -
     - 8.1%, 3.347 of 41.478 mW (estimate, SRAM power left out)
   * - hand-off views against flat timing
     -
     - pass, worst 1.0 ps and 0.60% (``reg_rdata[19]`` at FF)
   * - scan chains
     - 2,044 and 2,045 flops
     - 2,391 to 2,393 flops, two lockup latches
   * - slice fetch insertion at SS
     - 279.6 to 282.4 ps mean, 297.0 ps at most
     -

Run G's timeline: slice 12:23 to 13:52 (1 h 29 min), engine from
synthesis to its ECO stage's end 13:52 to 15:35, fill, GDS, views and the
checks to 16:05 (``make signoff``: 2 h 13 min after the slice).

What was not run
~~~~~~~~~~~~~~~~

Only one clean run was made for this release, on this machine. The layout
after commit 240151a was not built from a clean checkout; its databases are
run G's, and the claim that a clean build of 240151a gives the same layout
rests on the synthesized netlists above and on the flow repeating exactly
at one thread count on one machine (release 1.4). Flat timing, the hand-off
check, the scan simulations, the SLVT share, idle power and the floorplan
check read no changed file and were not run again after the move.
