export SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SLICE_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = pme_slice
export DESIGN_NICKNAME = pme_slice

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(SLICE_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(SLICE_ROOT)/rtl/slice/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SLICE_ROOT)/constraints/pme_slice_func.sdc
export SLICE_SDC_FILE = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners for repair
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
SLICE_CELLS = 37420
SLICE_CELL_UM2 = 0.14
SLICE_MACRO_UM2 = 4 * 16.72 * 84.0
SLICE_UTILIZATION = 0.53
SLICE_ASPECT = 1.5
SLICE_MARGIN = 1.08
SLICE_CORE_UM2 := $(shell awk 'BEGIN { print ($(SLICE_CELLS) * $(SLICE_CELL_UM2) + $(SLICE_MACRO_UM2)) / $(SLICE_UTILIZATION) }')
SLICE_CORE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", int(sqrt($(SLICE_CORE_UM2) * $(SLICE_ASPECT)) / 0.432 + 0.5) * 0.432 }')
SLICE_CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", int(sqrt($(SLICE_CORE_UM2) / $(SLICE_ASPECT)) / 0.27 + 0.5) * 0.27 }')
export CORE_AREA = $(SLICE_MARGIN) $(SLICE_MARGIN) $(shell awk 'BEGIN { print $(SLICE_MARGIN) + $(SLICE_CORE_WIDTH), $(SLICE_MARGIN) + $(SLICE_CORE_HEIGHT) }')
export DIE_AREA = 0 0 $(shell awk 'BEGIN { print 2 * $(SLICE_MARGIN) + $(SLICE_CORE_WIDTH), 2 * $(SLICE_MARGIN) + $(SLICE_CORE_HEIGHT) }')

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
# every signal pin is placed from a fixed table, so the pin placer of the placement step does not run
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl

# Each channel takes every pin of its two srams (about 790 signal pins) and the logic that serves
# them, and all of their nets leave through its south mouth. At 15 um the second channel's mouth
# held the last markers of slice run 19's detailed route (103 after 15 passes, on M2 to M4 among
# the correlator cells placed there); at 18 um the same netlist and settings routed to none after
# the router's eighth pass (slice run 21).
export SRAM_CHANNEL = 18.0
export MACRO_PLACE_HALO = 2.0 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl

export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export STRAP_PITCH = 5.4

# placement
# At 0.60 the buffer logic of the second sram channel packed its mouth so that slice run 18's global
# route left 2,047 overflows (2,010 of them M2 and M4 wires over the fourth sram, where it has no
# tracks, between the channel and the logic east of it); at 0.55 the same netlist routed without one.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/scan.tcl
export SCAN_COLUMN_WIDTH = 5.0
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/connect.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# leaf clusters of up to 50 um reached across the sram channels, and once routed one leaf took
# 51 ps of wire to its farthest flop
export CTS_CLUSTER_DIAMETER = 25
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/grt_pre.tcl

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# the router counts its passes from 0 and stops after the one whose number is this setting. In run
# 12 it was down to one short beside the pins of SRAM 2 (about x 66.5, y 34 um) from pass 10 on,
# on M4 against the SRAM and later on M3 between two nets, and pass 43 had held one thread on
# that tile for over half an hour, so the route stops after pass 15 and the ECO routes the nets of
# the marker again from new global routes
export DETAILED_ROUTE_END_ITERATION = 15
# the platform has no cell of class CORE ANTENNACELL (GRT-0246 at global route), so the repair after
# detailed routing inserts no diode and only starts the router again; sign-off's antenna check
# judges the routed slice
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finishing
# decap cells carry M1 shapes, and placed after routing they can break spacing to the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# abstract
export ABSTRACT_SOURCE = 6_final
export TT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
