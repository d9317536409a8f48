set odb $::env(RESULTS_DIR)/3_place.odb
set def $::env(RESULTS_DIR)/3_place.def
if {[info exists ::env(PICTURE_ODB)]} {
  set odb $::env(PICTURE_ODB)
  set def $::env(PICTURE_DEF)
}
read_db $odb
write_def $def
