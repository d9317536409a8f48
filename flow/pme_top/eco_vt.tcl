# threshold-voltage round on the routed ECO database
# The ECO stage times its new hold buffers and clock delay stages before they have wires, so its
# routed result can miss by the delay of those wires: on top run 30 sign-off read setup -10.4 ps at
# SS on 20 program-register inputs after the ECO, where the ECO had read +5.4 ps before its route.
# Swaps between threshold voltages keep every footprint and every wire, so this round times the
# routed database with its own extracted parasitics, swaps for setup and then for hold, each while
# the other check keeps its margin (swap_along in flow/common/eco.tcl), then swaps for hold on the
# paths from ports with a margin of their own, and needs no new route, only the final report and a
# new GDS.
source $::env(TOP_FLOW_DIR)/../common/eco.tcl
eco_open $::env(TOP_SDC)

swap_along slack_max {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} slack_min "to a faster threshold voltage for setup"
swap_along slack_min {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} slack_max "to a slower threshold voltage for hold"

# hold at inputs that a port feeds
# This session reads the hold of a port-fed input better than sign-off does: after top run 30's
# ECO, sign-off read -1.6 ps at FF from s_axi_awaddr[8] to u_registers/write_word[6] through the
# port's input buffer and two gates, which this session kept above the 5 ps margin of the swaps.
# The cells on the worst hold path of each port-fed input under port_margin take the next slower
# threshold voltage, nearest the input first, as long as setup through each keeps 5 ps.
proc port_hold_swaps {port_margin order} {
  set swapped 0
  set pins {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $port_margin] {
    lappend pins [get_property $path endpoint]
  }
  foreach pin $pins {
    set before [get_property $pin slack_min]
    set at $pin
    for {set depth 0} {$depth < 12 && [get_property $pin slack_min] < $port_margin} {incr depth} {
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
      while {$twin ne "NULL" && [get_property $pin slack_min] < $port_margin} {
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
    puts [format "eco: port-fed input %s, hold slack %.1f ps before, %.1f ps after" [get_full_name $pin] $before \
      [get_property $pin slack_min]]
  }
  puts "eco: [llength $pins] port-fed inputs under $port_margin ps, $swapped swaps to a slower threshold voltage"
}
port_hold_swaps 12.0 {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

eco_report
puts "eco: pins over the slew limit after the swaps: [sta::max_slew_violation_count]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
