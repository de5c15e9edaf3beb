# Bruchsala-PQE

Bruchsala-PQE is the bidirectional breadth-first path-query engine of a graph
database accelerator, in ASAP7 at 1.0 GHz. It answers shortest-path queries
between two vertices of a 32,768-vertex window. The top level `pqe_engine`
holds the central spine (crossbar, query control, path walker, register
block) and eight instances of the hardened partition `pqe_slice`, each with
seven SRAM macros.

![routed engine](runs/pqe_engine_route.png)

The design is **not signed off**. Both levels are routed to GDS at full size
at 1.0 GHz from one make, with scan chains at both levels. In this pass the
slice was rebuilt (layout R5) and the engine was built from its final views
(layout E7), both from the flow of commit 39e0e57, and the sign-off command
ran in full on each (runs S6 and S7). Flat timing and the project's own
scripts ran on the same final netlists. The RTL is frozen, and the engine
die is 347.76 x 602.64 um (0.2096 mm2), derived in the specification. Every
miss stands in `signoff/pending`, the runs in `runs/runs.rst` and
`runs/closure.rst`, and the sign-off command's own figures in
`runs/signoff.csv`.

## Targets and results

All runs are from the flow of commit 39e0e57.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | WNS >= 0 | slice +4.6 ps; engine -53.2 ps (query control) and -12.7 ps (fetch inputs); flat -81.7 ps (crossbar into slices 0 and 4) | S6, S7, `make flat-timing` |
| Hold at FF | WNS >= 0 | slice -3.4 ps (estimate, SRAM write data); engine -4.6 ps; flat -5.8 ps (func), -6.7 ps (shift) | S6, S7, `make flat-timing` |
| Clock skew at port registers | <= 50 ps | slice 90.5 ps; engine pass | S6, S7 |
| Clock slew | <= 60 ps at TT | slice 260.1 ps (28 pins); engine 84.9 ps (one lockup latch) | S6, S7 |
| Pin slew | <= 320 ps at SS | slice pass; engine 45 pins, worst 419 ps | S6, S7 |
| Sustained probe rate | >= 4 probes a cycle | 5.192 (model: 6.49 on a large graph, 5.33 on the 32K graph) | bench `test=workload` in S6 and S7 |
| Parent lookup | <= 8 cycles, same for every slice | 7 and 7 (bench), 7 register stages in every slice (flat timing) | bench `test=workload` in S6 and S7, `make flat-timing` |
| SLVT share | <= 35% of cells | slice 5.1%, engine 9.1% | `make vt-share` |
| Slice utilization | 54% at RTL freeze | 53.2% placed, 56.3% after the tree | R5 |
| Channels between slice rows | <= 12 um | 4.32 um | engine floorplan |
| Slice fetch insertion | <= 350 ps at SS | 340.5 to 345.3 ps mean, 362.4 ps max over every fetch register | `make flat-timing` |
| Coverage | >= 90% lines and branches | pass at both levels | S6, S7, and CI |
| Four-state reset check | no control output unknown | pass | `make fourstate` |
| Scan shift simulation | every chain flushes | slice 2 chains of 2,031; engine 16 chains of 2,383 or 2,384, two lockup latches | `make scan-sim-slice`, `make scan-sim-engine` |
| Idle power | <= 15% of full load | 7.8% (estimate, SRAM power left out) | `make idle-power` |
| Static IR drop | 1% slice, 2% engine | slice 0.49%; engine 1.06% (VDD) and 1.21% (VSS), fed at 252 and 216 bump points | S6, S7 |
| Routing | no violation | slice 0; engine 0 | R5, E7 |
| DRC, LVS | pass | pass at both levels (the deck samples windows: 427 of 2,135 at the engine) | S6, S7 |

Figures that rest on the SRAM macros' timing or power are estimates, because
the kit gives those macros a typical view only.

## Closed in this pass

- The slice's M4 spacing fault, its test-net slew and its hold miss at the
  visited SRAM (S4), by a gap between the stacked FIFOs, buffer trees at
  the loads' centres and hold buffers placed on the short branch.
- The engine's scan chains: every chain starts in `core_clk`, and no
  segment ends on a synchronizer, so `scan_in` is constrained.
- The spine's row registers are kept apart in synthesis, which removed the
  flat-timing misses on `lookup_req_index`.
- Reset tests for every case of the requirements, listed in the
  specification.

## Open items

- Timing: the engine's meeting capture in query control and its fetch
  inputs, whose budget is taken by a late crossbar clock branch (its ICGx1
  gate drives the tree at 229 ps of slew); small hold misses at both levels;
  flat setup into the slices' crossbar input registers through a hold
  buffer that the slice's timing model does not show.
- Clocks in the slice: port skew and clock slew grew in R5, because the new
  port branches and wide-net splits were placed by placement estimates
  that understate long clock wires.
- Pin slew at the engine (45 pins) and the slew at one lockup latch's clock.
- The ECO stage on a routed database does not work after three attempts.
- The spine synthesizes to about 24,000 cells, against an estimate of 15,000
  in the plan. The locked size limit of the top level is met.
- The RTL turns a level around in 32 cycles plus the fetch latency (bench
  `test=lookup`), and the throughput model in 26, against a budget of 24.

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
    make help

`build/` is the work folder. It may be a link to a cache folder, and every
result in it is rebuilt by make from committed files.
