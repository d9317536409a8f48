# Gerlach-PME

Gerlach-PME is the positioning measurement engine of an NR handset modem. It
captures PRS resource elements from the OFDM demodulator during measurement
gaps, stores them compressed, replays them through delay-search correlators
and reports the strongest delay peaks of every job to the positioning DSP. It
is built in ASAP7 at 983.04 MHz as one top level, `pme_top`, holding eight
copies of one hardened partition, `pme_slice` (four 256 x 128 SRAMs each), one
slice per receive antenna and carrier.

![routed pme_slice](runs/pme_slice_route_10.png)

![routed pme_top](runs/pme_top_route_10.png)

The design is **not signed off**. Since the pass described below, the slice's
pins are fixed in its floorplan at the places of run 10's abstract, on which
the top is routed, and slice run 13 was built with them: it routed with no
violation after its ECO, met setup and slew in the flow's final report, and its
views are committed in `views/`. Its whole `signoff run` and the top's merge
with it have not been run yet. Before that, the slice was rebuilt from the frozen RTL
(run 12), routed, closed by a scripted ECO on the routed database and
streamed to GDS with its timing views. Its whole `signoff run`, started at the
end of this pass, met setup and hold at every corner and passed equivalence,
the bench, gate-level simulation, coverage, power and static IR, but its
routing and LVS checks fail on one short on M3 beside SRAM 2, and its DRC,
electrical and mutant checks had not ended when the pass ended. The last complete whole run
of the slice is that of run 10, from before the RTL freeze. The top (run 10)
is routed after one pass of detailed routing, which left 61,808 violations,
finished and merged to GDS with slice run 12; it misses setup by 358.6 ps and
hold by 157.5 ps at sign-off, and its LVS finds 2,130 shorts and 415 open
nets, the opens at slice pins: run 10 was built on the views of slice run 10,
and run 12 has 98 of its 163 pins elsewhere, so the slice's pins must be fixed
and the top built again. Every open item is listed in `signoff/pending` with
its figure.

The RTL is frozen at commit e0f8100. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Targets

Figures come from the runs named; CI figures from the last landing.

| target | specification | measured | run |
|---|---|---|---|
| clock, pme_slice | 983.04 MHz (1017.25 ps) at SS with OCV | met at SS, TT and FF, setup and hold, in both modes | slice run 12 after its ECO, `signoff run` slack check |
| clock, pme_top | as above | setup -358.6 ps at SS (1,427 endpoints), hold -157.5 ps at FF (1,387 endpoints) (open); -462.3 ps at global route | top run 10, `signoff run` slack check |
| slew, every pin | at most 320 ps | slice 89 pins over at SS, worst 517 ps (open); top 324 pins over in the flow's final report (open) | slice run 10 sign-off after the second ECO; top run 10 |
| pass of 6,552 REs, report to report | at most 6,700 cycles | 6,552 | `+test=workload` of `signoff run --only bench` |
| ingress latency, pins to every capture register | at most 5, equal | 4 for all eight slices, on RTL and on the synthesized netlists | `make latency` on RTL; `scripts/latency_netlists.sh synth` on top run 10 and slice run 12 |
| report latency, west-most slice to report pins | at most 5 | 5, on RTL and on the synthesized netlists | as above |
| slice size | about 24,000 cells | 37,605 at synthesis, 39,400 routed, LAGS = 4 | runs/pme_slice_synth.rst, run 10 |
| top size, own logic | about 17,000 cells | 36,019 at synthesis (runs 8 and 10), 50,567 after the tree and its 10,053 hold buffers | run 8 |
| slice outline | about 3:2, 53% utilization | 177.6 x 119.1 um, 52.6% routed | `make check-targets` on slice run 12 after its ECO (run 10 alike) |
| top outline | about 3:1, channels at most 12 um | 808.2 x 254.6 um (3.17), channels 11.95 um and 11.88 um, every floorplan item met | `make check-targets` on top run 10 |
| SLVT share | at most 28% | slice 2.7% routed, top 0.5% routed, whole design 2.4% (8,825 of 365,358 cells) | `make check-targets` on slice run 12 after its ECO and top run 10 |
| static IR drop | 1.0% slice, 2.0% top | slice 0.86% VDD, 0.85% VSS, fed at the top's 8.64 um M6 straps; top not run | run 10 sign-off after the second ECO |
| slice DRC, LVS, routing | no marker beyond a stock block's | run 10 passed; run 12: one short on M3 fails routing and LVS, DRC not reached (open) | `signoff run` on runs 10 and 12 |
| coverage, lines and branches | at least 90% | passed at both levels (top 98.9% and 98.0%) | `signoff run --only coverage` in CI |
| mutants | 85% of 30, 70% of 20 in control | slice passed; top 26 of 30 and 17 of 20 | `signoff run --only mutants` (slice in its whole run) |
| bus plan | every bus within its bound | every bus within its bound: ingress 4 cycles into every slice, lag streams 5, from the routed top | `make bus-plan` on run 10, runs/pme_top_bus_plan.rst |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog 13 and KLayout. `make model` also needs the Debian
package `rumur`.

## Test command

    bash .ci/run

runs `make -j4 -O ci` (25 minutes, 1,501 s, in the CI run of the last landing): the function checks of both levels
(`signoff run --only lock,design,bench`), coverage and mutants, the latency
script, the slice flow through placement with its floorplan and placement
checks, and `signoff run --early` on the placed slice and on the top,
synthesized against the slice views committed in `views/` (written by
`make pme_slice-views` from the routed slice after its ECO). Open items in
`signoff/pending` keep a failing check open rather than failed.

`make signoff` builds both levels from a clean checkout to GDS and then runs
`signoff run` on each level, flat timing, the bus plan, the target checks on
the final databases, the scan shift through every chain of both levels, the
latency script and the four-state simulation, and fails at the end if any of
them failed. It takes hours and runs outside CI. The other own checks are
`make model` (Murphi), `make fourstate` (Icarus) and `make unit`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `slice/`, `top/` |
| `model/`, `tb/` | reference model and testbenches |
| `murphi/` | protocol models of the buffer rules (`make model`) |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS settings and Tcl hooks per level |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, review, verification |
| `runs/` | records of the runs that decided something |
| `tests/` | unit benches, test inputs and deliberately bad inputs |
