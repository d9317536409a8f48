# sram clocks
# each sram clock pin gets a leaf buffer of its own beside the pin. The pins sit at the north end
# of the channels, 50 to 60 um from the nearest flops, and an sram hung on a register leaf was
# clocked 77 ps after the registers, so that the hold buffers for its 50 ps of hold filled the
# channels. The leaf buffers of one channel share a branch buffer at the channel's mouth, fed from
# the tree two levels above the register leaf nearest to that mouth. Long wires hung on the tree
# net itself slowed every register below it by 35 ps once routed, and a branch shared by both
# channels crossed two srams and came 85 ps late at global route.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]

proc ungated_clock_net {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      if {$term eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      lassign [$sink getAvgXY] found x y
      lappend sinks [list $x $y]
    }
  }
  if {[llength $sinks] && [ungated_clock_net $net $clock_port]} {
    lappend leaves [list $net $sinks]
  }
}
if {![llength $leaves]} {
  error "no ungated leaf net of the register tree found for the sram clocks"
}

set index 0
set branches {}
foreach entry $::sram_clock_pins {
  set pin [lindex $entry 0]
  lassign [$pin getAvgXY] found pin_x pin_y
  set mouth ""
  foreach channel $::sram_channels {
    lassign $channel left right bottom
    if {$pin_x >= $left - 1000 && $pin_x <= $right + 1000} {
      set mouth [list [expr {($left + $right) / 2}] $bottom]
    }
  }
  if {$mouth eq ""} {
    error "sram clock pin of [[$pin getInst] getName] faces no channel"
  }
  lassign $mouth mouth_x mouth_y

  if {![dict exists $branches $mouth]} {
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      lassign $leaf net sinks
      foreach sink $sinks {
        lassign $sink x y
        set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set level [[$leaf_buffer findITerm A] getNet]
    set tap [[[[$level getFirstOutput] getInst] findITerm A] getNet]
    set tap_driver [[$tap getFirstOutput] getInst]
    set branch_buffer [odb::dbInst_create $block [$tap_driver getMaster] "sram_clock_branch_$index"]
    set branch [odb::dbNet_create $block "sram_clock_tap_$index"]
    $branch setSigType CLOCK
    [$branch_buffer findITerm A] connect $tap
    [$branch_buffer findITerm Y] connect $branch
    $branch_buffer setLocation $mouth_x [expr {$mouth_y - [ord::microns_to_dbu 2.0]}]
    $branch_buffer setPlacementStatus PLACED
    dict set branches $mouth $branch
    puts "sram clock branch [$branch_buffer getName] at the mouth [expr {$mouth_x / 1000.0}] um, beside [$best getName]"
  }
  set branch [dict get $branches $mouth]

  set sram [$pin getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set side [expr {[$sram getOrient] eq "MY" ? 1.0 : -3.0}]
  $buffer setLocation [expr {$pin_x + [ord::microns_to_dbu $side]}] [expr {$pin_y - [ord::microns_to_dbu 1.0]}]
  $buffer setPlacementStatus PLACED
  puts "sram clock [$sram getName] on [$buffer getName] from [$branch getName]"
  incr index
}
global_connect

# timing repair
# the port budgets count from the mean register arrival, which exists only now that the tree is
# built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
