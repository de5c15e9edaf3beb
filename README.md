# Bruchsala-PQE

Bruchsala-PQE is the bidirectional breadth-first path-query engine of a graph
database accelerator, in ASAP7 at 1.0 GHz. It answers shortest-path queries
between two vertices of a 32,768-vertex window. The top level `pqe_engine`
holds the central spine (crossbar, query control, path walker, register
block) and eight instances of the hardened partition `pqe_slice`, each with
seven SRAM macros.

![routed engine](runs/pqe_engine_route.png)

Release 1.5 was built by `make signoff` from a clean checkout on this
machine at 12 threads (run G, `runs/release_1.5.rst`). Its slice was built
first at commit 0f823d7, whose slice inputs are those of 6e22d81, and the
engine, the checks and the sign-off runs followed at commit 6e22d81. The
slice gave SIGNOFF PASS (S41). The engine gave SIGNOFF FAIL on one check
(S42), the gate simulation of its synthesized netlist from one random start,
where an assertion was enabled before the reset had reached it. Commit
240151a changes only that simulation-only guard and gives the same
synthesized netlists, and the sign-off command run again on run G's
databases at that commit gives SIGNOFF PASS at `pqe_slice` (S43) and
`pqe_engine` (S44). The layout of commit 240151a itself was not built from
a clean checkout. Flat timing across both levels and the project's own
checks pass on run G. Both levels are routed at full size at 1.0 GHz, with
scan chains at both levels, and the engine die is 347.76 x 602.64 um
(0.2096 mm2), derived in the specification. The runs are in
`runs/runs.rst`.

Release 1.4 ran `make signoff` from two clean checkouts of one commit
(runs E and F), and both gave SIGNOFF PASS at both levels. Their slices
ended 1.1 ps of setup apart, well inside their room after global routing.
Their engines ended 20.1 ps apart once routed, and both needed the ECO
stage, as run G's engine did for 1.7 ps of hold at FF. The stage accepts a
database only when it meets its guard band of 2 ps of setup and hold and 5
ps of slew slack (`runs/run_to_run.rst`). Release 1.3's commit, run on
another machine of the same kind, stopped in the engine's ECO stage (run
M1), so a pass on this machine does not show a pass on another.

## Targets and results

The figures come from release 1.5 run G: slice layout R20, engine layout
E23 after its ECO stage X30, their sign-off S43 and S44 at commit 240151a,
and flat timing and the project's own checks of the same run
(`runs/release_1.5.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | WNS >= 0 | slice +11.9 ps; engine +34.0 ps; flat +11.9 ps | S43, S44, `make flat-timing` |
| Hold at FF | WNS >= 0 | slice +4.8 ps; engine +12.4 ps; flat +4.8 ps (func and shift) | S43, S44, `make flat-timing` |
| Clock skew at port registers | <= 50 ps | slice 46.5 ps at SS; engine 24.2 ps (`reg_clk`) | S43, S44 |
| Clock slew | <= 60 ps at TT | slice 28.8 ps; engine 53.6 ps | S43, S44 |
| Pin slew | <= 320 ps at SS | slice 265.4 ps; engine 280.6 ps, at most | S43, S44 |
| Sustained probe rate | >= 4 probes a cycle | 5.178 (whole search 3.324) | bench `test=workload` in S43 and S44 |
| Level turnaround, on a chain, one list a level | 24 cycles plus the fetch latency | 24, from the edge that transfers the last neighbor word to the first edge with the next request valid | bench `test=lookup` in S43 and S44 |
| Parent lookup | <= 8 cycles, same for every slice | 7 in every slice, on RTL and netlist | S43, S44 |
| SLVT share | <= 35% of cells | slice 9.2%, engine 4.2% | `make vt-share` |
| Slice utilization | 54% at RTL freeze | 53.2% placed | `make check-floorplan` |
| Channels between slice rows | <= 12 um | 4.32 um | engine floorplan |
| Slice fetch insertion | <= 350 ps at SS | 297.0 ps at most | `make flat-timing` |
| Coverage | >= 90% lines and branches | pass at both levels; engine 99.2% of lines, 98.7% of branches | S43, S44 |
| Four-state reset check | no control output unknown | pass | `make fourstate` |
| Scan shift simulation | every chain flushes | slice 2 chains of 2,044 and 2,045; engine 16 chains, two lockup latches | `make scan-sim-slice`, `make scan-sim-engine` |
| Idle power | <= 15% of full load | 8.1%, 3.347 of 41.478 mW (estimate, SRAM power left out) | `make idle-power` |
| Static IR drop | 1% slice, 2% engine | slice 0.39% (VDD) and 0.38% (VSS); engine 1.07% (VDD) and 1.21% (VSS) | S43, S44 |
| Routing, DRC, LVS | pass | pass at both levels | S43, S44 |
| Die area | <= 209,575 um2 | 209,574 um2 | S44 |
| Hand-off views | abstract and Liberty agree with the layout and flat timing within 1% | pass, worst 1.0 ps (0.60% on `reg_rdata[19]` at FF) | `make handoff-check` |

Figures that rest on the SRAM macros' timing or power are estimates, because
the kit gives those macros a typical view only.

## Releases

| Release | Commit | Slice | Engine | Flat timing | Record |
|---|---|---|---|---|---|
| 1.0 | 4720ef8 | SIGNOFF FAIL (S9) | SIGNOFF FAIL (S10) | fail | `runs/release_1.0.rst` |
| 1.1 | 8039ebd | SIGNOFF PASS (S19) | SIGNOFF FAIL (S20), clock slew at 2 pins | pass | `runs/release_1.1.rst` |
| 1.2 | 14a43b6 | SIGNOFF PASS (S22) | SIGNOFF FAIL (S23), pin slew at 1 pin; finished by hand after the ECO stage | pass | `runs/release_1.2.rst` |
| 1.3 | b2f632f | SIGNOFF PASS (S24) | SIGNOFF PASS (S25), with the pending list emptied (6c4b411) | pass | `runs/release_1.3.rst` |
| 1.4 runs A and B | e547611 | A: not run; B: SIGNOFF FAIL (S28), clock slew at TT on 1 pin | not reached: A's ECO stage stalled at 5,326 routing violations, B's was stopped for memory | not run | `runs/release_1.4.rst` |
| 1.4 runs C and D | e1e0ca0 | C: SIGNOFF OPEN (S29), clock slew at TT on 4 pins; D: SIGNOFF OPEN (S33), clock slew at TT on 4 pins | C: SIGNOFF OPEN (S30), only the slice's verdict open; D: ECO stage kept at +26.2 ps (X24), sign-off not recorded | C: pass; D: pass | `runs/release_1.4.rst` |
| 1.4 runs E and F | c3670ec, signed off at 72c92db | E: SIGNOFF PASS (S37); F: SIGNOFF PASS (S39) | E: SIGNOFF PASS (S38); F: SIGNOFF PASS (S40) | E: pass; F: pass | `runs/release_1.4.rst` |
| 1.5 run G | 6e22d81 (slice at 0f823d7, the same slice inputs), sign-off command run again at 240151a | SIGNOFF PASS (S41 at 6e22d81, S43 at 240151a) | SIGNOFF FAIL at 6e22d81 (S42, gatesim on one random start); SIGNOFF PASS at 240151a (S44) on the same databases | pass | `runs/release_1.5.rst` |

Between releases 1.0 and 1.1, slice layout R10 and engine layout E13b were
built stage by stage with the flow of release 1.1, and gave SIGNOFF PASS at
both levels (S14 and S18, `runs/closure_r10.rst`).

## Open items and known weaknesses

`signoff/pending` is empty. The items below are margins and limits of the
checks, and what has not been run.

- Release 1.5's SIGNOFF PASS at the engine (S44) was given at commit
  240151a on the databases that `make signoff` built at commit 6e22d81,
  whose own engine sign-off (S42) failed on gatesim. Commit 240151a changes
  only simulation-only assertion guards, and its synthesized netlists equal
  run G's (the engine's apart from source line attributes), but no clean
  run of 240151a has been made.
- The slice's port skew at SS is 46.5 ps in run G (S43), against the limit
  of 50, on `fetch_req_vertex[12]`. It was 47.0 and 46.4 ps in release 1.4,
  and 24.1 ps in release 1.3, before the clock tree's outlier rules.
- The engine's clock slew at TT is 53.6 ps in run G (S44) against the limit
  of 60, on `u_crossbar.xbar_in_data[144]`. It was 57.6 and 56.0 ps in
  release 1.4.
- Every full run so far has needed the ECO stage at the engine. In runs C
  to F its setup fell by 17 to 49 ps from global route to the routed
  database. In run G setup fell by 5.1 ps, but hold at FF ended at -1.7 ps.
  The ECO stage routes every signal net again whenever it edits, so its
  result can still move with the route. The swap round after the route and
  the guard band keep it from accepting a database that misses, but a miss
  stops the run. Since commit 19f9af0 it has routed to 0 violations each
  time (X20, X24, X26, X28 and X30). Routing only the changed nets stopped
  on pins without access point at both levels (runs X15 and X17).
- Two engine routing sessions take 22 to 24 GB each, so two full runs of
  `make signoff` cannot route the engine side by side on a 47 GB machine.
  In release 1.4 run F, an engine route beside run E's sign-off and flat
  timing was ended by the kernel's out-of-memory killer, and was started
  again from the same database.
- The engine's last slew pin, a row register input at the end of 142 um of
  M3 in release 1.2, is cleared by the ECO stage's repeater step
  (`runs/release_1.3.rst`). The step acts only on loads that the ECO stage's
  own extraction shows over the limit, so a load that its new route pushes
  over is left, and the stage then refuses its database.
- The slice's hold at FF is +4.8 ps in run G (S43), and flat timing has the
  same +4.8 ps at FF.
- On one machine at one `NUM_CORES` the layouts repeat exactly, through
  routing and the ECO stage. At another thread count the databases part at
  the clock tree stage and the figures at global routing. On another machine
  of the same kind at the same thread count, release 1.3's commit routed to
  other layouts: the engine's setup before its ECO stage was +15.7 ps
  against -38.4 ps here, and its ECO stage refused its database (run M1,
  `runs/run_to_run.rst`). Release 1.3's SIGNOFF PASS rests on the layouts
  of this machine, and releases 1.4 and 1.5 were made on machines of the
  same kind.
- The mutant runs pass with three survivors that change nothing at the
  engine's ports, so no bench test can catch them: the slice control's
  command register loading on every cycle (slice), one address bit of the
  visited bitmap's clear inverted, which clears the same 128 words in
  another order, and the search-probe count enabled outside the search, when
  no probe moves (engine).
- The spine synthesizes to about 24,000 cells, against an estimate of 15,000
  in the plan. The locked size limit of the top level is met.
- The throughput model turns a level around in 26 cycles plus the fetch
  latency, 2 more than the RTL on a chain, so its rates are slightly low
  (`runs/level_turnaround.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | engine testbench and the SRAM behavioural models |
| `model/` | reference model of the search and the cycle-level throughput model |
| `constraints/` | SDC for the `func` and `shift` modes of each level |
| `flow/` | the Tcl flow: `flow/lib/` shared scripts, `flow/BLOCK/` setup, floorplan, pins and grid of each level |
| `scripts/` | project checks that the sign-off command does not make |
| `signoff/` | sign-off configuration of each level and its limits |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface and design review |
| `runs/` | run records, report excerpts and layout pictures |
| `tests/` | model tests, unit benches and the bad inputs of the project's own checks |

## Tools

The project needs the tools of the `chip` machine image: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3. The sign-off command `signoff` is required: it
is the project's sign-off, and nothing in the repository repeats its checks.

## Use

    make test            # what CI runs: lock, design, bench, coverage and mutants
                         # at both levels, model tests, slice placement with
                         # its checks, early sign-off, the four-state run and
                         # the self-tests of the power checks
    make pqe_slice-final # slice to GDS
    make pqe_slice-views # the slice's abstract and timing views
    make pqe_engine-final
    make pqe_engine-handoff  # GDS, LEF, Liberty per corner, netlist, SPEF, SDC
    make signoff         # both levels from scratch, the sign-off command at
                         # each level and the project's own checks
    make handoff-check   # the engine's abstract against its GDS, and its
                         # Liberty against flat timing
    make help

`build/` is the work folder. It may be a link to a cache folder, and every
result in it is rebuilt by make from committed files.
