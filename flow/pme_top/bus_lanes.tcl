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
  variable master BUFx12f_ASAP7_75t_L
  # the repeater beside a lane repeater that drives the loads of that stop
  variable drop_master BUFx4f_ASAP7_75t_L
  # nets shorter than this stay as they are
  variable min_span 150.0
  # first lane this far from the channel edge of its row, in um
  variable lane_start 1.5
  # no lane this close to the outer edge of its row, in um. On top run 16's tree-stage database,
  # 110 of the 114 lane runs that the global router took off M6 lay within 12 um of that edge,
  # and it routed them along the die's edge above or below the slices on M2 and M4.
  variable outer_keep 13.0
  variable taken
  # the global router's gcell, in um, and the lanes that each gcell row takes (slots)
  variable gcell 0.57
  variable lanes_per_gcell 2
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
    dict set plan $name [list $row $direction $stops [expr {abs($far - $xd)}]]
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

# lane slots over a row. The global router works on gcells of 15 M2 tracks (at their average
# pitch of 38 nm, 0.57 um, checked by grt_post.tcl against the router's grid), and it counts M6
# over the slices as a transition layer above their M5 obstruction, at half its tracks: 4 of 8.9
# a gcell, and 0 or 1 where a supply strap pair runs. Run 14's lanes, every fourth M6 track with
# repeaters legalized to the nearest row, put 2 to 4 lanes into some gcells and some into strap
# gcells (a one-pass route of run 13's placement: 2,957 of 3,974 overflows over the rows on lanes),
# and the router's rounds moved them into the row channel. Lanes therefore take gcells free of M6
# straps, two to a gcell, each repeater on a cell row that lies inside its gcell, so that every
# lane segment is one gcell row of M6 (one pass with the M6 adjustment of grt_pre.tcl: 170
# overflows on lanes).
proc pme_bus::slots {y0 y1} {
  variable gcell
  variable lanes_per_gcell
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M6]
  set core [$block getCoreArea]
  set straps [supply_spans $layer [expr {([$core xMin] + [$core xMax]) / 2}]]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [lindex [$row getOrigin] 1]
  }
  set rows [lsort -integer -unique $rows]
  set row_height [expr {[lindex $rows 1] - [lindex $rows 0]}]
  set size [um $gcell]
  set slots {}
  for {set a [expr {($y0 / $size + 1) * $size}]} {$a + $size <= $y1} {incr a $size} {
    set b [expr {$a + $size}]
    set free 1
    foreach strap $straps {
      if {[lindex $strap 1] >= $a && [lindex $strap 0] <= $b} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set inside {}
    foreach y $rows {
      if {$y >= $a && $y + $row_height <= $b} {
        lappend inside $y
      }
    }
    if {![llength $inside]} {
      continue
    }
    for {set j 0} {$j < $lanes_per_gcell} {incr j} {
      lappend slots [lindex $inside [expr {$j % [llength $inside]}]]
    }
  }
  return $slots
}

# lane rows: for each lane, the cell row of its repeaters, spread over the slots of its slice row
# from the channel edge outwards
proc pme_bus::heights {plan geometry} {
  variable lane_start
  variable outer_keep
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
      set slots [lsort -integer [slots [expr {$edge + [um $lane_start]}] [expr {[dict get $geometry row_high] - [um $outer_keep]}]]]
    } else {
      set edge [dict get $geometry channel_low]
      set slots [lsort -integer -decreasing [slots [expr {[dict get $geometry row_low] + [um $outer_keep]}] \
        [expr {$edge - [um $lane_start]}]]]
    }
    # The shortest nets beyond the row's slots stay in the channel. The count of long nets follows
    # the global placement, and top run 25 placed 315 on the upper row's 312 slots.
    set spans {}
    dict for {name lane} $plan {
      if {[lindex $lane 0] eq $row} {
        lappend spans [list $name [lindex $lane 3]]
      }
    }
    set left {}
    if {[llength $slots] < $n} {
      foreach item [lrange [lsort -integer -index 1 $spans] 0 [expr {$n - [llength $slots] - 1}]] {
        lappend left [lindex $item 0]
      }
      puts "bus lanes over the $row row: [llength $left] of $n nets left in the channel for want of slots: $left"
      set n [llength $slots]
    }
    set k 0
    dict for {name lane} $plan {
      if {[lindex $lane 0] eq $row && [lsearch -exact $left $name] < 0} {
        dict set heights $name [lindex $slots [expr {$k * [llength $slots] / $n}]]
        incr k
      }
    }
    puts [format "bus lanes over the %s row: %d on %d slots, to %.1f um from the channel" $row $n [llength $slots] \
      [ord::dbu_to_microns [expr {abs([lindex $slots [expr {($n - 1) * [llength $slots] / $n}]] - $edge)}]]]
  }
  return $heights
}

# a repeater centred on x on the cell row at y, on the net 'input', driving a new net; returns the new net
proc pme_bus::repeater {name input x y {master ""}} {
  if {$master eq ""} {
    set master $pme_bus::master
  }
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "bus lanes: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  # Two lanes can share a cell row, and the drop repeaters stand beside the lane repeaters. The
  # legalizer moved a repeater that overlapped another to the next row, which for 84 lanes of top
  # run 16 was another gcell row, so each repeater takes the nearest free place on its row.
  variable taken
  set width [$cell getWidth]
  set left [expr {$x - $width / 2}]
  set step 0
  while {1} {
    set trial [expr {$left + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $width}]
    set free 1
    foreach other [expr {[info exists taken($y)] ? $taken($y) : {}}] {
      lassign $other other_left other_width
      if {$trial < $other_left + $other_width && $other_left < $trial + $width} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
    incr step
  }
  lappend taken($y) [list $trial $width]
  $inst setLocation $trial $y
  $inst setPlacementStatus PLACED
  return $net
}

# The timing-driven global placer leaves its repair buffers (place*) on the long nets, placed along
# their straight paths and so, once legal, in the row channel. They are taken out before the lanes
# are laid; the repair of the placement stage buffers again whatever still needs it.
proc pme_bus::remove_placer_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    # the placer names a buffer inside a module after that module (u_arbiter/place7314). Top runs
    # 26 and 27 kept 968 and 360 of those, and in run 27 the nets from some of them to far loads
    # got lanes, so that an arbiter path ran out over the slices and back (-438 ps after the tree
    # stage's repair)
    if {[regexp {(^|/)place\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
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
  variable drop_master
  remove_placer_buffers
  set geometry [geometry]
  set plan [plan $geometry]
  set heights [heights $plan $geometry]
  set block [ord::get_db_block]
  set index 0
  set repeaters 0
  set runs {}
  dict for {name lane} $plan {
    if {![dict exists $heights $name]} {
      continue
    }
    lassign $lane row direction stops
    set net [$block findNet $name]
    lassign [pins $net] driver loads
    set y [dict get $heights $name]

    # lane repeaters, in the order of travel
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
    set hung {}
    foreach load $loads {
      lassign $load term lx ly
      set target -1
      set k 0
      foreach stop $stop_nets {
        if {($direction eq "east" && [lindex $stop 0] < $lx) || ($direction eq "west" && [lindex $stop 0] > $lx)} {
          set target $k
        }
        incr k
      }
      if {$target >= 0} {
        dict lappend hung $target $term
      }
    }

    # A stop ahead of the last drives its loads through a repeater of its own, so that the lane
    # between two stops is a net of the two repeaters alone. In top run 16 a lane net that also fed
    # a station between its stops was routed along the row channel on M2 to that station and on to
    # the next stop (bus_lane_102_0_net, 189 um on M2).
    set last [expr {[llength $stop_nets] - 1}]
    dict for {k terms} $hung {
      lassign [lindex $stop_nets $k] x stop_net
      set target $stop_net
      if {$k < $last} {
        set cell [[ord::get_db] findMaster $drop_master]
        set offset [expr {$direction eq "east" ? [$cell getWidth] : -[$cell getWidth]}]
        set target [repeater bus_lane_${index}_${k}_drop $stop_net [expr {$x + $offset}] $y $drop_master]
        incr repeaters
      }
      foreach term $terms {
        $term disconnect
        $term connect $target
      }
    }
    for {set k 0} {$k < $last} {incr k} {
      lappend runs [lindex $stop_nets $k 1]
    }
    incr index
  }
  puts "bus lanes: $index nets, $repeaters repeaters, [llength $runs] runs between stops"

  # The repairs of later stages may neither buffer a lane between two of its stops nor take a lane
  # repeater out, so those nets are not touched. In top run 15 the placement's repair, which reads
  # the wire at 32 ohm/um where M6 has 12 to 19, put 296 buffers beside lane repeaters, legalized
  # into the channels off the lanes' gcell rows, and the repairs on the global routes removed 35
  # lane repeaters and added 312 more buffers, which left slews of 370 ps to 1.2 ns over the slices
  # and setup at -98.7 ps on the ingress lanes. The repeaters themselves stay free to be resized,
  # since repair_design stops (RSZ-3006) on a net that it may buffer with an untouchable load.
  foreach net $runs {
    $net setDoNotTouch 1
  }
}
