# Bruchsala-PQE

Bruchsala-PQE is the bidirectional breadth-first path-query engine of a graph
database accelerator, in ASAP7 at 1.0 GHz. It answers shortest-path queries
between two vertices of a 32,768-vertex window. The top level `pqe_engine`
holds the central spine (crossbar, query control, path walker, register
block) and eight instances of the hardened partition `pqe_slice`, each with
seven SRAM macros.

![routed engine](runs/pqe_engine_route.png)

The design is **not signed off**. Both levels are routed to GDS at full size
at 1.0 GHz from one `make signoff`, with scan chains at both levels. The RTL
is frozen, and the engine die is 347.76 x 602.64 um (0.2096 mm2), derived in
the specification. Every miss stands in `signoff/pending`, the runs in
`runs/runs.rst`, and the release run in `runs/release_1.0.rst`.

## Targets and results

The figures come from the release run of commit 4720ef8: slice layout R7
and its sign-off S9, engine layout E9 and its sign-off S10, flat timing and
the project's own checks on the same layouts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | WNS >= 0 | slice -17.2 ps (SRAM write data, estimate); engine -21.9 ps (query control); flat -55.5 ps (crossbar into slice 0) | S9, S10, `make flat-timing` |
| Hold at FF | WNS >= 0 | slice -1.8 ps; engine -10.0 ps (row status into query control); flat -19.5 ps (func), -10.0 ps (shift) | S9, S10, `make flat-timing` |
| Clock skew at port registers | <= 50 ps | slice 89.8 ps; engine pass | S9, S10 |
| Clock slew | <= 60 ps at TT | slice 297.3 ps (14 pins); engine 109.9 ps (one lockup latch) | S9, S10 |
| Pin slew | <= 320 ps at SS | slice 119 pins on one net, 419.5 ps; engine 45 pins, 420.2 ps | S9, S10 |
| Sustained probe rate | >= 4 probes a cycle | 5.192 (whole search 3.149) | bench `test=workload` in S9 and S10 |
| Parent lookup | <= 8 cycles, same for every slice | 7 in every slice, on RTL and netlist, and 7 register stages in every slice by flat timing | S10, `make flat-timing` |
| SLVT share | <= 35% of cells | slice 5.0%, engine 9.2% | `make vt-share` |
| Slice utilization | 54% at RTL freeze | 53.2% placed | R7 |
| Channels between slice rows | <= 12 um | 4.32 um | engine floorplan |
| Slice fetch insertion | <= 350 ps at SS | 335.3 to 340.4 ps mean, 347.0 ps at most | `make flat-timing` |
| Coverage | >= 90% lines and branches | pass at both levels | S9, S10 |
| Four-state reset check | no control output unknown | pass | `make fourstate` |
| Scan shift simulation | every chain flushes | slice 2 chains of 2,031; engine 16 chains of 2,383 or 2,384, two lockup latches | `make scan-sim-slice`, `make scan-sim-engine` |
| Idle power | <= 15% of full load | 7.8%, 2.885 of 37.079 mW (estimate, SRAM power left out) | `make idle-power` |
| Static IR drop | 1% slice, 2% engine | slice 0.50%; engine 1.15% (VDD) and 1.06% (VSS) | S9, S10 |
| Routing, DRC, LVS | pass | pass at both levels | S9, S10 |
| Die area | <= 209,575 um2 | 209,574 um2 | S10 |
| Hand-off views | abstract and Liberty agree with the layout and flat timing within 1% | abstract passes; Liberty off by more than 1% at 802 figures at SS | `make handoff-check` |

Figures that rest on the SRAM macros' timing or power are estimates, because
the kit gives those macros a typical view only.

## Release 1.0

Release 1.0 is commit 4720ef8, built by `make signoff` in a clean clone on 8
cores (`runs/release_1.0.rst`). It is not signed off: both levels end with
SIGNOFF FAIL, flat timing fails, and the other own checks pass. The run
stopped once when the engine's router was killed for memory and was resumed
in the same checkout (5 h 9 min in all).

## Open items

- Slice clocks: the tree crosses the macro band through the logic band, so
  port skew (89.8 ps) and clock slew (297.3 ps) miss. Commit 39e77a4 builds
  one tree for each pin channel and the band (run R6d), which read 26.6 ps
  from the port registers' mean and 60 ps of clock slew at SS by global
  routing. It raises the slice's insertion delay to about 410 ps at the
  fetch request registers, over the 350 ps budget, and it has not yet been
  routed to sign-off.
- Engine: the meeting capture in query control, a hold miss at the status
  row registers, 45 crossbar output pins over the slew limit and the
  lockup latch's clock slew. Commit cd03c01 sizes the crossbar's and
  walker's clock gates, trims the spine's delay chain once placed, adds
  repeaters on slow slice inputs and moves the lockup latch (run E8c,
  +5.0 ps setup and +10.0 ps hold at global routing), not yet signed off.
- Flat timing into the slices' crossbar input registers, through hold delay
  cells at the slice pins that the slice's timing model does not show.
- The engine's Liberty models differ from flat timing by more than 1%.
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
    make handoff-check   # the engine's abstract against its GDS, and its
                         # Liberty against flat timing
    make help

`build/` is the work folder. It may be a link to a cache folder, and every
result in it is rebuilt by make from committed files.
