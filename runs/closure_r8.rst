Slice layouts R8 and R9, engine layouts E10 and E11
===================================================

These runs take the clock-by-region slice tree of R6d to sign-off, and the
engine changes of E8 with it. Every run started from the placed databases
of R5 (slice) and E8 (engine), whose flow up to placement is unchanged. The
figures at global routing come from the project's own measurement with the
global router's parasitics at SS and FF. Runs shared the machine's 15
cores, with 2 to 8 threads each as noted.

R8: repair after global routing with the placement stage's margins
-------------------------------------------------------------------

R6d's global-routed database still held the net that failed the slew
limit in sign-off S9 (release layout R7): ``net3091``, a BUFx10 placed by
the placement repair with 111 loads of ``_00137_``, read 298 ps at its far
loads by global-route parasitics and 419.5 ps once routed. The repair after
global routing called ``repair_design`` without margins, so it passed
every net under the 320 ps limit. With the placement stage's margins (20%
on slew, 10% on capacitance) the net is split, and no pin reads more than
256 ps by global-route parasitics.

R8 is R6d's tree stage followed by that repair. Its global route gave the
same slack as R6d (setup +8.8 ps at SS, hold +5.2 ps at FF), and the
detailed router (8 threads) ended with no violation after its seventh
stubborn-tile iteration, in 72 minutes.

Sign-off S11 on R8 ran every check and failed only on the three pending
rows that it no longer needed (``nothing fails under the pending row``).
With those rows taken out, S11b gave **SIGNOFF PASS at** ``pqe_slice``
(26 checks passed, the lock compared in CI only).

.. list-table::
   :header-rows: 1

   * - Figure
     - S9 on R7 (release 1.0)
     - S11b on R8
   * - Setup at SS
     - -17.2 ps
     - +8.8 ps
   * - Hold at FF
     - -1.8 ps
     - +1.6 ps
   * - Port skew at SS
     - 89.8 ps
     - 37.4 ps (``xbar_in_data_q[15]`` at 419.5 ps, mean 382.0 ps)
   * - Clock slew at TT
     - 297.3 ps
     - 47.5 ps (``fetch_rsp_data_q[1]``)
   * - Worst pin slew at SS
     - 419.5 ps (119 pins over)
     - 299.1 ps (``_30568_/A2``, none over)
   * - Static IR drop
     - 0.50%
     - 0.34%
   * - DRC, LVS, routing
     - pass
     - pass

The hold figure at FF leaves less than the 4 to 6 ps by which flat timing
reads hold inside a slice worse than the slice's own run. The mutant check
passes with two survivors that no bench test kills: the clock of
``g_parent[3]``'s SRAM inverted (survivor 10), and the command start
condition of the slice control held at 1 (survivor 94). Both were drawn in
the release run too.

R9: clock gates and the clock pin's driver
------------------------------------------

R8's tree reached the fetch request registers at 410 ps at SS by global
route parasitics, against the 350 ps that the specification holds the
slice to. The tree builder balances every free branch to the gated ones,
and inserted 58 delay buffers to do so. The gated branches were the deepest
because the RTL's ICGx1 drove the first buffer of its subtree at 76 ps of
slew, and a gate's registers came 119 ps after its clock pin on average.
The slice's constraints also drove its clock pin with a BUFx4, while the
engine's trunk drives each pin from a BUFx12f row buffer.

Every slice clock gate now takes an ICGx3 before the tree is built. R9a
and R9b also drove the slice clock pin with a BUFx12f in both modes'
constraints, and R9a set the tree builder's sink cluster size to 30, which
R9b left at its default. The slice's sign-off configuration names a BUFx4
for every input port, clocks included, and an entry for one port can only
tighten that, so CI's early sign-off failed the BUFx12f (``driver/func:
core_clk: driven by BUFx12f_ASAP7_75t_L, and the specification has
BUFx4_ASAP7_75t_R``). The constraints keep the BUFx4. The views are written
without driving cells, so the engine and flat timing see the trunk's own
drive either way. At the tree stage the BUFx12f brought the clock to the
region buffers 31.5 ps earlier than R6d's BUFx4 (84.3 against 115.8 ps),
so by the slice's own constraints R9's registers come about 30 ps later
than the table below gives.

.. list-table::
   :header-rows: 1

   * - Run
     - Delay buffers
     - Gate to registers (ps, mean)
     - Registers' mean at SS (ps)
     - Fetch request registers at SS (ps)
     - Port registers at SS (ps, min to max)
     - Setup SS / hold FF at global route (ps)
   * - R6d and R8
     - 58
     - 119.3
     - 417.8
     - 410.1
     - 410.1 to 446.4
     - +8.8 / +5.2
   * - R9a
     - 34
     - 95.5
     - 355.1
     - 324.8
     - 324.8 to 379.2
     - +14.3 / +8.5
   * - R9b
     - not read
     - not read
     - 350.4
     - 323.9
     - 323.9 to 371.2
     - -10.6 / +7.8

The delay buffer and gate figures are read at the tree stage with placement
parasitics, the rest after global routing. R9b's setup miss is the class of
S9's: the write data of ``g_parent[3]``'s SRAM from its update queue's read
pointer (6 endpoints, -42.9 ps in all), a path that takes the 40 ps by which
the SRAM clocks lead the registers. R9a met it by 14.3 ps. The cluster size
is not kept, since one trial gives no reason for it.

R9b was then routed (8 threads, no violation) and taken through the ECO
stage, whose record (run X5) gives the figures. Its extraction before the
ECO read setup -9.1 ps at SS and hold +5.7 ps at FF. Sign-off S13 on the
ECO's output passed slack (setup +16.2 ps, hold +5.6 ps at FF) and clocks
(port skew 23.1 ps, clock slew 41.2 ps at TT), with the slice's own BUFx4
clock driver, but failed on the ECO's routing.

E10: engine built on views of a global-routed slice
----------------------------------------------------

E10 started the engine's tree stage from views written from R6d's
global-routed database before R8 was routed, so that the engine did not
wait for the slice's router. Those views were written with placement
parasitics and gave the slice an insertion delay of 396.5 ps at SS and
265.8 ps at FF. R8's views, from its routed database, gave 351.9 ps and
226.4 ps. The engine balances its spine to the slice's registers from these
figures, so E10's spine would have stood about 45 ps after R8's registers,
which the fetch inputs' budget and the slice-to-spine hold pay for. E10 was
stopped in its router's late iterations (5 violations), and E11 built the
engine's tree again from R8's routed views.

E11: engine on R8's views
-------------------------

E11 starts from E8's placement and builds the tree from R8's views. The
spine's delay chain took 13 BUFx24 (SLVT) stages to meet R8's registers at
SS, after which two were taken out once the cells were legal (spine
registers 3.0 ps before the slices' registers at SS). Global routing gave
setup +5.7 ps at SS and hold +10.0 ps at FF, with 214 slice input pins over
150 ps of slew before the repeaters and 7 after. The router (7 threads)
ended with no violation in 65 minutes.

E11's placement was made with R5's abstract of the slice, which differs
from R8's in six places: the obstructions on the Vt implant layers LVTN,
LVTP, RVTN, RVTP and SLVTN, and one more that the check's summary does not
name. Sign-off's ``macros`` check compares the two and
fails on that. A ``make signoff`` from a clean checkout builds the engine's
floorplan from the current views and has no such difference.

Sign-off S12 on E11, with R8's views and S11b's run for the ``levels``
check:

.. list-table::
   :header-rows: 1

   * - Figure
     - S10 on E9 (release 1.0)
     - S12 on E11
   * - Setup at SS
     - -21.9 ps, 1 endpoint
     - -14.3 ps, 3 endpoints (``u_query_control.state[0]`` to ``meet_vertex[13]``)
   * - Hold at FF
     - -10.0 ps (row status into query control)
     - -9.4 ps, 2 endpoints (``scan_in[11]`` to ``u_crossbar.xbar_in_data[120]/SI``)
   * - Pin slew at SS
     - 45 pins, 420.2 ps
     - 2 pins, ``_40509_/B`` 370.9 ps and ``block_input_1529071/A`` 347.2 ps
   * - Clock slew at TT
     - 109.9 ps (lockup latch)
     - pass
   * - Slice abstract
     - pass
     - fails on the implant layers (see above)
   * - Static IR drop
     - 1.15% on VDD, 1.06% on VSS
     - 1.16% on VDD, 1.21% on VSS
   * - DRC, LVS, routing, die area goal
     - pass
     - pass
   * - Levels (the slice's own run)
     - fail (S9)
     - pass (S11b)

S12 ends with SIGNOFF FAIL: ``macros`` fails as above, ``slack`` and
``electrical`` stay open under their pending rows, and ``clocks`` and
``levels`` failed only because their pending rows were no longer needed,
which are now removed. The mutant check passes with three survivors: one
bit of the visited pipeline's clear word inverted (survivor 5), the visited
SRAM's write clock inverted (16), and the query control's ``searching``
condition of the search-probe count held at 1 (92). ``runs/signoff.csv``
holds the figures of S11b and S12, written by ``signoff run --record``.

Flat timing of R8 and E11 (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - -38.2 (4 endpoints)
     - -22.3 (2 endpoints)
   * - func, FF
     - +300.4
     - -40.0 (5 endpoints)
   * - shift, SS
     - +134.5
     - +10.5
   * - shift, FF
     - +453.8
     - -8.1 (1 endpoint)

The worst setup path runs from ``g_slice[7].u_row.lookup_req_valid`` into
slice 7's ``lookup_req_valid_q`` through two repeaters on the engine's wire
and three hold delay cells at the slice's input pin, which take 331 ps
together. The slice puts them there for its own input hold budget, which
lets an input change at the mean clock arrival. The worst hold paths start
at ``scan_in[11]`` and end at the scan input of a crossbar register. The
slices' insertion delay to their fetch registers is 413.9 to 419.4 ps at SS,
over the 350 ps budget, as R8's tree gave at global routing.

The project's other checks on R8 and E11:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make vt-share``
     - pass
   * - ``make scan-sim-slice``
     - pass
   * - ``make fourstate``
     - pass
   * - ``make idle-power``
     - pass
   * - ``make handoff-check``
     - abstract passes; the Liberty, now written from the flat design, is
       over 1% at 375 figures at SS and 103 at FF (802 and 491 in release
       1.0), worst 24.6 ps on ``scan_out[0]``; every setup and hold figure
       of an input is within 1% at both corners, and every figure over is a
       clock-to-output, later in the model than in flat timing (1.4% at the
       fetch outputs at SS), for a cause not found
