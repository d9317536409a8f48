source $::env(SLICE_FLOW_DIR)/../common/scan_swap.tcl
scan_swap_flops scan_en
