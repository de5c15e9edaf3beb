# Bruchsala-PQE

Bruchsala-PQE is the bidirectional breadth-first path-query engine of a graph
database accelerator, in ASAP7 at 1.0 GHz. It answers shortest-path queries
between two vertices of a 32,768-vertex window. The top level `pqe_engine`
holds the central spine (crossbar, query control, path walker, register
block) and eight instances of the hardened partition `pqe_slice`, each with
seven SRAM macros.

![routed engine](runs/pqe_engine_route.png)

Both levels are signed off: sign-off S14 on slice layout R10 and sign-off
S18 on engine layout E13b give SIGNOFF PASS. Flat timing across both levels
passes in both modes at both corners, and so do the project's own checks.
Both levels are routed to GDS at full size at 1.0 GHz, with scan chains at
both levels. The RTL is frozen, and the engine die is 347.76 x 602.64 um
(0.2096 mm2), derived in the specification. The layouts were built stage by
stage, and one `make signoff` from a clean checkout has not yet rebuilt
them. The runs are in `runs/runs.rst`, the latest in
`runs/closure_r10.rst`, and the one open miss in `signoff/pending`.

## Targets and results

The figures come from slice layout R10 and its sign-off S14, engine layout
E13b after its ECO stage (run X7) and its sign-off S18, and flat timing and
the project's own checks on the same two layouts. R10 was built with the
slice flow of commit db69eec from R8's placement, and E13b with the engine
flow of commit 581f69d and the ECO stage of commit 5969f16
(`runs/closure_r10.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | WNS >= 0 | slice +0.3 ps (estimate); engine +5.7 ps; flat +0.3 ps | S14, S18, `make flat-timing` |
| Hold at FF | WNS >= 0 | slice +5.1 ps; engine +4.4 ps; flat +4.4 ps (func and shift) | S14, S18, `make flat-timing` |
| Clock skew at port registers | <= 50 ps | slice 26.0 ps; engine pass | S14, S18 |
| Clock slew | <= 60 ps at TT | slice 45.9 ps; engine 48.2 ps | S14, S18 |
| Pin slew | <= 320 ps at SS | slice 284.2 ps at most; engine 316.4 ps at most | S14, S18 |
| Sustained probe rate | >= 4 probes a cycle | 5.192 (whole search 3.149) | bench `test=workload` in S14 and S18 |
| Parent lookup | <= 8 cycles, same for every slice | 7 in every slice, on RTL and netlist | S14, S18 |
| SLVT share | <= 35% of cells | slice 8.9%, engine 8.9% | `make vt-share` |
| Slice utilization | 54% at RTL freeze | 53.2% placed | `make check-floorplan` on R10's placement |
| Channels between slice rows | <= 12 um | 4.32 um | engine floorplan |
| Slice fetch insertion | <= 350 ps at SS | 318.2 to 321.7 ps | `make flat-timing` |
| Coverage | >= 90% lines and branches | pass at both levels | S14, S18 |
| Four-state reset check | no control output unknown | pass | `make fourstate` |
| Scan shift simulation | every chain flushes | slice 2 chains of 2,031; engine 16 chains, two lockup latches | `make scan-sim-slice`, `make scan-sim-engine` |
| Idle power | <= 15% of full load | 8.6%, 3.475 of 40.577 mW (estimate, SRAM power left out) | `make idle-power` |
| Static IR drop | 1% slice, 2% engine | slice 0.43% (VDD) and 0.36% (VSS); engine 1.07% (VDD) and 1.22% (VSS) | S14, S18 |
| Routing, DRC, LVS | pass | pass at both levels | S14, S18 |
| Die area | <= 209,575 um2 | 209,574 um2 | S18 |
| Hand-off views | abstract and Liberty agree with the layout and flat timing within 1% | pass, worst 1.0 ps (0.79%) on `reg_rdata[8]` at FF | `make handoff-check` |

Figures that rest on the SRAM macros' timing or power are estimates, because
the kit gives those macros a typical view only.

## Release 1.0

Release 1.0 is commit 4720ef8, built by `make signoff` in a clean clone on 8
cores (`runs/release_1.0.rst`). It is not signed off: both levels end with
SIGNOFF FAIL, flat timing fails, and the other own checks pass. The layouts
R10 and E13b above were built after it and have not been through a release
run.

## Open items

- One `make signoff` from a clean checkout has not rebuilt the signed-off
  layouts. R10 was built from R8's placement with the current slice flow,
  and E13b with the current engine flow and then its ECO stage.
- The slice's setup slack at SS is +0.3 ps, an estimate that rests on the
  SRAMs' typical-only timing, and its hold at FF (+5.1 ps) leaves little of
  the 4 to 6 ps that flat timing takes from hold inside a block; flat
  timing passes at +0.3 ps and +4.4 ps.
- The engine's last endpoints were mended by the ECO stage's SLVT swaps
  (11 cells, run X7), so a layout built by `make pqe_engine-final` takes its
  GDS from that stage.
- The mutant runs pass with three survivors that change nothing at the
  engine's ports, so no bench test can catch them: the slice control's
  command register loading on every cycle (slice), one address bit of the
  visited bitmap's clear inverted, which clears the same 128 words in
  another order, and the search-probe count enabled outside the search, when
  no probe moves (engine). The SRAM models now stop on an inverted macro
  clock, which the two other survivors of S11b and S12 were.
- The spine synthesizes to about 24,000 cells, against an estimate of 15,000
  in the plan. The locked size limit of the top level is met.
- The RTL turns a level around in 32 cycles plus the fetch latency (bench
  `test=lookup`), and the throughput model in 26, against a budget of 24.
  Three RTL changes give 28, 30 and 30 cycles, and 24 together, pass the
  bench runs made with them, and cost no slack at global route at either
  level (`runs/level_turnaround.rst`). Together they leave one new mutant
  survivor in fetch control. They are not in the RTL yet, because they need
  a test for that survivor, a new routed layout of both levels and its
  sign-off.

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
