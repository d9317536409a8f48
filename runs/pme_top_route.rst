pme_top placement, clock trees and routing
==========================================

These runs took the top from run 5's floorplan (808.2 x 254.6 um, west strip
40 um, east strip 22 um, channels 12 um) towards GDS. Runs 6 and 7 stood on
estimated slice views, run 8 on the views of the routed slice of run 10.

Fences for every unit
---------------------

Run 5 left the window, channel, arbiter and register units unfenced, and the
global placer spread them between the west strip and the stations. Run 6
gives them one fence over the west strip and the egress a fence at the mouth
of the middle channel (``flow/pme_top/fences.tcl``). Setup before legalization
went from -620.8 ps to +53.0 ps::

    east[0].u_combiner/job_windows[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  963.1  910.1   53.0 (MET)

Hard placement blockages over the slices were tried first and taken out: the
global placer counted them as fixed cells inside every fence, so that each
fence's target density fell below zero and the placer diverged::

    [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Legalization then failed on 275 cells (DPL-0036): port, repair and clock
buffers, which are created after the fences and belong to none, and which the
legalizer keeps out of every fence. The fences serve the global placer only,
so they are now removed before detailed placement
(``flow/pme_top/detail_place_pre.tcl``). Run 6 then legalized every cell in
140 s, with a largest move of 84.6 um, and setup fell to -128.7 ps on a path
from the arbiter to combiner 1 across the whole die::

    u_arbiter/job_window_valid[1]$_SDFF_PP0_ -> east[1].u_combiner/job_windows[1]$_DFFE_PP_
    six BUFx6f repeaters over 700 um, 760 ps of wire and buffers

The top's own flops are stitched into two chains, one for each clock
(``flow/pme_top/scan_chains.tcl``): 5,072 clk flops from ``scan_in[8]`` and
2,738 aclk flops from ``scan_in[9]``.

Clock trees
-----------

Run 6 built the trees on the slice views written from the placed slice, whose
``clk`` pin carried the whole unbuffered clock net (1,656.6 fF). The slices'
pins arrived at 5.8 ns, and the tree builder padded the registers to 10.4 ns
with 3,083 delay buffers. The views are now written from a slice with its tree
(9.7 fF at the pin), and the run was stopped.

In run 7 the slice clock pins were still sinks of the tree builder, which hung
their subtree on a register leaf 438 ps into the tree and balanced the
registers against it, so the registers' mean arrival rose to 913 ps. The
slice pins are now taken off the net before the tree is built, and
``flow/pme_top/post_cts.tcl`` builds their tree afterwards: a root beside the
``clk`` port ahead of the register trees, repeaters every 100 um along the
channel, and an H with one tap for each column of two slices.

The slices' port budgets count from their registers' mean clock arrival, which
lies the slice's insertion delay (177.9 ps at SS, written with the views)
behind the ``clk`` pin. The register trees reach the stations along the
channel up to 140 ps apart, so each slice gets its own delay chain behind its
tap until its registers match its own station. In run 8::

    slice clock pins at 430.9 ps, slice insertion 177.9 ps, stations from 585.4 ps, top registers at 658.6 ps
    clk: 1 delay stages, mean arrival 610.8 ps against 608.8 ps
    slice_clock_tap_697_out_u_slice_7: 5 delay stages, mean arrival 563.1 ps against 565.3 ps
    slice_clock_tap_129_out_u_slice_0: 0 delay stages, mean arrival 426.6 ps against 436.2 ps
    aclk: 6 delay stages, mean arrival 687.0 ps against 684.0 ps

The register trees themselves are the open problem. After the tree stage of
run 8 the setup skew of ``clk`` is 345 ps, between a combiner flop clocked at
822.8 ps and the clock gate of its own unit at 486.1 ps, and the repair added
10,053 hold buffers without meeting hold (1,040 endpoints left)::

    cts final report_wns          wns max -513.01
    cts final report_tns          tns max -43561.87
    setup violation count 663
    hold violation count 1040

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
     - run 8
   * - setup WNS before legalization
     - -620.8 ps
     - +53.0 ps
     -
   * - setup WNS after legalization
     - -1,093.5 ps (4 cells not legal)
     - -128.7 ps (legal)
     -
   * - setup WNS after the tree stage
     -
     -
     - -513.0 ps
   * - hold buffers in the tree stage
     -
     -
     - 10,053
   * - clk setup skew after the tree stage
     -
     -
     - 344.8 ps

Global route
------------

With the platform's 25% reserve on every layer, run 7's global route still
had 158 horizontally overflowing tiles after 15 extra rounds, in the middle
channel beside the stations of the second and fourth columns (x near 300 and
650 um), where the ingress lanes, the lag-power streams, the slice clock taps
and the stations' hold buffers share 12 um. With 10% (``flow/pme_top/grt_pre.tcl``)
run 8 had 205 overflowing tiles after five extra rounds and none at the end::

    M2             1246443        361397           28.99%             0 /  0 /  0
    M6             2349760        304384           12.95%             0 /  0 /  0
    M7             4706229        138821            2.95%             0 /  0 /  0
    Total         12109371       1519024           12.54%             0 /  0 /  0

The repair after the global route took setup from -216.4 ps on 1,357
endpoints (TNS -121.6 ns) to -156.9 ps on 23 (TNS -1.4 ns) in 25 minutes. The
23 are the arbiter's finished-job inputs, which arrive from the stations
across the die in one cycle::

    final |  275 |  2279 |  358 |  9 |  35 |  +0.0% | -156.894 |  -7637.6 |  -1413.7 |  23 | u_arbiter/job_finished_number_q\[4\]$_DFF_P_/D

Its hold repair then met 13 endpoints a minute with 1,812 to go, and was stopped. This pass
routes with the timing of the tree stage (``SKIP_INCREMENTAL_REPAIR = 1``),
so that a routed top, a GDS and a whole sign-off run exist to show every class
of violation.

Detailed routing of run 8 ran on eight threads without the repair after the
global route. Its first pass was half done after 25 minutes, with 30,775
violations, when this pass ended, so the top has no routed database, GDS or
whole sign-off run yet. Sign-off's function groups on run 8's synthesis pass
(lock, design, bench, coverage, size), gate-level simulation of the
synthesized netlist passes from every start, and the mutants stand at 25 of
30. Sign-off's early run on run 8 after its tree passes its constraint checks
once scan_in[9] and scan_out[9] are timed against ``aclk``.

Run 9: M6 straps at 8.64 um, built from the committed flow
----------------------------------------------------------

Run 9 is the first top built by ``make pme_top-route`` from synthesis with
the committed flow (commit e17b38a), on the views of the routed slice after
its ECO. Its one change against run 8 is the pitch of the M6 straps, halved
to 8.64 um (``flow/pme_top/pdn.tcl``): the M6 straps land on the slices' M5
straps, those landings are the slices' supply points, and with twice as many
the slice's static drop fell from 1.04% to 0.86% (signoff's ``ir`` check on
run 10's slice). The top's run 8 was stopped in detailed routing to give the
machine to run 9.

The global route of run 9 needed 18 extra rounds, against 5 in run 8, and
ended without overflow. Its timing at global route was much worse than run
8's::

    figure at global route         run 8        run 9
    setup WNS                   -292.8 ps    -706.4 ps
    setup TNS                   -138.2 ns    -189.2 ns
    hold WNS                    -134.0 ps    -262.7 ps

The tree is the same in both runs (same buffers and names). The difference
lies in the routes of the clock nets: the level-3 branch from
``clkbuf_3_5_1_clk_regs`` to combiner 0 has four repeaters over 480 um, and in
run 9 their nets ran partly on M2 and M3 (130 um of M2 on one of them), so the
four stages took 515 ps where run 8 took 300, and combiner 0's registers were
clocked at 1,260 ps against about 730 ps for the arbiter::

    wire16883/Y (BUFx16f)   run 8   78.1 ps    run 9    82.1 ps
    wire16882/Y (BUFx16f)   run 8   89.2 ps    run 9   182.4 ps
    wire16881/Y (BUFx16f)   run 8      -       run 9   134.9 ps

The platform's ``FASTROUTE_TCL`` sets the clock layers (M4 and up) in the
floorplan stage, and the global route stage, a session of its own, does not
log them as set. A trial global route of run 9's database after the tree with
``set_routing_layers -clock M5-M7`` in the global-route hook had no overflow
and took setup to -462.3 ps (TNS -123.7 ns) and hold to -181.7 ps. Run 9 was
already in detailed routing with its own global route, so the setting goes
into the flow after run 9 and takes effect in the next top run.

Run 10: clock nets on M5 to M7, first routed top
-------------------------------------------------

Run 10 was built by ``make pme_top-route`` from synthesis on a new machine,
on the committed slice views in ``views/`` (those of slice run 10 after its
second ECO, the same as run 9's), with the clock layers set in the global-route
hook (``set_routing_layers -clock M5-M7``, ``flow/pme_top/grt_pre.tcl``). The
flow repeats exactly at a fixed thread count: synthesis gave 36,019 cells and
the tree stage -513.0 ps (TNS -43.6 ns), as in run 8, and the global route
gave the figures of run 9's trial::

    figure at global route         run 9        run 10
    setup WNS                   -706.4 ps    -462.3 ps
    setup TNS                   -189.2 ns    -123.7 ns
    setup endpoints failing             -     1,295
    hold WNS                    -262.7 ps    -181.7 ps
    hold endpoints failing              -     1,598
    pins over the slew limit            -       309

The global route needed 14 extra rounds and ended without overflow (1,017 mm
of wire; M2 29%, M3 19%, M4 26%, M5 to M7 under 14%).

The first detailed route of run 10 was stopped when its second pass began:
the router counts its passes from 0, and ``DETAILED_ROUTE_END_ITERATION = 1``
means two. The first pass took 91 minutes on eight threads (peak 20.4 GB), beside the slice's own detailed route, and
left 61,808 violations. The setting is now 0, and the antenna repair after
detailed routing is skipped (``SKIP_ANTENNA_REPAIR_POST_DRT = 1``), because the
platform has no antenna cell (GRT-0246) and the repair only starts the router
again, up to five times. The route stage was then run again from the global
route.

The second route stage took its single pass to 61,808 violations again, and
the fill after it then stopped on the SLVT cells that repair had put into the
top's rows (DPL-0050, ``No fillers found for SLVTN``), since the top's fill list
had LVT and RVT fillers only. With SLVT fillers added to the list, the fill
and the rest of the route stage ran by hand from the routed database, with
the route stage's own settings and stamp, and the final stage (fill check,
extraction, final report) ran by ``make pme_top-final``. Its GDS merge waits
for the slice's GDS after its ECO, which was still routing when this pass
ended. The flow's final report, on the extracted parasitics::

    setup WNS            -358.6 ps
    setup TNS            -143.5 ns, 1,427 endpoints
    hold                 1,365 endpoints failing
    pins over the slew limit   324

The router's markers after its pass, by type (its report stops at 10,000 a
type)::

    Short                    10,000    Lef58EolKeepOut        10,000
    Metal Spacing             8,780    Recheck                 8,003
    Lef58SpacingEndOfLine     5,145    Lef58CutSpacingTable    2,668
    Cut Short                   600    Corner Spacing              1

``make bus-plan`` on the routed database found every bus within its bound
(runs/pme_top_bus_plan.rst), and ``scripts/scan_shift.sh`` passed through all
ten chains on the netlists after the tree stage of run 10 and slice run 12.

Run 10 was built on the views committed in ``views/``, those of slice run 10.
The slice rebuilt from the frozen RTL (run 12) places 98 of its 163 pins
elsewhere, because the pin placer follows the cell placement, which the RTL
freeze changed. Run 10's wires therefore end where run 10's slice had its
pins, and the top must be built again on the views of the slice that it
merges, after the slice's pins are fixed in its floorplan.

Sign-off on run 10's GDS, merged with the slice of run 12 after its ECO
(``signoff run signoff/pme_top.toml``, started late in this pass; what it
reached before the pass ended)::

    PASS lock, size, design, equiv, placement, coverage, grid, bench, power, rtl
    FAIL structure   2 constant and 4 unread AXI port bits not listed
    FAIL crossings   scan_in[0..7] into the slices' chains not listed
    FAIL gatesim     24 of 25: the final netlist passed, so the pending row
                     that held it open is removed
    FAIL lvs         2,130 shorts (VDD to VSS among them) from the router's
                     markers, and 415 of 51,343 nets open at slice pins that
                     run 12's slice has elsewhere
    FAIL macros      the slice LEF differs from the one the layout was made
                     with on 98 pins
    FAIL slack       as in the timing run below

DRC, electrical, IR, mutants and the rest had not ended.

The structure and crossings items are now listed in ``signoff/pme_top.toml``
with their reasons, and ``--only structure`` and ``--only crossings`` then
passed. Timing, by ``--only slack,clocks,electrical`` on the slice views that
run 10 was built on: setup -358.6 ps at SS (1,427 of 16,669 endpoints), hold
-157.5 ps at FF (1,409), worst at the ingress stations into the slices, and
324 pins over the slew limit at SS. ``make flat-timing`` (both netlists, each
slice by its SPEF) gave clk setup -358.6 ps and hold -160.9 ps, and a clk
insertion spread of 504.6 ps at the registers.

Run 10 after detailed routing: cell and slice outlines under the signal
wires; M6 (teal) runs along the middle channel and M7 (grey) over the slices.

.. image:: pme_top_route_10.png

Run 11: slice clocks balanced on the global routes
--------------------------------------------------

Run 11 was built by ``make pme_top-grt`` from synthesis on a new machine, on
the views of slice run 13 in ``views/`` (slice insertion 208.9 ps at SS), with
every slice pin at its place in the pin table. It was stopped in the repair
after the global route, so it has no routed database.

The tree stage took 21 minutes. The tree balanced the slice pins against the
stations on placement estimates (two delay stages at the register root, up to
four behind a slice tap), its setup repair met, and its hold repair found
2,106 endpoints, inserted 195 buffers and stopped at -104.0 ps
(``u_arbiter/phase[22]``, RSZ-0064), so the stage ended with a setup skew of
300.9 ps on ``clk`` and 147.8 ps on ``aclk``. The worst register path after
the stage runs from the arbiter to combiner 1 across the die through six
``BUFx6f`` repeaters of the placer (-135.3 ps). Read on the tree stage's
database with the clock wires at M5 figures, the register clock arrivals
spread from 614 ps to 849 ps::

    unit                         registers   mean (ps)   min (ps)   max (ps)
    u_station_0, 1, 4, 5           133-151     680-694        614        758
    u_station_2, 6                     133     748-755        680        795
    u_station_3, 7                     133     794-798        691        839
    east[0..1].u_combiner              877     779-790        620        849
    u_registers (aclk)               2,996       721          624        766
    clock gates                        355     641-672        611        712

The global route took 16 minutes of pin access and 48 of routing, with 20
extra rounds, and ended without overflow (983,905 um; M2 28.9%, M4 24.9%,
M6 13.6%). On the global routes, every slice pin came later than its station
less the slice insertion, by 19.7 ps (slice 7) to 164.9 ps (slice 0), where
the tree stage had them within 12 ps. Which of the two trees moved against
its placement estimate was not measured.

The new global-route hook (``flow/pme_top/grt_post.tcl``) balances them
again. Its first version removed delay stages in front of the late slices and
destroyed the emptied nets with ``odb::dbNet_destroy``; the estimator kept the
destroyed nets among its invalid parasitics, and the next ``repair_design``
stopped the stage with EST-0104 after 67 minutes. Four of the late slices had
no stage to remove in any case. The hook now only adds stages, by
``insert_buffer``: it delays the register trees of ``clk`` and ``aclk``
together at their roots until the latest slice pin meets its station, and
then delays each early slice pin on its own. In run 11 it put ten stages at
the roots (about 165 ps) and left every slice pin within -17.6 ps to +5.3 ps
of its target::

    slice pin against target     before     after
    u_slice_0                    +164.9      -2.6
    u_slice_1                    +132.5      +5.3
    u_slice_2                     +70.2      -8.2
    u_slice_3                     +44.4      -7.6
    u_slice_4                    +163.7      -3.9
    u_slice_5                    +108.6     -17.6
    u_slice_6                     +50.2      -2.7
    u_slice_7                     +19.7      -6.0

Slew repair with 20% margin then found 298 violations and inserted 407
buffers. Setup on the global routes after both was -532.1 ps on 1,540
endpoints (TNS -361.5 ns), worst into the report and peak registers of
combiner 1 and at the enables of its clock gates. The setup repair that
followed reached -483.6 ps (TNS -298.1 ns, still 1,540 endpoints) after 50
minutes, with its worst endpoint at ``east[1].u_combiner/window[3].u_stamp``'s
clock gate enable throughout, and was stopped. That slack is decided by the
skew between the combiner's registers and its clock gates, which repair
cannot change, so the setup repair is taken out of the hook, and the route
was not started.

Open items
----------

* The register trees of the top need their own structure (a trunk along the
  middle channel and balanced branches into the strips, the gated subtrees
  balanced against the free ones): in run 12 they reach the registers after
  672 to 1,327 ps at SS, and the ten root stages of the global-route balance
  are part of that. The port registers of ``clk`` and ``aclk`` need a
  tight subtree of their own, since their budgets sit at the mean arrival.
* The west strip holds three quarters of the router's markers after its
  first pass; it needs more room or fewer cells (the register file, the
  arbiter and the stations) before detailed routing can converge.
* The arbiter's job-window, finished-job and pass-finished signals cross the
  die in one cycle; they need a station of their own in the RTL.
* Hold: the tree stage's repair stops at -104 ps, and sign-off reads
  -351.4 ps at SS after the balance.
* Detailed routing to convergence, then DRC, LVS and routing in the whole
  sign-off run; the latency pair with the routed top.

Run 8 as placed: the cells of the west strip, the channels and the east strip
around the eight slices.

.. image:: pme_top_place_8.png

Run 12: the first routed top on the fixed slice pins
----------------------------------------------------

Run 12 continued run 11's build from its tree-stage database (``make
pme_top-route PME_TOP_SLICE_TARGET= PME_TOP_SLICE_DIR=$PWD/views``, with the
views of slice run 13 in ``views/`` at that time, so every stage up to the
tree was up to date by its content stamp). The global route and its hook
repeated run 11 exactly: no overflow after the extra rounds (983,905 um), ten
delay stages at the register-tree roots, every slice pin within -17.6 to
+5.3 ps of its target, 407 slew buffers, and setup -532.12 ps on the global
routes (the same figure as run 11). Without setup repair in the hook, the
global-route stage took 105 minutes.

Detailed routing ran its single pass on twelve threads in 115 minutes (peak
20.8 GB) and left 59,064 violations. By the router's report (which stops at
10,000 markers of a type), three quarters of the listed markers lie in the
40 um west strip, which holds the register file, the arbiter, the carriers'
windows and the ingress unit; the rest lie mostly in the row channel between the slice rows and
in the east strip, and 180 over the slices and in the column channels::

    region               listed markers    layer    listed markers
    west strip                 33,727      M2             17,547
    row channel                 7,744      M3             14,762
    east strip                  3,370      M4              6,949
    over the slices               180      M5              1,939

    Short 10,000 (capped), Lef58EolKeepOut 10,000 (capped), Recheck 9,021,
    Metal Spacing 8,131, Lef58SpacingEndOfLine 4,946, Lef58CutSpacingTable 2,400,
    Cut Short 520, Corner Spacing 2, Cut Spacing 1

The west strip holds 31,411 of the top's standard cells, 4,483 um2 of cell
area in its 9,734 um2 (46.1%, tap and filler cells left out), against 26.9%
in the east strip and 11.5% in the row channel (counted on the final database
by a one-off OpenROAD script). By instance name, the register file
(10,194 cells), the arbiter (8,358), the two carriers' windows and channels
(5,968), the ingress unit (1,286) and 3,820 top-level repair and tree cells
stand there, so the congestion that the router could not clear in one pass
is that of the register file and the arbiter packed into 40 um.

The final stage (``make pme_top-final`` with ``PME_TOP_SLICE_GDS`` set to
slice run 17's GDS, run on the same views as the stages before it) took
about 13 minutes and merged the slices into the GDS. Slice run 17's abstract LEF is the
same file as run 13's, so the top's pins and blockages match the merged
slice; its timing views differ from run 13's by a few picoseconds, and the
sign-off and flat timing below read run 17's. The flow's final report, on the
extracted parasitics with run 13's slice views: setup WNS -485.4 ps, TNS
-379.6 ns.

``make flat-timing`` on the final top and slice run 17 (each slice by its
own SPEF; 652 unannotated drivers, none with a load). Its first run reported
in shift at SS and FF that the worst setup slack (442.6 ps, the AXI reset
synchronizer's recovery check under its ``set_max_delay``) lay in no listed
group: the script read only the first end of each of OpenSTA's path groups,
and that end was not the worst of the script's own group. It now reads the
best 1,000 ends of each and names the end in that fault; the second run,
below, has no such fault and the same figures otherwise, but for the
path-delay group, which now shows 442.6 ps at SS and 473.4 ps at FF where
it showed 468.1 and 483.4::

    mode/corner  group  setup WNS (ps)  endpoints  hold WNS (ps)  endpoints
    func SS      clk          -485.4        1,659         -351.4      1,346
    func SS      aclk          +97.7            -         -188.8        131
    func FF      clk           -11.8            4         -348.0      2,061
    func FF      aclk         +485.5            -         -142.4        131
    shift SS     clk         +2737.7            -         -186.3        346
    shift SS     aclk        +3351.6            -          -15.1          3
    shift FF     clk         +3108.7            -         -192.4        585
    shift FF     aclk        +3630.2            -           -1.2          1

    clk insertion at the registers   SS 671.6 to 1,327.1 ps (spread 655.6)
                                     FF 453.5 to   953.0 ps (spread 499.5)
    aclk insertion at the registers  SS 626.3 to 1,029.3 ps (spread 403.0)

Every path into a slice meets setup (worst +214.7 ps at SS, into slice 0),
and hold into slices 2, 3, 6 and 7 misses at SS by up to 118.2 ps, on the job
channel from the stations. The worst setup path into slice 0 shows where the
insertion goes: the register tree of ``clk`` reaches the station's flop after
1,040 ps at SS, of which four long-wire repeaters of the slew repair on the
trunk take 150 ps, the ten root stages of the global-route balance 270 ps,
and the tree itself below them 500 ps; the slice's flop sees its clock
738 ps after the edge. With OCV derates of 5% either way, a tree of about one
cycle costs up to 100 ps of slack on any path whose ends share little of it.

Hold, read on the global-route database with placement parasitics and the
platform's clock-wire estimate (a one-off OpenROAD session), misses
most at the arbiter's phase registers (-434.7 ps at FF, launched by the
register file on ``aclk`` and captured on ``clk``), at the combiner data
inputs of station 3, and at the register file's AXI inputs (-182.4 ps). The
AXI inputs are budgeted at the mean clock arrival of their registers, and the
sign-off run reads those registers 250.3 ps apart at SS (the port skew in the
clocks group below), so a budget at the mean cannot hold the early ones.

``make check-targets`` on the final top and slice run 17: every floorplan
item met (outline 808.2 x 254.6 um, channels 11.95 and 11.88 um, 1,100
station registers in the row channel), SLVT 0.5% of the top's 48,291 cells
and 2.7% of the design's 362,467. ``make bus-plan`` on the final database
found every bus within its bound (runs/pme_top_bus_plan.rst).

``scripts/scan_shift.sh`` passed on the top netlist of run 12 with slice run
17's routed netlist: ten chains, 14,478 shifted and 36,882 captured bits, no
mismatch and no unknown before the capture, in about 165 minutes of Icarus.
The top netlist was written from the global-route database while detailed
routing ran; the final netlist has the same 48,299 instances and connections
once tap and filler cells are left out (compared by a one-off script), since
detailed routing and fill change no logic. ``scripts/latency_netlists.sh
slice_final`` (run 12's synthesized top with slice run 17's routed netlist)
passed: 4 cycles into every slice over 8,190 REs, 5 to the report pins. Its
first call timed out in the workload test at 3,600 s on the loaded machine,
and the second, with ``LATENCY_TIMEOUT=9000`` on the same build, passed in
3,660 s for both tests. The pair with the routed top was not run.

Run 12's whole ``signoff run`` (``-D slice_views`` on slice run 17's build,
``-j 8``) was started on the final databases. What it had reached when this
pass ended (about 100 minutes in)::

    PASS lock, size, design, structure, crossings, equiv, bench, coverage, grid,
         placement, macros, gatesim (24 of 24), parasitics, power, corners, rtl,
         mutants (26 of 30 and 17 of 20 caught), ir, constrained, exceptions, sdc
    N/A  antenna (the kit has no antenna rules), rebuilt, frozen
    FAIL slack       setup/func/SS -485.4 ps, east[1].u_combiner/sum_power[17] to
                     east[1].u_combiner/u_report/q[113]; 1,659 of 16,669 endpoints
                     setup/func/FF -11.8 ps at a combiner clock-gate enable (4)
                     hold/func/SS -351.4 ps, east[0].u_combiner/window[3].u_stamp/q[9]
                     to east[1].u_combiner/beat SI; 1,280 endpoints (2,056 at FF)
                     output_hold/func/FF -76.7 ps on 64 of 104 rpt_data outputs
    FAIL electrical  66 pins over 320 ps at SS, worst place13796/A 556.5 ps
    FAIL clocks      port register skew clk 262.9 ps (at most 50.9), aclk 250.3 ps
                     (at most 101.7); clock slew 110.7 ps at TT on 97 clock pins
    FAIL lvs         2,043 shorts (VDD to VSS among them); opens, ports, wells pass
    ir               VDD 7.11 mV (1.02%), VSS 9.01 mV (1.29%), at the 160 VDD and
                     80 VSS bump points; the slices' power is their Liberty's only
    FAIL routing     3 of 42 rule items pass: Lef58CutSpacingTable 1,511 on V3,
                     662 on V4, 140 on V5; Cut_Short 376 on V2, 53 on V3;
                     Corner_Spacing 34 on M2 to M5; most in the west strip
    drc              still running: DRC had judged 340 of its 422 windows

Run 12 after detailed routing: the west strip and the row channel carry
most of the wire.

.. image:: pme_top_route_12.png

Run 13: the clock plan and a 56 um west strip
---------------------------------------------

Run 13 is a new build (``make pme_top-cts`` and then ``make pme_top-grt``
with ``PME_TOP_WORK`` on a folder of its own, ``PME_TOP_SLICE_TARGET=`` and
``PME_TOP_SLICE_DIR=$PWD/views``, the views of slice run 17) of commit
e8f2141, which brought two changes:

* The west strip is 56 um wide instead of 40. The top is 824.2 x 254.6 um
  (aspect 3.24), and ``make pme_top-check`` on the placed top met every
  floorplan item. After the tree stage the strip's cells take 31.1% of its
  area (4,266 um2 of 13,738 um2, a one-off OpenROAD count), against 46.1% in
  run 12's final database. A first placement at a density of 0.55 stopped in
  the global placer (GPL-0307, divergence at iteration 280); the run kept the
  density of 0.70.
* The clock plan (``flow/pme_top/clock_plan.tcl``, used by the tree and
  global-route hooks): a trunk of ten buffers from the ``clk`` port to the
  middle of the row channel and a binary tree of three levels along the
  channel to eight leaves from x = 77.0 to 763.5 um, one root for each group
  of registers at the centre of its sinks, the tree builder run below the 25
  group roots and the 355 clock gates only (380 nets), and delay stages at
  each root to one arrival at SS. ``aclk``'s groups share their stages at the repeater
  beside the ``aclk`` port.

The groups as the tree stage found them (the port registers by a walk of the
netlist from and to the ports, 361 on ``clk`` and 98 on ``aclk``, the same
counts as the sign-off run's port-skew items)::

    group                     sinks   group                  sinks
    west registers            1,485   east registers           626
    west ports                  294   east ports                 3
    west gates                    6   east gates                13
    station 0 and 4 registers   102   station 1-3, 5-7 regs.    84
    station gates, each           1   aclk registers           220
    aclk ports                   98   aclk gates               328

The tree builder made 1,367 buffers. The balance on placement
parasitics took three rounds: the slice pins, which hang on the leaves behind
one root buffer each, arrive at 497.8 to 500.7 ps, so the target is their
arrival plus the slice insertion of 209.0 ps, 709.7 ps, and every register
group's mean arrival ends between 699.1 and 721.0 ps at SS (run 12 routed:
672 to 1,327 ps). Each station waits behind five stages (about 125 ps), the
west and east groups behind one to seven, and ``aclk`` behind sixteen at its
shared root. The report of the tree stage after the balance, with
placement parasitics::

    worst setup slack   -140.09 ps   (314 endpoints)
    worst hold slack     -78.37 ps   (1,120 endpoints)
    after repair_timing  setup -6.71 ps (one combiner clock-gate enable),
                         hold met with a margin of 10 ps, 1,810 hold buffers

A first tree stage of the same build, with each ``aclk`` group behind 20
stages of its own, read a CRPR of 4.6 ps on ``aclk``'s worst setup path;
with the stages at the shared root it reads 49.0 ps. A trial of the plan on
run 12's placement, before the strip was widened, showed the reason for the
binary tree: a plain chain of repeaters along the channel brought the clock
to the east end 460 ps after the port, about 50 ps for each 100 um at SS, and
every other group would have waited behind stages of its own.

The first global route of run 13 on the 10% reserve needed extra rounds
against overflow, as run 12's did: its congestion reports after 5 and 10
rounds list 1,219 and 852 tiles, most of them horizontal, in the row channel
(678 and 531) and over the slices' edges beside it (414 and 297), few in the
west strip (118 and 16).

The global-route stage of run 13 (``make pme_top-grt``) did not end. The
router needed all 30 of its extra rounds against overflow (77 tiles left after
20 rounds, at the mouth of the row channel beside the west strip and over the
lower slices' north edge near x = 327 um). The balance of the hook then read
every slice pin and register group about a nanosecond later on the global
routes than on placement: its target rose to 1,685.1 ps at SS, the slice pins
took up to 17 stages each, and after three rounds every group lay within
13.1 ps of the target. The repair after it stopped with ``[ERROR EST-0104]
inconsistent parasitics state`` after 3 h 26 min, so run 13 has no
global-route database. The open points: why the routed clock nets of the
trunk and roots came out so much slower than their placement estimate (their
layers and detours on the global routes), the horizontal capacity at the row
channel's west mouth, and the order of estimate and repair in the hook.

Run 13 as placed, and its clock network after the tree stage (trunk and its
tree in red, roots and delay stages in orange, the trees below them in blue;
``make pme_top-clock-picture``).

.. image:: pme_top_place_13.png

.. image:: pme_top_clock_13.png

Run 14: the long buses over the slice rows
------------------------------------------

Run 14 is a new build of commit 5972c45 (placement and the tree stage; the
global-route stage again at a36b7b6, whose changes touch that stage only),
made as run 13 was (``PME_TOP_WORK`` of its own, slice run 17's views). It
adds the bus lanes of ``flow/pme_top/bus_lanes.tcl`` after global placement
and the global-route hook's repairs in the platform's order. The cause that it
answers, the row channel's overflow and the clock detours that the router's
rounds against it made, is in ``pme_top_clock_nets.rst`` and
``pme_top_capacity.rst``.

* Placement: the hook removed the global placer's 3,481 repair buffers and
  laid 610 lanes (308 over the upper row, 302 over the lower, every fourth
  free M6 track, up to 102 um from the channel) with 1,953 repeaters. 193 of
  them, in the east strip, stood beyond all the loads of their net and drove
  nothing (RSZ-0104 at global route); the hook now keeps a stop only with a
  load beyond it (1,643 repeaters on the same placement, none idle, in a
  scratch session; not yet in a flow run).
* Tree stage: the balance on placement ended with every group's mean
  arrival between 697.3 and 720.4 ps at SS (target 709.9 ps, slice pins at
  498.2 to 500.9 ps). Setup read -200.3 ps before repair and -59.8 ps after
  (a combiner clock-gate enable), hold was met with 3,079 buffers at a 10 ps
  margin (run 13: -6.7 ps and 1,810).
* Global route: pin access 16 min 56 s, the route 12 min 6 s (9 min 46 s in a
  first attempt of the same stage on a less loaded machine), no overflow after
  its rounds, 1,007,408 um of wire (run 13: 2 h 58 min and 1,270,950 um). On
  the global routes the balance's target was 691.8 ps, and one round brought
  every group within 12.0 ps of it. ``make pme_top-clock-table`` on the
  balanced database (``pme_top_clock_nets_14.tsv``) reads every trunk, tree
  and root net within -28.2 to +6.4 ps of its placement figure, each on M5 and
  M6 as planned, within 1.32 times its half-perimeter (``clk_trunk_0``, 109 um
  for 83).
* The first attempt of the stage stopped with EST-0104 at the first repair
  after the balance: the balance's edits leave nets marked invalid, which the
  estimate from global routes does not clear. With an estimate on placement
  ahead of the global-route estimate the second attempt passed that point.
* Its ``repair_design`` then found 786 slew violations and inserted 1,277
  buffers in 783 nets, and legalization failed on 70 of them (DPL-0036: buffers
  over the slices, beyond the legalizer's reach of 27 um). A timing report of
  the balanced database on its global routes lists 915 slew violators at SS,
  the worst 1,688 ps (limit 320 ps); ``bus_lane_141_0_net``, one lane segment
  from the column crossing at x = 618 um to the east strip, ran 177 um on M2
  and 110 um on M3 through the row channel instead of 186 um on M6 over
  slice 3. Of the 847 lane-to-lane segments, 297 carry more than 40 um on M2
  to M4. The rounds against overflow moved them: a one-pass route of run 13's
  placement with the lanes left its overflow in a few tile rows over each
  slice row, where the router reads an M6 capacity of 0 to 3 a tile (at the
  M6 straps, and at the M7-to-M8 via arrays), and rerouted lanes that crossed
  them through the channel, now free enough to take them. A trial with the
  lanes on every second free track and also clear of the M8 straps overflowed
  more (6,108 units over the slices on one pass against 2,527), so the
  router's M6 capacity over a slice row is about 3 a tile everywhere, some 600
  lanes a row rather than the 1,720 free tracks of the capacity table.
* Run 14 has no global-route database either (the balanced one,
  ``5_1_grt-balanced.odb``, was kept). Next: keep the lanes on M6 (lane
  heights clear of the tile rows of low M6 capacity, or a capacity
  adjustment of M2 and M4 in the row channel outside the stations, so that
  the rounds have no cheap detour), give the first and last hop between a
  station and its lane a repeater of its own, and legalize with the reach of
  the placement stage.

Run 15: lanes on gcell rows
---------------------------

The router's M6 capacity over the slices is half its tracks. It counts M6 as
a transition layer above the slices' M5 obstruction and halves it there (4 a
gcell of 0.57 um instead of 8.9; the routing-resources table of one pass reads
M6 at 2,901,321 against M7's 5,423,761 on the same pitch), and the platform's
10% reserve leaves 3. Run 14's reading of a low capacity at the M7-to-M8 via
arrays was wrong: the tile rows that overflowed were those into which the
legalizer had put two to four lanes (a lane every fourth M6 track is 2.2 a
gcell before legalization). One pass of the global router on run 13's global
placement with lanes laid by scratch variants of the hook:

.. list-table::
   :header-rows: 1

   * - lanes
     - M6 reserve
     - overflow over the slice rows
     - of it on lanes
   * - every fourth free track (run 14)
     - 10%
     - 3,974
     - 2,957
   * - two a gcell row, clear of the M6 straps' gcells
     - 10%
     - 4,564
     - 3,380
   * - every fourth free track
     - none
     - 954
     - 503
   * - two a gcell row, clear of the M6 straps' gcells (this run)
     - none
     - 579
     - 149

Run 15 (``PME_TOP_WORK`` of its own, slice run 17's views) lays each lane on
a cell row inside a gcell row that no M6 strap touches, two lanes to a gcell
row, spread over the whole slice row, and routes without a reserve on M6. The
global-route hook checks the router's gcell against the hook's 0.57 um, and
legalizes with the placement stage's reach.

* Placement: 609 lanes with 1,643 repeaters on 344 and 346 slots, up to
  117 um from the channel. After legalization 66 lanes have repeaters in more
  than one gcell row.
* Tree stage: groups within 699.9 to 720.9 ps at SS (target 709.9 ps), setup
  -197.1 ps before repair and -35.9 ps after (a combiner clock-gate enable),
  hold met with 3,478 buffers.
* Global route: pin access 16 min 12 s, the route 3 min 4 s with 6 extra
  rounds, no overflow, 951,297 um (run 14: 12 min 6 s, 1,007,408 um). The clock
  nets read within -23.4 to +11.6 ps of placement
  (``make pme_top-clock-table`` on the balanced database), and four rounds of
  the balance brought the groups to 675.4 to 701.6 ps (target 689.4 ps). The
  stage's first attempt stopped in the hook on an unset variable (the platform
  passes ``DETAIL_PLACEMENT_ARGS`` to placement only), the second ran in
  43 min 50 s.
* The repair after the balance: 369 slew violations and 478 buffers, setup
  -135.3 ps repaired to -96.3 ps, hold met with 276 buffers. On the global
  routes of the stage's database setup reads -98.7 ps at SS (TNS -601.5 ps, 22
  endpoints, the worst ``u_station_3/cap_data[0]`` on ingress lane 3) and 126
  pins exceed the 320 ps slew limit. The worst path runs through two lane
  repeaters and five ``wire`` buffers of the placement's repair (336.6 ps
  through ``wire23230`` at 719 ps of input slew). The placement's repair,
  which reads the wire at 32 ohm/um where M6 has 12 to 19, had put 296
  buffers beside lane repeaters, and legalization moved them into the
  channels off the lanes' gcell rows; the repairs on the global routes
  removed 35 lane repeaters and added 312 more buffers beside the rest.
* Fix for run 16: the nets that lane repeaters drive are not touched by the
  repairs, and the repeaters are BUFx12f.

Run 16: lane nets untouched by the repairs
------------------------------------------

Run 16 is run 15 with the nets that lane repeaters drive set untouchable for
the repairs and BUFx12f repeaters (the placement stage and everything after
it again).

* Placement: 121 buffers stand beside lane repeaters (run 15: 296), all on
  the nets from a lane's driver to its first repeater. 84 lanes have repeaters
  in more than one gcell row after legalization: the wider repeaters of two
  lanes on one cell row overlapped, and the legalizer moved one to the next
  row.
* Tree stage: groups within 700.1 to 721.7 ps (target 709.9 ps), setup
  -198.0 ps before repair and -31.9 ps after, hold met with 3,394 buffers.
* Global route: pin access 16 min 11 s, no overflow after 7 extra rounds,
  943,876 um, groups 680.5 to 703.5 ps after the balance (target 690.9 ps),
  92 slew violations for the repair (run 15: 369), setup -132.3 ps repaired
  to -26.6 ps, hold met with 156 buffers; 48 min 15 s in all.
* On the stage's database (global-route parasitics): setup -26.6 ps, TNS
  -144.4 ps, the worst ``u_station_7/cap_data[12]`` on ingress lane 7; hold
  +8.5 ps; 166 pins over the slew limit, 129 of them lane repeater inputs.
  The lanes that the router still took off M6 are of two kinds. A lane net
  that also fed a station between its stops ran along the row channel to the
  station and on to the next stop (``bus_lane_102_0_net``, 189 um on M2). And
  on the tree-stage database with its 30 rounds, 110 of the 114 lane runs with
  more than 40 um on M2 to M4 lay within 12 um of the outer edge of their slice
  row, routed along the die's edge above or below the slices on M2 and M4
  (``bus_lane_605_0_net``: up 5 um, 186 um on M2 at y = 252, down again).
  A trial that took 99% of M2 and M4 in those edge strips with a region
  adjustment left the count at 115.
* Fix for run 17: a stop with loads ahead of the last drives them through a
  drop repeater of its own, so that a lane net between stops has the two lane
  repeaters alone; no lane within 13 um of its row's outer edge (307 and 302
  lanes on 312 slots a row); each repeater takes the nearest free place on
  its row.
* A detailed route of run 15's global routes (8 threads) was started as a
  routability probe and stopped at half of its first pass (28,715
  violations), once run 16 had replaced it.

Run 17: drop repeaters and an outer margin
------------------------------------------

Run 17 is commit ea6bfea (placement and everything after it again).

* Placement: 609 lanes on 312 slots a row, up to 105 um from the channel,
  1,927 repeaters (1,034 lane runs between stops, untouched by the repairs,
  and a drop repeater at each stop with loads ahead of the last). 73 lanes
  still have repeaters in more than one gcell row after legalization.
* Tree stage: groups within 697.8 to 718.9 ps (target 709.9 ps), setup
  -205.7 ps before repair and -35.9 ps after (27 endpoints), hold met with
  2,976 buffers.
* Its global-route stage was running when the session ended, so it has no
  global-route database. A global route of its tree-stage database with the
  stage's settings and 30 rounds (scratch) left 133 of the 1,034 lane runs
  with more than 40 um on M2 to M4 (run 16: 114 of 750). None lies near the
  outer edges now. They lie within 20 um of the row channel (y = 86 to 118 um
  under it and 131 to 154 um over it), so the router's detour moved from the
  die's edge into the row channel. With two lanes in every gcell row the
  router reads M6 over the slices at half use, against a row channel with
  spare M2 and M4, and takes the inner lanes there. This is open: the next
  attempt is a capacity adjustment of M2 and M4 in the row channel that keeps
  its own nets' demand (104 to 143 nets at each crossing) and removes the
  spare that the detours use, checked first on whether the router applies
  a region adjustment at all (the trial on the edge strips changed nothing).

Run 18: long nets in the clock layers
-------------------------------------

Run 18 is run 17's placement and tree stage again on a new machine (its own
``PME_TOP_WORK``, the committed slice views, which slice run 17's rebuild in
the same session reproduced file for file). The tree stage repeated run 17's
figures exactly (setup -35.9 ps after repair, 27 endpoints; 2,976 hold
buffers; groups 697.8 to 718.9 ps).

* Lane detours, cause: in a 30-round global route of the tree-stage database
  (scratch, the stage's settings), 68 of the 1,034 lane runs took more than
  40 um of M2 and M4. All lay within about 20 um of the row channel. On 67 of
  them no gcell of the lane's own M6 row was at its capacity (8 to 9 a
  gcell), and on 62 the gcells of both repeaters had M5 to spare, so the
  router did not detour for want of room: the route
  down into the channel on M3 and along it on M4 (``bus_lane_7_1_net``: M2 for
  6 um, M3 down 8 um, M4 for 183 um, M3 up) costs two vias at each end against
  four up to M6, and the channel's M2 and M4 were not full either.
* Fix, first part: the router keeps every net of type CLOCK that reaches no
  register clock pin within the clock layers (M5 to M7), so the lane runs take
  that type while the global-route stage runs and are signal nets again at its
  end. The same 30-round trial then left 4 lane runs with more than 40 um of
  M2 and M4 (68 before), at 975,224 um of wire against 974,661 um.
* A first global-route stage with that alone (scratch, 18 min) ended at setup
  -101.7 ps (TNS -1,830.4 ps) and hold +8.7 ps after its repairs. A fresh
  global route of that database read -76.8 ps, TNS -3,485.7 ps, with 127
  failing endpoints, nearly all from the core reset synchronizer in the west
  strip to the combiners and the egress in the east strip: the reset reached
  them through eight repeaters about 110 um apart whose wires ran on M2 to M4
  and took 55 to 64 ps each at slews of 170 to 190 ps.
* Fix, second part: every other signal net between standard cells whose pins
  span 60 um or more takes the type too (``flow/pme_top/signal_layers.tcl``).
  On the same database, with its 2,333 such nets in the clock layers and no
  repair, setup read -43.4 ps, TNS -185.5 ps, 14 failing endpoints (the
  combiners' finished job number back to the arbiter, -43.4 ps, and the
  arbiter's own priority and phase registers, -21.7 ps and better).
* Global-route stage with both (commit of this record): 1,034 lane runs and
  2,977 long nets in the clock layers; pin access 8 min; no overflow after 13
  extra rounds, 975,226 um; use M2 14.7%, M3 13.6%, M4 20.6%, M5 15.9%, M6
  20.2%, M7 1.1% (first stage: M2 21.3%, M5 10.7%, M6 17.5%). The balance
  met its target of 712.6 ps within 12.6 ps in two rounds. The repairs found 82
  slew violations (98 buffers), 124 setup endpoints (setup repair to +1.1 ps
  in its own view) and 395 hold endpoints (321 buffers). After the last
  legalization and incremental route: setup -12.9 ps, TNS -84.9 ps, hold
  +4.9 ps at SS on global-route parasitics; 23 min 52 s in all. This meets the
  bar for detailed routing (no overflow, clocks within 30 ps, setup within
  about -20 ps, hold met), and detailed routing started from it.

Run 12's whole sign-off run to its end
--------------------------------------

A whole ``signoff run`` of run 12 (``-D slice_views`` on slice run 17, ``-j 8``)
ran to its verdict in this pass: SIGNOFF FAIL, with slack, clocks,
electrical, LVS and routing as in the run above, and DRC open: 18 of 21 rule
items fail with 5,191 markers on the 422 of 2,106 windows that the command
samples (M4.S.2 1,735, M4.AUX.3 1,348, M4.S.1 1,120, V4.S.1-2-3 302, M5.S.2
248; by a one-off count of the window reports three fifths in the west strip
and a third in the row channel). Two checks failed outside the pending list:
``levels`` (the slice's own passing run had judged its GDS from a folder
outside the project, so its report carried no digest of it) and ``record``
(no row for the top in runs/signoff.csv). Slice run 17's build was then put
in ``build/pme_slice`` and its whole run repeated there with ``--record``:
SIGNOFF PASS with the same figures. A second whole run of the top with
``--record``, started beside it, read the slice's report while that run had
emptied its folder, so its power, ir and levels checks stopped with an error
(``no file build/signoff/pme_slice/report.json``); its rows were not
committed, and the top's whole run with ``--record`` is still to be made.
