# Bruchsala-PQE

Bruchsala-PQE is the bidirectional breadth-first path-query engine of a graph
database accelerator, in ASAP7 at 1.0 GHz. It answers shortest-path queries
between two vertices of a 32,768-vertex window. The top level `pqe_engine`
holds the central spine (crossbar, query control, path walker, register
block) and eight instances of the hardened partition `pqe_slice`, each with
seven SRAM macros.

![routed engine](runs/pqe_engine_route.png)

The design is **not signed off**. Both levels are routed to GDS at full size
at 1.0 GHz from one make, with scan chains at both levels, and the sign-off
command has run in full on the slice (run S4, from layout R4) and on the
engine built from that slice's final views (run S5, from layout E6). The
RTL is frozen, and the engine die is 347.76 x 602.64 um (0.2096 mm2), derived
in the specification. Every miss stands in `signoff/pending`, the runs in
`runs/runs.rst`, and the sign-off command's own figures in `runs/signoff.csv`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | WNS >= 0 | slice +3.7 ps; engine -25.6 ps (sign-off, extracted); flat timing not rerun on this pass | S4, S5 (commit of this pass) |
| Hold at FF | WNS >= 0 | slice -25.8 ps (estimate, SRAM address pins); engine -25.1 ps at FF and -31.4 ps at SS, in both modes | S4, S5 |
| Sustained probe rate | >= 4 probes a cycle | 5.192 (model: 6.49 on a large graph, 5.33 on the 32K graph) | bench `test=workload`, runs B2 and S2 |
| Parent lookup | <= 8 cycles, same for every slice | 7 and 7 | bench `test=workload`, runs B2 and S2 |
| SLVT share | <= 35% of cells | slice 5.3%, engine top 7.1% (final netlists) | `make vt-share` on R2 and R3, not rerun on R4 and E6 |
| Slice utilization | 54% at RTL freeze | 53.2% placed, 56.3% after the tree | C6, R4 |
| Channels between slice rows | <= 12 um | 4.32 um | engine floorplan |
| Slice fetch insertion | <= 350 ps at SS | 264 to 270 ps mean, 287.4 ps max | flat timing |
| Coverage | >= 90% lines and branches | slice 100% and 100%; engine 98.9% and 98.0% | S2, S3, and CI |
| Four-state reset check | no control output unknown | pass | `tests/fourstate/run.sh` |
| Scan shift simulation | every chain flushes | slice 2 chains of 2,031; engine 16 chains of 2,369 or 2,370, one lockup latch | `make scan-sim` on R2 and R3, not rerun on R4 and E6 |
| Idle power | <= 15% of full load | 8.3% (estimate, SRAM power left out) | `make idle-power` on R2 and R3, not rerun on R4 and E6 |
| Static IR drop | 1% slice, 2% engine | slice 0.44%; engine 1.19% (VDD) and 1.32% (VSS), fed at 252 and 216 bump points | S4, S5 |
| Routing | no violation | slice 1 (M4 spacing, the same place in R2 and R4); engine 0 | R4, E6 |
| DRC, LVS | pass | slice pass; engine LVS pass, DRC of S5 not finished (S3: 2 M5 markers) | S4, S5 |

Figures that rest on the SRAM macros' timing or power are estimates, because
the kit gives those macros a typical view only.

## Open items

- Timing at both levels: hold at the slice's visited SRAM address and at the
  engine's status registers, setup on the engine's fetch inputs into the
  slices.
- The slice's visited pipeline port registers arrive up to 74 ps after the
  mean, and one scan enable net in each level breaks the slew limit.
- The scan stitcher starts chain 0 in the register port's clock domain and
  changes domain right after the register reset synchronizer's first stage.
- The ECO stage on a routed database is written but does not work yet: its
  detailed route starts over on every net.
- Flat timing and the project's own checks have not been rerun on the final
  netlists of this pass.
- The spine synthesizes to about 23,700 cells, against an estimate of 15,000
  in the plan. The locked size limit of the top level is met.
- The throughput model turns a level around in 26 cycles plus the fetch
  latency, against a budget of 24.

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
