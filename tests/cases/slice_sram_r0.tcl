# the west-most sram turned to R0 where MY is due, its pins then facing away from the channel
read_db $::env(CASE_ODB)

set west ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
    set west $inst
  }
}
set box [$west getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$west getPlacementStatus]
$west setPlacementStatus PLACED
$west setOrient R0
$west setLocation $x $y
$west setPlacementStatus $status
write_db $::env(CASE_OUT)
