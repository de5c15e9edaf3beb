Engine integration
==================

``pqe_engine`` is a hardened block of 347.76 x 602.64 um that answers
shortest-path queries over eight fetch links, one for each of its eight
``pqe_slice`` partitions, and one register port. The slices stand in two
columns of four, with the spine (crossbar, query control, path walker and
register block) between them and a control band along the bottom edge. The
chip places 16 engines, each with its fetch unit beside its two side edges
and its register port on the management controller. Release 1.5 passes
sign-off at both levels on the layouts of run G (see Known limitations).

Outline and pins
----------------

The origin is the lower left corner of the die, and every offset lies on the
2.16 um grid of the specification, section Floorplan.

==================  ================================  ======================
Item                x (um)                            y (um)
==================  ================================  ======================
die                 0 to 347.76                       0 to 602.64
core                2.16 to 345.60                    2.16 to 600.48
fetch strips        2.16 to 6.48, 341.28 to 345.60    2.16 to 600.48
slice columns       8.64 to 153.36, 194.40 to 339.12  25.92 to 600.48
spine               155.52 to 192.24                  above the band
control band        under the register port pins      2.16 to 23.76
==================  ================================  ======================

Each slice is 144.72 x 140.4 um, and the rows are 144.72 um apart with a
4.32 um channel between them that carries wires only. Row ``r`` holds slice
``r`` on the left in orientation R0 and slice ``r+4`` on the right in MY.
The fetch link of slice ``s`` has 52 pins: ``fetch_req_valid[s]``,
``fetch_req_ready[s]``, ``fetch_req_vertex[16s+15:16s]``,
``fetch_rsp_valid[s]``, ``fetch_rsp_ready[s]`` and
``fetch_rsp_data[32s+31:32s]``. The slice places them on its outer edge
above its frontier FIFO column, from 87.24 um to 140.4 um above its lower
edge, and each engine pin is placed on the M4 track nearest the height of
its slice pin, the same for both slices of a row. The exact track of every
pin is in the LEF abstract.

===  ================  =================  ===============  ==================
Row  Left edge (M4)    Right edge (M4)    Slice bottom y   Fetch pins y (um)
===  ================  =================  ===============  ==================
0    slice 0           slice 4            25.92            113.16 to 166.32
1    slice 1           slice 5            170.64           257.88 to 311.04
2    slice 2           slice 6            315.36           402.60 to 455.76
3    slice 3           slice 7            460.08           547.32 to 600.48
===  ================  =================  ===============  ==================

Every other signal pin is on the bottom edge on M5, at a pitch of 0.864 um,
and the top edge has none. ``core_clk`` stands on the M5 track nearest
x = 173.88 um, the centre line of the spine and of the die. To its left,
going outward, come ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
``reg_addr[0:11]``, ``reg_wdata[0:31]`` and the pairs ``scan_in[i]``,
``scan_out[i]`` for ``i`` from 0 to 7 (64 pins). To its right come
``core_rst_n``, ``test_mode``, ``scan_en``, ``reg_ack``, ``reg_rdata[0:31]``
and the scan pairs 8 to 15 (52 pins). The supply pins are the M9 straps.

Placement and port budgets
--------------------------

Every budget counts from the mean arrival of the port's clock at the
engine's registers, and every input was closed with a BUFx4 (RVT) driving
it at the pin.

=============================  ========  ===================  =======  =====
Ports                          Clock     Outside, max         Min      Load
=============================  ========  ===================  =======  =====
``fetch_*``                    core_clk  400 ps               0        5 fF
register port                  reg_clk   2,500 ps             0        10 fF
``scan_in``, ``scan_out``      core_clk  500 ps, setup cut    0        10 fF
every port in shift            both      4,000 ps             0        10 fF
``core_rst_n``, ``reg_rst_n``  none      1,000 ps to the      no hold
                                         synchronizer
=============================  ========  ===================  =======  =====

The fetch unit must be placed directly beside each side edge, with the link
registers of each slice level with that row's fetch pins. The 400 ps budget
assumes that those registers are clocked at the engine's mean register
arrival, so any skew between them and the engine comes out of the 400 ps. It
also assumes at most 5 fF on each engine output, fetch unit outputs that do
not change before the engine's mean clock arrival, and capture registers
that need no hold time beyond it. The engine keeps 570 ps of the period
after the 30 ps uncertainty (the specification, section Timing budgets). The
register port takes half of the 5 ns ``reg_clk`` period, which assumes that
the controller's port registers are on a ``reg_clk`` tree balanced with the
engine's, and that a long route from the controller is buffered near the
pins.

Slice budgets
-------------

Each slice is signed off alone against port budgets that count from the
mean clock arrival at its port registers (the specification, section Timing
budgets). The engine keeps the rest of each path. The figures come from
release 1.5 run G: the slice's sign-off S43 on layout R20, its timing views,
and flat timing of layouts R20 and E23.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice's share
     - Engine's share
     - Measured
     - Run
   * - ``fetch_*`` outputs
     - 150 ps clock to pin (820 ps output delay)
     - 70 ps in the strip, then the link's 400 ps
     - setup +44.5 ps at SS, hold +45.9 ps at FF, fetch ports group
     - flat timing
   * - ``fetch_*`` inputs
     - 470 ps input delay, -60 ps minimum
     - 70 ps in the strip beyond the link's 400 ps
     - the same group
     - flat timing
   * - every other port
     - 500 ps input and output delay
     - 500 ps
     - setup +269.6 ps into the slices and +109.5 ps out of them at SS
     - flat timing, spine to slice and slice to spine groups
   * - insertion to the fetch registers at SS
     - at most 350 ps
     - none
     - 279.6 to 282.4 ps mean, 297.0 ps at most
     - flat timing
   * - port register skew
     - within 50 ps of their mean
     - none
     - 46.5 ps at SS, none of 226 registers over
     - S43
   * - insertion in the views
     - none
     - the spine is balanced to it
     - 273.3 ps at SS, 223.1 ps at TT, 197.9 ps at FF
     - R20's views

Clock
-----

``core_clk`` enters at the foot of the spine. The slice trunk gate, an
ICGx5, hangs on the clock port itself, and repeaters at most 100 um apart
carry its gated clock up the spine's centre line to the trunk root at the
centre of the four rows. The root
drives a buffer at the centre of each pair of rows, and each of those a
buffer at each of its rows, which feeds the two slice clock pins there.
Those pins lie 70.188 um above each slice's lower edge, symmetric about the
centre line, so every slice is reached at one latency.

The crossbar and the path walker have gates of their own at the root of the
spine's tree, which stands behind a chain of BUFx24 (SLVT) delay buffers
that balance the spine's registers with the slices' registers at SS. All
three gates are open while the engine is busy, during a core reset and for
16 cycles after, and while ``test_mode`` is 1. ``reg_clk`` has its own tree
to the register block, where the held address, write data and direction
stand behind a clock gate, and the tree balances the other ``reg_clk``
registers to that branch.

The chip must bring ``core_clk`` at 1.0 GHz and ``reg_clk`` at 200 MHz,
asynchronous to each other, to the two bottom-edge pins. The engine was
closed with 30 ps of setup and 8 ps of hold uncertainty, and the chip's
jitter at the pins must fit within it. The delivered models carry the
engine's insertion delay with a source latency of 0, and the chip adds its
own latency and clock driver. From the ``core_clk`` pin to the mean of the
spine's and the slices' registers the insertion delay is, by flat timing of
the release 1.5 layouts R20 and E23, 676.8 ps at SS and 454.5 ps at FF,
and from the ``reg_clk`` pin to the register block 185.7 ps and 109.2 ps.
Of the path to the slices' registers, their own trees take 273.3 ps at SS
and 197.9 ps at FF (views of layout R20).

Resets
------

Both resets are asserted and released asynchronously and enter their
domains through two-flop synchronizers. Both clocks must run during a core
reset, because the slices reset synchronously behind the gates that it
opens. The fetch unit is reset with ``core_rst_n``.

==============  =============================  ================================
Reset           Minimum low time               Alone, it clears
==============  =============================  ================================
``core_rst_n``  40 ``core_clk`` cycles, with   the query, the result registers,
                ``reg_clk`` running            ``start_error``, ``SOURCE``,
                                               ``TARGET``, ``LOOKUP_CYCLES``,
                                               all slices
``reg_rst_n``   8 ``reg_clk`` cycles, with     the register port handshake,
                ``core_clk`` running           ``access_dropped``
==============  =============================  ================================

During a core reset the register port stays live. The Engine interface,
section Resets, gives which accesses are served and which are dropped
around either reset, and what the controller must do.

Power
-----

================  ==========  ================================  ==========
Layer             Width (um)  Pitch a rail (um)                 Direction
================  ==========  ================================  ==========
M5                0.12        4.32, slice pins 5.4              vertical
M6                0.288       8.64, over the slices 2.16        horizontal
M7                0.544       10.8, over the slices 5.4         vertical
M8 mesh           1.6         6.25                              horizontal
M9 mesh, pins     1.6         6.25                              vertical
================  ==========  ================================  ==========

Cells take their supply from M1 and M2 rails. Over the slices each M7 strap
runs 0.3 um beside the slice's M5 supply pin of its rail. The IR analysis
feeds the mesh at the chip's bumps on a 50 um square pitch: VDD at (25 +
50i, 25 + 50j) um from the die's origin (84 bumps) and VSS 25 um to the
right of them (72 bumps). Each 16 um pad covers three M9 straps of its rail,
each fed at the bump's centre height, which makes 252 VDD and 216 VSS feed
points. Every engine must be placed so that the chip's bumps fall on these
positions, or the IR analysis must be repeated. The feed points are ideal
sources, so any drop above them is the chip's own.

The static drop limit of 3% a rail is shared as 2% for the engine grid and
1% inside a slice, because the drops of the two levels add. The analysis
draws each slice's current from the midpoints of its M5 pins, 70.2 um above
its lower edge. The engine grid drops 1.07% on VDD and 1.21% on VSS
(sign-off S44), and a slice 0.39% on VDD and 0.38% on VSS (sign-off S43).

Scan
----

The engine has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chain
``2s+k`` runs through one sixteenth of the spine's flops and then through
chain ``k`` of the two chains of slice ``s``. The chains hold 2,391 to
2,393 flops at the engine (347 or 348 of the spine's and 2,044 or 2,045 of
the slice's), and the slice's two chains 2,044 and 2,045
(``make scan-sim-engine`` on layout E23). The scan flops have only an
inverted output, so a chain inverts at every flop.

In shift both clock ports carry the tester's 100 MHz shift clock, rising
together at the pins. ``test_mode`` is 1 through all scan testing, which
opens every clock gate, and ``scan_en`` is 1 in shift. Both are 0 in
functional mode and are never timed, so they must settle before the next
clock edge. A lockup latch (DLLx1, transparent while the launching clock is
low) stands wherever a chain changes clock domain, because the ``core_clk``
tree reaches the spine's flops about 700 ps after the ``reg_clk`` tree
reaches its own.

The chain order must meet three rules. Every chain starts in the
``core_clk`` domain at its ``scan_in`` port, the register block's
``reg_clk`` flops (75 in layout E23) come last, and no domain's part of a
chain ends on a synchronizer's flop. The layout E23 meets them, with two
lockup latches in all, into and out of the ``reg_clk`` flops.

Routing layers
--------------

The slices route signals on M1 to M5. The engine routes signals on M1 to
M7, with clock nets on M4 to M7, and uses M8 and M9 only for the supply
mesh. The LEF abstract turns every occupied layer into a full obstruction,
so M1 to M9 are all blocked over the outline. The chip routes around the
engine, reaches the side pins on M4 and the bottom pins on M5, and meets
the supply on M9.

Delivered views
---------------

``make pqe_engine-handoff`` builds the views into
``build/pqe_engine/handoff`` from the final engine database. The Liberty
models are written one corner a session, so that no corner takes another's
clock-to-output. Each is written by ``sta`` from the flat design, with both
levels' final netlists, the engine's SPEF and the slice's SPEF in every
instance, the cell libraries of its corner, and the functional constraints
with every ``set_driving_cell``, every ``set_load`` and the on-chip variation
derates dropped. The output loads must be left out before the design is
first timed. ``write_timing_model`` sets them aside, but the output nets keep
the reduced parasitics that the loads went into, and each clock-to-output
table then adds the load a second time (5 fF at the fetch outputs, 10 fF at
the register and scan outputs). Written from the slice's own model instead,
the release 1.0 views stood up to 68 ps from flat timing.

=============  ==================================  ==========================
View           File                                Corner
=============  ==================================  ==========================
layout         ``pqe_engine.gds``                  slices merged
LEF abstract   ``pqe_engine.lef``                  written in the SS session
Liberty        ``pqe_engine_slow.lib``,            SS, TT and FF
               ``_typical.lib``, ``_fast.lib``
netlist        ``pqe_engine.v``                    physical-only cells removed
SPEF           ``pqe_engine.spef``                 the final layout
SDC            ``pqe_engine_func.sdc``,            each mode, with driving
               ``pqe_engine_shift.sdc``            cells, budgets resolved
                                                   on the routed tree
=============  ==================================  ==========================

The Liberty models are written with ``test_mode`` and ``scan_en`` at 0 and
carry no shift timing. The sign-off runs time setup at SS, hold at SS and
FF, and clock slew at TT.

View checks
-----------

``make handoff-check`` compares the views with the layout and with flat
timing. ``HANDOFF_BUILD`` points it at another build folder, and
``HANDOFF_DIR`` at the views alone. Each part fails on any difference, and
on any input that is missing or cannot be read.

The abstract's ``SIZE`` and ``ORIGIN`` must give the ``DIEAREA`` box of the
GDS top cell. Every LEF pin must be labelled in the top cell, and one of its
rectangles must overlap the pin shape that carries its label on the same
layer. Pin shapes and labels are read from the GDS, which has both for every
port, and from the top cell only, because the slices carry pins of the same
names. Every shape on M1 to M7, through the whole hierarchy, must lie inside
the OBS or a pin rectangle of its layer.

The Liberty models at SS and FF are compared with one flat ``sta`` session
per corner, which reads both levels' final netlists, the engine's SPEF and
the slice's SPEF into each instance. The session takes the constraints as
the model is written: driving cells, port delays, derates and clock source
latency are left out, and the clocks are propagated. Each output takes its
table point less the pin's capacitance as its load before the SPEF is read,
because a ``set_load`` on a design that has been timed leaves the driver's
reduced parasitics as they were. The session fails unless the driver of
every compared output sees exactly the table point.

============  =========================================================
Figure        Flat measurement
============  =========================================================
setup, hold   largest margin over the registers that the port reaches,
              from an arrival of 0 ps at 0 ps slew (the scalar's own
              point)
clock to      latest arrival at the port, at the table point nearest the
output        constrained load plus the pin's capacitance, which the
              port takes less that capacitance
============  =========================================================

A figure passes when it agrees within 1%, the sign-off rule for rebuilt
views. ``make handoff-check-selftest`` applies the cases in
``tests/cases/handoff_*`` to copies of the views (a pin moved off its shape
and an OBS shrunk, and one clock-to-output scaled by 5%), and passes only if
each fails for its stated reason.

In release 1.5 (layouts R20 and E23) the abstract passes, and the Liberty
agrees with flat timing at every figure within 1%, worst 1.0 ps and 0.60%
(``reg_rdata[19]`` at FF).

==========  =====  ===========================  ===========================
Ports       Count  SS, worst ps and worst %     FF, worst ps and worst %
==========  =====  ===========================  ===========================
fetch_req   144    -0.6 ps, 0.07%               -0.6 ps, 0.11%
fetch_rsp   152    -0.4 ps, 0.05%               -0.4 ps, 0.08%
reg         63     -1.0 ps, 0.34%               -1.0 ps, 0.60%
scan        32     -1.0 ps, 0.09%               -1.0 ps, 0.14%
==========  =====  ===========================  ===========================

The model is earlier than flat timing at every output. Its output table is
the driver's own load axis, so it leaves out the resistance of the net from
the output buffer to the pin, and the error follows that resistance times
the external load. The register port's nets are the longest and its
clock-to-output the shortest, so the error in percent is largest there. It
is optimistic for the chip's setup.

Known limitations
-----------------

The SRAM macros in the slices have a typical timing and power view only.
The slice times them with a derate of 10% instead of the 5% of every other
cell, and every figure that rests on them is an estimate, the slice's models
at SS and FF included. The kit has no layout for the register file macro,
which the GDS leaves as an empty cell.

No clean ``make signoff`` run of the delivered commit has passed yet.
Release 1.5 gives SIGNOFF PASS at the slice (S43 on layout R20) and at the
engine (S44 on layout E23), run at commit 240151a on the databases that
``make signoff`` built at commit 6e22d81, whose engine sign-off (S42) had
failed only on an assertion guard that 240151a corrects without changing
either netlist. Flat timing of the same layouts passes in both modes at SS
and FF (``runs/release_1.5.rst``). The thinnest margins are the slice's hold
at FF, +4.8 ps alone and in flat timing, its setup at SS, +11.9 ps alone and
in flat timing, its port register skew at SS, 46.5 ps against 50, and the
engine's clock slew at TT, 53.6 ps against 60.
