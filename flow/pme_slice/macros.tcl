set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] != 4} {
  error "the slice floorplan expects four SRAMs, found [llength $macros]"
}

# sram row
# the pairs stand back to back in a row against the north edge, each pair an MY and an R0 macro
# whose pins face a channel between them. The row starts at the west edge, because logic in a
# strip west of it could reach the channels only across a macro, and M5 is the only layer free
# over the macros.
set master [[lindex $macros 0 1] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set row_left $core_left

# the sram pins lie on the M4 track pitch (0.048 um) counted from the macro's origin, so the row
# is lowered onto that grid. Placed 6 nm off it, every pin of the four srams was off track
# (DRT-0419) and the router's first pass left 17,835 violations.
set row_bottom [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]

set offsets [list 0.0 \
  [expr {$sram_width + $::env(SRAM_CHANNEL)}] \
  [expr {2 * $sram_width + $::env(SRAM_CHANNEL)}] \
  [expr {3 * $sram_width + 2 * $::env(SRAM_CHANNEL)}]]
foreach entry $macros offset $offsets orientation {MY R0 MY R0} {
  place_macro -macro_name [lindex $entry 0] -location [list [expr {$row_left + $offset}] $row_bottom] \
    -orientation $orientation -exact
}
