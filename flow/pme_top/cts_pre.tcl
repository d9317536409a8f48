source $::env(TOP_FLOW_DIR)/clock_plan.tcl

# clock wires
# the platform estimates clock wires at 51 ohm/um, while the trees are routed on M5 and above, so
# they are built and repaired with M5 figures
set_wire_rc -clock -layer M5

# In runs 8 to 12 the tree builder built one tree from each clock port over the whole die, and the
# routed registers of clk saw their clock from 672 to 1,327 ps at SS. The plan in clock_plan.tcl
# replaces it: a trunk of repeaters, and a root for each group of registers.
set block [ord::get_db_block]
lassign [pme_clock::geometry] west_edge east_edge channel_y
set core [$block getCoreArea]
set core_east [ord::dbu_to_microns [$core xMax]]

# the sinks of each clock, taken off its port net: every register and gate clock pin, and the
# slice clock pins
proc pme_clock::take_sinks {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend sinks $term
    }
  }
  foreach term $sinks {
    $term disconnect
  }
  return [list $net $sinks]
}

set port_groups {
  clk {inputs {ing_* rpt_ready} outputs {rpt_data[*] rpt_valid}}
  aclk {inputs {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_rready}
    outputs {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid}}
}

# registers on port paths, before any sink moves, while the timer still sees the port clocks
set port_registers {}
dict for {clock ports} $port_groups {
  dict set port_registers $clock [pme_clock::port_registers [dict get $ports inputs] [dict get $ports outputs]]
  puts "$clock: [llength [dict get $port_registers $clock]] registers on port paths"
}

# group of every sink
set members {}
set slice_pins {}
foreach clock {clk aclk} {
  lassign [pme_clock::take_sinks $clock] net sinks
  set ports [dict get $port_registers $clock]
  foreach term $sinks {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "pme_slice"} {
      regexp {(\d+)$} [$inst getName] -> index
      dict set slice_pins $index $term
      continue
    }
    set region [pme_clock::region $inst $west_edge $east_edge]
    if {$clock eq "aclk"} {
      set region axi
    }
    if {[pme_clock::is_gate $inst]} {
      set kind gates
    } elseif {[$inst getName] in $ports} {
      set kind ports
    } else {
      set kind registers
    }
    dict lappend members ${clock}_${region}_${kind} $term
  }
}
if {[dict size $slice_pins] != 8} {
  error "expected 8 slice clock pins on clk, found [dict size $slice_pins]"
}

# trunk
# A chain of repeaters along the channel reached the east end of run 12's placement 460 ps after
# the port at SS (about 50 ps for each 100 um), so every other group would have waited behind delay
# stages that no two groups share. The trunk is instead a repeater chain from the port to the
# middle of the channel and a binary tree from there, with its eight leaves spread from the west
# strip to the east strip, so that every leaf lies the same wire and buffers from the port and two
# neighbouring groups share all but the last levels.
set clk_port [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [$clk_port getBBox]
set port_x [expr {[ord::dbu_to_microns [$port_box xMax]] + 3.0}]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set leaf_west [expr {$west_edge / 2}]
set leaf_east [expr {($east_edge + $core_east) / 2}]
set centre [expr {($leaf_west + $leaf_east) / 2}]

# a run of repeaters from one point to another, at most one pitch apart, ending on the far point
proc pme_clock::run {name input x0 y0 x1 y1} {
  variable trunk_master
  variable repeater_pitch
  set hops [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $repeater_pitch)))}]
  set net $input
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$x0 + ($x1 - $x0) * $hop / $hops}]
    set y [expr {$y0 + ($y1 - $y0) * $hop / $hops}]
    set net [buffer ${name}_$hop $trunk_master $net $x $y]
  }
  return $net
}

set net [pme_clock::buffer clk_trunk_0 $pme_clock::trunk_master [[$block findBTerm clk] getNet] $port_x $port_y]
set net [pme_clock::run clk_trunk $net $port_x $port_y $centre $channel_y]
set nodes [list [list $centre $net]]
set span [expr {($leaf_east - $leaf_west) / 2}]
for {set level 1} {$level <= 3} {incr level} {
  set next {}
  foreach node $nodes {
    lassign $node x input
    foreach side {0 1} {
      set to [expr {$x + ($side ? 1 : -1) * $span / 2}]
      lappend next [list $to [pme_clock::run clk_branch_${level}_[llength $next] $input $x $channel_y $to $channel_y]]
    }
  }
  set nodes $next
  set span [expr {$span / 2}]
}
set trunk $nodes
puts [format "clk trunk: port to x %.1f um, then 8 leaves from x %.1f to %.1f um along y %.1f um" \
  $centre [lindex $trunk 0 0] [lindex $trunk end 0] $channel_y]

proc pme_clock::nearest_segment {trunk x} {
  set best ""
  set distance 1e12
  foreach segment $trunk {
    lassign $segment at net
    if {abs($at - $x) < $distance} {
      set distance [expr {abs($at - $x)}]
      set best $net
    }
  }
  return $best
}

# aclk has a repeater beside its own port, at whose input stand the delay stages that all its
# groups need
set aclk_port [lindex [[$block findBTerm aclk] getBPins] 0]
set aclk_box [$aclk_port getBBox]
set aclk_x [ord::dbu_to_microns [expr {([$aclk_box xMin] + [$aclk_box xMax]) / 2}]]
set aclk_y [expr {[ord::dbu_to_microns [$aclk_box yMin]] - 3.0}]
set aclk_trunk [list [list $aclk_x [pme_clock::buffer clk_shared_aclk $pme_clock::trunk_master \
  [[$block findBTerm aclk] getNet] $aclk_x $aclk_y]]]
set pme_clock::shared [dict create clk_shared_aclk aclk_*]

# roots
# each group's root stands at the centre of its sinks and taps the nearest trunk segment
set pme_clock::roots {}
set tree_nets {}
dict for {group terms} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
  }
  set x [expr {$sum_x / [llength $terms]}]
  set y [expr {$sum_y / [llength $terms]}]
  if {[string match aclk_* $group]} {
    set segments $aclk_trunk
  } else {
    set segments $trunk
  }
  set root clk_root_$group
  set net [pme_clock::buffer $root $pme_clock::trunk_master [pme_clock::nearest_segment $segments $x] $x $y]
  foreach term $terms {
    $term connect $net
  }
  dict set pme_clock::roots $group $root
  lappend tree_nets [$net getName]
  foreach gate_net [pme_clock::gate_nets $terms] {
    lappend tree_nets [$gate_net getName]
  }
  puts [format "clock group %-22s %5d sinks, root at %.1f %.1f um" $group [llength $terms] $x $y]
}

# slice clock pins, one root each beside the pin, so that each can be delayed alone
dict for {index term} $slice_pins {
  lassign [$term getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set y [expr {$y < $channel_y ? $y + 1.0 : $y - 1.0}]
  set root clk_root_slice_$index
  set net [pme_clock::buffer $root $pme_clock::trunk_master [pme_clock::nearest_segment $trunk $x] $x $y]
  $term connect $net
  dict set pme_clock::roots slice_$index $root
}

# the tree builder builds below the listed nets only, which it reads as one string of names, so the trunk and the slice roots keep the
# buffers placed here; the other arguments are the flow's own, which CTS_ARGS replaces
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join [lsort -unique $tree_nets] " "]]
puts "clock tree nets: [llength [lsort -unique $tree_nets]]"
