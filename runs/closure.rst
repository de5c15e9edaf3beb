Closure pass after sign-off S4 and S5
=====================================

The slice misses of run S4 and the engine misses of run S5 were taken by
class. Each change below names the report that called for it. Runs C8 and
R5 are slice runs, E7 is the engine built from R5's final views, and S6 and
S7 are the sign-off runs of R5 and E7. Slice and engine runs used 8 threads.

Slice changes
-------------

- The two frontier FIFOs stand 2.16 um apart in their column. The M4
  spacing fault of runs R2 and R4 lay at their abutment, at the top read
  data pin of the lower FIFO (17.79, 44.18 um).
- ``scan_en`` and ``test_mode`` are rebuilt after placement as trees of at
  most 24 loads a buffer, each buffer at the centre of its loads. In S4 one
  repair buffer stood 50 um from its 30 loads at 660 ps of slew. The tree of
  R5 has 170 and then 8 buffers for the 4,062 scan flops, and 6 for the 122
  clock gates.
- The fetch request registers keep their branch 30 ps ahead of the mean,
  and the response registers get a branch aimed at the mean, because the
  response inputs' budget counts from the mean.
- Port registers more than 40 ps from the mean after the tree move to
  branches aimed at the mean, about twelve to a branch by place. S4 had the
  visited pipeline's port registers up to 74 ps late.
- Hold mending puts its delay buffer at the pin nearest the path's end whose
  worst setup path can pay for it, at either corner. In S4 the buffers went
  on the visited SRAM's address pins, which the setup-critical path shares,
  and repair stopped there.
- After global routing the flow repairs the test nets and the clock leaves
  again and mends hold, with the global router's parasitics.

C8, first trial
---------------

C8 took the changes through global routing with two faults. The hold
mender dropped the first input pin of every path, so a two-pin path had no
candidate, and the scan path from ``fetch_req_vertex[11]`` to
``fetch_rsp_data_q[1]/SI`` stayed at -62.4 ps at FF (repair_timing also
stopped there, RSZ-0064). A threshold of 25 ps moved 150 port registers to
13 branches, several of them on the tree's root net.

The global routes then showed what the placement estimate had missed. The
root net ``clknet_0_core_clk_regs`` carried 22 pins and 438 um of guides
(192 um half perimeter), and the wire to the visited SRAM's clock buffer
took 167.3 ps at FF, against 17.0 ps estimated::

    17.67  152.36 ^ clkbuf_0_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
   167.28  319.64 ^ u_visited_ram_u_macro_clock_buffer/A (BUFx24_ASAP7_75t_L)
    48.49  368.12 ^ u_visited_ram_u_macro_clock_buffer/Y (BUFx24_ASAP7_75t_L)

Repair after global routing left hold at -81.5 ps on
``u_visited_ram.u_macro/raddr_in[3]`` and setup at -30.9 ps. The new hook
mended hold in six rounds (396 buffers) to -35.7 ps at FF, with setup at
-13.9 ps at SS. C8 was stopped there.

For R5 the mender keeps every input pin that is not a port, the threshold
is 40 ps (the port skew limit is 50), and once every branch hangs on the
tree, a clock net of 12 loads or more over more than 100 um is split by
place.

R5
--

R5 reached the tree with setup +48.8 ps at SS and hold -13.4 ps at FF
(30.7 ps in all) by the flow's summary, with 24,257 cells at 56.3%. The
root net (209 ps of estimated slew at its loads, 15 loads) was split into
four groups, and 82 port registers moved to seven branches of 9 to 15
registers. After global routing and the new hook it read::

    setup slow         WNS 16.4 ps, TNS 0.0 ps
    hold  slow         WNS 20.9 ps, TNS 0.0 ps
    setup fast         WNS 76.1 ps, TNS 0.0 ps
    hold  fast         WNS 10.0 ps, TNS 0.0 ps

with no overflow (23.33% of the M1 to M5 resources) and 25,196 cells at
56.8% utilization.

Detailed routing took 70 minutes and ended with no violation. The M4
spacing fault at the FIFO stack is gone.

S6, sign-off of R5
------------------

``signoff run signoff/pqe_slice.toml --record`` (7 jobs) passed 23
checks. Routing and electrical now pass; they failed only because their
rows still stood in ``signoff/pending``, which were removed. Two remain
open::

    fail hold/func/FF: -0.003392 ns (at least 0), g_frontier[0].u_frontier.gather[0][1]$_DFFE_PP_/QN
         to g_frontier[0].u_ram.u_macro/wd_in[1]; 4 of 9058 endpoints miss, by 0.008317 ns in all
    fail port_skew/func/SS/core_clk: 0.090478 ns (at most 0.05),
         u_visited_pipeline.history_index[7]$_DFF_P_/CLK at 0.4486, mean 0.3581; 91 of 224 port registers over
    fail slew/func/TT: 260.05 ps (at most 60), u_lookup.read_field[2]$_DFF_P_/CLK; 28 of 4062 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (R4)
     - S6 (R5)
   * - setup at SS
     - +3.7 ps
     - +4.6 ps
   * - hold at FF
     - -25.8 ps, 7 endpoints
     - -3.4 ps, 4 endpoints (estimate, SRAM write data)
   * - port skew at SS
     - 74.4 ps, 32 registers
     - 90.5 ps, 91 registers
   * - clock slew at TT
     - 61.5 ps, 5 pins
     - 260.1 ps, 28 pins
   * - pin slew over 320 ps at SS
     - 35 pins
     - none
   * - router violations
     - 1
     - 0

The hold miss at the visited SRAM is gone, and so are the test nets' slew
and the spacing fault. The clock figures are worse. The worst clock pin,
``u_lookup.read_field[2]``, hangs on leaf ``clknet_leaf_41_core_clk_regs``,
whose buffer stands at (120.8, 19.8) um in the visited SRAM's channel and
reaches it 55 um away, in the parent arrays' channel, across the macros.
The port branches and the wide-net split were placed by the placement
estimate, which C8 had shown to understate long clock wires by up to ten
times. The next slice run must choose clock structure with global-route
parasitics, or keep leaves from spanning two channels. No slice run
followed in this pass, because the engine was built from R5's views.

The project's scan simulation (``make scan-sim-slice``) flushed both chains
of 2,031 flops with no mismatch.

X3, ECO on R5
-------------

The ECO stage ran on a copy of R5's routed database (7 threads). Its
extraction matched S6 (hold -3.4 ps at FF, setup +4.6 ps at SS). Repair
added 144 cells and resized 2, which changed 289 nets. This time the guides
of the 25,576 routed nets that did not change were cleared, and the router's
track assignment covered only the changed nets (2,190 guides, 1,679 wires,
against 106,519 wires in X2). Its first iteration, however, reached
350,848 violations, with markers on unchanged nets such as the scan enable
tree beside the new cells, and the run was stopped after its third
progress report. The stage stays off the path to the GDS.

Engine changes
--------------

- The stitcher orders clock domains largest first, so every chain starts in
  ``core_clk`` and the 75 ``reg_clk`` flops close the last segment of the
  order. A segment never ends on a synchronizer's flop: in E7 the stitcher
  put ``u_register_block.reg_rdata[23]`` in place of
  ``u_reg_reset_sync.stage`` at the end of the ``reg_clk`` flops.
- The spine's row registers carry the keep attribute before flattening.
  Synthesis had merged them, so that ``g_slice[5].u_row`` fed slice 3 across
  the spine (S3, and flat timing of R2 and R3). E7 synthesized to 24,013
  cells with eight copies of each row register, from 23,733.
- The slice abstract blocks M1 to M5 over the whole outline. The bloated
  obstruction had stopped at the slice's core, 2.16 um inside its top and
  bottom edges, where S3 found two M5 markers of the engine's routing.
- The test nets are rebuilt as at the slice (236 and then 10 buffers for
  5,642 ``scan_en`` loads), each ``scan_out`` buffer stands at its port, and
  repair aims 20% under the slew limit.
- The resizing of clock leaves after global routing is left out at the
  engine. In E7's first attempt it swapped buffers on the slice trunk, and
  in the second, on a repair buffer of a clock net, the estimator stopped
  with EST-0104 (swapping inside the incremental global route). The flow
  went on from the tree's database each time.

E7
--

E7 was built from R5's final views (slice insertion 319.0 ps at SS,
252.3 ps at TT, 214.4 ps at FF). After the tree the flow read setup +5.0 ps
at SS and hold +9.5 ps at FF with 26,258 cells at 81.3%. Global routing had
no overflow (6.79% of the resources). After repair and the new hook, setup
read -24.3 ps at SS on the fetch inputs of several slices::

    g_slice[1].u_slice/fetch_rsp_data[5] (pqe_slice) 1272.39 1296.68  -24.29 (VIOLATED)
    g_slice[0].u_slice/fetch_rsp_data[6] (pqe_slice) 1280.80 1305.04  -24.23 (VIOLATED)

The input budget counts from the mean of the engine's registers, which here
is a crossbar register at 872.1 ps, while the slice clock pins are reached at
370.9 ps and the slices' registers about 319 ps later. The crossbar's
branch is late because its clock gate, an ICGx1 from the gate wrapper,
drives its tree with 229 ps of slew::

    46.09   13.91  427.52 ^ u_crossbar_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
    14.81  229.02  121.57  549.08 ^ u_crossbar_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The spine was balanced to the slices at the tree stage with placement
estimates, which did not show this. The next engine run should size the
crossbar's and the walker's gates like the trunk gate (ICGx5) before the
balance is taken. Detailed routing took 57 minutes and ended with no
violation.

S7, sign-off of E7
------------------

``signoff run signoff/pqe_engine.toml --record`` (7 jobs). Checks that now
pass and failed in S5: constrained (every chain starts in ``core_clk``, so
``scan_in`` keeps the ``core_clk`` budget). The fetch inputs now miss setup
by 12.7 ps at SS into slice 0 (S5: 25.6 ps into slice 3), behind the query
control's meeting capture. The reset synchronizer's crossing fault of S5 is
gone. The static IR drop is
1.06% on VDD and 1.21% on VSS (S5: 1.19% and 1.32%). Open::

    fail setup/func/SS: -0.053197 ns, u_query_control.state[0]$_SDFFE_PN0P_/QN to
         u_query_control.meet_vertex[0]$_SDFFE_PN0P_/D; 31 of 12250 endpoints miss
    fail hold/func/FF: -0.004617 ns, u_path_walker.path[973]$_SDFFE_PN0P_/QN to
         u_register_block.path_word[13]$_SDFFE_PN0P_/D; 4 of 12262 endpoints miss
    fail slew/func/SS: 45 pins over; worst _25588_/Y 0.419 ns (at most 0.32)
    fail slew/func/TT: 84.859 ps (at most 60), scan_lockup_1/CLK; 1 of 5636 pins over
    fail unlisted/func: 1 crossings with no [[crossing]] entry: scan_lockup_1 (reg_clk)
         to g_slice[7].u_slice.scan_in[1] (core_clk)

DRC passed on 427 of the die's 2,135 windows, which the deck samples (the
M5 markers of S3 did not come back), LVS passed, and the die area meets its
goal. Levels stays open until the slice passes.

The unlisted crossing is the designed scan path from the second lockup latch
into slice 7's chain. It is now listed with scheme ``other`` and its
reason, and this was not yet confirmed by a run of the check.

Flat timing and the project's scripts on R5 and E7
--------------------------------------------------

``make flat-timing`` (summary and worst paths in ``runs/flat_timing``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - -81.7 (23 endpoints)
     - -3.8 (1 endpoint)
   * - func, FF
     - +255.4
     - -5.8 (117 endpoints)
   * - shift, SS
     - +119.4
     - +1.5
   * - shift, FF
     - +448.9
     - -6.7 (123 endpoints)

The setup misses run from ``u_crossbar.xbar_in_data`` into the crossbar
input registers of slices 0 and 4, through a hold buffer inside the slice at
its pin that takes 509.9 ps there. The slice's timing model did not show
this to the engine, whose own sign-off passed these pins. The R2 and R3
misses on ``lookup_req_index`` from another row's register are gone with
the row registers kept apart. Insertion to the slices' fetch registers is
340.5 to 345.3 ps on average and 362.4 ps at most at SS, over the 350 ps
that the script checks on every fetch register, because the response input
registers now sit on a branch at the mean. The specification's limit is for
the request output registers.

The same run times the paths between the spine and the slices in func mode
as path groups (``groups.txt`` and the worst setup path of each group). Setup
at SS misses only from the spine into the slices: on the crossbar's last
stage into slices 0 and 4 (15 endpoints, -81.7 ps) and at slice 3's lookup
request input register (-16.1 ps). Hold at FF misses at two endpoints of
the slice to spine group, by up to 1.2 ps from slice 4's ``stat_count``
into its row register. The parent lookup is traced from the walker's issue registers to its
capture register in each slice (``lookup.txt``). It takes 7 register stages
in every slice, against the limit of 8. Its tightest stages lie inside the
slice: the array read into the field register (+4.6 ps setup at SS) and the
field register into the output register (+10.9 ps hold at FF).

``make scan-sim-engine`` flushed all 16 chains (2,383 or 2,384 flops, two
lockup latches in chain 15) with no mismatch. ``make vt-share``: SLVT on
5.1% of the slice's cells and 9.1% of the engine's own.
