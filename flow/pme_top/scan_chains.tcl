# top chains
# the slices' chains run from scan_in[0..7] to scan_out[0..7] through the RTL. The top's own flops
# form two more chains, one for each clock, so that no chain changes clock and none needs a
# lockup latch: scan_in[8] to scan_out[8] through the clk flops and scan_in[9] to scan_out[9]
# through the aclk flops. Each is ordered in 5 um columns, west to east, up one column and down
# the next.
set db [ord::get_db]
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

foreach {port chain} {clk 8 aclk 9} {
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $chain_flops($port)]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the RTL ties scan_out low through a buffer; both go, and a buffer beside the last flop drives
  # the port
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set net $out_net
  while {$net ne ""} {
    if {$net ne $out_net && [llength [$net getITerms]] > 1} {
      break
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set next ""
    if {[string match BUF* $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      error "scan chains: scan_out\[$chain\] is driven by [$driver getName] ($master), not by a tie"
    }
    odb::dbInst_destroy $driver
    if {$net ne $out_net} {
      odb::dbNet_destroy $net
    }
    set net $next
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last_box [[lindex $ordered end 0] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $ordered] $port flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
global_connect
