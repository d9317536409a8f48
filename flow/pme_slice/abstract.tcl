set corner $::env(CORNERS)
set source $::env(ABSTRACT_SOURCE)

read_db $::env(RESULTS_DIR)/$source.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SLICE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {[string index $source 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pme_slice_$corner $::env(RESULTS_DIR)/pme_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/pme_slice.lef
