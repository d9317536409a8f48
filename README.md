# Gerlach-PME

Gerlach-PME is the positioning measurement engine of an NR handset modem. It
captures PRS resource elements from the OFDM demodulator during measurement
gaps, stores them compressed, replays them through delay-search correlators
and reports the strongest delay peaks of every job to the positioning DSP. It
is built in ASAP7 at 983.04 MHz as one top level, `pme_top`, holding eight
copies of one hardened partition, `pme_slice` (four 256 x 128 SRAMs each), one
slice per receive antenna and carrier.

![routed pme_slice, run 21](runs/pme_slice_route_21.png)

![routed pme_top, run 30 after its ECO and threshold-voltage round](runs/pme_top_route_30_eco.png)

The design is **not signed off**: the slice is; the top's whole `signoff
run` on its final layout ends in SIGNOFF OPEN, with every check passed but
its static IR-drop item, which stays open on a `tool:` row (below). Five
faults at resets, at the report port and in the slice's replay of passes of
one RE were repaired in the RTL of both levels (commits 09ae509 and aca2d73,
each with a bench test that fails on the RTL before it). Slice run 21 is the
first layout of the repaired slice: with 18 um SRAM channels it routed to
zero router violations, and its whole `signoff run` ended in SIGNOFF PASS.
`views/` holds its views, with which CI synthesizes the top; built again
from an empty folder, the slice repeated run 21 exactly (views equal line for
line) and its whole `signoff run` passed again. Top run 30 is the routed top
of the repaired RTL on those views, laid out from synthesis with the global
route's capacitance at 1.45 times the platform's and resistance-aware layer
assignment, and routed to zero router violations. Its ECO stage put two
delay stages on the gated clocks of the arbiter's program registers (useful
skew: their inputs missed setup by 22.0 ps through the copy select, while
the paths from them kept 171.9 ps), 297 hold buffers at macro, scan-data and
port-fed inputs and 1,566 chained hold buffers placed off the setup-critical
paths, and routed the 1,365 nets it touched to zero violations. Its
threshold-voltage round (`make pme_top-eco-vt`, flow variant `eco_vt`, the
top's final layout, with no new route) then closed the 20 setup and 6 hold
misses that sign-off read after the ECO by swaps alone, the last of them by
later launch clocks at the register file's configuration lanes. On that layout every timing item passes
at SS, TT and FF in both modes (worst setup +3.5 ps at SS, worst hold +1.3 ps
at FF), and so do electrical, clocks, routing, LVS, DRC, power and the
function, logic and level groups. The sign-off's static drop with the
slices' current counted is 2.80% on each rail at the slices' supply nodes,
against the top's 2.0% share: that check draws each of a slice's 118 um
supply straps' current at the strap's centre, and the project's own check
(`make pme_top-ir-spread`), which draws it along the straps and otherwise
repeats the sign-off's figure, reads 0.61% and 0.52%, so that row is pending with
a `tool:` reason. The project's own flat timing of both levels still misses
hold at FF by 3.2 ps on 2 `aclk` endpoints (pending row `flat_timing`).
Every open item is listed in `signoff/pending` with its figure; the run
records are in runs/pme_top_route.rst.

The RTL is frozen at commit e0f8100. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit, as the
repairs of commits 09ae509 and aca2d73 name theirs.

## Targets

Figures come from the runs named; CI figures from the last landing. Slice run
21 and top runs 28 to 30 are of the repaired RTL; top run 30 `eco_vt` is the top's final layout; top runs 12 and 23 are of the RTL
before the repairs of commits 09ae509 and aca2d73.

| target | specification | measured | run |
|---|---|---|---|
| clock, pme_slice | 983.04 MHz (1017.25 ps) at SS with OCV | setup met at SS, TT and FF in both modes (worst +7.8 ps at SS); hold met (worst +4.0 ps at FF) | slice run 21 after its ECO, whole `signoff run` (SIGNOFF PASS) |
| clock, pme_top | as above | setup met at SS, TT and FF in both modes (worst +3.5 ps at SS, an arbiter program register); hold met (worst +1.3 ps at FF); 33,718 endpoints timed | top run 30 after its ECO and threshold-voltage round (`eco_vt`), whole `signoff run` with `--record` (SIGNOFF OPEN on ir only) |
| slew, every pin | at most 320 ps | slice none over at SS, TT and FF (worst 313.4 ps at SS); top none over at SS, TT and FF (worst 302.8 ps at SS, a long-wire repeater input) | slice run 21 whole run; top run 30 `eco_vt`, whole `signoff run` |
| pass of 6,552 REs, report to report | at most 6,700 cycles | 6,552 | `+test=workload` of `signoff run --only bench` |
| ingress latency, pins to every capture register | at most 5, equal | 4 for all eight slices, on RTL, on the synthesized pair, on the synthesized top with the routed slice and on the routed pair | `make latency` on RTL; `scripts/latency_netlists.sh synth` on top run 10 and slice run 12; `slice_final` on top run 12's synthesized netlist and slice run 17; `final` on top run 12's and slice run 17's routed netlists (9,144 s with its build) |
| report latency, west-most slice to report pins | at most 5 | 5, on RTL and on the same netlist pairs | as above |
| slice size | about 24,000 cells | 37,605 at synthesis, 39,400 routed, LAGS = 4 | runs/pme_slice_synth.rst, run 10 |
| top size, own logic | about 17,000 cells | 36,019 at synthesis (runs 8 and 10); 48,291 cells in the routed top, with its trees and its hold and slew buffers, as `make check-targets` counts them | runs 8 and 10; top run 12 |
| slice outline | about 3:2, 53% utilization | 177.6 x 119.1 um, 52.6% routed | `make check-targets` on slice run 12 after its ECO (run 10 alike) |
| top outline | about 3:1, channels at most 12 um | 808.2 x 254.6 um (3.17) in run 12; 824.2 x 254.6 um (3.24) with the 56 um west strip of run 13; channels 11.95 um and 11.88 um, every floorplan item met in both | `make check-targets` on top run 12; `make pme_top-check` on top run 13 as placed |
| die area | slice at most 21,500 um2, top at most 212,000 um2 (the specification's limits) | slice 21,141 um2; top 209,852 um2 (824.208 x 254.61 um, runs 13 and 14) | slice run 21, whole `signoff run` with `--record` (SIGNOFF PASS); top from the outline of its configuration |
| SLVT share | at most 28% | slice 4.1% routed (1,641 of 39,571 cells, slice run 21); top 0.5% routed, whole design 2.7% (9,725 of 362,467 cells, slice run 17 and top run 12) | `make pme_slice-check-final` on slice run 21; `make check-targets` on slice run 17 and top run 12 |
| static IR drop | 1.0% slice, 2.0% top | slice worst 3.73 mV on VDD and 3.55 mV on VSS (0.53% and 0.51% of 0.7 V), fed at the top's via stacks on its M5 straps (slice run 21); top, with each slice's 36.97 mW counted: 19.6 mV (2.80%) on each rail at a slice's supply node by the sign-off's ir check (open, `tool:` row), which draws each of the slice's 118 um M5 straps' current at the strap's centre; 4.29 mV (0.61%) on VDD and 3.62 mV (0.52%) on VSS by the project's own check with the current drawn along the straps, which gives the sign-off's 2.80% when the straps are left whole | slice run 21, `signoff run` ir check; top run 30 `eco_vt`, whole `signoff run` and `make pme_top-ir-spread` (runs/pme_top_route.rst) |
| slice DRC, LVS, routing | no marker beyond a stock block's | passed (DRC on 44 of the die's 216 windows, as the command samples them) | slice run 21, `signoff run` |
| top DRC, LVS, routing | no marker beyond a stock block's | passed: DRC with no marker on the 432 of the die's 2,158 windows that the command samples, LVS (every pin and port on its net), routing (every rule item, 0 router violations); placement, grid and macros passed too | top run 30 `eco_vt`, whole `signoff run` (antenna: the kit has no antenna rules) |
| coverage, lines and branches | at least 90% | passed at both levels (top 98.9% and 98.0%) | `signoff run --only coverage` in CI |
| mutants | 85% of 30, 70% of 20 in control | slice passed with 26 of 30 and 19 of 20; top passed with 27 of 30 (90%) and 17 of 20 (85%) | whole `signoff run` of slice run 21 and of top run 30 `eco_vt` |
| top clocks | port register skew within 5% of the period, clock slew at most 60 ps at TT | passed at every corner in both modes: port register skew at most 35.1 ps; clock slew 45.3 ps at TT | top run 30 `eco_vt`, whole `signoff run` |
| bus plan | every bus within its bound | every bus within its bound: ingress 4 cycles into every slice, lag streams 5, from the routed top | `make bus-plan` on top run 12, runs/pme_top_bus_plan.rst |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog 13 and KLayout. `make model` also needs the Debian
package `rumur`.

## Test command

    bash .ci/run

runs `make -j6 -O ci` (972 s in a dry run of commit 2d05cfd from a clean clone with an empty HOME, beside the top ECO's detailed route; 831 s at the last landing): the function checks of both levels
(`signoff run --only lock,design,bench`), coverage and mutants of each level as a group of its own, the latency
script, the slice flow through placement with its floorplan and placement
checks, `signoff run --early` on the placed slice, and beside them, as a
group of its own, `signoff run --early` on the top, synthesized against the
slice views committed in `views/` (written by
`make pme_slice-views` from the routed slice after its ECO). Open items in
`signoff/pending` keep a failing check open rather than failed. One row's
reason starts with `tool:`: the top's `ir` item, where the command draws each
slice's current at the centres of its supply straps (see the IR row above).
For it the project's own check stands in, `make pme_top-ir-spread`
(`scripts/ir_slice_spread.tcl`, the same solver, bumps, resistances and
powers, with each strap's current drawn along its length; it fails with the
straps left whole, `IR_SPREAD_SEGMENT=0`, as the command's figure does).

`make signoff` builds both levels from a clean checkout to GDS and then runs
`signoff run` on each level, flat timing, the bus plan, the target checks on
the final databases, the scan shift through every chain of both levels, the
latency script and the four-state simulation, and fails at the end if any of
them failed. It takes hours and runs outside CI. The other own checks are
`make model` (Murphi), `make fourstate` (Icarus) and `make unit`.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff/`
(not committed) from the final databases: the slice's ECO variant and the
top's `eco_vt` variant by default (`HANDOFF_SLICE_ODB`, `HANDOFF_TOP_ODB`).
The last views came from slice run 21 after its ECO and top run 30 `eco_vt`;
the top is open on its IR item only (`tool:` row).

| view | file under `build/handoff/` | target |
|---|---|---|
| slice abstract, timing views at SS, TT and FF | `pme_slice/pme_slice.lef`, `pme_slice_{ss,tt,ff}.lib` | `make handoff-slice` |
| slice GDS, netlist, SPEF | `pme_slice/pme_slice.gds`, `.v`, `.spef` | `make handoff-slice` |
| slice SDC per mode | `pme_slice/pme_slice_func.sdc`, `pme_slice_shift.sdc` | `make handoff-slice` |
| top GDS with the slices merged, abstract | `pme_top/pme_top.gds`, `pme_top.lef` | `make handoff-top` |
| top timing views at SS and FF | `pme_top/pme_top_ss.lib`, `pme_top_ff.lib` | `make handoff-top` |
| top netlist, SPEF | `pme_top/pme_top.v`, `pme_top.spef` | `make handoff-top` |
| top SDC per mode, pin table | `pme_top/pme_top_func.sdc`, `pme_top_shift.sdc`, `pme_top_pins.rst` | `make handoff-top` |

The platform's extraction rules hold one model for every corner, so one SPEF
serves SS, TT and FF. The SDCs are written resolved, with no file sourced, and
checked to load on the netlist (Integration notes, Hand-off views).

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
