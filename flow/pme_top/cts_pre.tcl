# clock wires
# the platform estimates clock wires at 51 ohm/um, while the trees are routed on M4 and above, so
# they are built and repaired with M5 figures
set_wire_rc -clock -layer M5

# slice clocks
# the eight slice clock pins face the middle channel. They get a root buffer of their own at the
# centre of the pins, so that the tree builder grows one balanced subtree along the channel for
# them alone, which post_cts.tcl then sets against the top's registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
set sum_x 0
set sum_y 0
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] getName] eq "pme_slice"} {
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend slice_pins $term
  }
}
if {[llength $slice_pins] != 8} {
  error "expected 8 slice clock pins on clk, found [llength $slice_pins]"
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] slice_clock_root]
set net [odb::dbNet_create $block slice_clock]
$net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $net
foreach term $slice_pins {
  $term disconnect
  $term connect $net
}
$root setLocation [expr {$sum_x / 8}] [expr {$sum_y / 8}]
$root setPlacementStatus PLACED
