source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_dont_use $::env(DONT_USE_CELLS)

# routed parasitics
# the constraints are read again with the tree built, and the extracted parasitics of the routed
# slice stand for both corners, which share one set of rules
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
report_wns
report_tns
report_worst_slack -min

# threshold voltages
# only swaps between threshold voltages, which keep every footprint, so that no cell moves and no
# wire changes. repair_timing needs global routes, which a routed database read from disk does
# not have (RSZ-0074), and with only swaps allowed it crashed.
proc vt_twin {name order} {
  foreach {from to} $order {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# every cell whose output lies on a path that misses takes the next threshold voltage in the given
# order, worst first, while the other check through that output keeps the margin. Path objects
# are not walked, because reading their points crashed the timer with two corners loaded.
proc swap_along {check order guard label} {
  set block [ord::get_db_block]
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    set failing {}
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set slack [get_property $pin $check]
      if {$slack ne "INF" && $slack < 5.0} {
        lappend failing [list $slack $pin]
      }
    }
    if {![llength $failing]} {
      break
    }
    set progress 0
    foreach entry [lsort -real -index 0 $failing] {
      set pin [lindex $entry 1]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match SDF* [[$inst getMaster] getName]]
          || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set clock_cell 0
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      set master [[ord::get_db] findMaster [vt_twin [[$inst getMaster] getName] $order]]
      if {$clock_cell || $master eq "NULL"} {
        continue
      }
      set old [$inst getMaster]
      $inst swapMaster $master
      if {[get_property $pin $guard] < 5.0} {
        $inst swapMaster $old
        continue
      }
      incr swapped
      set progress 1
    }
    if {!$progress} {
      break
    }
  }
  puts "eco: $swapped cells swapped $label"
}

# setup to faster cells, keeping hold; then hold to slower cells, keeping setup
swap_along slack_max {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} slack_min "to a faster threshold voltage for setup"
swap_along slack_min {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} slack_max "to a slower threshold voltage for hold"

report_wns
report_tns
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
