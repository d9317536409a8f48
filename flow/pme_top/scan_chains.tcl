# top chains
# the slices' chains run from scan_in[0..7] to scan_out[0..7] through the RTL. The top's own flops
# form two more chains, one for each clock, so that no chain changes clock and none needs a
# lockup latch: scan_in[8] to scan_out[8] through the clk flops and scan_in[9] to scan_out[9]
# through the aclk flops. Each is ordered in 5 um columns, west to east, up one column and down
# the next.
set block [ord::get_db_block]
set column_dbu [ord::microns_to_dbu 5.0]

proc clock_port_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set chain_flops(clk) {}
set chain_flops(aclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  if {![info exists chain_flops($port)]} {
    error "scan chains: [$inst getName] is clocked from '$port', not from clk or aclk"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {$x / $column_dbu}]
  lappend chain_flops($port) [list $inst $column [expr {$column % 2 == 0 ? $y : -$y}]]
}

source $::env(TOP_FLOW_DIR)/../common/scan_stitch.tcl
foreach {port chain} {clk 8 aclk 9} {
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $chain_flops($port)]]
  scan_thread_chain [lmap entry $ordered {lindex $entry 0}] [$block findBTerm "scan_in\[$chain\]"] \
    [$block findBTerm "scan_out\[$chain\]"] $chain
  puts "scan chain $chain: [llength $ordered] $port flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
global_connect
