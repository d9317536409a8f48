# the second sram moved across the channel and half its width onto the first
read_db $::env(CASE_ODB)

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
lassign [lsort -integer -index 0 $srams] west second
set inst [lindex $second 1]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
set first [lindex $west 1]
set x [expr {[[$first getBBox] xMax] - [[$inst getMaster] getWidth] / 2}]
$inst setLocation $x [[$inst getBBox] yMin]
$inst setPlacementStatus $status
write_db $::env(CASE_OUT)
