# cells before the chains
# every pin is fixed in the floorplan, so the flow skips the placement of this step, and the chains
# below are ordered by location: the cells are placed here, without the pins' pull, as the flow
# would place them with free pins
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source $::env(SLICE_FLOW_DIR)/../common/scan_stitch.tcl
scan_stitch_chains scan_in scan_out 4 $::env(SCAN_COLUMN_WIDTH)
global_connect
