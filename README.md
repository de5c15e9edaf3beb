# Bruchsala-PQE

Bruchsala-PQE is the bidirectional breadth-first path-query engine of a graph
database accelerator, in ASAP7 at 1.0 GHz. It answers shortest-path queries
between two vertices of a 32,768-vertex window. The top level `pqe_engine`
holds the central spine (crossbar, query control, path walker, register
block) and eight instances of the hardened partition `pqe_slice`, each with
seven SRAM macros.

![routed engine](runs/pqe_engine_route.png)

The release 1.1 run of `make signoff` from a clean checkout (commit 8039ebd)
gives SIGNOFF PASS at `pqe_slice` (sign-off S19 on layout R11) and SIGNOFF
FAIL at `pqe_engine` (sign-off S20 on layout E14), where two clock pins
exceed the clock slew limit at TT. Every other check of the engine passes,
flat timing across both levels passes in both modes at both corners, and so
do the project's own checks. The engine is therefore not signed off. Both
levels are routed to GDS at full size at 1.0 GHz, with scan chains at both
levels, and the engine die is 347.76 x 602.64 um (0.2096 mm2), derived in
the specification. The runs are in `runs/runs.rst`, the release in
`runs/release_1.1.rst`, and the open misses in `signoff/pending`.

## Targets and results

The figures come from the release 1.1 run at commit 8039ebd: slice layout
R11 and its sign-off S19, engine layout E14 and its sign-off S20, and flat
timing and the project's own checks in the same run
(`runs/release_1.1.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | WNS >= 0 | slice +16.9 ps; engine +8.3 ps; flat +8.3 ps | S19, S20, `make flat-timing` |
| Hold at FF | WNS >= 0 | slice +5.6 ps; engine +12.3 ps; flat +6.4 ps (func and shift) | S19, S20, `make flat-timing` |
| Clock skew at port registers | <= 50 ps | slice 25.1 ps; engine pass | S19, S20 |
| Clock slew | <= 60 ps at TT | slice 42.7 ps; engine 90.5 ps at 2 of 5,636 pins (fail) | S19, S20 |
| Pin slew | <= 320 ps at SS | slice 310.6 ps at most; engine 295.0 ps at most | S19, S20 |
| Sustained probe rate | >= 4 probes a cycle | 5.192 (whole search 3.149) | bench `test=workload` in S19 and S20 |
| Parent lookup | <= 8 cycles, same for every slice | 7 in every slice, on RTL and netlist | S19, S20 |
| SLVT share | <= 35% of cells | slice 8.8%, engine 8.5% | `make vt-share` |
| Slice utilization | 54% at RTL freeze | 53.2% placed | `make check-floorplan` |
| Channels between slice rows | <= 12 um | 4.32 um | engine floorplan |
| Slice fetch insertion | <= 350 ps at SS | 344.8 ps at most | `make flat-timing` |
| Coverage | >= 90% lines and branches | pass at both levels | S19, S20 |
| Four-state reset check | no control output unknown | pass | `make fourstate` |
| Scan shift simulation | every chain flushes | slice 2 chains of 2,031; engine 16 chains, two lockup latches | `make scan-sim-slice`, `make scan-sim-engine` |
| Idle power | <= 15% of full load | 8.5%, 3.485 of 40.769 mW (estimate, SRAM power left out) | `make idle-power` |
| Static IR drop | 1% slice, 2% engine | slice 0.44% (VDD) and 0.36% (VSS); engine 1.27% (VDD) and 1.26% (VSS) | S19, S20 |
| Routing, DRC, LVS | pass | pass at both levels | S19, S20 |
| Die area | <= 209,575 um2 | 209,574 um2 | S20 |
| Hand-off views | abstract and Liberty agree with the layout and flat timing within 1% | pass, worst 1.1 ps (0.77% on `reg_rdata[21]` at FF) | `make handoff-check` |

Figures that rest on the SRAM macros' timing or power are estimates, because
the kit gives those macros a typical view only.

## Releases

| Release | Commit | Slice | Engine | Flat timing | Record |
|---|---|---|---|---|---|
| 1.0 | 4720ef8 | SIGNOFF FAIL (S9) | SIGNOFF FAIL (S10) | fail | `runs/release_1.0.rst` |
| 1.1 | 8039ebd | SIGNOFF PASS (S19) | SIGNOFF FAIL (S20), clock slew at 2 pins | pass | `runs/release_1.1.rst` |

Between the two releases, slice layout R10 and engine layout E13b were
built stage by stage with the flow of release 1.1, and gave SIGNOFF PASS at
both levels (S14 and S18, `runs/closure_r10.rst`).

## Open items

- The engine's clock slew at TT is 90.5 ps against 60 at two pins in S20,
  each an outlier of its clock net (`runs/release_1.1.rst`). The clock tree
  step now gives such outliers a buffer of their own. On E14's placement
  (run CK1) the clock slew is then 54.3 ps at most, and the sign-off
  command's slack, electrical and clocks checks pass (S21), but no release
  run has confirmed it yet.
- The slice's hold at FF (+5.6 ps in S19) leaves little of the 4 to 6 ps
  that flat timing takes from hold inside a block. Flat timing passes at
  +6.4 ps.
- Both levels' last endpoints were mended by their ECO stages in release
  1.1: 13 SLVT swaps at the slice (X8), and 168 delay cells with every
  signal net routed again at the engine (X9).
- The slice's detailed route differs with the thread count. At 12 threads
  the wire from the clock pin to the root buffer came out longer than at 6,
  and the slice's insertion at SS rose by about 18 ps (287.9 against
  270.5 ps in its view).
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
