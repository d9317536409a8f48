# Horizontal capacity plan of the top: at the west mouth of the row channel, at each column
# crossing and over the middle of each slice column, the horizontal demand of the long buses that
# must cross that x (nets whose pins lie on both sides of it), by bus, against the horizontal tracks
# on M2, M4 and M6 inside the row channel and on M6 over each slice row, less the tracks that the
# supply rails and straps cover.
#
# A net belongs to the bus of the named net at the head of its chain of buffers and inverters, so
# that repeaters and repair buffers count with the bus that they carry.
#
# CAPACITY_ODB  placed (or later) database of the top
# CAPACITY_OUT  table written here (tab-separated)

read_db $::env(CAPACITY_ODB)
source [file join [file dirname [info script]] .. flow pme_top bus_lanes.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# slice rows and columns
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}
set channel_low -1e12
set channel_high 1e12
set lower_low 1e12
set upper_high -1e12
set columns {}
foreach slice $slices {
  set box [$slice getBBox]
  if {[$slice getOrient] eq "MX"} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
    set lower_low [expr {min($lower_low, [$box yMin])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
    set upper_high [expr {max($upper_high, [$box yMax])}]
  }
  lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
if {[llength $columns] != 4 || $channel_low >= $channel_high} {
  error "expected four slice columns around one row channel"
}

# cuts: the west mouth, the middle of each slice column and each column crossing
set cuts {}
lappend cuts [list "west mouth" [lindex $columns 0 0]]
for {set i 0} {$i < 4} {incr i} {
  lassign [lindex $columns $i] x0 x1
  lappend cuts [list "over column $i" [expr {($x0 + $x1) / 2}]]
  if {$i < 3} {
    lappend cuts [list "crossing $i-[expr {$i + 1}]" [expr {($x1 + [lindex $columns [expr {$i + 1}] 0]) / 2}]]
  }
}

# tracks of a horizontal layer between y0 and y1 at x, less those under a supply shape on that layer
proc free_tracks {layer_name x y0 y1} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $layer_name"
  }
  set blocked [pme_bus::supply_spans $layer $x]
  set pitch [$layer getPitchY]
  if {$pitch <= 0} {
    set pitch [$layer getPitch]
  }
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set total 0
  set free 0
  for {set p 0} {$p < [$grid getNumGridPatternsY]} {incr p} {
    lassign [$grid getGridPatternY $p] origin count step
    for {set k 0} {$k < $count} {incr k} {
      set y [expr {$origin + $k * $step}]
      if {$y < $y0 || $y > $y1} {
        continue
      }
      incr total
      set ok 1
      foreach span $blocked {
        if {$y + $half > [lindex $span 0] && $y - $half < [lindex $span 1]} {
          set ok 0
          break
        }
      }
      incr free $ok
    }
  }
  return [list $total $free]
}

# bus of a net: the head of its buffer chain, with the bit index and hierarchy stripped
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
proc bus_of {net} {
  global bus_memo
  set name [$net getName]
  if {[info exists bus_memo($name)]} {
    return $bus_memo($name)
  }
  set head $net
  for {set depth 0} {$depth < 200} {incr depth} {
    set inst [driver_inst $head]
    if {$inst eq "" || ![is_repeater $inst]} {
      break
    }
    set in NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set in [$term getNet]
      }
    }
    if {$in eq "NULL"} {
      break
    }
    set head $in
  }
  set base [$head getName]
  regsub -all {\\} $base {} base
  regsub {\[\d+\]$} $base {} base
  if {[llength [$head getBTerms]]} {
    set base "port $base"
  } elseif {[regexp {^(_\d+_|net\d+)$} [lindex [split $base /] end]]} {
    # a net without a name of its own is named by the unit of its driver
    set inst [driver_inst $head]
    set unit "top"
    if {$inst ne ""} {
      regexp {^([^/]+?)[/.](?!.*\])} [$inst getName] -> unit
      regexp {^((?:\\?\S+?\\?\[\d+\\?\]\.)?u_[a-z_]+\d*)} [$inst getName] -> unit
    }
    regsub -all {\\} $unit {} unit
    set base "from $unit"
  }
  set bus_memo($name) $base
  return $base
}

proc bus_class {bus} {
  switch -regexp -- $bus {
    {^port (clk|aclk)$} - {clk} { return clock }
    {scan} { return scan }
    {rst|reset} { return reset }
    {gate_data|cap_data|ing_|lane|symbol|re_index|core_cycle|u_ingress} { return "ingress lanes" }
    {job|channel_beat|channel_valid|credit|pass_|command|u_channel|u_arbiter} { return "job channels" }
    {lag|combiner|u_station} { return "lag-power streams" }
    {u_window|stamp} { return "window control" }
    default { return other }
  }
}

# pins of each signal and clock net, once
set net_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lappend net_pins [list $net [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}

set out [open $::env(CAPACITY_OUT) w]
puts $out "# generated by scripts/channel_capacity.tcl from $::env(CAPACITY_ODB)"
puts $out "# demand: nets whose pins lie on both sides of the cut; 'in channel' when all their pins lie"
puts $out "# within the row channel's height (second column). Tracks: horizontal tracks in the row channel and over one slice"
puts $out "# row: all, then those free of supply shapes"
puts $out [join {cut x_um item count second largest_buses} "\t"]
set supply {}
foreach cut $cuts {
  lassign $cut label x
  set demand {}
  set inside {}
  set buses {}
  foreach entry $net_pins {
    lassign $entry net x0 x1 y0 y1
    if {$x0 >= $x || $x1 <= $x} {
      continue
    }
    set bus [bus_of $net]
    set class [bus_class $bus]
    dict incr demand $class
    dict incr buses $bus
    if {$y0 >= $channel_low && $y1 <= $channel_high} {
      dict incr inside $class
    }
  }
  set total 0
  set total_inside 0
  foreach class {"ingress lanes" "job channels" "lag-power streams" "window control" reset scan clock other} {
    set d [expr {[dict exists $demand $class] ? [dict get $demand $class] : 0}]
    set i [expr {[dict exists $inside $class] ? [dict get $inside $class] : 0}]
    incr total $d
    incr total_inside $i
    set top {}
    foreach {bus count} [lsort -stride 2 -index 1 -integer -decreasing $buses] {
      if {[bus_class $bus] eq $class && [llength $top] < 6} {
        lappend top "$bus:$count"
      }
    }
    puts $out [join [list $label [format %.1f [um $x]] $class $d $i [join $top " "]] "\t"]
  }
  puts $out [join [list $label [format %.1f [um $x]] total $total $total_inside ""] "\t"]
  foreach layer {M2 M4 M6} {
    lassign [free_tracks $layer $x $channel_low $channel_high] all free
    puts $out [join [list $label [format %.1f [um $x]] "tracks $layer in channel" $all $free ""] "\t"]
  }
  if {[string match "over column*" $label]} {
    foreach {row y0 y1} [list lower $lower_low $channel_low upper $channel_high $upper_high] {
      lassign [free_tracks M6 $x $y0 $y1] all free
      puts $out [join [list $label [format %.1f [um $x]] "tracks M6 over $row row" $all $free ""] "\t"]
    }
  }
}
close $out
puts "channel capacity: [llength $cuts] cuts in $::env(CAPACITY_OUT)"
