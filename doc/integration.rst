Integration notes
=================

``pme_top`` is a hard block for the modem's top level. It abuts the OFDM
demodulator on its west edge and the positioning DSP's report interface on its
east edge. This manual gives what the surrounding design must provide. Ports,
formats and registers are in the interface manual.

Clocks
------

``clk`` (983.04 MHz) and ``aclk`` (491.52 MHz) come from one source, and
``aclk`` is ``clk`` divided by two, with its rising edges on every other
``clk`` rising edge. Every path between the two is timed as a single-cycle path
of one ``clk`` period, so the two clock ports must arrive within 20 ps of each
other at the block's edge. The SDC carries those 20 ps as extra uncertainty on
the paths between the clocks. Inside the block the ``aclk`` tree is built to the
``clk`` insertion delay at the register file.

In scan shift both clocks run at 5 ns.

Clock port offset
~~~~~~~~~~~~~~~~~

The 20 ps apply in either order, at every corner and in both modes, and the
block's timing covers no larger offset. The constraints set these
uncertainties:

.. list-table::
   :header-rows: 1

   * - uncertainty
     - paths within ``clk`` or ``aclk``
     - paths between ``clk`` and ``aclk``
   * - setup
     - 30 ps
     - 50 ps
   * - hold
     - 8 ps
     - 28 ps

Resets
------

``rst_n`` and ``aresetn`` are asserted asynchronously and may be released at
any time. Each is released inside the block through a two-stage synchronizer,
so the first cycle out of reset follows the release of the pin by two or three
cycles of the reset's own clock. ``rst_n`` resets the whole core and
``aresetn`` only the register file; their separate effects are given in the
specification. Software should leave the register file alone for four ``aclk``
cycles after either reset is released.

Neither reset has a clocked budget at the pin. The constraints bound each one
with a maximum delay of 500 ps from its pin to the synchronizers that it
clears, with clock latency ignored and no hold check, so integration can drive
``rst_n`` and ``aresetn`` from any domain. ``rst_n`` enters on the west edge
beside ``clk`` and ``aresetn`` on the north edge beside ``aclk`` (see Pin
positions).

Supply
------

The block has one supply, VDD, and one ground, VSS. M8 and M9 carry only the
supply mesh. The block is fed at bump points on M9, one per rail on a 50 um grid,
with the VDD and VSS grids offset by 25 um, each a 16 um pad on the M9 straps
beneath it. The static IR-drop limit of the specification is shared as 1.0% inside
the slice and 2.0% in the top, with 3 mW for every SRAM. The top reaches each
slice's M5 supply straps through M6 to M8 via stacks at most 20 um apart along
every strap, and the slice's own drop is taken at exactly those points.

The abstract of the top obstructs every layer from M1 to M9 over the whole
block, so no chip-level wire may cross it. Its VDD and VSS pins are its M9
straps, 1.9 um wide and one of each rail every 6.4 um, running north to south
over the core (128 of each rail). M8 has the same straps running east to west,
and M7 has a 0.544 um strap of each rail every 10.8 um.

Bump model
~~~~~~~~~~

The IR-drop figures rest on the bump positions below, counted from the
south-west corner of the top's die. Each bump is a 16 um pad that feeds every
M9 strap of its rail under it, at the pad's centre. The chip's bump plan must
place a bump of each rail at these points or closer together, or the drop must
be analysed again.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - feed points
   * - VDD
     - 25 + 50 i
     - 25 + 50 j
     - 200 (two or three straps under each pad)
   * - VSS
     - 50 + 50 i
     - 25 + 50 j
     - 200 (two or three straps under each pad)

The two shares add up to the 3% of the 0.7 V supply that each rail may lose.
The top's figure counts each slice's power, as the slice's own signed-off run
measured it (36.97 mW in slice run 21), since all of that current flows through
the top's M9 to M6 mesh to the slices' M5 straps. The slice's own figure is fed
at the landings of the top's M6 straps on those straps, every 8.64 um; the top's
figure must therefore draw each slice's current along its straps. The sign-off's
ir check draws it at the centre of each strap instead, so that about half of it
enters through the one row of landings nearest the centre, and reads 2.80% at the
slices' supply nodes. The project's own check (``make pme_top-ir-spread``) solves
the same grid with the same bumps, resistances and powers, and gives the same
2.80% with whole straps; with each strap's current drawn along its length it
reads the figures below, which meet the top's share. The sign-off's item stays
open with that reason.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - VDD
     - VSS
     - limit
   * - ``pme_slice``
     - slice run 21, ``signoff run``
     - 3.73 mV (0.53%)
     - 3.55 mV (0.51%)
     - 1.0%
   * - ``pme_top``, current along the slices' straps (worst: a top cell)
     - top run 30's final layout (``eco_vt``), ``make pme_top-ir-spread``
     - 4.29 mV (0.61%)
     - 3.62 mV (0.52%)
     - 2.0%
   * - ``pme_top``, the same, worst slice supply node
     - the same run
     - 2.19 mV (0.31%)
     - 2.04 mV (0.29%)
     - 2.0%
   * - ``pme_top``, current at the straps' centres (worst: a slice's supply node)
     - top run 30's final layout (``eco_vt``), whole ``signoff run``; ``make pme_top-ir-spread IR_SPREAD_SEGMENT=0``
     - 19.6 mV (2.80%)
     - 19.6 mV (2.80%)
     - 2.0%

Pin positions
-------------

Every signal pin of the top lies on its west, north or east edge. Offsets are
pin centres, counted from the die's south edge on the west and east edges and
from its west edge on the north edge. The table holds the pins of top run 12,
whose die is 808.208 x 254.610 um. ``flow/pme_top/pins.tcl`` places the
ingress, clock and reset pins from the middle of the west edge, the scan pins
from its south end, the AXI pins from the west end of the north edge and the
report pins from the middle of the east edge. The 56 um west strip of later
runs, which widens the die to 824.208 um, therefore moves no offset in the
table. Pins of one group that lie apart on the edge, such as the two carriers'
ingress lanes on either side of ``clk``, have a row each.

.. generated by scripts/top_pin_table.tcl from build/pme_top/results/asap7/pme_top/base/6_final.odb
   (top run 12), written to build/handoff/pme_top/pme_top_pins.rst by make handoff

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - side
     - layer
     - offset (um)
   * - ``ing_iq[127:0]``
     - 128
     - west
     - M4
     - 138.540 to 219.660
   * - ``ing_valid[3:0]``
     - 4
     - west
     - M4
     - 137.916 to 199.692
   * - ``ing_re_index[11:0]``
     - 12
     - west
     - M4
     - 130.428 to 137.292
   * - ``ing_sym_start[0]``
     - 1
     - west
     - M4
     - 129.804
   * - ``ing_slot[0]``
     - 1
     - west
     - M4
     - 129.180
   * - ``ing_gap[0]``
     - 1
     - west
     - M4
     - 128.556
   * - ``clk``
     - 1
     - west
     - M4
     - 127.308
   * - ``rst_n``
     - 1
     - west
     - M4
     - 126.684
   * - ``ing_iq[255:128]``
     - 128
     - west
     - M4
     - 44.940 to 126.060
   * - ``ing_valid[7:4]``
     - 4
     - west
     - M4
     - 44.316 to 106.092
   * - ``ing_re_index[23:12]``
     - 12
     - west
     - M4
     - 36.828 to 43.692
   * - ``ing_sym_start[1]``
     - 1
     - west
     - M4
     - 36.204
   * - ``ing_slot[1]``
     - 1
     - west
     - M4
     - 35.580
   * - ``ing_gap[1]``
     - 1
     - west
     - M4
     - 34.956
   * - ``scan_en``
     - 1
     - west
     - M4
     - 14.748
   * - ``test_mode``
     - 1
     - west
     - M4
     - 14.124
   * - ``scan_in[9:0]``
     - 10
     - west
     - M4
     - 7.884 to 13.500
   * - ``scan_out[9:0]``
     - 10
     - west
     - M4
     - 1.644 to 7.260
   * - ``aclk``
     - 1
     - north
     - M5
     - 1.980
   * - ``aresetn``
     - 1
     - north
     - M5
     - 2.460
   * - ``s_axi_awaddr[11:0]``
     - 12
     - north
     - M5
     - 2.940 to 8.220
   * - ``s_axi_awvalid``
     - 1
     - north
     - M5
     - 8.700
   * - ``s_axi_awready``
     - 1
     - north
     - M5
     - 9.180
   * - ``s_axi_wdata[31:0]``
     - 32
     - north
     - M5
     - 9.660 to 24.540
   * - ``s_axi_wstrb[3:0]``
     - 4
     - north
     - M5
     - 25.020 to 26.460
   * - ``s_axi_wvalid``
     - 1
     - north
     - M5
     - 26.940
   * - ``s_axi_wready``
     - 1
     - north
     - M5
     - 27.420
   * - ``s_axi_bresp[1:0]``
     - 2
     - north
     - M5
     - 27.900 to 28.380
   * - ``s_axi_bvalid``
     - 1
     - north
     - M5
     - 28.860
   * - ``s_axi_bready``
     - 1
     - north
     - M5
     - 29.340
   * - ``s_axi_araddr[11:0]``
     - 12
     - north
     - M5
     - 29.820 to 35.100
   * - ``s_axi_arvalid``
     - 1
     - north
     - M5
     - 35.580
   * - ``s_axi_arready``
     - 1
     - north
     - M5
     - 36.060
   * - ``s_axi_rdata[31:0]``
     - 32
     - north
     - M5
     - 36.540 to 51.420
   * - ``s_axi_rresp[1:0]``
     - 2
     - north
     - M5
     - 51.900 to 52.380
   * - ``s_axi_rvalid``
     - 1
     - north
     - M5
     - 52.860
   * - ``s_axi_rready``
     - 1
     - north
     - M5
     - 53.340
   * - ``rpt_valid``
     - 1
     - east
     - M4
     - 147.900
   * - ``rpt_ready``
     - 1
     - east
     - M4
     - 147.276
   * - ``rpt_data[63:0]``
     - 64
     - east
     - M4
     - 107.340 to 146.652

Ingress timing
--------------

Every ingress port has a budget of 410 ps against ``clk`` and is registered at the
pin. The budget assumes a ``BUFx4_ASAP7_75t_R`` driver in the demodulator and
about 30 um of wire (8 fF). Every lane reaches its slice in four ``clk`` edges, so
the timing unit can calibrate one group delay for all antennas.

Reports
-------

The report interface is valid/ready at ``clk``, with a budget of 510 ps on
``rpt_data``, ``rpt_valid`` and ``rpt_ready``. With ``rpt_ready`` held high, the
lead beat of a report leaves exactly five cycles after the last lag beat of the
job left its slices, for every job of either carrier, so the DSP can align
reports to the gap with one constant. Holding ``rpt_ready`` low for any length of
time loses no report. It stops the slices at the end of their next pass and the
arbiter after that.

Scan
----

``scan_en`` and ``test_mode`` reach every slice and every clock gate through
buffers only, with no flip-flop, so a capture cycle follows a fall of
``scan_en`` at once in all levels. Chains 0 to 7 run through the four chains of
slice k in turn, chain 8 holds the top's ``clk`` flip-flops and chain 9 its
``aclk`` flip-flops. Every chain is clocked by one clock. The reset synchronizers
are in no chain.

The tester must hold ``scan_en`` and ``test_mode`` low in functional operation
and high while shifting, as the ``func`` and ``shift`` constraints set them by
case analysis. The chains below were traced by ``scripts/scan_chains.py`` on the
routed netlists of top run 12 and slice run 17. The longest, chain 8, takes
5,072 shift cycles, 25.4 us at the 5 ns shift period.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - flip-flops
     - from ``scan_in`` to ``scan_out``
   * - ``pme_top``
     - 0 to 7
     - ``clk``
     - 3,634 each
     - slice k's chains 0 to 3 in turn, not inverting
   * - ``pme_top``
     - 8
     - ``clk``
     - 5,072
     - the top's own ``clk`` flip-flops, not inverting
   * - ``pme_top``
     - 9
     - ``aclk``
     - 2,738
     - the top's own ``aclk`` flip-flops, not inverting
   * - ``pme_slice``
     - 0, 2
     - ``clk``
     - 908 each
     - not inverting
   * - ``pme_slice``
     - 1, 3
     - ``clk``
     - 909 each
     - inverting

The kit's scan flip-flop has a QN output only, so every flip-flop inverts the
shifted bit. The slice's chains 1 and 3 hold an odd number and invert, and none
of the top's chains does.

Hand-off views
--------------

``make pme_slice-abstract`` writes the slice's views from its routed database
after the ECO, each Liberty corner in an OpenROAD session of its own: the
abstract LEF, the timing views at SS, TT and FF, and beside each a file with the
mean clock arrival of the slice's registers behind its ``clk`` pin (177.9 ps at
SS for run 10), which the top's clock tree is balanced against. The GDS,
netlist, SPEF and SDC of the slice are in the same results folder
(``6_final.*``). ``make pme_slice-views`` copies the views into ``views/``, from
which CI synthesizes the top.

Every signal pin of the slice has a fixed place on its south edge, on M5, given
by ``flow/pme_slice/pin_table.tcl``. The table holds the pin placement of slice
run 10, on which the top is routed, and was written from that abstract by
``scripts/slice_pin_table.py``. ``make pme_slice-views`` compares each new
abstract with the table and stops on any difference, because the top's wires
end on those pins. A pin is moved by changing the table and building both
levels again. ``make pme_top-final`` writes the top's GDS, with
the slice's GDS merged, and its netlist, SPEF and SDC.

``make handoff`` writes the views for chip integration into
``build/handoff/``, from the slice after its ECO and from the routed top
unless ``HANDOFF_SLICE_ODB`` and ``HANDOFF_TOP_ODB`` name other final
databases. Each GDS is taken from its database's folder. It was run on slice
run 17 and top run 12, which is routed but not timing-closed, so the top's
views serve integration trials only. ``make handoff-slice`` and ``make
handoff-top`` write one level each, and the second builds the slice's timing
views first, since the top's views rest on them.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/handoff/``
     - target
   * - slice abstract
     - ``pme_slice/pme_slice.lef``
     - ``make handoff-slice``
   * - slice timing views at SS, TT and FF
     - ``pme_slice/pme_slice_ss.lib``, ``pme_slice_tt.lib``, ``pme_slice_ff.lib``
     - ``make handoff-slice``
   * - slice GDS
     - ``pme_slice/pme_slice.gds``
     - ``make handoff-slice``
   * - slice netlist
     - ``pme_slice/pme_slice.v``
     - ``make handoff-slice``
   * - slice SPEF, every corner
     - ``pme_slice/pme_slice.spef``
     - ``make handoff-slice``
   * - slice SDC, ``func`` and ``shift``
     - ``pme_slice/pme_slice_func.sdc``, ``pme_slice_shift.sdc``
     - ``make handoff-slice``
   * - top GDS with the slices merged
     - ``pme_top/pme_top.gds``
     - ``make handoff-top``
   * - top abstract
     - ``pme_top/pme_top.lef``
     - ``make handoff-top``
   * - top timing views at SS and FF
     - ``pme_top/pme_top_ss.lib``, ``pme_top_ff.lib``
     - ``make handoff-top``
   * - top netlist
     - ``pme_top/pme_top.v``
     - ``make handoff-top``
   * - top SPEF, every corner
     - ``pme_top/pme_top.spef``
     - ``make handoff-top``
   * - top SDC, ``func`` and ``shift``
     - ``pme_top/pme_top_func.sdc``, ``pme_top_shift.sdc``
     - ``make handoff-top``
   * - top pin positions
     - ``pme_top/pme_top_pins.rst``
     - ``make handoff-top``

``make handoff`` makes all of them, in 8 min 44 s with ``-j2`` on slice run 17
and top run 12. Every text view names the script that
wrote it and the database it came from in its first line. The GDS are binary
and are the flow's own files, copied once the top's GDS is seen to hold the
slice's layout eight times, cell for cell.

The SPEF is extracted again from each database with the platform's extraction
rules. Those rules hold a single RC model, so one SPEF for each level serves
SS, TT and FF alike.

The slice's abstract and timing views are written by
``flow/pme_slice/abstract.tcl``, as ``make pme_slice-abstract`` writes them,
and the top's timing views by ``scripts/handoff_timing_model.tcl``. Each corner
is written in an OpenROAD session of its own, because with several corners
loaded the fast view takes the slow clock-to-output and hides hold misses at
the level above. Both levels' views are written from the ``func`` constraints
without port drivers, because ``write_timing_model`` counts the driving cell
of the clock port into every arc. The top's views hold ``scan_en`` and
``test_mode`` low, as the ``func`` mode does, and the slice's leave them free,
as the slice's own flow does. Arcs through the SRAM rest on its typical view
with a 10% derate, so the timing views are estimates there.

The SDC of each mode is resolved by ``scripts/handoff_sdc.tcl`` on the routed
database and its SPEF, with the settings that sign-off gives the mode (case
analysis on ``scan_en`` and ``test_mode``, port drivers kept). Port budgets
count from the register whose clock arrival lies nearest the mean at every
corner, named by ``-reference_pin``. Every number is written out, and nothing
is sourced, so the file stands alone. Before the file is copied,
``scripts/handoff_sdc_check.tcl`` reads it in OpenSTA on the hand-off netlist
and fails on any warning of ``read_sdc``, on any Tcl other than SDC commands
left in it, and on any constraint that differs from those of the session that
resolved it, both written again to six digits. ``make handoff-sdc-check`` runs
the check on a file named by ``HANDOFF_CHECK_SDC``, and
``tests/cases/handoff_sdc_bad.sh`` must see it refuse an unknown port, a
variable, an ``expr`` and a changed load.

The kit's SRAM (``fakeram_256x128``) comes with an abstract and a Liberty
view only, so its cell has no layout in either GDS. Integration must merge
the SRAM's own layout before the chip's DRC and LVS.

Slice port budgets
------------------

The slice is closed once, against the port budgets of its own ``func``
constraints, and is placed eight times in the top. Every input and output
other than the test controls has an external delay of 500 ps on ``clk`` for
setup and 0 ps for hold, counted from the mean clock arrival at the slice's
registers. ``scan_en`` and ``test_mode`` have 0 ps on both sides. Because the
slice meets timing against these budgets, a negative slack through a slice port
in the top means that the top's part of the path, or the clock arrival at that
slice, leaves the slice less than its budget in that placement.

The table gives each budget beside the worst setup and hold slack of the paths
through the port in every placement, in ps with setup first. The slacks come
from flat timing in the ``func`` mode, which reads the top's netlist and SPEF
with every slice by its own netlist and SPEF, and each is the worse of SS and
FF. A bus has one row with its worst bit in each column, and "none" means that
no constrained path passes any pin of the row. The top cell is the cell type in
the top's netlist that drives the slice input or is driven by the slice output,
the most common one over the bits and placements, with its count where others
occur.

The table is from top run 12 and slice run 17 and will be regenerated from the
signed-off build. Top run 12 is not timing-closed, and on it one set of budgets
does not hold in all eight placements. Setup is met through every port, with
214.7 ps or more. Hold fails in 26 of the 104 pairs of row and placement:
``job_ready`` and ``lag_data`` in all eight, ``job_data`` in all but
``u_slice_5``, ``lag_valid`` in the two placements that load it and
``cap_data`` in ``u_slice_5``. The worst is -267.3 ps, on ``lag_data`` of
``u_slice_3`` at FF.

.. generated by scripts/port_budget_table.tcl from build/port_budgets_dev/flat/flat_func_ss_pins.tsv, build/port_budgets_dev/flat/flat_func_ff_pins.tsv, constraints/pme_slice_func.sdc, build/pme_slice/results/asap7/pme_slice/eco/6_final.v and build/pme_top/results/asap7/pme_top/base/6_final.v

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - external delay, max / min (ps)
     - clock
     - top driver or load
     - ``u_slice_0``
     - ``u_slice_1``
     - ``u_slice_2``
     - ``u_slice_3``
     - ``u_slice_4``
     - ``u_slice_5``
     - ``u_slice_6``
     - ``u_slice_7``

   * - ``cap_data[31:0]``
     - input
     - 500 / 0
     - ``clk``
     - ``INVx1_ASAP7_75t_R`` (250 of 256)
     - 214.7 / 65.1
     - 430.0 / 4.8
     - 348.1 / 92.8
     - 317.8 / 110.4
     - 301.5 / 60.9
     - 398.4 / -1.7
     - 302.5 / 95.4
     - 327.9 / 98.9

   * - ``cap_valid``
     - input
     - 500 / 0
     - ``clk``
     - ``INVx1_ASAP7_75t_R``
     - 411.4 / 86.8
     - 513.2 / 25.8
     - 368.4 / 136.0
     - 341.5 / 158.6
     - 410.9 / 86.4
     - 383.1 / 105.3
     - 381.0 / 133.3
     - 382.5 / 134.5

   * - ``job_data[47:0]``
     - input
     - 500 / 0
     - ``clk``
     - ``INVx3_ASAP7_75t_L``
     - 562.4 / -16.0
     - 570.0 / -14.0
     - 657.2 / -84.2
     - 712.4 / -111.1
     - 562.7 / -16.1
     - 533.3 / 28.3
     - 689.4 / -98.9
     - 691.8 / -126.6

   * - ``job_valid``
     - input
     - 500 / 0
     - ``clk``
     - ``INVx4_ASAP7_75t_R`` (4 of 8)
     - 315.5 / 111.6
     - 423.9 / 46.6
     - 370.1 / 125.9
     - 336.7 / 147.1
     - 363.4 / 98.6
     - 351.1 / 106.6
     - 372.2 / 123.9
     - 359.8 / 124.4

   * - ``lag_ready``
     - input
     - 500 / 0
     - ``clk``
     - ``INVx1_ASAP7_75t_R`` (7 of 8)
     - 484.2 / 62.2
     - 425.1 / 58.3
     - 285.4 / 173.0
     - 292.4 / 177.0
     - 480.1 / 62.3
     - 297.1 / 153.3
     - 339.1 / 150.1
     - 312.6 / 162.3

   * - ``rst_n``
     - input
     - 500 / 0
     - ``clk``
     - ``INVx1_ASAP7_75t_R``
     - 312.6 / 130.9
     - 495.7 / 33.2
     - 411.6 / 122.7
     - 412.4 / 133.0
     - 338.2 / 120.1
     - 418.3 / 93.7
     - 414.3 / 124.5
     - 445.3 / 110.3

   * - ``scan_en``
     - input
     - 0 / 0
     - ``clk``
     - ``BUFx16f_ASAP7_75t_R``
     - none / none
     - none / none
     - none / none
     - none / none
     - none / none
     - none / none
     - none / none
     - none / none

   * - ``scan_in[3:0]``
     - input
     - 500 / 0
     - ``clk``
     - ``pme_slice`` (24 of 32)
     - 453.2 / 179.4
     - 348.1 / 247.7
     - 377.6 / 165.5
     - 455.8 / 171.4
     - 491.6 / 127.4
     - 276.3 / 180.4
     - 439.1 / 176.2
     - 453.3 / 151.3

   * - ``test_mode``
     - input
     - 0 / 0
     - ``clk``
     - ``BUFx16f_ASAP7_75t_R``
     - none / none
     - none / none
     - none / none
     - none / none
     - none / none
     - none / none
     - none / none
     - none / none

   * - ``job_ready``
     - output
     - 500 / 0
     - ``clk``
     - ``BUFx2_ASAP7_75t_R`` (5 of 8)
     - 715.3 / -33.9
     - 705.3 / -18.0
     - 704.2 / -76.2
     - 606.0 / -62.2
     - 711.2 / -32.2
     - 717.4 / -53.3
     - 705.2 / -79.0
     - 575.1 / -40.4

   * - ``lag_data[63:0]``
     - output
     - 500 / 0
     - ``clk``
     - ``BUFx2_ASAP7_75t_R`` (375 of 512)
     - 715.7 / -96.7
     - 722.6 / -127.1
     - 703.2 / -144.3
     - 759.4 / -267.3
     - 720.3 / -95.2
     - 724.6 / -112.0
     - 675.7 / -168.5
     - 789.9 / -264.2

   * - ``lag_valid``
     - output
     - 500 / 0
     - ``clk``
     - no load (6 of 8)
     - 761.0 / -70.5
     - none / none
     - none / none
     - none / none
     - 718.3 / -18.7
     - none / none
     - none / none
     - none / none

   * - ``scan_out[3:0]``
     - output
     - 500 / 0
     - ``clk``
     - ``pme_slice`` (24 of 32)
     - 453.2 / 179.4
     - 348.1 / 247.7
     - 377.6 / 165.5
     - 455.8 / 171.4
     - 491.6 / 127.4
     - 276.3 / 180.4
     - 439.1 / 176.2
     - 453.3 / 151.3

The slice's constraints drive every input with a ``BUFx4_ASAP7_75t_R``, while
the top drives ``cap_data``, ``cap_valid``, ``lag_ready`` and ``rst_n`` with an
``INVx1_ASAP7_75t_R`` in most placements, whose drive resistance at SS is
four times the buffer's (14.2 against 3.6 kohm, from the platform's SS
Liberty). The top's ECO stage (``flow/pme_top/eco.tcl``) therefore gives every
driver of a slice input that is weaker than ``BUFx4_ASAP7_75t_R`` the smallest
stronger cell of its own function and threshold voltage that is at least as
strong, unless that takes the pin's hold slack under 5 ps; the table above is
from top run 12, which had no such stage.

In the ``func`` mode ``scan_en`` and ``test_mode`` are held low by case
analysis, so no path passes them. The scan data pins are still timed, because
the scan flip-flops check their scan input whatever ``scan_en`` is. The
``scan_in`` and ``scan_out`` rows share their worst paths, which run from one
chain of a slice into the next through the top. The top leaves ``lag_valid``,
``lag_data[63:55]`` and ``lag_data[52:44]`` of ``u_slice_1`` to ``u_slice_3``
and ``u_slice_5`` to ``u_slice_7`` without a load, and ``lag_data[63]`` of
every slice, so those pins have no path. This follows from the combiner, which
takes ``lag_valid`` and the header fields of each lag beat from the first slice
of its four only; bit 63 is read by no one. The latency bench checks that the
four slices of a combiner give every lag beat in the same cycle with the same
header (Verification, Latency measurement).

``make flat-timing`` writes the slack of every slice pin beside its reports, in
a tab-separated file for each mode and corner (``flat_func_ss_pins.tsv``), with
"none" for a pin that no constrained path passes. It makes one path search for
each pin and side, 2,560 in a session, which added 19 min at SS and 30 min at
FF to the sessions on top run 12. ``make port-budgets`` writes the table into
``build/port-budgets/`` from the ``func`` files at SS and FF. It reads the
slice's SDC in OpenSTA on the slice netlist, and it stops on any constraint
that it can't parse, on a pin missing from a file and on a file timed on other
netlists or without parasitics.
