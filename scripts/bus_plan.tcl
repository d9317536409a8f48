proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb [setting BUS_PLAN_ODB build/pme_top/results/asap7/pme_top/base/6_final.odb]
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

# layers of a net: routed wire, else global-route guides, else none
proc net_layers {net} {
  set wire [$net getWire]
  set layers {}
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
          dict set layers [$layer getName] 1
        }
      }
    }
    return [list routed [dict keys $layers]]
  }
  set guides [$net getGuides]
  if {[llength $guides]} {
    foreach guide $guides {
      dict set layers [[$guide getLayer] getName] 1
    }
    return [list guides [dict keys $layers]]
  }
  return [list unrouted {}]
}

# the nets and repeaters on the shortest path to a net
proc path_to {net} {
  global first
  set nets {}
  set repeaters {}
  while {$net ne "" && ![info exists seen($net)]} {
    set seen($net) 1
    lappend nets $net
    lassign $first($net) previous inst
    if {$inst ne "" && [kind [$inst getMaster]] in {buffer inverter}} {
      lappend repeaters $inst
    }
    set net $previous
  }
  return [list $nets $repeaters]
}

# one row: stations to every sink, layers and repeaters on the shortest paths
proc measure {sinks {with_longest 0}} {
  global reach
  set shortest {}
  set longest_all {}
  set missing {}
  set nets {}
  set repeaters {}
  foreach sink $sinks {
    set net [signal_net $sink]
    if {$net eq "" || ![info exists reach($net)]} {
      lappend missing $sink
      continue
    }
    lappend shortest $reach($net)
    if {$with_longest} {
      lappend longest_all [longest $net]
    }
    lassign [path_to $net] path_nets path_repeaters
    foreach item $path_nets {
      dict set nets $item 1
    }
    foreach item $path_repeaters {
      dict set repeaters $item 1
    }
  }
  set status {}
  set layers {}
  foreach net [dict keys $nets] {
    lassign [net_layers $net] state names
    dict incr status $state
    foreach name $names {
      dict set layers $name 1
    }
  }
  set buffers 0
  set inverters 0
  foreach inst [dict keys $repeaters] {
    if {[kind [$inst getMaster]] eq "buffer"} {
      incr buffers
    } else {
      incr inverters
    }
  }
  return [dict create shortest $shortest longest $longest_all missing $missing \
    status $status layers [lsort -dictionary [dict keys $layers]] buffers $buffers inverters $inverters]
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

proc layer_text {result} {
  set status [dict get $result status]
  set layers [join [dict get $result layers] ", "]
  if {[dict exists $status unrouted] && [dict size $status] == 1} {
    return "unrouted"
  }
  set words {}
  if {[dict exists $status routed]} {
    lappend words "$layers (routed)"
  } elseif {[dict exists $status guides]} {
    lappend words "$layers (global-route guides)"
  }
  if {[dict exists $status unrouted]} {
    lappend words "[dict get $status unrouted] nets unrouted"
  }
  return [join $words ", "]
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

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_slice" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set indices [lsort -integer [dict keys $slices]]
if {$indices ne {0 1 2 3 4 5 6 7}} {
  puts "bus plan: slices $indices, 0 to 7 expected"
  incr failures
}

set rows {}
proc row {bus source sink result stations cycles bound pass} {
  if {!$pass} {
    incr ::failures
  }
  set missing [dict get $result missing]
  if {[llength $missing]} {
    set stations "[llength $missing] sinks not reached ([pin_name [lindex $missing 0]] first)"
  }
  lappend ::rows [list $bus $source $sink [layer_text $result] $stations \
    "[dict get $result buffers] BUF, [dict get $result inverters] INV" $cycles $bound [expr {$pass ? "met" : "FAIL"}]]
  puts [format "%-22s %-6s %s" $bus [expr {$pass ? "met" : "FAIL"}] $stations]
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
      set result [dict create shortest {} longest {} missing [slice_pins $slice job_valid] status {} layers {} \
        buffers 0 inverters 0]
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
  set shortest {}
  set missing {}
  set status {}
  set layers {}
  set buffers 0
  set inverters 0
  foreach {from to} $segments {
    if {![llength $from] || ![llength $to]} {
      lappend missing chain
      continue
    }
    trace $from
    set part [measure $to 1]
    lappend shortest {*}[dict get $part shortest] {*}[dict get $part longest]
    lappend missing {*}[dict get $part missing]
    dict for {state count} [dict get $part status] {
      dict incr status $state $count
    }
    lappend layers {*}[dict get $part layers]
    incr buffers [dict get $part buffers]
    incr inverters [dict get $part inverters]
  }
  set result [dict create shortest $shortest longest $shortest missing $missing status $status \
    layers [lsort -unique -dictionary $layers] buffers $buffers inverters $inverters]
  set pass [expr {![llength $missing] && [llength $shortest] && [tcl::mathfunc::max {*}$shortest] == 0}]
  row "scan chain $index" "scan_in\[$index\]" "scan_out\[$index\] through [$slice getName]" $result \
    [span $shortest] "-" "no flip-flop" $pass
}

# table
set stage [file rootname [file tail $odb]]
set channel [open $rst w]
puts $channel ".. generated by $command from $odb"
puts $channel ""
puts $channel "pme_top bus plan"
puts $channel "================"
puts $channel ""
puts $channel "Each top bus was traced through the nets of the $stage database. Stations are the"
puts $channel "flip-flops of the top between the source and the sink, on the shortest path where"
puts $channel "paths differ. Cycles add the slice's own input register where the sink is a"
puts $channel "slice input. Repeaters are the buffers and inverters on those paths, including the"
puts $channel "inverters behind the QN outputs of the flip-flops. Layers come from the routed wires,"
puts $channel "from the global-route guides before detailed routing, or are given as unrouted."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
set header {bus source sink layers stations repeaters cycles bound result}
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
