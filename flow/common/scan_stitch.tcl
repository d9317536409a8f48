proc scan_stitch_chains {in_bus out_bus chain_count column_width} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set column_dbu [ord::microns_to_dbu $column_width]

  # bands and snake order
  # chain k takes the k-th band of equal count from the south and runs through it west to east
  # in columns, up one column and down the next, so that it starts near the scan_in pins in the
  # west half and ends near the scan_out pins in the east half.
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set ordered {}
    foreach entry [lrange $flops $first $last] {
      lassign $entry inst x y
      set column [expr {$x / $column_dbu}]
      set key [expr {$column % 2 == 0 ? $y : -$y}]
      lappend ordered [list $inst $column $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    lappend chains [lsort -integer -index 1 $ordered]
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_term [$block findBTerm "$in_bus\[$chain\]"]
    set out_term [$block findBTerm "$out_bus\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan stitch: no port $in_bus\[$chain\] or $out_bus\[$chain\]"
    }
    scan_thread_chain [lmap entry [lindex $chains $chain] {lindex $entry 0}] $in_term $out_term $chain
    puts "scan chain $chain: [llength [lindex $chains $chain]] flops from $in_bus\[$chain\] to $out_bus\[$chain\]"
  }
  return $total
}

# threads the flops, in order, from in_term to out_term. The RTL ties the port low, through a
# buffer after synthesis. The tie and its buffers go, and a buffer beside the last flop drives the
# port from that flop's QN, which keeps the flop's own net and loads as they are.
proc scan_thread_chain {flops in_term out_term chain} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set previous [$in_term getNet]
  foreach inst $flops {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_net [$out_term getNet]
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
      error "scan stitch: [$out_term getName] is driven by [$driver getName] ($master), not by a tie"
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
  set last_box [[lindex $flops end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
}
