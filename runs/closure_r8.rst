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
stubborn-tile iteration, in 70 minutes.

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
