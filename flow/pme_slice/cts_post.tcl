# sram clocks
# each sram clock pin joins the leaf net of the register tree whose driver is nearest to it
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set sinks 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [string match SDF* [[[$sink getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $root
  }
  $pin connect $best
  puts "sram clock [[$pin getInst] getName] on [$best getName]"
}

# timing repair
# the port budgets count from the mean register arrival, which exists only now that the tree is
# built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
