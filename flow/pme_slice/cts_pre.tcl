# clock wires
# the platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5, so the
# tree is built and repaired with M5 figures.
set_wire_rc -clock -layer M5

# sram clocks
# the tree builder would give the srams a macro tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off the net here and hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# channel clock roots
# over an sram only M5 is free, and it runs north to south, so a clock wire from the open area to
# the registers in a channel between two srams must enter through the channel's south mouth. The
# tree builder does not see that detour: a level-3 branch east of sram 3 fed twelve channel leaves
# across the macro, and routed they arrived 90 ps late with 390 ps of slew. Each channel's
# registers therefore get a root buffer of their own at the mouth, and the tree builder grows a
# subtree from it inside the channel.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lsort -integer -index 0 $srams]

set ::sram_channels {}
for {set index 1} {$index < [llength $srams]} {incr index} {
  set west [[lindex $srams [expr {$index - 1}] 1] getBBox]
  set east [[lindex $srams $index 1] getBBox]
  if {[$east xMin] - [$west xMax] > [ord::microns_to_dbu 1.0]} {
    lappend ::sram_channels [list [$west xMax] [$east xMin] [expr {max([$west yMin], [$east yMin])}]]
  }
}

set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach channel $::sram_channels {
  lassign $channel left right bottom
  set sinks {}
  foreach term [$clock_net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $left && $x < $right && $y >= $bottom} {
      lappend sinks $term
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set root [odb::dbInst_create $block $master "channel_clock_root_$index"]
  set net [odb::dbNet_create $block "channel_clock_$index"]
  $net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
  foreach term $sinks {
    $term disconnect
    $term connect $net
  }
  $root setLocation [expr {($left + $right) / 2}] [expr {$bottom - [ord::microns_to_dbu 3.0]}]
  $root setPlacementStatus PLACED
  puts "channel [expr {$left / 1000.0}] to [expr {$right / 1000.0}] um: [llength $sinks] clock pins on [$root getName]"
  incr index
}
global_connect
