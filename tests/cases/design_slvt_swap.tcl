# a database whose every second LVT or RVT cell is swapped to its SLVT twin, which takes its level and the whole
# design over its SLVT share
read_db $::env(CASE_ODB)
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin] && [incr index] % 2 == 0} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
write_db $::env(CASE_OUT)
