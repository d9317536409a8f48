# a top whose via stacks on u_slice_0 stand on every other M6 strap only, so that the slice's
# straps are fed 34.6 um apart
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set box [[$block findInst u_slice_0] getBBox]

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set rows {}
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL"} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M5"} {
        continue
      }
      if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
        continue
      }
      dict lappend rows [$shape yMin] $shape
    }
    set index 0
    foreach row [lsort -integer [dict keys $rows]] {
      if {$index % 2 == 1} {
        foreach shape [dict get $rows $row] {
          odb::dbSBox_destroy $shape
        }
      }
      incr index
    }
  }
}
write_db $::env(CASE_OUT)
