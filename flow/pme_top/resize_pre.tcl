# buffer trees for high-fanout nets, ahead of the placement stage's repair
#
# The west strip's cells are spread over its whole height (west_spread.tcl), so the arbiter's copy
# enables, of about 220 and 320 loads each, reach from one end of the strip to the other. The
# placement stage's repair buffered them by location as chains of buffers in series (top run 27's
# third placement: 30 stages, 1.3 ns of the worst path, setup -1,181 ps after the tree). Buffering
# by gain first, with the wires left out, gives them trees; the repair after it only mends slew,
# capacitance and long wires.
repair_design -pre_placement -verbose
