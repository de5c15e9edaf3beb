Clock trees at 1.0 GHz
======================

These runs took both levels from placement through the clock tree stage.
Every figure is from the flow's own summary after the stage (placement
parasitics, propagated clocks) unless a run says otherwise.

C1 to C3, slice tree
--------------------

C1 hung the SRAM clock pins, after the tree, on the nearest leaf of any
clock net. Two frontier FIFOs landed on leaves behind clock gates::

    [INFO FLW-0942] g_frontier\[0\].u_ram.u_macro/clk on clknet_2_0__leaf__20180_, 8.0 um from its driver

A FIFO clocked through another unit's gate would lose writes, so the run
was stopped. The search for a leaf now follows only buffers down from the
pin's own root net.

C2 freed ``scan_en`` after the tree so that repair would also see the shift
paths. With the port unconstrained, every scan enable pin became an
unconstrained endpoint and the flow's check stopped the stage
(FLW-0934). The case analysis stays, and the scan inputs' hold paths are
repaired anyway, because the scan flop's SI arcs carry no condition.

C3 stopped on 32 unclocked registers behind one clock gate, and its hold
repair ran out of buffers on their scan inputs::

    Warning: There are 32 unclocked register/latch pins.
      u_probe_queue.entries[36][0]$_DFFE_PP_/CLK
    [ERROR RSZ-0060] Max buffer count reached.

A session that ran only the tree builder on the placed slice showed that
``clock_tree_synthesis`` itself leaves the CLK pin of that gate
(``_37253_``) unconnected, with or without ``-no_insertion_delay`` and with a
macro cluster size of 1. The flow now notes every gate's clock net before
the tree and joins a gate found without a clock to the net of its nearest
sibling gate of the same root afterwards, with a warning (FLW-0944). Hung
on a register leaf instead, the gate's 32 flops arrived about 65 ps late and
their scan inputs missed hold by 64 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed (P2)
     - after the tree (C4)
   * - setup WNS at SS
     - +11.1 ps
     - +7.3 ps
   * - hold WNS at FF
     - -10.4 ps
     - +10.5 ps
   * - standard cells
     - 20,211
     - 27,976
   * - utilization
     - 53.0%
     - 57.1%
   * - slice insertion delay at SS, mean over registers
     - ideal
     - 301.0 ps

The 7,700 new cells are almost all hold buffers at a margin of 15 ps: the
scan inputs of 4,062 flops see the skew between neighbouring flops with no
logic between them.

T1 to T5, engine trunk
----------------------

T1 stopped at once: ``insert_buffer`` appends a number to the buffer name
that it is given, so the trunk buffer could not be found by its name. The
flow now takes the instance that the command returns.

T2 built the trunk and the spine's tree, and then found the spine's
registers 843 ps ahead of the slices' registers. A session that stopped
after the tree gave the trunk's arrivals at SS::

    ARR u_trunk_gate.u_icg/CLK    slow 446.0 ps
    ARR u_trunk_gate.u_icg/GCLK   slow 727.6 ps
    ARR trunk_root6943/A          slow 848.4 ps
    ARR g_slice[0].u_slice/core_clk  slow 1078.7 ps
    SPINE 528.8

The tree builder had balanced the trunk gate as one of its clock gate sinks,
446 ps down the tree, and the RTL's ICGx1 took 282 ps to drive the 250 um
wire to the trunk's root buffer. The trunk gate is now an ICGx5 taken off the
clock while the tree is built and hung on the clock port afterwards.

T3 hung the row registers of each slice row on a tap of the row's trunk
buffer with a leaf buffer for each group of 16. The row registers lie up to
430 um apart along the spine, so a leaf net reached 1,148 ps of slew and
the worst hold path missed by 354 ps at FF::

    16   90.94   31.55   78.48  385.65 ^ row_leaf_3_26977/Y (BUFx12f_ASAP7_75t_L)
                1147.65  380.87  766.52 ^ g_slice[7].u_row.lookup_req_valid$_SDFF_PN0_/CLK
                                -354.22   slack (VIOLATED)

The second tree builder run meant for the row taps had stopped with
CTS-0065. The row registers now take the crossbar's gated clock in the RTL.
That gate has the trunk gate's enable, so the function is unchanged (the
bench's workload gave the same 5,192 probes per thousand cycles), and the
spine's tree balances them with the other spine registers.

T4 balanced the spine's registers at SS with nine delay buffers (BUFx2, RVT)
between the clock port and the spine's tree. At SS the trunk reached the
slice pins at 425.3 ps, and with the slice's 301.0 ps the slices' registers
met the spine's mean of 727.4 ps. At FF the same structure left the slices'
registers 71 ps behind the spine (trunk 281.2 ps plus 215.0 ps against
425.5 ps), because the delay buffers speed up more from SS to FF than the
wire-heavy trunk and the slice's tree. The eight ``fetch_req_ready`` inputs,
whose path inside the slice is short, then missed hold by 85.6 ps at FF,
and ``repair_timing`` could not repair them (RSZ-0064).

T5 added one delay buffer a round in front of each endpoint that still
missed hold. Twelve rounds mended hold and broke setup on the same inputs,
-122.4 ps at SS: the input's window at the slice pin is narrower than the
corner spread of the skew. The rounds now stop at an endpoint whose setup
slack at SS is under 40 ps. The first such run crashed in
``get_property`` on a path end that a later ``find_timing_paths`` had freed.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed (E4)
     - T4
     - T5
   * - setup WNS / TNS at SS
     - +10.3 / 0 ps
     - -11.0 / -11.0 ps
     - -122.4 / -983.5 ps
   * - hold WNS / TNS at FF
     - +9.2 / 0 ps
     - -85.6 / -679.1 ps
     - +8.9 / 0 ps
   * - standard cells
     - 22,814
     - 29,716
     - 29,796

T6 kept the guard: three rounds gave the eight inputs 28 ps at FF before
their setup slack at SS reached the 40 ps reserve, and they still miss hold
by 57.2 ps. The setup path at SS shows why the window is narrow::

    1180.40 v fetch_req_ready[2] (in)
    1270.98 v g_slice[2].u_slice/fetch_req_ready (pqe_slice)     after 3 delay buffers
    1400.30 ^ g_slice[2].u_slice/core_clk (pqe_slice)
     -70.38   library setup time
      28.95   slack (MET)

Inside the slice ``fetch_req_ready`` is registered at the pin, but it also
feeds the request output stage combinationally (a request register is free
when it is empty or when the fetch unit takes its word), so the slice's
model asks for 70 ps of setup and 192 ps of hold at its pin at FF. The fix
is in the slice: a tighter input budget for ``fetch_req_ready`` so that the
slice shortens that path, which leaves room for hold buffers at the engine.
It needs a new slice layout and was not run in this pass; the miss is
listed in ``signoff/pending``.

The one setup miss of 11.0 ps at SS is the clock gating check of the trunk
gate, from the query control's ``clock_enable`` register. That register is
clocked on the spine's tree, about 700 ps after the clock port, while the
trunk gate hangs on the port itself, so the enable has only about 300 ps to
reach the gate. Repair took it from -411 ps to -11 ps by sizing. It is
listed as open; a register clocked beside the gate would meet the same
300 ps from the spine, so the remedy is still to be worked out.

R1, slice detailed routing
--------------------------

Global routing of the C4 slice had no overflow (24% of the M2 to M5
resources used). Detailed routing came down from 12,676 violations to 50 by
its 13th iteration and then stayed at 50, about six minutes an iteration::

    [INFO DRT-0199]   Number of violations = 77.
    [INFO DRT-0199]   Number of violations = 67.
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 50.

The iteration-10 report put all but one of them at x 135 to 140 um, y 100
to 120 um. The cells between x 130 and 143 um and y 95 to 120 um number
2,663 and stand at full density; 1,348 of them are BUFx2 hold buffers, in
front of the spine-facing input registers and the scan inputs there. The
hold buffers of the clock tree stage (about 7,700 at a 15 ps margin) are the
cause. The run was left going past the end of this pass, so no routed
database or GDS of the slice was written.

C5, slice tree with fewer hold buffers
--------------------------------------

C5 repeated the slice's clock tree stage from the C4 placement in a scratch
folder, with the kit's HB delay cells freed (the platform bars every *xp*
cell) and a hold margin of 5 ps instead of 15::

    [INFO RSZ-0046] Found 1972 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2196 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - C4
     - C5
   * - setup WNS at SS
     - +7.3 ps
     - +7.3 ps
   * - hold WNS at FF
     - +10.5 ps
     - +5.0 ps
   * - standard cells
     - 27,976
     - 23,268
   * - utilization
     - 57.1%
     - 55.7%

Which of the two changes saved the buffers was not separated. Both are in
the slice's settings now; C5 was not routed. Synthesis and placement from
scratch with the HB cells free (run P3) gave 20,200 standard cells, 53.0%
utilization, +14.4 ps of setup at SS and 6.0% SLVT, against 20,211, 53.0%,
+11.1 ps and 4.9% in P2. Flat timing is expected to read
hold inside a slice a few ps worse than the slice alone, which the 5 ps
margin may not cover.
