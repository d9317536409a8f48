# port budgets move to the mean clock arrival once the tree exists
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# slice insertion
# the slices' port budgets count from their own registers' mean clock arrival, which lies the
# slice's insertion delay behind its clk pin. The top's registers are therefore delayed at their
# root until their mean arrival at the slow corner equals a slice pin's arrival plus that delay.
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

proc slice_pin_arrival {} {
  set total 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name == pme_slice" *] -filter "name == clk"]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# a chain of buffers between a clock port and every load but the ones kept, placed beside the
# first moved load
proc delay_root {port keep target measure} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  for {set stage 0} {$stage < 40} {incr stage} {
    set now [eval $measure]
    if {$now >= $target - 5.0} {
      break
    }
    set net [[$block findBTerm $port] getNet]
    set moved {}
    foreach term [$net getITerms] {
      if {[[$term getInst] getName] ni $keep} {
        lappend moved $term
      }
    }
    set buffer [odb::dbInst_create $block $master "${port}_delay_$stage"]
    set delayed [odb::dbNet_create $block "${port}_delayed_$stage"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    foreach term $moved {
      $term disconnect
      $term connect $delayed
    }
    lassign [[[lindex $moved 0] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  puts [format "%s root: %d delay stages, mean arrival %.1f ps against %.1f ps" $port $stage [eval $measure] $target]
}

set pin_arrival [slice_pin_arrival]
set target [expr {$pin_arrival + $slice_insertion}]
puts [format "slice clock pins at %.1f ps, slice insertion %.1f ps, top registers at %.1f ps" \
  $pin_arrival $slice_insertion [mean_clock_arrival clk ss]]
delay_root clk {slice_clock_root} $target {mean_clock_arrival clk ss}

# aclk
# aclk is built to the clk insertion, so that the register file's transfers see no skew
delay_root aclk {} [mean_clock_arrival clk ss] {mean_clock_arrival aclk ss}

# budgets again, now against the balanced trees
source $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew -setup

repair_timing_helper
detailed_placement
global_connect
