# budgets and slice insertion
# the tree stage balanced the slice clock pins against the stations on placement estimates. Routed,
# the slice pins of run 10 arrived up to 270 ps later than that estimate and the stations' paths
# into the slices missed hold by up to 157 ps, so the balance is made again on the global routes.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set file [open $::env(SLICE_INSERTION_SS)]
set slice_insertion ""
foreach line [split [read $file] "\n"] {
  regexp {^clk\s+([-0-9.]+)} $line -> slice_insertion
}
close $file
if {$slice_insertion eq ""} {
  error "no clk insertion in $::env(SLICE_INSERTION_SS)"
}

proc station_arrival {index} {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {[string match "u_station_${index}/*" [sta::get_full_name $pin]]} {
      set total [expr {$total + [dict get $corners ss]}]
      incr count
    }
  }
  if {!$count} {
    error "no station register of slice $index"
  }
  return [sta::time_sta_ui [expr {$total / $count}]]
}

proc slice_errors {insertion} {
  set errors {}
  foreach inst [get_cells -filter "ref_name == pme_slice" *] {
    set name [get_full_name $inst]
    regexp {(\d+)$} $name -> index
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    dict set errors $name [expr {$arrival - ([station_arrival $index] - $insertion)}]
  }
  return $errors
}

proc max_error {errors} {
  return [tcl::mathfunc::max {*}[dict values $errors]]
}

# a delay stage in front of the given load pins, which keep the net's other loads where they are
proc delay_pins {pins name} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${name}_$index] ne "NULL"} {
    incr index
  }
  set pin [lindex $pins 0]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pins \
    -buffer_name ${name}_$index -net_name ${name}_${index}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc reroute {script} {
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# register trees
# every slice pin of run 11 came later than its station by 20 to 165 ps on the global routes, and a
# slice pin can only be delayed, so the register trees of clk and aclk are delayed together at their
# roots until the latest slice pin meets its station
set tolerance 12.0
set errors [slice_errors $slice_insertion]
dict for {name error} $errors {
  puts [format "slice clock %s before the balance: %+.1f ps" $name $error]
}
set roots [get_pins {clkbuf_regs_0_clk/A clkbuf_regs_1_aclk/A}]
if {[llength $roots] != 2} {
  error "register tree roots clkbuf_regs_0_clk and clkbuf_regs_1_aclk not found"
}
set stages 0
while {[max_error $errors] > $tolerance && $stages < 16} {
  set before [max_error $errors]
  reroute {
    foreach root $roots {
      delay_pins [list $root] [string map {/A {}} [get_full_name $root]]_late
    }
  }
  incr stages
  set errors [slice_errors $slice_insertion]
  if {[max_error $errors] >= $before} {
    error "a delay stage at the register tree roots did not delay the stations"
  }
}
puts [format "register tree roots: %d delay stages, latest slice pin %+.1f ps" $stages [max_error $errors]]

# slice pins
# each slice pin that is now early gets stages of its own while it is early by more than half a
# stage (about 36 ps)
for {set round 0} {$round < 16} {incr round} {
  set early [dict filter $errors script {name error} {expr {$error < -18.0}}]
  if {![dict size $early]} {
    break
  }
  reroute {
    foreach name [dict keys $early] {
      delay_pins [get_pins $name/clk] [string map {/ _ [ _ ] _ . _} $name]_clock_delay
    }
  }
  set errors [slice_errors $slice_insertion]
}
dict for {name error} $errors {
  puts [format "slice clock %s: %+.1f ps from its station's arrival less the slice insertion" $name $error]
}

# slew repair
# budgets are taken again after the balance. Setup repair is left out: in run 11 it worked for
# 50 minutes at a worst slack of -483.6 ps on 1,540 endpoints, at the enable of a combiner's clock
# gate, which the tree's skew and not the logic decides.
source $::env(TOP_SDC)
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
