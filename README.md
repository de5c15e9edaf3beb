# Bruchsala-PQE

Bruchsala-PQE is the bidirectional breadth-first path-query engine of a graph
database accelerator, in ASAP7 at 1.0 GHz. It answers shortest-path queries
between two vertices of a 32,768-vertex window. The top level `pqe_engine`
holds the central spine (crossbar, query control, path walker, register
block) and eight instances of the hardened partition `pqe_slice`, each with
seven SRAM macros.

![routed engine](runs/pqe_engine_route.png)

The design is **not signed off**. Both levels are synthesized, placed and
through their clock trees at full size at 1.0 GHz, with scan chains at both
levels, and the engine is routed with no router violation (its sign-off
layout checks are in `runs/signoff.rst`). The RTL is frozen, and the engine die is 347.76 x 602.64 um
(0.2096 mm2), derived in the specification. Detailed routing, GDS and the
full sign-off run have not finished at either level, so the figures below
come from the clock tree stage with placement parasitics, from placement, or
from RTL simulation. The open items stand in `signoff/pending`, and the runs
in `runs/runs.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | WNS >= 0 | slice +7.3 ps (clock tree stage); engine top -16.3 ps (routed, sign-off) | runs C4 (commit c35a21d), S1 (commit a18fcc9) |
| Hold at FF | WNS >= 0 | slice +10.5 ps (clock tree stage); engine top -43.1 ps in func, -670.6 ps in shift at SS (routed, sign-off) | runs C4, S1 |
| Sustained probe rate | >= 4 probes a cycle | 5.192 (model: 6.49 on a large graph, 5.33 on the 32K graph) | bench `test=workload`, run B2, again after the RTL freeze |
| Parent lookup | <= 8 cycles, same for every slice | 7 and 7 | bench `test=workload`, run B2 |
| SLVT share | <= 35% of cells | slice 3.7%, engine top 4.5% (clock tree stage) | runs C4, T6 |
| Slice utilization | 54% at RTL freeze | 53.0% placed, 57.1% after the clock tree | runs P2, C4 |
| Channels between slice rows | <= 12 um | 4.32 um | engine floorplan |
| Coverage | >= 90% lines and branches | slice 100% and 100%; engine 98.9% and 98.0% | `signoff run --only coverage` at both levels, in CI |
| Four-state reset check | no control output unknown | pass | `tests/fourstate/run.sh` |
| Scan shift simulation | every chain flushes | slice 2 chains of 2,031; engine 16 chains of 2,369 or 2,370, on placed netlists | `make scan-sim` |
| Idle power | <= 15% of full load | estimate 11.6% on development netlists (slice after global route, engine placed, no engine tree) | `make idle-power` on development netlists |
| Static IR drop | 1% slice, 2% engine | not run | |
| Routing | no violation | engine top 0 router violations; slice stopped at 50 | runs S1, R1 |
| Flat timing, DRC, LVS | pass | not run on final data | |

Figures that rest on the SRAM macros' timing are estimates, because the kit
gives those macros a typical view only.

## Open items

- The slice's detailed routing stalled near 50 violations in one spot beside
  its spine-edge pins.
- At the engine, the eight `fetch_req_ready` inputs miss hold at FF by
  57.2 ps, and the trunk gate's enable misses setup by 11.0 ps.
- The engine's scan chains mix `reg_clk` and `core_clk` flops without
  lockup latches, which fails hold in shift mode.
- The slice's insertion delay to its fetch registers reads about 404 ps in
  flat timing on clock-tree data, against the 350 ps budget.
- The spine synthesizes to about 23,700 cells, against an estimate of 15,000
  in the plan. The crossbar takes about 13,000 and the path buffer 4,800.
  The locked size limit of the top level is met.
- The throughput model turns a level around in 26 cycles plus the fetch
  latency, against a budget of 24.
- No ECO stage and no engine hand-off views yet.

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
    make signoff         # both levels from scratch, the sign-off command at
                         # each level and the project's own checks
    make help

`build/` is the work folder. It may be a link to a cache folder, and every
result in it is rebuilt by make from committed files.
