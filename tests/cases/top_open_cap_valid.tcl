# a placed top in which the cap_valid pin of u_slice_6 is left unconnected, so the bus plan
# must find ingress lane 6 short of its slice
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_slice" && [regexp {6\D*$} [$inst getName]]} {
    [$inst findITerm cap_valid] disconnect
  }
}
write_db $::env(CASE_OUT)
