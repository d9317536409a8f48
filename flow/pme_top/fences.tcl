set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set fence_depth [expr {14 * $row_height}]
set halo $::env(MACRO_ROWS_HALO_Y)

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_slice"} {
    lappend slices $inst
  }
}

# station units by the one slice that their nets reach
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set reached {}
    set units {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] eq "pme_slice"} {
        lappend reached [$inst getName]
      } elseif {[regexp {^(.*u_station[^/.]*)[/.]} [$inst getName] -> unit]} {
        lappend units $unit
      }
    }
    if {[llength [lsort -unique $reached]] == 1} {
      foreach unit $units {
        set unit_slice($unit) [$slice getName]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_station[^/.]*)[/.]} [$inst getName] -> unit]} {
    if {![info exists unit_slice($unit)]} {
      error "station $unit connects to no slice"
    }
    lappend slice_members($unit_slice($unit)) $inst
  }
}

# stations, one fence per slice in its half of the middle channel, spanning its signal pins
foreach slice $slices {
  set name [$slice getName]
  if {![info exists slice_members($name)]} {
    error "no station found beside $name"
  }
  set pin_left 1e9
  set pin_right -1e9
  foreach iterm [$slice getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set pin_left [expr {min($pin_left, [ord::dbu_to_microns [$box xMin]])}]
    set pin_right [expr {max($pin_right, [ord::dbu_to_microns [$box xMax]])}]
  }
  set outline [$slice getBBox]
  if {[$slice getOrient] eq "MX"} {
    set bottom [expr {[ord::dbu_to_microns [$outline yMax]] + $halo}]
  } else {
    set bottom [expr {[ord::dbu_to_microns [$outline yMin]] - $halo - $fence_depth}]
  }
  set region [odb::dbRegion_create $block "station_$name"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$pin_left - 2}]] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu [expr {$pin_right + 2}]] [ord::microns_to_dbu [expr {$bottom + $fence_depth}]]
  set group [odb::dbGroup_create $region "station_$name"]
  foreach inst $slice_members($name) {
    $group addInst $inst
  }
  puts "station fence beside $name: [llength $slice_members($name)] cells"
}

# combiners, one east-strip half per carrier, leaving the mouth of the middle channel to the egress
set core [$block getCoreArea]
set east_edge 0
set channel_low 1e12
set channel_high 0
foreach slice $slices {
  set outline [$slice getBBox]
  set east_edge [expr {max($east_edge, [$outline xMax])}]
  if {[$slice getOrient] eq "MX"} {
    set channel_low [expr {min($channel_low, [$outline yMax])}]
  } else {
    set channel_high [expr {max($channel_high, [$outline yMin])}]
  }
}
set strip_left [expr {$east_edge + [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]}]
set mouth [ord::microns_to_dbu 10]
foreach {carrier bottom top} [list \
  0 [expr {$channel_high + $mouth}] [$core yMax] \
  1 [$core yMin] [expr {$channel_low - $mouth}]] {
  # inclusive, so that repair buffers, which join no group, may stay beside the combiner cells
  set region [odb::dbRegion_create $block "combiner_$carrier"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $strip_left $bottom [$core xMax] $top
  set group [odb::dbGroup_create $region "combiner_$carrier"]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^[^/]*?(\d+)[^/]*u_combiner|^[^/]*u_combiner[^/]*?(\d+)} [$inst getName] -> first second]
        && "$first$second" == $carrier} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no combiner cells found for carrier $carrier"
  }
  puts "combiner fence for carrier $carrier: $count cells"
}


# west units
# the ingress, window, channel, arbiter and register units share the west strip. Left unfenced,
# the window unit's drop check spread from the strip to the stations behind five repair buffers,
# and cells of the channel units were left over the slices and legalized up to 120 um away.
set west_edge 1e12
foreach slice $slices {
  set west_edge [expr {min($west_edge, [[$slice getBBox] xMin])}]
}
set region [odb::dbRegion_create $block "west_units"]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] \
  [expr {$west_edge - [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]}] [$core yMax]
set group [odb::dbGroup_create $region "west_units"]
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^(\\?carrier\\?\[\d\\?\]\.u_(window|channel)|u_(ingress|registers|arbiter|request_transfer|finished_transfer|core_reset|axi_reset))} [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
if {$count == 0} {
  error "no west unit cells found"
}
puts "west fence: $count cells"

# egress at the mouth of the middle channel, between the combiner fences
set region [odb::dbRegion_create $block "egress"]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $strip_left [expr {$channel_low - $mouth}] [$core xMax] [expr {$channel_high + $mouth}]
set group [odb::dbGroup_create $region "egress"]
set count 0
foreach inst [$block getInsts] {
  if {[string match "u_egress*" [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
puts "egress fence: $count cells"

