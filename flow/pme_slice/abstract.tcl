set corner $::env(CORNERS)
set source $::env(ABSTRACT_SOURCE)

read_db $::env(RESULTS_DIR)/$source.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)

# routed parasitics, read after the constraints because a port load set later is timed wrongly
# until the parasitics are read again. A placed database has none, so its views rest on
# estimated wires and ideal clocks and serve only as estimates.
if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
  read_spef $::env(RESULTS_DIR)/$source.spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]
set views $::env(RESULTS_DIR)
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
write_timing_model -library_name pme_slice_$corner $views/pme_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/pme_slice.lef
}
