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
placed on their floorplans; routing, the timing views from the routed slice and
a whole sign-off run are the next stage. Every open item is listed in
`signoff/pending` with its figure.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clock | 983.04 MHz (1017.25 ps) | placed WNS -25.2 ps at SS, pme_slice | runs/pme_slice_place.rst |
| pass of 6,552 REs, report to report | at most 6,700 cycles | 6,552 | bench `+test=workload` (`signoff run --only bench`) |
| ingress latency, pins to every capture register | at most 5, equal | 4 for all eight slices | `make latency` |
| report latency, west-most slice to report pins | at most 5 | 4 | `make latency` |
| slice size | about 24,000 cells | 37,424 cells at LAGS = 4 | runs/pme_slice_synth.rst |
| top size | about 17,000 cells | see runs/ | first top synthesis |
| slice outline | about 3:2, 53% utilization | 177.6 x 119.1 um, 51.2% | runs/pme_slice_place.rst |
| SLVT share | at most 28% | 0% placed, pme_slice | runs/pme_slice_place.rst |
| static IR drop | 1.0% slice, 2.0% top | not yet run | |
| coverage, lines and branches | at least 90% | passed | `signoff run --only coverage` on pme_top |
| mutants | 85% of 30, 70% of 20 in control | passed on pme_top | `signoff run --only mutants` on pme_top |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog 13 and KLayout. `make model` also needs the Debian
package `rumur`.

## Test command

    bash .ci/run

runs `make ci`: the function checks of both levels (`signoff run --only
lock,design,bench`), coverage and mutants, the latency script, the slice flow
through placement with its floorplan and placement checks, and `signoff run
--early` on the placed slice and the synthesized top.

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
