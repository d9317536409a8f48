# the sram row raised by 6 nm, flush with the core's north edge as first placed, so that every
# sram pin lies off the M4 tracks
read_db $::env(CASE_ODB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 6}]
    $inst setPlacementStatus $status
  }
}
write_db $::env(CASE_OUT)
