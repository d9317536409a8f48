set misses 0
proc report {item pass detail} {
  global misses
  if {$pass} {
    puts [format "PASS %-16s %s" $item $detail]
  } else {
    puts [format "FAIL %-16s %s" $item $detail]
    incr misses
  }
}

if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
} else {
  set odb $::env(RESULTS_DIR)/3_place.odb
}
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization
# held to 50-56% at placement. The outline was sized for 53% with the tree, hold buffers and
# repair of the routed slice, which add two or three points after placement. Below 50% the
# outline wastes area in every one of the eight placements, above 56% the channels crowd.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {$utilization >= 50.0 && $utilization <= 56.0}] \
  [format "%.1f%% of %.0f um2 core (cells and taps %.0f um2, macros %.0f um2), band 50-56%%" \
    $utilization $core_area $cell_area $macro_area]

# sram row
set row {}
foreach inst $macros {
  lappend row [list [um [[$inst getBBox] xMin]] $inst]
}
set row [lsort -real -index 0 $row]
report sram_count [expr {[llength $row] == 4}] "[llength $row] fakeram_256x128 macros, 4 due"

set orientations {}
set flush 1
foreach entry $row {
  set inst [lindex $entry 1]
  lappend orientations [$inst getOrient]
  if {abs([um [[$inst getBBox] yMax]] - [um [$core yMax]]) > 0.01} {
    set flush 0
  }
}
report sram_orient [expr {$orientations eq {MY R0 MY R0}}] "west to east $orientations, MY R0 MY R0 due"
report sram_north $flush "top edges against the core's north edge at [um [$core yMax]] um"

set channels {}
foreach pair {{0 1} {2 3}} {
  lassign $pair west east
  if {[llength $row] < 4} {
    break
  }
  set gap [expr {[um [[[lindex $row $east 1] getBBox] xMin]] - [um [[[lindex $row $west 1] getBBox] xMax]]}]
  lappend channels [format %.2f $gap]
}
set channel_ok [expr {[llength $channels] == 2}]
foreach gap $channels {
  if {abs($gap - 18.0) > 0.05 || abs($gap - $::env(SRAM_CHANNEL)) > 0.05} {
    set channel_ok 0
  }
}
report sram_channel $channel_ok "channels $channels um, 18 um due (setting SRAM_CHANNEL $::env(SRAM_CHANNEL))"

# every signal pin must lie on the edge that faces the pair's channel
set facing 1
foreach entry $row side {east west east west} {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {$side eq "east" && [$pin xMax] != [$box xMax]} {
      set facing 0
    }
    if {$side eq "west" && [$pin xMin] != [$box xMin]} {
      set facing 0
    }
  }
}
report sram_pins $facing "signal pins on the channel side of every macro"

# the router reaches an sram pin cleanly only where a track of the pin's layer runs through its
# centre
set off_track 0
set first_off ""
foreach entry $row {
  set inst [lindex $entry 1]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$tracks eq "NULL" || [lsearch -exact -integer [$tracks getGridY] $centre] < 0} {
      incr off_track
      if {$first_off eq ""} {
        set first_off "(first [$inst getName]/[[$iterm getMTerm] getName] at [um $centre] um)"
      }
    }
  }
}
report sram_tracks [expr {$off_track == 0}] "$off_track sram pin shapes off their layer's tracks $first_off"

# keep-outs
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[um [$box xMin]] - $halo_x}]
  set x1 [expr {[um [$box xMax]] + $halo_x}]
  set y0 [expr {[um [$box yMin]] - $halo_y}]
  set y1 [expr {[um [$box yMax]] + $halo_y}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
      incr intruders
    }
  }
}
report keepout [expr {$halo_x >= 2.0 && $halo_y >= 2.0 && $intruders == 0}] \
  "halo $halo_x x $halo_y um (2 um due), $intruders cells inside"

# pins
set die_middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set misplaced {}
set clock_offset ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name: [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  if {$layer ne "M5" || [$box yMin] != [$die yMin]} {
    lappend misplaced "$name: $layer at y [um [$box yMin]]"
  } elseif {$name eq "clk"} {
    set clock_offset [expr {$x - $die_middle}]
  } elseif {[string match lag_* $name]} {
    if {$x <= $die_middle} {
      lappend misplaced "$name: west at $x"
    }
  } elseif {[$bterm getIoType] eq "INPUT" && $x >= $die_middle} {
    lappend misplaced "$name: east at $x"
  }
}
report pins [expr {[llength $misplaced] == 0}] \
  "south edge on M5, inputs west, lag_* east; misplaced: [llength $misplaced] [lrange $misplaced 0 4]"
report clock_pin [expr {$clock_offset ne "" && abs($clock_offset) <= 1.0}] \
  "clk [expr {$clock_offset eq "" ? "missing" : [format "%.3f um from the middle" $clock_offset]}], 1 um allowed"

# routing layers
set top_level [[$tech findLayer M5] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        dict incr above [$layer getName]
      }
    }
  }
}

# signal wires, read from a DEF of the routed slice because the wire objects of the database
# offer no shape list here
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set def [file tempfile def_path .def]
  close $def
  write_def $def_path
  set def [open $def_path]
  set in_nets 0
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets} {
      foreach layer [regexp -all -inline {\m(M[6-9]|Pad)\M} $line] {
        dict incr above $layer
      }
    }
  }
  close $def
  file delete $def_path
}
report layers [expr {$::env(MAX_ROUTING_LAYER) eq "M5" && [dict size $above] == 0}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), shapes above M5: [dict size $above] $above"

# scan flops
set scan 0
set plain {}
set open_enable 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      incr open_enable
    }
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $name]} {
    dict incr plain $name
  }
}
report scan_swap [expr {$scan > 0 && [dict size $plain] == 0 && $open_enable == 0}] \
  "$scan SDFH flops, $open_enable with SE open, plain flops left: [dict size $plain] $plain"

# threshold mix
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
report slvt [expr {$share <= 28.0}] [format "%d of %d cells SLVT (%.1f%%), at most 28%%" $slvt $cells $share]

if {$misses} {
  puts "check_slice_floorplan: $misses misses in $odb"
  exit 1
}
puts "check_slice_floorplan: all items met in $odb"
