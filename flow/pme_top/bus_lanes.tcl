# long buses over the slice rows
#
# The row channel between the slice rows is 12 um high. Its horizontal tracks on M2, M4 and M6 (about
# 700, less the rails, and M2 also serves the cells in the channel) carried, in run 13's placement,
# 540 to 606 nets at each column crossing, most of them the lag-power streams from the stations to
# the combiners and the ingress lanes from the ingress unit to the stations, whose repair buffers
# the placer could put only into the channel, so that their routes stayed there. Over each slice
# row, M6 (above the slices' top layer, M5) has about 1,720 free horizontal tracks that carried
# almost nothing (scripts/channel_capacity.tcl).
#
# Each long net with all its channel pins on one side of the channel is therefore given a lane: a
# height over the slice row on that side, and a repeater at that height in each column channel that
# it crosses and at the edge of each strip that it leaves or enters. Between repeaters the net then
# runs straight over the slices, where only M6 runs horizontally, and M7 takes it down to the
# stations in the row channel. Nets with pins on both sides of the channel (the window and channel
# units' broadcasts to all stations) stay in the channel.
#
# Runs after global placement, so that the pins are where the placer put them; legalization and
# repair follow in the placement stage.

namespace eval pme_bus {
  variable master BUFx4f_ASAP7_75t_L
  # nets shorter than this stay as they are
  variable min_span 150.0
  # first lane this far from the channel edge of its row, in um
  variable lane_start 1.5
  # repeaters this far inside a strip from its edge, in um
  variable strip_inset 3.0
}

proc pme_bus::um {value} {
  return [ord::microns_to_dbu $value]
}

proc pme_bus::geometry {} {
  set block [ord::get_db_block]
  set columns {}
  set channel_low -1e12
  set channel_high 1e12
  set row_low 1e12
  set row_high -1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pme_slice"} {
      continue
    }
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    if {[$inst getOrient] eq "MX"} {
      set channel_low [expr {max($channel_low, [$box yMax])}]
      set row_low [expr {min($row_low, [$box yMin])}]
    } else {
      set channel_high [expr {min($channel_high, [$box yMin])}]
      set row_high [expr {max($row_high, [$box yMax])}]
    }
  }
  set columns [lsort -unique -integer -index 0 $columns]
  if {[llength $columns] != 4 || $channel_low >= $channel_high} {
    error "bus lanes: expected four slice columns around one row channel"
  }
  set crossings {}
  for {set i 0} {$i < 3} {incr i} {
    lappend crossings [expr {([lindex $columns $i 1] + [lindex $columns [expr {$i + 1}] 0]) / 2}]
  }
  return [dict create crossings $crossings west [lindex $columns 0 0] east [lindex $columns 3 1] \
    channel_low $channel_low channel_high $channel_high row_low $row_low row_high $row_high]
}

# driver and loads of a net with their locations, or "" for a net that is not a plain signal net
proc pme_bus::pins {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    return ""
  }
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    lassign [$inst getLocation] x y
    if {[$term isOutputSignal]} {
      if {$driver ne ""} {
        return ""
      }
      set driver [list $term $x $y]
    } else {
      lappend loads [list $term $x $y]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    return ""
  }
  return [list $driver $loads]
}

# the lanes: for each net that gets one, its row (upper or lower), its direction and its stops
proc pme_bus::plan {geometry} {
  variable min_span
  variable strip_inset
  set west [dict get $geometry west]
  set east [dict get $geometry east]
  set middle [expr {([dict get $geometry channel_low] + [dict get $geometry channel_high]) / 2}]
  set inset [um $strip_inset]
  set plan {}
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    lappend names [$net getName]
  }
  foreach name [lsort $names] {
    set net [[ord::get_db_block] findNet $name]
    set pins [pins $net]
    if {$pins eq ""} {
      continue
    }
    lassign $pins driver loads
    lassign $driver term xd yd
    set xs {}
    foreach load $loads {
      lappend xs [lindex $load 1]
    }
    set xs [lsort -integer $xs]
    set x_low [lindex $xs 0]
    set x_high [lindex $xs end]
    if {$xd <= $x_low} {
      set direction east
      set far $x_high
    } elseif {$xd >= $x_high} {
      set direction west
      set far $x_low
    } else {
      continue
    }
    if {abs($far - $xd) < [um $min_span]} {
      continue
    }
    # row: the side of the channel of the pins between the strips
    set sides {}
    foreach pin [concat [list $driver] $loads] {
      lassign $pin t x y
      if {$x > $west && $x < $east} {
        dict set sides [expr {$y >= $middle ? "upper" : "lower"}] 1
      }
    }
    if {[dict size $sides] != 1} {
      continue
    }
    set row [lindex [dict keys $sides] 0]
    # stops, in the order of travel
    set stops {}
    set lo [expr {min($xd, $far)}]
    set hi [expr {max($xd, $far)}]
    if {$lo < $west && $hi > $west} {
      lappend stops [expr {$west - $inset}]
    }
    foreach x [dict get $geometry crossings] {
      if {$x > $lo && $x < $hi} {
        lappend stops $x
      }
    }
    if {$lo < $east && $hi > $east} {
      lappend stops [expr {$east + $inset}]
    }
    # a stop serves only with a load beyond it: the east strip's stop lies 3 um inside the strip,
    # and in top run 14 193 repeaters there had all their net's loads before them and drove
    # nothing; a strip's stop behind the driver sent the net back and forth
    set kept {}
    foreach x $stops {
      if {($direction eq "east" && $x < $far && $x > $xd) || ($direction eq "west" && $x > $far && $x < $xd)} {
        lappend kept $x
      }
    }
    set stops $kept
    if {![llength $stops]} {
      continue
    }
    if {$direction eq "west"} {
      set stops [lsort -integer -decreasing $stops]
    } else {
      set stops [lsort -integer $stops]
    }
    dict set plan $name [list $row $direction $stops]
  }
  return $plan
}

# the y spans of the supply shapes of a layer that cross x (also read by scripts/channel_capacity.tcl)
proc pme_bus::supply_spans {layer x} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq $layer && [$sbox xMin] <= $x && [$sbox xMax] >= $x} {
          lappend spans [list [$sbox yMin] [$sbox yMax]]
        }
      }
    }
  }
  return $spans
}

# free M6 tracks over a row: the track grid between y0 and y1, less the tracks beside the supply
# straps. The global router gives a gcell under a strap pair no M6 capacity, and in a trial on run
# 13's placement lanes at even heights crossed such gcells and overflowed along whole slices.
proc pme_bus::free_tracks {y0 y1} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M6]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "bus lanes: no M6 track grid"
  }
  set core [$block getCoreArea]
  set straps [supply_spans $layer [expr {([$core xMin] + [$core xMax]) / 2}]]
  # a gcell is about 15 M2 tracks high; keep lanes out of the gcells that a strap touches
  set keep [expr {[um 0.6]}]
  set tracks {}
  for {set p 0} {$p < [$grid getNumGridPatternsY]} {incr p} {
    lassign [$grid getGridPatternY $p] origin count step
    for {set k 0} {$k < $count} {incr k} {
      set y [expr {$origin + $k * $step}]
      if {$y < $y0 || $y > $y1} {
        continue
      }
      set ok 1
      foreach strap $straps {
        if {$y > [lindex $strap 0] - $keep && $y < [lindex $strap 1] + $keep} {
          set ok 0
          break
        }
      }
      if {$ok} {
        lappend tracks $y
      }
    }
  }
  return [lsort -integer -unique $tracks]
}

# lane heights: distinct in each row, on free M6 tracks, from the channel edge outwards, with up to
# three tracks between lanes
proc pme_bus::heights {plan geometry} {
  variable lane_start
  set count {upper 0 lower 0}
  dict for {name lane} $plan {
    dict incr count [lindex $lane 0]
  }
  set heights {}
  foreach row {upper lower} {
    set n [dict get $count $row]
    if {!$n} {
      continue
    }
    if {$row eq "upper"} {
      set edge [dict get $geometry channel_high]
      set tracks [free_tracks [expr {$edge + [um $lane_start]}] [expr {[dict get $geometry row_high] - [um $lane_start]}]]
    } else {
      set edge [dict get $geometry channel_low]
      set tracks [lsort -integer -decreasing [free_tracks [expr {[dict get $geometry row_low] + [um $lane_start]}] \
        [expr {$edge - [um $lane_start]}]]]
    }
    set stride [expr {min(4, [llength $tracks] / $n)}]
    if {$stride < 1} {
      error "bus lanes: $n lanes do not fit on the [llength $tracks] free M6 tracks over the $row row"
    }
    set k 0
    dict for {name lane} $plan {
      if {[lindex $lane 0] eq $row} {
        dict set heights $name [lindex $tracks [expr {$k * $stride}]]
        incr k
      }
    }
    puts [format "bus lanes over the %s row: %d on every %d. of %d free M6 tracks, to %.1f um from the channel" \
      $row $n $stride [llength $tracks] [ord::dbu_to_microns [expr {abs([lindex $tracks [expr {($n - 1) * $stride}]] - $edge)}]]]
  }
  return $heights
}

# a repeater at x, y on the net 'input', driving a new net; returns the new net
proc pme_bus::repeater {name input x y} {
  variable master
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "bus lanes: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

# The timing-driven global placer leaves its repair buffers (place*) on the long nets, placed along
# their straight paths and so, once legal, in the row channel. They are taken out before the lanes
# are laid; the repair of the placement stage buffers again whatever still needs it.
proc pme_bus::remove_placer_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^place\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  # remove_buffers without names strips every buffer, the clock trees too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "bus lanes: [llength $names] buffers of the global placer removed"
}

proc pme_bus::build {} {
  remove_placer_buffers
  set geometry [geometry]
  set plan [plan $geometry]
  set heights [heights $plan $geometry]
  set block [ord::get_db_block]
  set index 0
  set repeaters 0
  dict for {name lane} $plan {
    lassign $lane row direction stops
    set net [$block findNet $name]
    lassign [pins $net] driver loads
    set y [dict get $heights $name]
    # the net of each stop, in the order of travel
    set stop_nets {}
    set current $net
    set k 0
    foreach x $stops {
      set current [repeater bus_lane_${index}_$k $current $x $y]
      lappend stop_nets [list $x $current]
      incr k
      incr repeaters
    }
    # each load hangs on the last stop before it
    foreach load $loads {
      lassign $load term lx ly
      set target $net
      foreach stop $stop_nets {
        lassign $stop x stop_net
        if {($direction eq "east" && $x < $lx) || ($direction eq "west" && $x > $lx)} {
          set target $stop_net
        }
      }
      if {$target ne $net} {
        $term disconnect
        $term connect $target
      }
    }
    incr index
  }
  puts "bus lanes: $index nets, $repeaters repeaters"
}
