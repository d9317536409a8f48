Top clock nets on placement and on global routes (run 13)
=========================================================

Top run 13's global-route stage read every slice pin and register group about
a nanosecond later at SS than its tree stage had on placement parasitics
(balance target 1,685.1 ps against 709.7 ps). This record finds the cause
from run 13's own database of the tree stage (``4_cts.odb``), without a new
flow run.

How it was measured
-------------------

``make pme_top-clock-table PME_TOP_WORK=<run 13 folder> PME_TOP_SLICE_TARGET=
PME_TOP_SLICE_DIR=$PWD/views`` runs ``scripts/clock_net_table.tcl`` on
``4_cts.odb``. For each net of the clock distribution (the ``clk`` and
``aclk`` port nets, the trunk ``clk_trunk_*``, the binary tree
``clk_branch_*``, the group roots ``clk_root_*`` and ``clk_shared_aclk`` with
their delay stages) it reads the driver, fanout, half-perimeter, wire and
total capacitance, wire delay (driver output to the latest load), stage
delay (driver input to the latest load) and the latest load's arrival at SS,
first on placement parasitics with clock wires at the M5 figures (as the tree
stage reads them), then on a global route of the same database with the
hook's layer settings (clock on M5 to M7, 10% reserve). On the global route it
adds the length on each layer from the route guides (a guide counts its
length along its run, so a net inside one tile reads short), the length over
the half-perimeter and the resistance from the lengths and the layer figures
of ``flow/pme_top/parasitics.tcl``; on placement the length and resistance
follow from the estimated wire capacitance. The global route ran twice:

* one pass with overflow allowed and no extra rounds
  (``PME_TOP_CLOCK_TABLE_ITERATIONS=0``; 13 s; overflow left: 6,910, of it
  1,972 on M2, 1,752 on M4 and 3,153 on M6), table
  ``pme_top_clock_nets_13_rounds0.tsv``;
* 30 extra rounds against overflow, as the run's stage had
  (``PME_TOP_CLOCK_TABLE_ITERATIONS=30``; 1 h 26 min; no overflow left,
  1,082,135 um of wire), table ``pme_top_clock_nets_13_rounds30.tsv``.

The run's own stage also computed pin access first, which this session did
not; its route after 30 rounds had 1,270,950 um of wire, so the two routes
are alike but not the same.

Result
------

Length (um), layers with their length (on nets over 50 um, layers under 5 um left out), resistance (ohm), stage delay and
arrival at the latest load (ps, SS) of the trunk and tree nets and of some
group roots::

    net                    placement           one pass                        30 rounds
                           len  stage  arr     len  layers         stage  arr  len  layers                         R      stage  arr
    clk_trunk_0_net         83   38.2   44.6    92  M5 9 M6 83      37.3   44  104  M4 25 M5 9 M6 58 M7 13      1,525   42.5    49
    clk_trunk_3_net         83   43.4  174.8    84  M6 83           39.5  164  226  M5 23 M6 83 M7 120        2,927   85.1   239
    clk_trunk_4_net         83   43.4  218.3    84  M6 83           39.4  203  302  M5 40 M6 83 M7 179        3,993  140.3   380
    clk_trunk_5_net        196   57.7  276.0   219  M6 196 M7 22    57.7  261  527  M2 100 M3 47 M5 51 M6 97  11,352  332.4   712
                                                                                    M7 232
    clk_branch_1_0_1_net    99   52.8  328.8   100  M6 99           47.8  305  149  M5 35 M6 99 M7 15         2,037  112.7   825
    clk_branch_2_1_1_net    98   44.7  432.9   101  M6 98           43.5  403  474  M2 98 M7 374              9,267  201.2 1,114
    clk_branch_2_2_1_net    98   44.9  432.2   113  M5 15 M6 98     45.8  413  378  M6 98 M7 278              4,682  131.8   833
    clk_branch_3_2_1_net    48   31.2  464.0    49  M6 47           30.5  434  205  M6 47 M7 153              2,579   99.3 1,213
    clk_root_slice_1_net     3   29.2  499.7     3  M5 1 M6 2       28.6  468    3  M2 1 M4 1 M5 1               72   33.6 1,223
    clk_root_clk_station_1_registers_net
                             1   19.0  629.7     1  M6 1            19.3  600    1  M6 1                          7   19.3 1,356
    clk_root_clk_west_ports_net
                             4   19.4  626.4     4  M5 1 M6 3       19.8  595    4  M5 1 M6 3                    56   19.8 1,179

(all rows: the two tables.)

* On one pass of the global router every distribution net runs where the
  plan put it, on M6 along the channel with M5 at its ends, within 15% of its
  half-perimeter, and the routed delays are 0 to 25 ps *shorter* than the
  placement estimate (the trunk's M6 at 11.9 ohm/um against the M5 figure of
  19.3 used on placement). The placement estimate is therefore not the cause.
* After the 30 rounds that the row channel's overflow forced, the router had
  ripped up and rerouted the trunk and tree nets with them: ``clk_trunk_5``
  grew from 196 to 527 um with 147 um on M2 and M3 (outside the clock's
  M5-to-M7 range, which the rerouting rounds did not keep), its stage from
  57.7 to 332.4 ps; ``clk_branch_2_1_1`` from 98 to 474 um, 98 of them on
  M2, stage 44.7 to 201.2 ps. The detours add up along the trunk and tree,
  and the group roots, each one short net, only pass the lateness on: the
  slice pins read 925 to 1,225 ps and the register groups' roots 967 to
  1,394 ps, as the run's balance found.
* So the cause is the overflow of the row channel: it made the router reroute
  the clock nets through detours and on lower layers. Estimating with
  ``EST-0104`` was a separate fault (the repairs called inside an incremental
  route of the hook's own).

Fix
---

Commit 5972c45 removes the overflow at its source instead of protecting the
clock alone: the long buses, whose repair buffers the placer could put only
into the row channel, get lanes over the slice rows (``flow/pme_top/bus_lanes.tcl``,
``runs/pme_top_capacity.rst``). On run 13's placement with the lanes, one
pass of the global router left 8 overflowing tiles in the channel (1,739 in
a pass without them) and converged with no overflow after its extra rounds in
5.6 minutes (run 13's stage: 2 h 58 min). Top run 14 is built with them
(``runs/pme_top_route.rst``), and its clock nets are read again by the same
script on its global-route database. The hook's repairs now run as the
platform's global-route stage runs them.
