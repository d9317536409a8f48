source [file join [file dirname [info script]] settings.tcl]

set odb [setting BUS_PLAN_ODB build/pme_top/results/asap7/pme_top/eco_vt/6_final.odb]
set rst [setting BUS_PLAN_RST runs/pme_top_bus_plan.rst]
set command [setting BUS_PLAN_COMMAND "openroad -exit -no_init scripts/bus_plan.tcl"]
set depth_limit 8
interp recursionlimit {} 20000

if {![file readable $odb]} {
  puts "bus plan: no database at $odb"
  puts "BUS PLAN FAIL"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set failures 0

# cells
# A register is a cell with a clock pin. Its data and asynchronous pins lead to its outputs, while
# the scan pins SI and SE do not, because a scan path would count a neighbour in the chain as a station.
proc kind {master} {
  set name [$master getName]
  if {![info exists ::kinds($name)]} {
    set kind logic
    if {[$master isBlock]} {
      set kind block
    } elseif {[regexp {^ICG} $name]} {
      set kind gate
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kind buffer
    } elseif {[regexp {^INV} $name]} {
      set kind inverter
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set kind register
        }
      }
    }
    set ::kinds($name) $kind
  }
  return $::kinds($name)
}

proc through {kind pin} {
  switch $kind {
    register { return [expr {$pin ni {CLK SI SE}}] }
    gate - block { return 0 }
    default { return 1 }
  }
}

proc signal_net {object} {
  set net [$object getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return ""
  }
  return $net
}

proc pin_name {object} {
  if {[catch {$object getInst} inst]} {
    return [$object getName]
  }
  return "[$inst getName]/[[$object getMTerm] getName]"
}

# trace
# A 0-1 breadth-first search over nets from the sources, in which a register costs one station.
# Every edge between reached nets is kept, so that the longest path can be found afterwards.
proc trace {sources} {
  global reach edges first source longest_memo
  foreach name {reach edges first source longest_memo} {
    array unset $name
  }
  set level {}
  foreach item $sources {
    set net [signal_net $item]
    if {$net ne "" && ![info exists reach($net)]} {
      set reach($net) 0
      set first($net) {}
      set source($net) 1
      lappend level $net
    }
  }
  set depth 0
  while {[llength $level] && $depth <= $::depth_limit} {
    set next {}
    for {set position 0} {$position < [llength $level]} {incr position} {
      set net [lindex $level $position]
      if {$reach($net) != $depth} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set kind [kind [$inst getMaster]]
        if {![through $kind [[$iterm getMTerm] getName]]} {
          continue
        }
        set cost [expr {$kind eq "register"}]
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal]} {
            continue
          }
          set target [signal_net $output]
          if {$target eq ""} {
            continue
          }
          lappend edges($target) [list $net $inst $cost]
          set distance [expr {$depth + $cost}]
          if {![info exists reach($target)] || $reach($target) > $distance} {
            set reach($target) $distance
            set first($target) [list $net $inst]
            if {$cost} {
              lappend next $target
            } else {
              lappend level $target
            }
          }
        }
      }
    }
    set level $next
    incr depth
  }
}

# the longest station count from a source to the net, or "loop"
proc longest {net} {
  global edges source longest_memo on_path
  if {[info exists longest_memo($net)]} {
    return $longest_memo($net)
  }
  if {[info exists on_path($net)]} {
    return loop
  }
  set on_path($net) 1
  set best [expr {[info exists source($net)] ? 0 : -1}]
  if {[info exists edges($net)]} {
    foreach edge $edges($net) {
      lassign $edge from inst cost
      set length [longest $from]
      if {$length eq "loop"} {
        set best loop
        break
      }
      if {$length >= 0} {
        set best [expr {max($best, $length + $cost)}]
      }
    }
  }
  unset on_path($net)
  set longest_memo($net) $best
  return $best
}

# floorplan regions
# A row band is the height of a slice row, out to the die edge, and a row band between two slice
# columns is a column channel.
set slices {}
set columns {}
set channel_low -1e12
set channel_high 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pme_slice"} {
    continue
  }
  if {[regexp {(\d+)\D*$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  if {[$inst getOrient] eq "MX"} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
}
set columns [lsort -unique -integer -index 0 $columns]
if {[llength $columns] != 4 || $channel_low >= $channel_high} {
  puts "bus plan: [llength $columns] slice columns, four around one row channel expected"
  puts "BUS PLAN FAIL"
  exit 1
}
set west_edge [lindex $columns 0 0]
set east_edge [lindex $columns end 1]
set marks [lsort -integer -unique [concat $west_edge $east_edge {*}$columns]]

proc region {x y} {
  global west_edge east_edge channel_low channel_high columns
  if {$x < $west_edge} {
    return west
  }
  if {$x > $east_edge} {
    return east
  }
  if {$y > $channel_low && $y < $channel_high} {
    return channel
  }
  foreach column $columns {
    if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
      return slice
    }
  }
  return column
}

# length of a straight piece of wire, cut at the region edges, by kind of segment and layer.
# Between the strips a horizontal piece is part of the run and a vertical one a drop.
proc add_length {name layer x0 y0 x1 y1} {
  upvar 1 $name lengths
  if {$y0 == $y1} {
    set direction run
    lassign [lsort -integer [list $x0 $x1]] low high
    set cuts $::marks
  } elseif {$x0 == $x1} {
    set direction drop
    lassign [lsort -integer [list $y0 $y1]] low high
    set cuts [list $::channel_low $::channel_high]
  } else {
    error "bus plan: a diagonal piece of wire on $layer from $x0 $y0 to $x1 $y1"
  }
  set points [list $low]
  foreach cut $cuts {
    if {$cut > $low && $cut < $high} {
      lappend points $cut
    }
  }
  lappend points $high
  for {set i 1} {$i < [llength $points]} {incr i} {
    set a [lindex $points [expr {$i - 1}]]
    set b [lindex $points $i]
    set middle [expr {($a + $b) / 2.0}]
    set place [expr {$direction eq "run" ? [region $middle $y0] : [region $x0 $middle]}]
    set kind [expr {$place in {west east} ? $place : $direction}]
    dict incr lengths "$kind $layer" [expr {$b - $a}]
    if {$kind eq "run"} {
      dict incr lengths "over $place" [expr {$b - $a}]
    }
  }
}

# routes
# Wires are read where the database has any, else its global-route guides. Junctions and short or
# virtual wires start from earlier shapes and are not read, so a net with one fails its buses. The
# detailed router writes none of them.
set route_source ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set route_source wires
    break
  }
}
if {$route_source eq ""} {
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      set route_source guides
      break
    }
  }
}
if {$route_source eq ""} {
  puts "bus plan: $odb has neither routed wires nor global-route guides"
  incr failures
}

set wire_steps {}
foreach {step opcode} {path PATH point POINT point POINT_EXT via VIA via TECH_VIA patch RECT pin ITERM
    pin BTERM rule RULE end END_DECODE} {
  dict set wire_steps [set odb::dbWireDecoder_$opcode] $step
}

# lengths of a net by kind and layer, or "none" for a net without its wire or guides
proc read_route {net} {
  global route_source wire_steps
  set lengths {}
  if {$route_source eq "wires"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set lengths none
    } else {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set last ""
      while {1} {
        set opcode [$decoder next]
        if {![dict exists $wire_steps $opcode]} {
          error "bus plan: wire step $opcode of net [$net getName] is not read"
        }
        set step [dict get $wire_steps $opcode]
        if {$step eq "end"} {
          break
        }
        switch $step {
          path {
            set last ""
            set layer [[$decoder getLayer] getName]
          }
          via {
            set layer [[$decoder getLayer] getName]
          }
          point {
            if {$opcode == $odb::dbWireDecoder_POINT} {
              lassign [$decoder getPoint] x y
            } else {
              lassign [$decoder getPoint_ext] x y
            }
            if {$last ne ""} {
              add_length lengths $layer {*}$last $x $y
            }
            set last [list $x $y]
          }
        }
      }
    }
  } elseif {$route_source eq "guides"} {
    set guides [$net getGuides]
    if {![llength $guides]} {
      set lengths none
    }
    # a guide is one gcell wide, and its run goes from the centre of its first gcell to its last
    foreach guide $guides {
      set layer [$guide getLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "bus plan: a guide of net [$net getName] is not on a routing layer"
      }
      set box [$guide getBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$width > $height} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        add_length lengths [$layer getName] [expr {[$box xMin] + $height / 2}] $y [expr {[$box xMax] - $height / 2}] $y
      } elseif {$height > $width} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        add_length lengths [$layer getName] $x [expr {[$box yMin] + $width / 2}] $x [expr {[$box yMax] - $width / 2}]
      }
    }
  } else {
    set lengths none
  }
  return $lengths
}

# a net whose route cannot be read counts as "unread" and fails its buses
proc net_lengths {net} {
  global net_cache
  if {![info exists net_cache($net)]} {
    if {[catch {read_route $net} net_cache($net)]} {
      puts $net_cache($net)
      set net_cache($net) unread
    }
  }
  return $net_cache($net)
}

# pins and paths
proc point {object} {
  if {[catch {$object getInst} inst]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc driver_point {net} {
  global driver_cache
  if {[info exists driver_cache($net)]} {
    return $driver_cache($net)
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [set driver_cache($net) [point $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [set driver_cache($net) [point $bterm]]
  }
  error "bus plan: net [$net getName] has no driver"
}

proc input_point {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
      return [point $iterm]
    }
  }
  error "bus plan: [$inst getName] has no input on net [$net getName]"
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# the shortest path to a net, from its source: {net cell} steps, the cell driving the net
proc path_to {net} {
  global first
  set steps {}
  while {$net ne "" && ![info exists seen($net)]} {
    set seen($net) 1
    lassign $first($net) previous inst
    set steps [linsert $steps 0 [list $net $inst]]
    set net $previous
  }
  return $steps
}

# repeaters, station x in order and longest stretch of a path to a sink pin. A stretch runs between
# two repeaters, stations or end pins and adds the straight distance from each driver to its load.
proc walk {steps sink} {
  set repeaters {}
  set stations {}
  set stretch 0
  set longest 0
  set count [llength $steps]
  for {set k 0} {$k < $count} {incr k} {
    set net [lindex $steps $k 0]
    if {$k + 1 < $count} {
      set next [lindex $steps [expr {$k + 1}] 1]
      set to [input_point $next $net]
    } else {
      set next ""
      set to [point $sink]
    }
    incr stretch [distance [driver_point $net] $to]
    if {$next eq ""} {
      break
    }
    set kind [kind [$next getMaster]]
    if {$kind in {buffer inverter}} {
      lappend repeaters $next
    } elseif {$kind eq "register"} {
      lappend stations [centre_x $next]
    } else {
      continue
    }
    set longest [expr {max($longest, $stretch)}]
    set stretch 0
  }
  set longest [expr {max($longest, $stretch)}]
  return [list $repeaters $stations $longest]
}

proc empty_result {} {
  return [dict create shortest {} longest {} missing {} nets {} repeaters {} path_repeaters 0 \
    stations {} spacing 0]
}

proc add_path {name steps sink} {
  upvar 1 $name result
  foreach step $steps {
    dict set result nets [lindex $step 0] 1
  }
  lassign [walk $steps $sink] repeaters stations spacing
  foreach inst $repeaters {
    dict set result repeaters $inst 1
  }
  dict set result path_repeaters [expr {max([dict get $result path_repeaters], [llength $repeaters])}]
  dict lappend result stations $stations
  dict set result spacing [expr {max([dict get $result spacing], $spacing)}]
}

# one row: stations to every sink, and the nets, repeaters and stations of the shortest paths
proc measure {sinks {with_longest 0}} {
  global reach
  set result [empty_result]
  foreach sink $sinks {
    set net [signal_net $sink]
    if {$net eq "" || ![info exists reach($net)]} {
      dict lappend result missing $sink
      continue
    }
    dict lappend result shortest $reach($net)
    if {$with_longest} {
      dict lappend result longest [longest $net]
    }
    add_path result [path_to $net] $sink
  }
  return $result
}

proc merge {result part} {
  foreach key {shortest longest missing stations} {
    dict lappend result $key {*}[dict get $part $key]
  }
  foreach key {nets repeaters} {
    dict set result $key [dict merge [dict get $result $key] [dict get $part $key]]
  }
  foreach key {path_repeaters spacing} {
    dict set result $key [expr {max([dict get $result $key], [dict get $part $key])}]
  }
  return $result
}

proc span {values} {
  if {![llength $values]} {
    return "-"
  }
  if {"loop" in $values} {
    set numbers [lsearch -all -inline -not -exact $values loop]
    return "[tcl::mathfunc::min {*}$numbers] and more (loop)"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [expr {$low == $high ? $low : "$low to $high"}]
}

# table cells
# the layer with the most of a kind's length, its share, and for the run the share over the rows
proc layer_cell {lengths kind} {
  set total 0
  set best ""
  dict for {key length} $lengths {
    lassign $key what layer
    if {$what ne $kind} {
      continue
    }
    incr total $length
    if {$best eq "" || $length > [dict get $lengths "$kind $best"]} {
      set best $layer
    }
  }
  if {$total < [ord::microns_to_dbu 1.0]} {
    return "-"
  }
  set text [format "%s (%.0f%%)" $best [expr {100.0 * [dict get $lengths "$kind $best"] / $total}]]
  if {$kind eq "run"} {
    set over 0
    foreach place {slice column} {
      if {[dict exists $lengths "over $place"]} {
        incr over [dict get $lengths "over $place"]
      }
    }
    append text [format ", %.0f%% over the rows" [expr {100.0 * $over / $total}]]
  }
  return $text
}

proc layer_cells {result} {
  set lengths {}
  set problems {none 0 unread 0}
  foreach net [dict keys [dict get $result nets]] {
    set part [net_lengths $net]
    if {$part in {none unread}} {
      dict incr problems $part
      continue
    }
    dict for {key length} $part {
      dict incr lengths $key $length
    }
  }
  set words {}
  if {[dict get $problems none]} {
    lappend words "[dict get $problems none] nets without [expr {$::route_source eq "" ? "routes" : $::route_source}]"
  }
  if {[dict get $problems unread]} {
    lappend words "[dict get $problems unread] nets not read"
  }
  if {[llength $words]} {
    return [list [lrepeat 4 [join $words ", "]] 1]
  }
  return [list [lmap kind {run drop west east} {layer_cell $lengths $kind}] 0]
}

# the x of the first, second and later stations of every path, each as one value or a range
proc station_cell {paths} {
  set order {}
  foreach stations $paths {
    for {set i 0} {$i < [llength $stations]} {incr i} {
      dict lappend order $i [lindex $stations $i]
    }
  }
  if {![dict size $order]} {
    return "-"
  }
  set cells {}
  foreach i [lsort -integer [dict keys $order]] {
    set low [format %.0f [tcl::mathfunc::min {*}[dict get $order $i]]]
    set high [format %.0f [tcl::mathfunc::max {*}[dict get $order $i]]]
    lappend cells [expr {$low == $high ? $low : "$low to $high"}]
  }
  return [join $cells ", "]
}

proc repeater_cell {result} {
  set buffers 0
  set inverters 0
  set delays 0
  foreach inst [dict keys [dict get $result repeaters]] {
    if {[kind [$inst getMaster]] eq "buffer"} {
      incr buffers
    } else {
      incr inverters
    }
    if {[regexp {delay_\d+$} [$inst getName]]} {
      incr delays
    }
  }
  set text "$buffers BUF, $inverters INV"
  if {$delays} {
    append text " ($delays delay stages)"
  }
  return "$text, at most [dict get $result path_repeaters] on a path"
}

# design objects
proc ports {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^$pattern\$" [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc slice_pins {slice pattern} {
  set found {}
  foreach iterm [$slice getITerms] {
    if {[regexp "^$pattern\$" [[$iterm getMTerm] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# Flops swapped for their scan twins were made again at the top of the hierarchy, so the
# registers of a unit are found by the path of its module instance in their names.
proc unit_registers {path} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$path/" [$inst getName]] != 0 || [kind [$inst getMaster]] ne "register"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc units {module_name} {
  set found {}
  foreach modinst [$::block getModInsts] {
    if {[string match "$module_name\\$*" [[$modinst getMaster] getName]]} {
      lappend found [$modinst getHierarchicalName]
    }
  }
  return [lsort -dictionary $found]
}

set indices [lsort -integer [dict keys $slices]]
if {$indices ne {0 1 2 3 4 5 6 7}} {
  puts "bus plan: slices $indices, 0 to 7 expected"
  incr failures
}

set rows {}
proc row {bus source sink result stations cycles bound pass} {
  set missing [dict get $result missing]
  if {[llength $missing]} {
    set stations "[llength $missing] sinks not reached ([pin_name [lindex $missing 0]] first)"
  }
  lassign [layer_cells $result] layers bare
  set note $stations
  if {$bare} {
    set pass 0
    append note ", [lindex $layers 0]"
  }
  if {!$pass} {
    incr ::failures
  }
  lappend ::rows [list $bus $source $sink {*}$layers $stations [station_cell [dict get $result stations]] \
    [repeater_cell $result] [format %.0f [ord::dbu_to_microns [dict get $result spacing]]] $cycles $bound \
    [expr {$pass ? "met" : "FAIL"}]]
  puts [format "%-22s %-6s %s" $bus [expr {$pass ? "met" : "FAIL"}] $note]
}

proc uniform {result} {
  set shortest [dict get $result shortest]
  return [expr {![llength [dict get $result missing]] && [llength $shortest]
    && [tcl::mathfunc::min {*}$shortest] == [tcl::mathfunc::max {*}$shortest]}]
}

# ingress lanes
# lane k is ing_iq[32k+31:32k] with ing_valid[k] and feeds slice k, whose capture register
# adds one cycle inside the slice
set ingress_cycles {}
foreach index $indices {
  set slice [dict get $slices $index]
  set sources [ports "ing_valid\\\[$index\\\]"]
  for {set bit [expr {32 * $index}]} {$bit < 32 * $index + 32} {incr bit} {
    lappend sources {*}[ports "ing_iq\\\[$bit\\\]"]
  }
  trace $sources
  set result [measure [slice_pins $slice {cap_data\[\d+\]|cap_valid}]]
  set pass [uniform $result]
  set cycles -
  if {$pass} {
    set cycles [expr {[lindex [dict get $result shortest] 0] + 1}]
    lappend ingress_cycles $cycles
    set pass [expr {$cycles <= 5}]
  }
  row "ingress lane $index" "ing_iq\[[expr {32 * $index + 31}]:[expr {32 * $index}]\], ing_valid\[$index\]" "[$slice getName] cap_data, cap_valid" \
    $result [span [dict get $result shortest]] $cycles "at most 5, equal for all lanes" $pass
}
if {[llength [lsort -unique $ingress_cycles]] > 1} {
  puts "bus plan: ingress lanes take [lsort -unique $ingress_cycles] cycles, not one count"
  incr failures
}

# job channels
# A beat leaves the channel's register and is taken by the slice's input register, and the four
# slices of a carrier take it in the same cycle. Longer paths lead from each channel through the
# arbiter to the other carrier's slices too, so a slice is served by the nearer channel.
set channels [units pme_top_channel]
if {[llength $channels] != 2} {
  puts "bus plan: [llength $channels] job channels, two expected"
  incr failures
}
set job {}
foreach channel $channels {
  trace [unit_registers $channel]
  foreach index $indices {
    set result [measure [slice_pins [dict get $slices $index] {job_data\[\d+\]|job_valid}]]
    if {[llength [dict get $result shortest]]} {
      dict set job $index $channel $result
    }
  }
}
set served {}
foreach index $indices {
  set nearest ""
  if {[dict exists $job $index]} {
    dict for {channel result} [dict get $job $index] {
      set distance [tcl::mathfunc::min {*}[dict get $result shortest]]
      if {$nearest eq "" || $distance < $best} {
        set nearest $channel
        set best $distance
      }
    }
  }
  dict lappend served $nearest $index
}
dict for {channel members} $served {
  set label [expr {$channel eq "" ? "none" : [string map {\\ {}} $channel]}]
  set counts {}
  foreach index $members {
    if {$channel ne ""} {
      lappend counts [span [dict get $job $index $channel shortest]]
    }
  }
  set equal [expr {[llength $members] == 4 && [llength [lsort -unique $counts]] == 1}]
  foreach index $members {
    set slice [dict get $slices $index]
    if {$channel eq ""} {
      set result [empty_result]
      dict set result missing [slice_pins $slice job_valid]
    } else {
      set result [dict get $job $index $channel]
    }
    set pass [expr {[uniform $result] && $equal}]
    set cycles [expr {[uniform $result] ? [lindex [dict get $result shortest] 0] + 1 : "-"}]
    row "job channel to $index" $label "[$slice getName] job_data, job_valid" $result \
      [span [dict get $result shortest]] $cycles "equal for the carrier's four slices" $pass
  }
}

# ready latency of each slice's job channel, two cycles by the handshake
foreach index $indices {
  set slice [dict get $slices $index]
  trace [slice_pins $slice job_ready]
  set result [measure [slice_pins $slice job_valid]]
  set pass [expr {[uniform $result] && [lindex [dict get $result shortest] 0] == 2}]
  row "job ready $index" "[$slice getName] job_ready" "[$slice getName] job_valid" $result \
    [span [dict get $result shortest]] [span [dict get $result shortest]] "exactly 2" $pass
}

# lag-power streams
# the west-most slice of each row has the longest way to the east pins
set west {}
foreach index $indices {
  set slice [dict get $slices $index]
  set y [lindex [$slice getLocation] 1]
  set x [lindex [$slice getLocation] 0]
  if {![dict exists $west $y] || $x < [lindex [dict get $west $y] 0]} {
    dict set west $y [list $x $index]
  }
}
set west_indices [lmap {y entry} $west {lindex $entry 1}]
foreach index $indices {
  set slice [dict get $slices $index]
  trace [slice_pins $slice {lag_data\[\d+\]|lag_valid}]
  set sinks [concat [ports {rpt_data\[\d+\]}] [ports rpt_valid]]
  set result [measure $sinks]
  # Fields such as the beat type never come from a lag beat, and the combiner may take the valid
  # of one slice for all four, so only some report pins are reached from each slice.
  set shortest [dict get $result shortest]
  set reached [llength $shortest]
  dict set result missing [expr {$reached ? {} : $sinks}]
  set cycles [expr {$reached ? [tcl::mathfunc::min {*}$shortest] : "-"}]
  set pass [expr {$reached && $cycles <= 5}]
  row "lag stream from $index" "[$slice getName] lag_data, lag_valid" \
    "$reached of [llength $sinks] pins of rpt_data, rpt_valid" $result [span $shortest] $cycles [expr {$index in $west_indices ? "at most 5 (west-most)" : "at most 5"}] $pass
}

# core reset
# the release runs through the synchronizer, so the longest path counts, and the slice registers
# rst_n once more
set reset_cycles {}
trace [ports rst_n]
foreach index $indices {
  set slice [dict get $slices $index]
  set result [measure [slice_pins $slice rst_n] 1]
  set longest [dict get $result longest]
  set pass [expr {![llength [dict get $result missing]] && [llength $longest] && "loop" ni $longest}]
  set cycles -
  if {$pass} {
    set cycles [expr {[lindex $longest 0] + 1}]
    lappend reset_cycles $cycles
  }
  row "core reset to $index" rst_n "[$slice getName] rst_n" $result \
    [span [concat [dict get $result shortest] $longest]] $cycles "equal for all slices" $pass
}
if {[llength [lsort -unique $reset_cycles]] > 1} {
  puts "bus plan: slices leave reset after [lsort -unique $reset_cycles] cycles, not one count"
  incr failures
}

# scan
# scan_en and test_mode reach every slice through buffers only
foreach port {scan_en test_mode} {
  trace [ports $port]
  set sinks {}
  foreach index $indices {
    lappend sinks {*}[slice_pins [dict get $slices $index] $port]
  }
  set result [measure $sinks 1]
  set shortest [dict get $result shortest]
  set pass [expr {![llength [dict get $result missing]] && [llength $shortest] == [llength $sinks]
    && [tcl::mathfunc::max {*}$shortest] == 0 && [tcl::mathfunc::max {*}[dict get $result longest]] == 0}]
  row $port $port "$port of every slice" $result [span $shortest] "-" "no flip-flop" $pass
}

# chains 0 to 7 run from scan_in[k] through the four chains of slice k to scan_out[k], with no
# flip-flop of the top between them
foreach index $indices {
  set slice [dict get $slices $index]
  set segments [list [ports "scan_in\\\[$index\\\]"] [slice_pins $slice {scan_in\[0\]}]]
  for {set chain 0} {$chain < 3} {incr chain} {
    lappend segments [slice_pins $slice "scan_out\\\[$chain\\\]"] [slice_pins $slice "scan_in\\\[[expr {$chain + 1}]\\\]"]
  }
  lappend segments [slice_pins $slice {scan_out\[3\]}] [ports "scan_out\\\[$index\\\]"]
  set result [empty_result]
  foreach {from to} $segments {
    if {![llength $from] || ![llength $to]} {
      dict lappend result missing chain
      continue
    }
    trace $from
    set result [merge $result [measure $to 1]]
  }
  set shortest [concat [dict get $result shortest] [dict get $result longest]]
  set missing [dict get $result missing]
  set pass [expr {![llength $missing] && [llength $shortest] && [tcl::mathfunc::max {*}$shortest] == 0}]
  row "scan chain $index" "scan_in\[$index\]" "scan_out\[$index\] through [$slice getName]" $result \
    [span $shortest] "-" "no flip-flop" $pass
}

# clock trunks
# A trunk runs from its port through repeaters to its ends: the slice clock pins, the register and
# gate clock pins, and the inputs of the tree builder's own buffers, which start the trees below it.
proc tree_cell {inst} {
  return [regexp {(^|/)(clkbuf|clkload|delaybuf)} [$inst getName]]
}

proc clock_trunk {port} {
  global first
  array unset first
  set ends {}
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $ends
  }
  set queue [list [$bterm getNet]]
  set first([lindex $queue 0]) {}
  for {set position 0} {$position < [llength $queue]} {incr position} {
    set net [lindex $queue $position]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[kind [$inst getMaster]] ni {buffer inverter} || [tree_cell $inst]} {
        lappend ends $iterm
        continue
      }
      foreach output [$inst getITerms] {
        set target [$output getNet]
        if {[$output isOutputSignal] && $target ne "NULL" && ![info exists first($target)]} {
          set first($target) [list $net $inst]
          lappend queue $target
        }
      }
    }
  }
  return $ends
}

foreach port {clk aclk} {
  set ends [clock_trunk $port]
  set result [empty_result]
  set counts {slice 0 tree 0 register 0}
  foreach end $ends {
    add_path result [path_to [$end getNet]] $end
    set inst [$end getInst]
    set kind [kind [$inst getMaster]]
    dict incr counts [expr {$kind eq "block" ? "slice" : ([tree_cell $inst] ? "tree" : "register")}]
  }
  set sink "[dict get $counts tree] tree inputs, [dict get $counts register] register and gate pins"
  if {$port eq "clk"} {
    set reached 0
    foreach index $indices {
      foreach pin [slice_pins [dict get $slices $index] clk] {
        if {$pin in $ends} {
          incr reached
        }
      }
    }
    set pass [expr {$reached == 8}]
    set sink "$reached of 8 slice clk pins, $sink"
    set bound "every slice clk pin through repeaters"
  } else {
    set pass [expr {[llength $ends] > 0}]
    set bound "through repeaters"
  }
  if {![llength $ends]} {
    set sink "no ends"
  }
  row "$port trunk" $port $sink $result [expr {$pass ? 0 : "not traced"}] "-" $bound $pass
}

# table
set stage [file rootname [file tail $odb]]
set read [dict get {wires "its wire was read from the routed wires of that database"
  guides "its wire was read from the global-route guides of that database"
  "" "the database holds neither routed wires nor global-route guides"} $route_source]
set channel [open $rst w]
puts $channel ".. generated by $command from $odb"
puts $channel ""
puts $channel "pme_top bus plan"
puts $channel "================"
puts $channel ""
puts $channel "Each top bus was traced through the nets of the $stage database,"
puts $channel "and $read."
puts $channel ""
puts $channel "Stations are the flip-flops of the top between the source and the sink, on the"
puts $channel "shortest path where paths differ, and their x positions (um, cell centres) are"
puts $channel "given in order from the source, each as a range over the bus's bits. Cycles add"
puts $channel "the slice's own input register where the sink is a slice input. A clock trunk"
puts $channel "runs from its port through repeaters to the slice clock pins, the register and"
puts $channel "gate clock pins and the inputs of the tree builder's buffers."
puts $channel ""
puts $channel "The wire of the nets on those paths is cut at the edges of the slice boxes. Between"
puts $channel "the west and east strips a horizontal piece belongs to the run and a vertical"
puts $channel "piece to the drops (to the stations and slice pins). Every piece in a strip"
puts $channel "belongs to that strip. Each of these columns gives the layer with the most of"
puts $channel "that length and its share, and the run also gives its share over the slice rows"
puts $channel "(over the slices and the column channels between them), the rest lying in the"
puts $channel "row channel. Every share is taken over the length of all bits together. A guide"
puts $channel "counts from the centre of its first gcell to the centre of its last."
puts $channel ""
puts $channel "Repeaters are the buffers and inverters on the paths, including the inverters"
puts $channel "behind the QN outputs of the flip-flops. They are counted once over all bits,"
puts $channel "with the most on any one path to a sink pin (one bit). Spacing is the longest"
puts $channel "stretch of any path between two of its repeaters, stations or end pins, as the"
puts $channel "sum of the straight (Manhattan) distances from each driver pin to its load pin"
puts $channel "on the path, in um."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
set header {bus source sink run drops "west strip" "east strip" stations "station x" repeaters spacing cycles \
  bound result}
foreach record [concat [list $header] $rows] {
  set lead "   * - "
  foreach cell $record {
    puts $channel "$lead$cell"
    set lead "     - "
  }
}
close $channel
puts "bus plan: wrote $rst"

if {$failures} {
  puts "BUS PLAN FAIL ($failures)"
  exit 1
}
puts "BUS PLAN PASS"
