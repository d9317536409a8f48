# balance
# the groups of clock_plan.tcl are delayed at their roots to one arrival at the slow corner, on
# placement parasitics; the global-route stage balances them again on its routes
detailed_placement
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set file [open $::env(SLICE_INSERTION_SS)]
set slice_insertion ""
foreach line [split [read $file] "\n"] {
  regexp {^clk\s+([-0-9.]+)} $line -> slice_insertion
}
close $file
if {$slice_insertion eq ""} {
  error "no clk insertion in $::env(SLICE_INSERTION_SS)"
}

pme_clock::balance $slice_insertion {
  pme_clock::apply_changes $changes
  estimate_parasitics -placement
}
detailed_placement

# port budgets move to the mean clock arrival of the balanced trees
source $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -skip_buffering
detailed_placement
global_connect
