# procedures of the ECO stages of both levels, on a routed database with extracted parasitics

# the routed database of the ECO's flow variant with its extracted parasitics, and the level's
# constraints read again with the tree built; the extracted parasitics stand for both corners,
# which share one set of extraction rules
proc eco_open {sdc} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_0_eco.odb 6_0_eco.sdc
  set_dont_use $::env(DONT_USE_CELLS)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
  }
  eco_report
  puts "eco: pins over the slew limit before: [sta::max_slew_violation_count]"
}

# worst and total slack from a full timing update: after a few hundred swapMaster calls the
# timer's incremental worst-slack figure stayed at -1,243.8 ps on a routed top while every path
# and every pin read -101.0 ps, and only a full update brought it back to -101.0 ps
proc eco_report {} {
  sta::delays_invalid
  report_wns
  report_tns
  report_worst_slack -min
}

# the database keeps the brackets of a generate block's name escaped, the timer does not
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [db_name $name]]
  }
  return $inst
}
proc sta_pin {term} {
  set name [[$term getInst] getName]/[[$term getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {\\[ [ \\] ]} $name]]
  }
  return $pin
}
proc db_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [db_name $name]]
  }
  return $net
}

# threshold voltages
# swaps between threshold voltages keep every footprint, so that no cell moves and no wire changes.
# repair_timing needs global routes, which a routed database read from disk does not have
# (RSZ-0074), and with only swaps allowed it crashed.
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
      set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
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

# slew
# a driver whose routed net takes a pin over the target with the extracted parasitics gets the next
# stronger cell of its own function and threshold voltage, as long as that brings the net's worst
# pin down. Clock cells, flops and macros are left alone.
proc stronger_cells {master} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> base size vt]} {
    return {}
  }
  set stronger {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${base}x\[0-9\]+f?_ASAP7_75t_${vt}\$" [$candidate getName]]
          && [$candidate getWidth] > [$master getWidth]} {
        lappend stronger [list [$candidate getWidth] $candidate]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $stronger] { lindex $entry 1 }]
}
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc repair_slew {target} {
  set block [ord::get_db_block]
  set resized {}
  for {set round 0} {$round < 3} {incr round} {
    set nets {}
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin slew_max] > $target} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
    set progress 0
    foreach name [dict keys $nets] {
      set net [db_net $name]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        continue
      }
      set best [net_slew $net]
      set best_master $master
      # a faster driver must not take hold through it under 5 ps, nor lower it where it is already under
      set output [sta_pin $driver]
      if {$output eq ""} {
        continue
      }
      set hold_floor [expr {min(5.0, [get_property $output slack_min])}]
      foreach candidate [stronger_cells $master] {
        $inst swapMaster $candidate
        set slew [net_slew $net]
        if {$slew < $best && [get_property $output slack_min] >= $hold_floor} {
          set best $slew
          set best_master $candidate
        }
        if {$slew <= $target} {
          break
        }
      }
      $inst swapMaster $best_master
      if {$best_master ne $master} {
        dict set resized [$inst getName] $inst
        set progress 1
      }
    }
    if {!$progress} {
      break
    }
  }
  puts "eco: [dict size $resized] drivers resized for slew"
  return [dict values $resized]
}

# setup by size
# a cell whose output lies on a path that misses setup takes a stronger cell of its own function
# and threshold voltage, as long as that improves the pin's setup slack and neither takes its hold
# slack under 5 ps nor lowers one that is already under
proc upsize_along {} {
  set block [ord::get_db_block]
  set resized {}
  set failing {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "output"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < 0.0} {
        lappend failing [list $slack $pin]
      }
    }
  }
  foreach entry [lsort -real -index 0 $failing] {
    set pin [lindex $entry 1]
    set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_cell 0
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    set original [$inst getMaster]
    set best [get_property $pin slack_max]
    set best_master $original
    set hold_floor [expr {min(5.0, [get_property $pin slack_min])}]
    foreach candidate [stronger_cells $original] {
      $inst swapMaster $candidate
      if {[get_property $pin slack_max] > $best && [get_property $pin slack_min] >= $hold_floor} {
        set best [get_property $pin slack_max]
        set best_master $candidate
      }
    }
    $inst swapMaster $best_master
    if {$best_master ne $original} {
      dict set resized [$inst getName] $inst
    }
  }
  puts "eco: [dict size $resized] cells resized for setup"
  return [dict values $resized]
}

# registers on a branch of the clock tree
# The tree builder can hang a register straight on a branch net, beside the leaf buffers that the
# branch drives. In slice run 21 it hung lag_ready_q, at the south edge, on a level-2 branch whose
# buffer stood 71 um away and drove twelve leaf buffers, and its clock pin saw 151 ps of slew at
# TT, against 60. Each such register moves to the leaf net of the nearest leaf buffer that the same
# branch drives, so that it stays in its subtree, behind no other gate, one buffer stage later.
# Returns the register, the branch's buffer and the leaf's buffer, whose nets are routed again.
proc rehang_branch_registers {} {
  set block [ord::get_db_block]
  set touched {}
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaves {}
    set registers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^BUF} [$master getName]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend leaves $inst
        }
      } elseif {[[$term getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend registers $term
      }
    }
    if {[llength $leaves] < 2 || ![llength $registers]} {
      continue
    }
    set driver [$net getFirstOutput]
    foreach term $registers {
      set inst [$term getInst]
      lassign [$inst getLocation] x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set leaf_net [[$best findITerm Y] getNet]
      $term disconnect
      $term connect $leaf_net
      puts "eco: [$inst getName] moved from [$net getName] to [$leaf_net getName],\
        [format %.1f [ord::dbu_to_microns $best_distance]] um from [$best getName]"
      lappend touched $inst $best
      if {$driver ne "NULL"} {
        lappend touched [$driver getInst]
      }
      incr moved
    }
  }
  puts "eco: $moved registers moved from a branch of the clock tree to a leaf"
  return [lsort -unique $touched]
}

# hold at macro and scan-data inputs
# a flop that drives a macro pin directly has no slower twin (no SDF cell is swapped), so an endpoint
# there that still misses the hold margin gets a buffer of its own in front of the pin, as long as
# the path keeps 5 ps of setup. A buffer takes load off the driver, which then reaches the net's
# other macro pins earlier: in slice run 15 the second SRAM's pin on such a net missed by 1.5 ps at
# sign-off. The search therefore runs again until no macro pin is left under the margin. The
# scan-data input of a scan flop is treated the same way, since the swaps leave SDF cells alone.
proc hold_buffers {margin cell {port_margin 0.0}} {
  set added {}
  for {set round 0} {$round < 4} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {max($margin, $port_margin)}]] {
      set pin [get_property $path endpoint]
      set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [get_property $pin direction] ne "input"} {
        continue
      }
      set slack [get_property $path slack]
      # macro inputs, and the scan-data inputs of scan flops, which the threshold-voltage swaps
      # leave alone (slice run 16 missed hold at FF by 0.8 ps at one)
      set macro [[$inst getMaster] isBlock]
      set scan [expr {[string match SDF* [[$inst getMaster] getName]] && [get_property $pin lib_pin_name] eq "SI"}]
      # and, with a margin of their own, registers that an input port reaches: their hold is taken
      # against the mean register clock arrival, and this session read it at least 6 ps better than
      # sign-off did in slice run 21 (job_data[7] to u_jobs/job_data_q[7], -0.16 ps at FF there,
      # through the placement's input buffer and one hold buffer, and nothing under 5.8 ps here)
      set start [get_full_name [get_property $path startpoint]]
      set from_port [expr {[string first / $start] < 0 && [llength [get_ports -quiet $start]]}]
      if {(($macro || $scan) && $slack < $margin) || ($from_port && $slack < $port_margin)} {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || [lsearch -exact $added [$driver getInst]] < 0} {
          lappend pins $pin
        }
      }
    }
    if {![llength $pins]} {
      break
    }

    # the paths are read before the first buffer goes in, since a netlist change frees them
    foreach pin $pins {
      set name eco_hold_[llength $added]
      set term [sta::sta_to_db_pin $pin]
      lassign [$term getAvgXY] found x y
      set before [get_property $pin slack_min]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set buffer [[[$term getNet] getFirstOutput] getInst]
      puts [format "eco: hold buffer %s at %s, hold slack %.1f ps before, %.1f ps after, setup %.1f ps" \
        [$buffer getName] [get_full_name $pin] $before [get_property $pin slack_min] [get_property $pin slack_max]]
      if {[get_property $pin slack_max] < 5.0} {
        error "eco: the hold buffer at [get_full_name $pin] takes its setup slack under 5 ps"
      }
      lappend added $buffer
    }
  }
  puts "eco: [llength $added] hold buffers at macro, scan-data and port-fed inputs in $round rounds"
  return $added
}

# placement and wires of the resized cells
# a stronger cell is wider, so the resized cells are legalized with every other cell held, and only
# the nets on their pins are routed again, from new global routes
# grt_settings is the level's own global-route hook, with its layer reserves. The nets of every
# marker that the detailed route left (drc_report, the router's own report) are routed again as
# well, from new global routes. The router stops after end_iteration passes, counted from 0, as the
# route stage does: a short that the route stage could not clear held its router on one tile for
# over half an hour (slice run 12).
proc reroute_resized {resized grt_settings {drc_report ""} {end_iteration 64}} {
  set marked {}
  if {$drc_report ne "" && [file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*srcs:} $line]} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
          if {[lsearch -exact $marked $name] < 0} {
            lappend marked $name
          }
        }
      }
    }
    close $file
  } elseif {$drc_report ne ""} {
    error "eco: no detailed-route report at $drc_report"
  }
  puts "eco: [llength $marked] nets in the markers of the detailed route"
  if {![llength $resized] && ![llength $marked]} {
    return
  }
  set block [ord::get_db_block]
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  # the layers and reserves of the global route stage, and global routes for every net, from
  # which the incremental route starts
  source $::env(PLATFORM_DIR)/fastroute.tcl
  source $grt_settings
  pin_access
  global_route
  global_route -start_incremental
  set rerouted 0
  foreach inst $resized {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  foreach name $marked {
    set net [db_net $name]
    if {$net eq "NULL"} {
      error "eco: marker net $name not in the database"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental
  puts "eco: $rerouted nets routed again"
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -droute_end_iter $end_iteration]
  detailed_route {*}$route_args
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
