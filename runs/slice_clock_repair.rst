Slice clock tree after sign-off S2
==================================

Sign-off S2 of the slice failed hold at FF on the visited bitmap's read
address, port skew on 46 port registers, clock slew on the 25 fetch
registers and pin slew at the far leaf buffers. All four came from the
clock tree, which the flow had judged with placement parasitics only. The
runs below (C7a to C7d) each went through the clock tree and global
routing. Figures are from the flow's summary after the tree and from the
repair log after global routing, whose parasitics come from the global
routes.

Causes
------

The SRAM clock pins had been hung on the nearest register leaf. In S2 the
visited bitmap's leaf drove 23 registers and both clock pins of the macro,
66 fF, and its buffer took 161 ps at FF::

    23   65.9236    0.0391    0.1612    0.2978 ^ clkbuf_leaf_33_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
                    0.0514    0.0186    0.3164 ^ u_visited_ram.u_macro/rclk (fakeregfile_128x64)

The tree builder's H-tree stops at 15 sinks a branch, so each of the four
second-level buffers drove 11 to 16 leaf buffers across a quarter of the
slice. In one quarter the registers lie along the right edge, 60 to 90 um
from the buffer at (82.1, 52.7) um. Routed, that net carried 224 um of wire
and 359 ps of slew at TT into the far leaves, against 215 ps that the tree's
placement estimate gave.

The fetch branch buffer had been placed at its ancestor net's driver,
because that position came nearest the arrival target, and it then drove
66 um of wire to 24 registers (168 ps of slew).

Changes
-------

- Clock nets whose estimated slew at any load exceeds 150 ps at SS are split
  into groups of about four loads, each behind a buffer. A group more than
  30 um from the driver gets its buffer halfway (``split_clock_nets``).
- Each SRAM gets a clock buffer of its own beside its clock pins, fed from
  the ancestor of its nearest leaf that sets it nearest 40 ps ahead of the
  registers' mean at SS (``attach_macro_clocks``, ``MACRO_CLOCK_OFFSET``).
  This runs after the split.
- The fetch branch keeps to 50 ps of slew and 40 ps from the mean, nearest
  the target within those (``port_branch``).
- Setup margin 15 ps and hold margin 10 ps, from 5 and 5. Slew margin 20%
  and capacitance margin 10% for repair.
- Clock nets are routed on M4 and M5, the layers that the tree is estimated
  on. On C7b's database the global routes of the clock nets were mostly on
  M4 and M5 already, so this did not change global routing.

Runs
----

C7a put each SRAM's buffer beside its nearest leaf before the split, with a
setup margin of 25 ps. After global routing, repair could not reach that
margin, and the hold repair that followed added only 3 buffers::

    final |       0 |      13 |        2 |      0 |     0 |    +0.0% |    0.764 | ...
    final |       0 |       3 |            0 |    +0.5% | -38.687 | -270.787 | u_visited_ram.u_macro/raddr_in[5]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A split group had taken the SRAM's buffer together with leaves 30 um away,
and the split buffer took 102 ps at FF with global routes against 48 ps
estimated. The run was stopped in detailed routing.

C7b attached the SRAMs after the split, with a setup margin of 15 ps. Hold
after global routing fell to -156.9 ps. A session on its tree database with
global routes found the wire from the second-level buffer to a split buffer
63 um away taking 85.7 ps, with 258 ps of slew at FF::

     3   45.93    9.97   19.82  175.49 ^ clkbuf_2_2_0_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
                258.03   85.74  261.23 ^ split_6_clknet_2_2_0_core_clk_regs/A (BUFx24_ASAP7_75t_L)

C7c placed far split buffers halfway. Hold after global routing improved to
-114.1 ps before repair and -91.3 ps after it, still at the visited bitmap's
read address, behind registers that were launched from a clock gate 130 ps
ahead of the SRAM.

C7d set each SRAM clock 40 ps ahead of the registers' mean. Every SRAM landed
within 26 ps of that target.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS after tree (ps)
     - Hold WNS at FF after tree (ps)
     - Setup WNS after global routing and repair (ps)
     - Hold WNS after global routing and repair (ps)
   * - C6, signed off as S2
     - +7.0
     - +4.4
     - -30.1 (S2, extracted)
     - -38.4 (S2, extracted)
   * - C7a
     - +25.8
     - +8.0
     - +0.8
     - -38.7
   * - C7b
     - +14.9
     - +8.0
     - not read
     - -142.9 (stopped during repair)
   * - C7c
     - +42.1
     - +4.8
     - -37.3
     - -91.3
   * - C7d
     - +18.6
     - +1.7
     - +15.3
     - -16.3

C7d went on to detailed routing as run R4.

Sign-off S4 of R4
-----------------

Detailed routing took 56 minutes and left one violation, the same M4 spacing
fault at (17.79, 44.18) um that R2 left, so it belongs to the floorplan and
not to the run. ``signoff run`` in full gave 22 checks passed, with routing,
slack, clocks and electrical open and gatesim failing only on its stale
pending row::

    hold/func/FF | -0.02583 ns (at least 0), u_visited_pipeline.seed_vertex_q[10]$_DFFE_PP_/QN to u_visited_ram.u_macro/raddr_in[2]; 7 of 9058 endpoints miss
    port_skew/func/SS/core_clk | 0.074442 ns (at most 0.05), u_visited_pipeline.history_index[8]$_DFF_P_/CLK at 0.412, mean 0.3376; 32 of 224 port registers over
    slew/func/TT | 61.487 ps (at most 60), g_parent[0].u_parent_update.entry_parent[5][0]$_DFFE_PP_/CLK; 5 of 4062 pins over
    slew/func/SS | 35 pins over; worst g_frontier[0].u_frontier.gather[0][0]$_DFFE_PP_/SE 0.6604 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (R2)
     - S4 (R4)
   * - setup WNS at SS
     - -30.1 ps, 14 endpoints
     - +3.7 ps
   * - hold WNS at FF
     - -38.4 ps, 8 endpoints
     - -25.8 ps, 7 endpoints
   * - port skew at SS
     - 88.8 ps, 46 registers
     - 74.4 ps, 32 registers
   * - clock slew at TT
     - 167.7 ps, 25 pins
     - 61.5 ps, 5 pins
   * - pins over the slew limit at SS
     - 68 (clock leaf inputs and data)
     - 35 (one scan enable net)
   * - scan port without a buffer
     - scan_in[1]
     - none
   * - gate-level runs
     - stop on assertions at 2 ns
     - 24 of 24 pass
   * - cell area
     - 3,573.7 um2
     - 3,667 um2

The hold misses remain at the visited SRAM's read address. The visited
pipeline's port registers still come up to 74 ps after the mean, and one
scan enable net, driven from 50 um away, reads 660 ps of slew extracted
although the flow's repair after the tree found nothing on it. Each stands
in ``signoff/pending``.
