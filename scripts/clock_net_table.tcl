# Table of the top's clock distribution nets (the clk port net, the trunk, the binary tree, the
# group roots and their delay stages): for each net its driver, fanout, half-perimeter, total
# resistance (from the length on each layer) and capacitance, wire delay and stage delay at SS, read first on placement parasitics
# (clock wires at the M5 figures, as in the tree stage) and then on global routes, with the length
# on each layer and the length over the half-perimeter.
#
# CLOCK_TABLE_ODB  database, relative to RESULTS_DIR (4_cts.odb: the tree stage's result)
# CLOCK_TABLE_SDC  its constraints, relative to RESULTS_DIR
# CLOCK_TABLE_OUT  table written here (tab-separated)
# CLOCK_TABLE_GRT_ITERATIONS  extra rounds of the global router against overflow when the
#   database has no global routes of its own (0: one pass, overflow allowed)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_TABLE_ODB) $::env(CLOCK_TABLE_SDC)
source $::env(TOP_FLOW_DIR)/clock_plan.tcl
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the distribution nets, in order from the port
proc table_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk aclk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set named {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^clk_(trunk|branch|root|shared)_} $name]} {
      lappend named $name
    }
  }
  foreach name [lsort -dictionary $named] {
    lappend nets [$block findNet $name]
  }
  # the nets into the roots (a branch leaf, or the last delay stage)
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(root|shared)_} [$inst getName]] && ![regexp {_delay_\d+$} [$inst getName]]} {
      set in [[$inst findITerm A] getNet]
      if {$in ne "NULL" && $in ni $nets} {
        lappend nets $in
      }
    }
  }
  return $nets
}

# driver and loads of a net as STA pin names (a port drives the port nets)
proc net_pins {net} {
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {[$term isOutputSignal]} {
      set driver $name
    } else {
      lappend loads $name
    }
  }
  foreach bterm [$net getBTerms] {
    set driver [$bterm getName]
  }
  return [list $driver $loads]
}

proc half_perimeter {net} {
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
    set pbox [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    lappend ys [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
  }
  if {![llength $xs]} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# wire and total capacitance of a net at SS, in fF
proc net_caps {name} {
  set net [sta::find_net $name]
  set corner [sta::find_scene ss]
  if {$net eq "NULL" || $corner eq "NULL"} {
    error "no net $name or no scene ss in the timer"
  }
  return [list [expr {[$net wire_capacitance $corner max] * 1e15}] [expr {[$net capacitance $corner max] * 1e15}]]
}

# the layer figures of parasitics.tcl, in ohm and fF per um
set layer_r {M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311}
set clock_r_per_um 19.3005
set clock_c_per_um 0.171593

proc arrival {pin} {
  set p [sta::find_pin $pin]
  if {$p eq "NULL" || $p eq ""} {
    set p [get_ports $pin]
  }
  if {[catch {get_property $p arrival_max_rise} a] || $a eq ""} {
    error "no arrival at $pin"
  }
  return $a
}

# wire delay (driver output to the latest load) and stage delay (driver input to the latest load)
proc delays {driver loads} {
  if {[get_ports -quiet $driver] ne ""} {
    set out 0.0
  } else {
    set out [arrival $driver]
  }
  set in $out
  if {[regexp {^(.*)/Y$} $driver -> inst]} {
    set in [arrival $inst/A]
  }
  set latest -1e12
  foreach load $loads {
    set latest [expr {max($latest, [arrival $load])}]
  }
  return [list [expr {$latest - $out}] [expr {$latest - $in}] $latest]
}

# length on each routing layer from the global-route guides, and their total
proc guide_lengths {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    # a guide is one gcell wide across its run
    set length [ord::dbu_to_microns [expr {max($w, $h) - min($w, $h)}]]
    set layer [[$guide getLayer] getName]
    set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    dict set lengths $layer [expr {$before + $length}]
  }
  return $lengths
}

set nets [table_nets]
set route_note "global routes of the database"
set names {}
foreach net $nets {
  lappend names [$net getName]
}
set rows {}

foreach phase {placement global_route} {
  if {$phase eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    source $::env(TOP_FLOW_DIR)/grt_pre.tcl
    set routed 0
    foreach net $nets {
      if {[llength [$net getGuides]]} {
        set routed 1
        break
      }
    }
    if {!$routed} {
      set route_note "routed here with $::env(CLOCK_TABLE_GRT_ITERATIONS) extra rounds against overflow"
      global_route -allow_congestion -congestion_iterations $::env(CLOCK_TABLE_GRT_ITERATIONS) -verbose
    }
    estimate_parasitics -global_routing
  }
  foreach net $nets {
    set name [$net getName]
    lassign [net_pins $net] driver loads
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    set master ""
    if {[regexp {^(.*)/Y$} $driver -> inst]} {
      set master [[[$block findInst $inst] getMaster] getName]
    }
    lassign [delays $driver $loads] wire stage latest
    lassign [net_caps $name] wire_c total_c
    set layers ""
    set routed_length 0.0
    set r 0.0
    if {$phase eq "global_route"} {
      dict for {layer length} [guide_lengths $net] {
        append layers [format "%s:%.0f " $layer $length]
        set routed_length [expr {$routed_length + $length}]
        if {[dict exists $layer_r $layer]} {
          set r [expr {$r + $length * [dict get $layer_r $layer]}]
        }
      }
    } else {
      # the placement estimate: the tree's wire at the M5 figures
      set routed_length [expr {$wire_c / $clock_c_per_um}]
      set r [expr {$routed_length * $clock_r_per_um}]
    }
    set hpwl [half_perimeter $net]
    lappend rows [list $phase $name $master [llength $loads] [format %.1f $hpwl] \
      [format %.1f $routed_length] [expr {$hpwl > 0 ? [format %.2f [expr {$routed_length / $hpwl}]] : ""}] \
      [format %.0f $r] [format %.1f $wire_c] [format %.1f $total_c] \
      [format %.1f $wire] [format %.1f $stage] [format %.1f $latest] [string trim $layers]]
  }
}

set out [open $::env(CLOCK_TABLE_OUT) w]
puts $out "# generated by scripts/clock_net_table.tcl from $::env(CLOCK_TABLE_ODB) ($route_note); delays at SS in ps"
puts $out [join {phase net driver fanout hpwl_um length_um over_hpwl r_ohm wire_c_ff total_c_ff wire_ps stage_ps latest_load_ps layers_um} "\t"]
foreach row $rows {
  puts $out [join $row "\t"]
}
close $out
puts "clock net table: [llength $rows] rows in $::env(CLOCK_TABLE_OUT)"
