# one sram with its VDD pin taken off the grid
read_db $::env(CASE_ODB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(CASE_OUT)
