# timing and slew closure on the routed top, with the extracted parasitics of its final stage
#
# The same steps as the slice's ECO (flow/pme_slice/eco.tcl, procedures in flow/common/eco.tcl):
# threshold-voltage swaps for setup and then for hold, stronger drivers where a routed net still
# takes a pin over the slew target, hold buffers at macro and scan-data inputs and at every other
# register input that the swaps leave under the hold margin, and then
# legalization of the changed cells and a new route of only the nets they touch, together with the
# nets of every marker that the route stage left. The lane nets between bus-lane repeaters are
# untouchable (bus_lanes.tcl), so no buffer goes onto them; their repeaters may still be resized.
source $::env(TOP_FLOW_DIR)/../common/eco.tcl
eco_open $::env(TOP_SDC)
source $::env(TOP_FLOW_DIR)/signal_layers.tcl

# a later clock at the arbiter's program registers
# The arbiter copies a job's program into a gated register of 112 bits for each carrier. Its data
# come through the copy select, which fans out to every bit of all sixteen programs; on top run 30's
# final stage it missed setup by 22.0 ps at SS there, while every path from those registers kept
# 171.9 ps and the gates' enables 432 ps. A delay stage on each gated clock, behind its gate, takes
# the capture later, stage by stage, until the registers' inputs have target of setup slack, as
# long as the paths from the registers keep launch_floor. The hold that this costs at the same
# inputs, from the register file's aclk configuration registers, is mended by the hold buffers
# below, off the copy select's path.
proc delay_gated_clocks {gates registers cell target launch_floor max_stages} {
  set cells {}
  foreach register [get_cells -hierarchical $registers] {
    if {[regexp {^(SDF|DFF)} [get_property $register ref_name]]} {
      lappend cells $register
    }
  }
  set inputs [get_pins -of_objects $cells -filter "lib_pin_name==D"]
  set outputs [get_pins -of_objects $cells -filter "direction==output"]
  puts "eco: [llength $cells] registers, [llength $inputs] data inputs and [llength $outputs] outputs in $registers"
  if {![llength $inputs] || ![llength $outputs]} {
    error "eco: no registers match $registers"
  }
  set added {}
  for {set stage 0} {1} {incr stage} {
    set capture [tcl::mathfunc::min {*}[lmap pin $inputs { get_property $pin slack_max }]]
    set launch [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
    puts [format "eco: gated clock stage %d, worst setup %.1f ps into the registers, %.1f ps from them" \
      $stage $capture $launch]
    if {$capture >= $target || $stage >= $max_stages || $launch < $launch_floor} {
      break
    }
    foreach name $gates {
      set gate [db_inst $name]
      if {$gate eq "NULL"} {
        error "eco: no clock gate $name"
      }
      set net [[$gate findITerm GCLK] getNet]
      set loads {}
      set load_terms {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          lappend loads [sta_pin $term]
          lappend load_terms $term
        }
      }
      set buffer eco_clock_delay_[llength $added]
      lassign [[$gate findITerm GCLK] getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $buffer -net_name ${buffer}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set inst [[[[lindex $load_terms 0] getNet] getFirstOutput] getInst]
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
          [$term getNet] setSigType CLOCK
        }
      }
      lappend added $inst
    }
  }
  if {$launch < $launch_floor} {
    error "eco: the delayed gated clocks leave [format %.1f $launch] ps from the registers"
  }
  puts "eco: [llength $added] delay stages on the gated clocks of $registers"
  return $added
}
set resized [delay_gated_clocks {u_arbiter/carrier[0].u_program/u_clock_gate/u_cell u_arbiter/carrier[1].u_program/u_clock_gate/u_cell} \
  {u_arbiter/carrier*.u_program/q*} BUFx4_ASAP7_75t_R 12.0 60.0 4]

# setup to faster cells, keeping hold; then hold to slower cells, keeping setup
swap_along slack_max {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} slack_min "to a faster threshold voltage for setup"
swap_along slack_min {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} slack_max "to a slower threshold voltage for hold"

# slew: the target keeps 20 ps under the 320 ps limit for the new wires
set slew_before [sta::max_slew_violation_count]
lappend resized {*}[repair_slew 300.0]
puts "eco: pins over the slew limit $slew_before before, [sta::max_slew_violation_count] after"

# setup once more, by size and then by threshold voltage, since a stronger driver loads the stage
# before it
lappend resized {*}[upsize_along]
swap_along slack_max {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} slack_min "to a faster threshold voltage for setup after the slew repair"
swap_along slack_min {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} slack_max "to a slower threshold voltage for hold after the slew repair"

# drivers of the slice inputs
# the slice's constraints budget every input for a BUFx4_ASAP7_75t_R driver, and top run 12 drove
# most slice inputs with INVx1_ASAP7_75t_R, whose drive resistance at SS is four times that
# (14.2 against 3.6 kohm), so a driver weaker than the budget's takes the smallest stronger cell of
# its own function and threshold voltage that is at least as strong, as long as the slice pin keeps
# its hold slack (at least 5 ps, or no worse than before)
proc drive_resistance {master} {
  set pins [get_lib_pins -quiet */[$master getName]/*]
  set worst 0.0
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      set worst [expr {max($worst, [get_property $pin drive_resistance])}]
    }
  }
  return $worst
}
proc slice_input_drivers {budget_cell} {
  set budget [drive_resistance [[ord::get_db] findMaster $budget_cell]]
  set resized {}
  set weak 0
  set left {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pme_slice"} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[regexp {^(SDF|DFF|ICG)} [$master getName]] || [drive_resistance $master] <= $budget} {
        continue
      }
      incr weak
      set pin [sta_pin $term]
      set hold_floor [expr {min(5.0, [get_property $pin slack_min])}]
      set chosen $master
      foreach candidate [stronger_cells $master] {
        if {[drive_resistance $candidate] > $budget} {
          continue
        }
        $cell swapMaster $candidate
        if {[get_property $pin slack_min] >= $hold_floor} {
          set chosen $candidate
        }
        break
      }
      if {$chosen ne $master} {
        $cell swapMaster $chosen
        dict set resized [$cell getName] $cell
      } else {
        $cell swapMaster $master
        lappend left [get_full_name $pin]
      }
    }
  }
  puts "eco: $weak slice input pins with a driver weaker than $budget_cell, [dict size $resized] drivers resized,\
    [llength $left] left as they were"
  foreach name [lrange $left 0 19] {
    puts "eco: slice input driver left weaker than the budget at $name"
  }
  return [dict values $resized]
}
lappend resized {*}[slice_input_drivers BUFx4_ASAP7_75t_R]

# output ports
# An output whose net has a load besides the port, or whose driver is no buffer, gets a buffer of its
# own beside the port. The register file's ready outputs also feed its own accept logic, and the
# flow's port buffering had left s_axi_awready and s_axi_wready so in top run 23.
proc port_buffers {cell} {
  set added {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: output [$bterm getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1 && [string match BUF* [$master getName]]} {
      continue
    }
    set name eco_port_[llength $added]
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell $cell -load_pins [get_ports [$bterm getName]] -buffer_name $name -net_name ${name}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [[[$bterm getNet] getFirstOutput] getInst]
    puts "eco: port buffer [$buffer getName] at [$bterm getName]"
    lappend added $buffer
  }
  puts "eco: [llength $added] port buffers"
  return $added
}
lappend resized {*}[port_buffers BUFx4_ASAP7_75t_R]

# hold at the slice and SRAM inputs and at scan-data inputs, which the swaps cannot reach
lappend resized {*}[hold_buffers 5.0 BUFx2_ASAP7_75t_R]

# hold at every other register input that still misses after the swaps
# The swaps slow a path's own cells, and a path whose cells are already at the slowest threshold
# voltage, such as the register file's aclk configuration registers straight into clk registers
# at FF, keeps its miss. Such an input gets buffers, one after another, until its hold slack
# reaches the margin. Each buffer goes in front of the pin on the input's worst hold path that lies
# nearest the input and still has setup_room of setup slack through it, about one buffer's delay at
# SS above the 5 ps floor: the input itself where it has that room, else a pin further back, found
# by following the worst hold slack from each gate's output to its inputs. So an input whose setup
# is short, such as an arbiter program bit, which the copy select reaches late, takes its buffers on
# the branch of the configuration data, which only the hold path uses.
proc hold_insertion_pin {pin setup_room} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
      return ""
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      return ""
    }
    set setup [get_property $pin slack_max]
    # a pin on an untouchable lane net takes no buffer
    if {![$net isDoNotTouch] && ($setup eq "INF" || $setup >= $setup_room)} {
      return $pin
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]} {
      return ""
    }
    set next ""
    set worst ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set candidate [sta_pin $input]
      if {$candidate eq ""} {
        continue
      }
      set hold [get_property $candidate slack_min]
      if {$hold ne "INF" && ($worst eq "" || $hold < $worst)} {
        set worst $hold
        set next $candidate
      }
    }
    if {$next eq ""} {
      return ""
    }
    set pin $next
  }
  return ""
}
proc chain_hold_buffers {margin cell setup_room max_stages} {
  set added {}
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [get_property $pin direction] ne "input" || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  set short {}
  set behind 0
  foreach pin $pins {
    set before [get_property $pin slack_min]
    set stages 0
    while {[get_property $pin slack_min] < $margin && $stages < $max_stages} {
      set at [hold_insertion_pin $pin $setup_room]
      if {$at eq ""} {
        break
      }
      set term [sta::sta_to_db_pin $at]
      set name eco_chain_[llength $added]
      lassign [$term getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [list $at] -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      lappend added [[[$term getNet] getFirstOutput] getInst]
      incr stages
      if {$at ne $pin} {
        incr behind
        puts "eco: hold buffer $name at [get_full_name $at], behind [get_full_name $pin]"
      }
      if {[get_property $at slack_max] < 5.0 || [get_property $pin slack_max] < 5.0} {
        error "eco: the hold buffer $name at [get_full_name $at] takes setup slack under 5 ps"
      }
    }
    puts [format "eco: %d hold buffers for %s, hold slack %.1f ps before, %.1f ps after, setup %.1f ps" \
      $stages [get_full_name $pin] $before [get_property $pin slack_min] [get_property $pin slack_max]]
    if {[get_property $pin slack_min] < $margin} {
      lappend short [get_full_name $pin]
    }
  }
  puts "eco: [llength $added] hold buffers for [llength $pins] register inputs ($behind of them further back on the\
    path), [llength $short] inputs still under $margin ps"
  return $added
}
lappend resized {*}[chain_hold_buffers 5.0 BUFx2_ASAP7_75t_R 35.0 8]

eco_report

# The detailed router stops with DRT-1231 when a pin beside the legalized cells has no access point
# left among the routed wires: top run 28's ECO stopped so in its second pass, at
# u_registers/job[14].u_config0/lane[0].bits[4]/SE, on a net that the ECO had not touched, and
# run 30's second ECO in its third pass, an hour in, at that pin and at
# carrier[0].u_window/slot_count[1]/SE. The wires of every net on the cell of each pin that the
# error names are then taken away, routed globally again, and the detailed route starts again, at
# most five times. The pins that a route of this layout has named so far are listed in
# eco_pin_access.txt, whose cells' nets lose their wires before the first route; a pin whose cell
# is not in the database is skipped there, so that the list does no harm to another layout.
proc pin_access_cell {pin} {
  return [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
}
set file [open $::env(TOP_FLOW_DIR)/eco_pin_access.txt]
foreach line [split [read $file] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match #* $pin]} {
    continue
  }
  set cell [pin_access_cell $pin]
  if {$cell eq "NULL"} {
    puts "eco: no cell for the listed pin $pin in this database"
    continue
  }
  lappend resized $cell
  puts "eco: the nets of [$cell getName] routed again, since a route of this layout found no access point at $pin"
}
close $file
rename detailed_route eco_detailed_route_once
proc detailed_route {args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable output [list eco_detailed_route_once {*}$args]} message]} {
      return
    }
    set pins [lsort -unique [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
      set pin }]]
    if {$attempt > 5 || ![llength $pins]} {
      error $message
    }
    global_route -start_incremental
    set nets 0
    foreach pin $pins {
      set cell [pin_access_cell $pin]
      if {$cell eq "NULL"} {
        error "eco: DRT-1231 names the pin $pin, whose cell is not in the database"
      }
      foreach term [$cell getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
    }
    global_route -end_incremental
    puts "eco: DRT-1231 at [join $pins {, }]: $nets nets of their cells routed again (attempt $attempt)"
  }
}

# the router stops after as many passes as the route stage allows (its stock 64 unless set)
set end_iteration 64
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
}
reroute_resized $resized $::env(TOP_FLOW_DIR)/grt_pre.tcl $::env(REPORTS_DIR)/../base/5_route_drc.rpt $end_iteration
# the global-route settings that reroute_resized reads give the long nets and the lane runs the
# type CLOCK for their layers (grt_pre.tcl); they are signal nets again once routed
pme_layers::restore
write_db $::env(RESULTS_DIR)/6_1_fill.odb
