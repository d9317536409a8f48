# Gerlach-PME

Gerlach-PME is the positioning measurement engine of an NR handset modem. It
captures PRS resource elements from the OFDM demodulator during measurement
gaps, stores them compressed, replays them through delay-search correlators
and reports the strongest delay peaks of every job to the positioning DSP. It
is built in ASAP7 at 983.04 MHz as one top level, `pme_top`, holding eight
copies of one hardened partition, `pme_slice` (four 256 x 128 SRAMs each), one
slice per receive antenna and carrier.

![placed pme_slice](runs/pme_slice_place_3.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed on their floorplans. The slice is placed within its timing target and
globally routed; its detailed routing, the top's legal placement and timing,
and a whole sign-off run at either level are still open. Every open item is
listed in `signoff/pending` with its figure. The RTL is not frozen yet.

## Targets

Figures come from commit 0615f6b (CI, 22 minutes) and the runs named.

| target | specification | measured | run |
|---|---|---|---|
| clock, pme_slice | 983.04 MHz (1017.25 ps), placed WNS no worse than -51 ps | placed WNS -25.2 ps at SS; -12.5 ps in the later run 9 | runs/pme_slice_place.rst, runs/pme_slice_route.rst |
| clock, pme_top | as above | -1,093.5 ps after legalization, 4 cells not legal (open) | runs/pme_top_place.rst |
| pass of 6,552 REs, report to report | at most 6,700 cycles | 6,552 | `+test=workload` of `signoff run --only bench` |
| ingress latency, pins to every capture register | at most 5, equal | 4 for all eight slices | `make latency` on RTL |
| report latency, west-most slice to report pins | at most 5 | 5 | `make latency` on RTL |
| slice size | about 24,000 cells | 37,609 at synthesis, LAGS = 4 | runs/pme_slice_synth.rst |
| top size, own logic | about 17,000 cells | 36,027 at synthesis | runs/pme_top_place.rst |
| slice outline | about 3:2, 53% utilization | 177.6 x 119.1 um, 51.4% | `make pme_slice-check-floorplan` |
| top outline | about 3:1, channels at most 12 um | 808.2 x 254.6 um, channels 12 um | runs/pme_top_place.rst |
| SLVT share | at most 28% | 0% placed slice | `make pme_slice-check-floorplan` |
| static IR drop | 1.0% slice, 2.0% top | not run yet (open) | |
| coverage, lines and branches | at least 90% | passed at both levels (top 98.9% and 98.0%) | `signoff run --only coverage` in CI |
| mutants | 85% of 30, 70% of 20 in control | slice passed; top 22 of 30 and 17 of 20 (open) | `signoff run --only mutants` in CI |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog 13 and KLayout. `make model` also needs the Debian
package `rumur`.

## Test command

    bash .ci/run

runs `make -j4 -O ci` (about 22 minutes): the function checks of both levels
(`signoff run --only lock,design,bench`), coverage and mutants, the latency
script, the slice flow through placement with its floorplan and placement
checks, and `signoff run --early` on the placed slice and on the top,
synthesized against the slice views committed in `views/` (written from the
placed slice, so their timing is an estimate). Open items in `signoff/pending`
keep a failing check open rather than failed. The project's own checks outside
CI are `make model` (Murphi), `make fourstate` (Icarus), `make unit` and
`scripts/scan_shift.sh`.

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
