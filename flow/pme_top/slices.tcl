set block [ord::get_db_block]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set core_y [ord::dbu_to_microns [lindex $row_origin 1]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set track 0.048

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "expected 8 pme_slice instances, found [llength $slices]"
}

set master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]

# columns sit on the M5 track grid, so every copy's pins stay on track
set west [expr {floor($::env(WEST_STRIP) / $track) * $track}]
set column_pitch [expr {floor(($slice_width + $::env(SLICE_CHANNEL)) / $track) * $track}]

# the lower row is mirrored so that both rows face the middle channel, which is cut to whole rows
set lower_y $core_y
set upper_rows [expr {floor(($slice_height + $::env(SLICE_CHANNEL)) / $row_height)}]
set upper_y [expr {$core_y + $upper_rows * $row_height}]

foreach inst $slices {
  regexp {(\d+)\D*$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$west + $column * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}
