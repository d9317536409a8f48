# a placed top with u_slice_5 turned to R0, so that its pins face the south edge, and scan_in[3]
# moved to the east edge
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_slice" && [regexp {5\D*$} [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
  }
}

set die [$block getDieArea]
foreach bpin [[$block findBTerm {scan_in[3]}] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - 480}] [ord::microns_to_dbu 100] [$die xMax] [expr {[ord::microns_to_dbu 100] + $height}]
}
write_db $::env(CASE_OUT)
