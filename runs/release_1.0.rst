Release 1.0
===========

Release 1.0 is commit 4720ef8. ``make signoff`` ran in a clean clone of that
commit with an empty ``build/`` folder, on 8 cores (``taskset -c 0-7``, 8
threads). It built the slice (layout R7), its views, the engine (layout E9)
and its hand-off views, and then ran the sign-off command at both levels
(runs S9 and S10) and the project's own checks side by side. The flow
is the one of commit 39e0e57, which built R5 and E7.

The first invocation started at 21:50 and stopped after 3 h 3 min, when the
kernel's out-of-memory killer ended the engine's detailed router in its
second optimization iteration (23 GB at its peak, beside two experiment
routers on the other cores). The same command was run again in the same
checkout at 00:57 and went on from the engine's global route. It ended at
03:04, after 2 h 6 min, with exit status 2, because the sign-off verdict at
both levels is FAIL and flat timing fails. The layout steps of the first
invocation took 24 min (slice clock tree), 8 min (slice global route),
61 min (slice detailed route), and the engine's detailed route 52 min in the
second.

Layouts R7 and E9 do not repeat R5 and E7 exactly, although the flow is the
same: the slice's global-route summary read setup +15.0 ps and hold +6.0 ps
against R5's +16.4 ps and +10.0 ps, and its insertion delay is 317.4 ps at
SS against 319.0 ps. R5 and E7 had been built in steps across sessions, and
R5's synthesis and placement had been run again once while its later stages
were kept.

Verdicts
--------

Slice (S9): 23 checks pass. Open or failed::

    fail setup/func/SS: -0.017246 ns, g_parent[3].u_parent_update.read_pointer[1]$_SDFF_PN0_/QN
         to g_parent[3].u_ram.u_macro/wd_in[17]; 25 of 9058 endpoints miss (SRAM write data, an estimate)
    fail hold/func/FF: -0.001793 ns, ctrl_command[1] to ctrl_command_q[1]$_DFF_P_/D; 2 of 9058 endpoints
    fail port_skew/func/SS/core_clk: 0.089829 ns (at most 0.05), ctrl_vertex_q[2]$_DFF_P_/CLK at 0.4463,
         mean 0.3565; 76 of 224 port registers over
    fail slew/func/TT: 297.3 ps (at most 60), u_lookup.read_field[2]$_DFF_P_/CLK; 14 of 4062 pins over
    fail slew/func/SS: 119 pins over; worst _27204_/A 0.4195 ns (at most 0.32)
    fail record: the figures differ from runs/signoff.csv, which holds S6 and S7

Engine (S10): 23 checks pass, among them DRC (258 rules), LVS, the static IR
drop (1.15% on VDD and 1.06% on VSS, against 2%), crossings and the die area
goal (209,574 um2 against 209,575). Open or failed::

    fail setup/func/SS: -0.02194 ns, u_query_control.state[0]$_SDFFE_PN0P_/QN to
         u_query_control.meet_vertex[11]$_SDFFE_PN0P_/D; 1 of 12250 endpoints
    fail hold/func/FF: -0.009982 ns, g_slice[0].u_row.spine_stat_count[2]$_SDFF_PN0_/QN to
         u_query_control.count_hold[2]$_SDFFE_PP0P_/D; 12 of 12262 endpoints
    fail slew/func/TT: 109.88 ps (at most 60), scan_lockup_1/CLK; 1 of 5636 pins over
    fail slew/func/SS: 45 pins over; worst _27924_/Y 0.4202 ns (at most 0.32)
    fail crossings: nothing fails under the pending row pqe_engine:crossings, so the scan path
         from scan_lockup_1 is confirmed as listed
    fail levels: no run of the slice has judged this GDS
    fail record: as at the slice

The levels check ran while the slice's own run was still going, because
this version of ``make signoff`` started both levels' runs side by side. It
would have stayed open in any case, since the slice fails. ``make
signoff`` now runs the slice first.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - fail: func setup -55.5 ps at SS (200 endpoints), hold -13.7 ps at SS
       and -19.5 ps at FF, shift hold -10.0 ps at FF; insertion to the fetch
       registers 347.0 ps at most (pass)
   * - ``make scan-sim-slice``, ``make scan-sim-engine``
     - pass: 2 chains of 2,031 flops, and 16 chains of 2,383 or 2,384 with
       2 lockup latches
   * - ``make vt-share``
     - pass: SLVT 5.0% of the slice's cells, 9.2% of the engine's
   * - ``make idle-power``
     - pass: 2.885 mW idle against 37.079 mW at full load, 7.8% (estimate,
       SRAM power left out)
   * - ``make check-floorplan``
     - pass: 12 rules
   * - ``make fourstate``
     - pass, and its self-test fails the run without reset as expected

The path groups and the parent lookup in ``runs/flat_timing``, and the
view check in ``runs/handoff_check``, come from the later flat timing and
``make handoff-check`` of commit 135e397 on the release's build folder.
These two had not joined ``make signoff`` at the release commit. The
summary figures of that flat timing equal those of the release's own.

The parent lookup took 7 cycles in every slice in the bench on RTL and in
the gate-level run of the final netlist inside S10 (``test=workload``, every
seed: ``lookup_cycles_max`` and ``lookup_cycles_min`` both 7).

The pictures ``runs/pqe_engine_route.png`` and ``runs/pqe_slice_route.png``
show layouts E9 and R7, drawn by ``make pqe_engine-route-image`` and ``make
pqe_slice-route-image`` in the release checkout after the run.
