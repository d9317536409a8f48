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

Resets
------

``rst_n`` and ``aresetn`` are asserted asynchronously and may be released at
any time. Each is released inside the block through a two-stage synchronizer,
so the first cycle out of reset follows the release of the pin by two or three
cycles of the reset's own clock. ``rst_n`` resets the whole core and
``aresetn`` only the register file; their separate effects are given in the
specification. Software should leave the register file alone for four ``aclk``
cycles after either reset is released.

Supply
------

The block has one supply, VDD, and one ground, VSS. M8 and M9 carry only the
supply mesh. The block is fed at bump points on M9, one per rail on a 50 um grid,
with the VDD and VSS grids offset by 25 um, each a 16 um pad on the M9 straps
beneath it. The static IR-drop limit of the specification is shared as 1.0% inside
the slice and 2.0% in the top, with 3 mW for every SRAM. The top reaches each
slice's M5 supply straps through M6 to M8 via stacks at most 20 um apart along
every strap, and the slice's own drop is taken at exactly those points.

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
