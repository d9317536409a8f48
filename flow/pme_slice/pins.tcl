# pins
# every signal pin has a fixed place on the south edge, taken from the table that the top is built
# on. The pin placer had followed each placement, so that slice run 12 put 98 of its 163 pins
# elsewhere than the views of run 10 on which the top was routed; the table freezes run 10's
# placement, which keeps the order of the earlier plan: the scan inputs and the ingress and job
# pins west of clk, clk in the middle, the lag-power stream and the scan outputs east of it.
# make pme_slice-views compares the regenerated abstract with the table.
source $::env(SLICE_FLOW_DIR)/pin_table.tcl

set block [ord::get_db_block]
set placed 0
foreach entry $slice_pin_table {
  lassign $entry name layer x width depth
  if {[$block findBTerm $name] eq "NULL"} {
    error "slice pins: the table names $name, which the netlist does not have"
  }
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width $depth] \
    -force_to_die_boundary
  incr placed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "slice pins: [$bterm getName] is not in the pin table"
  }
}
puts "slice pins: $placed placed from the pin table"
