source $::env(SLICE_FLOW_DIR)/../common/scan_stitch.tcl
scan_stitch_chains scan_in scan_out 4 $::env(SCAN_COLUMN_WIDTH)
global_connect
