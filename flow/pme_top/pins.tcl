proc bus_bits {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_edge {names layer x y dx dy size} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$die_height / 2}]
set side_pitch 0.624
set side_pin {0.48 0.024}
set top_pin {0.024 0.48}

# west edge, carrier 0 above the clock and carrier 1 below it
foreach carrier {0 1} {
  set names {}
  for {set antenna 0} {$antenna < 4} {incr antenna} {
    set lane [expr {4 * $carrier + $antenna}]
    lappend names {*}[bus_bits ing_iq [expr {32 * $lane + 31}] [expr {32 * $lane}]] "ing_valid\[$lane\]"
  }
  lappend names {*}[bus_bits ing_re_index [expr {12 * $carrier + 11}] [expr {12 * $carrier}]]
  lappend names "ing_sym_start\[$carrier\]" "ing_slot\[$carrier\]" "ing_gap\[$carrier\]"
  set carrier_pins($carrier) $names
}
place_edge [lreverse $carrier_pins(0)] M4 0 [expr {$middle + 2 * $side_pitch}] 0 $side_pitch $side_pin
place_edge {clk rst_n} M4 0 $middle 0 [expr {-$side_pitch}] $side_pin
place_edge $carrier_pins(1) M4 0 [expr {$middle - 2 * $side_pitch}] 0 [expr {-$side_pitch}] $side_pin

# scan at the south end of the west edge
set scan_pins [concat scan_en test_mode [bus_bits scan_in 9 0] [bus_bits scan_out 9 0]]
place_edge [lreverse $scan_pins] M4 0 [expr {$side_pitch + 1.0}] 0 $side_pitch $side_pin

# north edge, west end
set axi_pins [concat aclk aresetn \
  [bus_bits s_axi_awaddr 11 0] s_axi_awvalid s_axi_awready \
  [bus_bits s_axi_wdata 31 0] [bus_bits s_axi_wstrb 3 0] s_axi_wvalid s_axi_wready \
  [bus_bits s_axi_bresp 1 0] s_axi_bvalid s_axi_bready \
  [bus_bits s_axi_araddr 11 0] s_axi_arvalid s_axi_arready \
  [bus_bits s_axi_rdata 31 0] [bus_bits s_axi_rresp 1 0] s_axi_rvalid s_axi_rready]
place_edge $axi_pins M5 2.0 $die_height 0.48 0 $top_pin

# east edge, centered
set report_pins [concat rpt_valid rpt_ready [bus_bits rpt_data 63 0]]
set report_top [expr {$middle + [llength $report_pins] * $side_pitch / 2}]
place_edge $report_pins M4 $die_width $report_top 0 [expr {-$side_pitch}] $side_pin
