# threshold-voltage round on the routed ECO database
# The ECO stage times its new hold buffers and clock delay stages before they have wires, so its
# routed result can miss by the delay of those wires: on top run 30 sign-off read setup -10.4 ps at
# SS on 20 program-register inputs after the ECO, where the ECO had read +5.4 ps before its route.
# Swaps between threshold voltages keep every footprint and every wire, so this round times the
# routed database with its own extracted parasitics, swaps for setup and then for hold, each while
# the other check keeps its margin (swap_along in flow/common/eco.tcl), then swaps for hold along
# the worst paths with a margin of its own and on the clock buffers of launching registers, and
# needs no new route, only the final report and a new GDS.
source $::env(TOP_FLOW_DIR)/../common/eco.tcl
eco_open $::env(TOP_SDC)

swap_along slack_max {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} slack_min "to a faster threshold voltage for setup"
swap_along slack_min {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} slack_max "to a slower threshold voltage for hold"

# hold with a margin of this round's own
# This session reads hold better than sign-off does on some paths: after top run 30's ECO,
# sign-off read -1.6 ps at FF from s_axi_awaddr[8] to u_registers/write_word[6] through the port's
# input buffer and two gates, which this session kept at +8.5 ps, above the 5 ps margin of the
# swaps; and after this round's first version, -1.6 ps from the register file's aclk configuration
# registers to u_arbiter/stage_slack[0], on paths that this session kept above 5 ps too. The cells
# on the worst hold path of each input under margin here take the next slower threshold voltage,
# nearest the input first, as long as setup through each keeps 5 ps.
proc hold_swaps_along_paths {margin order} {
  set swapped 0
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [get_property $path endpoint]
  }
  set raised 0
  foreach pin $pins {
    set before [get_property $pin slack_min]
    set at $pin
    for {set depth 0} {$depth < 12 && [get_property $pin slack_min] < $margin} {incr depth} {
      set net [[sta::sta_to_db_pin $at] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]} {
        break
      }
      set twin [[ord::get_db] findMaster [vt_twin [$master getName] $order]]
      set output [sta_pin $driver]
      while {$twin ne "NULL" && [get_property $pin slack_min] < $margin} {
        $inst swapMaster $twin
        if {[get_property $output slack_max] < 5.0} {
          $inst swapMaster $master
          break
        }
        incr swapped
        set master $twin
        set twin [[ord::get_db] findMaster [vt_twin [$master getName] $order]]
      }
      # on to the input of the cell on the worst hold path
      set next ""
      set worst ""
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set candidate [sta_pin $input]
        set hold [get_property $candidate slack_min]
        if {$candidate ne "" && $hold ne "INF" && ($worst eq "" || $hold < $worst)} {
          set worst $hold
          set next $candidate
        }
      }
      if {$next eq ""} {
        break
      }
      set at $next
    }
    if {[get_property $pin slack_min] > $before} {
      incr raised
      puts [format "eco: hold at %s %.1f ps before, %.1f ps after" [get_full_name $pin] $before [get_property $pin slack_min]]
    }
  }
  puts "eco: [llength $pins] inputs under $margin ps of hold, $raised of them raised by $swapped swaps to a slower\
    threshold voltage"
}
hold_swaps_along_paths 12.0 {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

# later launch at the register file's configuration lanes
# Where a hold miss remains on a path whose cells are all at the slowest threshold voltage, such as
# the register file's aclk configuration registers into the arbiter's stage_slack and program
# registers (-1.6 ps at FF at sign-off after this round's second version), the launch can come
# later: the buffers of the launching register's own small clock subtree (behind its lane's clock
# gate, at most 8 loads each) take the next slower threshold voltage, leaf first, as long as every
# register below the buffer keeps the hold of its inputs (at least 2 ps, or no worse than before)
# and 5 ps of setup on the paths it launches.
proc subtree_registers {buffer} {
  set registers {}
  set net [[$buffer findITerm Y] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend registers {*}[subtree_registers $inst]
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}
proc register_pins {registers direction} {
  set pins {}
  foreach register $registers {
    foreach term [$register getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
        continue
      }
      if {($direction eq "input" && [$term isInputSignal]) || ($direction eq "output" && [$term isOutputSignal])} {
        set pin [sta_pin $term]
        if {$pin ne ""} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}
proc delay_launch_subtrees {margin order args} {
  set swapped 0
  # the paths are read before the first swap, since a netlist change frees them
  set pairs {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin {*}$args] {
    lappend pairs [list [get_property $path endpoint] [get_property $path startpoint]]
  }
  foreach pair $pairs {
    lassign $pair end start
    set start_inst [db_inst [get_full_name [get_cells -of_objects $start]]]
    if {$start_inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$start_inst getMaster] getName]]} {
      continue
    }
    set before [get_property $end slack_min]
    # the launching register's clock buffers up to its clock gate
    set buffers {}
    set term [$start_inst findITerm CLK]
    while {$term ne "NULL" && [$term getNet] ne "NULL"} {
      set driver [[$term getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [llength [[$term getNet] getITerms]] > 9} {
        break
      }
      lappend buffers $inst
      set term [$inst findITerm A]
    }
    foreach buffer $buffers {
      if {[get_property $end slack_min] >= $margin} {
        break
      }
      set master [$buffer getMaster]
      set twin [[ord::get_db] findMaster [vt_twin [$master getName] $order]]
      if {$twin eq "NULL"} {
        continue
      }
      set registers [subtree_registers $buffer]
      set inputs [register_pins $registers input]
      set outputs [register_pins $registers output]
      set holds [lmap pin $inputs { get_property $pin slack_min }]
      set was [get_property $end slack_min]
      $buffer swapMaster $twin
      set keep [expr {[get_property $end slack_min] > $was}]
      foreach pin $inputs hold $holds {
        set now [get_property $pin slack_min]
        if {$now ne "INF" && $hold ne "INF" && $now < min(2.0, $hold)} {
          set keep 0
        }
      }
      foreach pin $outputs {
        set now [get_property $pin slack_max]
        if {$now ne "INF" && $now < 5.0} {
          set keep 0
        }
      }
      if {$keep} {
        incr swapped
        puts "eco: clock buffer [$buffer getName] to [$twin getName], [llength $registers] registers below it"
      } else {
        $buffer swapMaster $master
      }
    }
    puts [format "eco: hold at %s from %s, %.1f ps before, %.1f ps after" [get_full_name $end] [get_full_name $start] \
      $before [get_property $end slack_min]]
  }
  puts "eco: $swapped clock buffers of launching registers to a slower threshold voltage"
}
delay_launch_subtrees 3.0 {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
# and with a wider margin from aclk to clk, where this session read
# u_registers/job[3].u_config0/lane[0].bits[2] to u_arbiter/stage_slack[0] above 3 ps and sign-off
# read -1.6 ps at FF after this round's third version
delay_launch_subtrees 10.0 {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} -from [get_clocks aclk] -to [get_clocks clk]

eco_report
puts "eco: pins over the slew limit after the swaps: [sta::max_slew_violation_count]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
