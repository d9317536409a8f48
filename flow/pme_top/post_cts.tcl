# slice tree
# the slice clock pins get a tree of their own, built here after the register trees
set block [ord::get_db_block]
set sum_x 0
set sum_y 0
foreach term $::slice_clock_pins {
  lassign [$term getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / 8}]
set centre_y [expr {$sum_y / 8}]

set trunk [[$block findBTerm clk] getNet]

# along the channel the tree is an H: from its centre a repeater and a branch buffer on each side,
# and one tap for each column of two slices, so that every pin lies 285 um of wire and three
# buffers from the centre
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::slice_clock_master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}
set ::slice_clock_master $master

set columns {}
foreach term $::slice_clock_pins {
  lassign [$term getAvgXY] found x y
  dict lappend columns [expr {round($x / 1000.0)}] $term
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
  error "expected four columns of slice clock pins, found [llength $column_x]"
}
# the root stands beside the clk port, ahead of the register trees, so that either side can be
# delayed against the other, and a repeater every 100 um or so carries it to the centre
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 + 5000}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_net [clock_buffer slice_clock_root $trunk $port_x $port_y]
set hops [expr {max(1, int(ceil(hypot($centre_x - $port_x, $centre_y - $port_y) / 100000.0)))}]
for {set hop 1} {$hop <= $hops} {incr hop} {
  set x [expr {$port_x + ($centre_x - $port_x) * $hop / $hops}]
  set y [expr {$port_y + ($centre_y - $port_y) * $hop / $hops}]
  set root_net [clock_buffer slice_clock_trunk_$hop $root_net $x $y]
}
foreach side {west east} pair [list [lrange $column_x 0 1] [lrange $column_x 2 3]] {
  set branch_x [expr {1000.0 * ([lindex $pair 0] + [lindex $pair 1]) / 2}]
  set repeater_net [clock_buffer slice_clock_repeater_$side $root_net [expr {($centre_x + $branch_x) / 2}] $centre_y]
  set branch_net [clock_buffer slice_clock_branch_$side $repeater_net $branch_x $centre_y]
  foreach column $pair {
    set tap_net [clock_buffer slice_clock_tap_$column $branch_net [expr {1000.0 * $column}] $centre_y]
    foreach term [dict get $columns $column] {
      $term connect $tap_net
    }
  }
}
puts "slice clock root on [$trunk getName], columns at $column_x um"
detailed_placement

# port budgets move to the mean clock arrival once the tree exists
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slice insertion
# the slices' port budgets count from their own registers' mean clock arrival, which lies the
# slice's insertion delay behind its clk pin. Whichever side is early, the top's register trees or
# the slices' tree, is delayed at the clk port until the stations' mean register arrival at the
# slow corner equals a slice pin's arrival plus that delay.
set block [ord::get_db_block]
set file [open $::env(SLICE_INSERTION_SS)]
set slice_insertion ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^clk\s+([-0-9.]+)} $line -> value]} {
    set slice_insertion $value
  }
}
close $file
if {$slice_insertion eq ""} {
  error "no clk insertion in $::env(SLICE_INSERTION_SS)"
}

# the stations are the registers that meet the slice ports
proc station_arrival {{pattern u_station_*}} {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {[string match $pattern [sta::get_full_name $pin]]} {
      set total [expr {$total + [dict get $corners ss]}]
      incr count
    }
  }
  if {!$count} {
    error "no station register matches $pattern"
  }
  return [sta::time_sta_ui [expr {$total / $count}]]
}

proc earliest_station {} {
  set earliest 1e12
  foreach inst [get_cells -filter "ref_name == pme_slice" *] {
    regexp {(\d+)$} [get_full_name $inst] -> index
    set earliest [expr {min($earliest, [station_arrival "u_station_${index}/*"])}]
  }
  return $earliest
}

proc pin_arrival {name} {
  return [get_property [get_pins $name/clk] arrival_max_rise]
}

proc slice_pin_arrival {} {
  set total 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name == pme_slice" *] -filter "name == clk"]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# a chain of buffers on a clock net ahead of some of its loads (those named, or all others),
# placed at the pin of the first of them and grown until the measured mean arrival reaches the target
proc delay_loads {net names only target measure} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set prefix [string map {/ _ [ _ ] _ \\ {}} [$net getName]]
  if {$only} {
    append prefix _[lindex $names 0]
  }
  for {set stage 0} {$stage < 40} {incr stage} {
    set before [eval $measure]
    if {$before >= $target - 5.0} {
      break
    }
    set moved {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set named [expr {[[$term getInst] getName] in $names}]
      if {$stage > 0 || $named == $only} {
        lappend moved $term
      }
    }
    if {![llength $moved]} {
      error "no load of [$net getName] to delay"
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_delay_$stage"]
    set delayed [odb::dbNet_create $block "${prefix}_delayed_$stage"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    foreach term $moved {
      $term disconnect
      $term connect $delayed
    }
    lassign [[lindex $moved 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement

    # a stage that overshoots by more than the shortfall before it is taken out again
    set after [eval $measure]
    if {$after - $target > $target - $before} {
      foreach term $moved {
        $term disconnect
        $term connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      break
    }
    set net $delayed
  }
  puts [format "%s: %d delay stages, mean arrival %.1f ps against %.1f ps" $prefix $stage [eval $measure] $target]
}

set pin_arrival [slice_pin_arrival]
set target [expr {$pin_arrival + $slice_insertion}]
puts [format "slice clock pins at %.1f ps, slice insertion %.1f ps, stations from %.1f ps, top registers at %.1f ps" \
  $pin_arrival $slice_insertion [earliest_station] [mean_clock_arrival clk ss]]
if {$target > [earliest_station]} {
  delay_loads $trunk {slice_clock_root} 0 $target earliest_station
} else {
  delay_loads $trunk {slice_clock_root} 1 [expr {[earliest_station] - $slice_insertion}] slice_pin_arrival
}

# each slice then waits behind its own tap for the mean arrival of its own station, because the
# register trees reach the stations along the channel up to 120 ps apart
foreach term $::slice_clock_pins {
  set name [[$term getInst] getName]
  regexp {(\d+)$} $name -> index
  delay_loads [$term getNet] [list $name] 1 [expr {[station_arrival "u_station_${index}/*"] - $slice_insertion}] \
    [list pin_arrival $name]
}

# aclk
# aclk is built to the clk insertion, so that the register file's transfers see no skew
delay_loads [[$block findBTerm aclk] getNet] {} 0 [mean_clock_arrival clk ss] {mean_clock_arrival aclk ss}

# budgets again, now against the balanced trees
source $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew -setup

repair_timing_helper
detailed_placement
global_connect
