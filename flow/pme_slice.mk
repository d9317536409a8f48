PME_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

PME_SLICE_WORK ?= $(PME_ROOT)/build/pme_slice
PME_SLICE_VERILOG ?= $(sort $(wildcard $(PME_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(PME_ROOT)/rtl/slice/*.sv))
PME_SLICE_CONFIG = $(PME_ROOT)/flow/pme_slice/config.mk
PME_SLICE_RESULTS = $(PME_SLICE_WORK)/results/asap7/pme_slice/base
PME_SLICE_STAMPS = $(PME_SLICE_WORK)/stamps

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it comes from the command line
PME_SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# abc maps about 40% of the cells to SLVT when it may, against a limit of 28%, so synthesis gets
# LVT and RVT only and repair takes SLVT where a path needs it
PME_SLICE_SYNTH_DONT_USE = $(PME_SLICE_DONT_USE) *_ASAP7_75t_SL

# detailed routing is most of the run and the only step that scales, so it gets eight threads;
# a fixed count keeps its result repeatable
PME_SLICE_ROUTE_CORES = 8

PME_SLICE_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PME_SLICE_CONFIG) \
	WORK_HOME=$(PME_SLICE_WORK) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=4 \
	VERILOG_FILES="$(PME_SLICE_VERILOG)"

PME_SLICE_SYNTH_INPUTS = $(PME_SLICE_VERILOG) $(PME_ROOT)/constraints/pme_slice_func.sdc
PME_SLICE_FLOORPLAN_INPUTS = $(PME_SLICE_STAMPS)/synth \
	$(addprefix $(PME_ROOT)/flow/pme_slice/,floorplan.tcl macros.tcl pins.tcl pin_table.tcl pdn.tcl) \
	$(PME_ROOT)/flow/common/scan_swap.tcl
PME_SLICE_PLACE_INPUTS = $(PME_SLICE_STAMPS)/floorplan \
	$(addprefix $(PME_ROOT)/flow/pme_slice/,connect.tcl scan.tcl) \
	$(PME_ROOT)/flow/common/scan_stitch.tcl
PME_SLICE_CTS_INPUTS = $(PME_SLICE_STAMPS)/place \
	$(addprefix $(PME_ROOT)/flow/pme_slice/,cts_pre.tcl cts_post.tcl)
PME_SLICE_GRT_INPUTS = $(PME_SLICE_STAMPS)/cts $(PME_ROOT)/flow/pme_slice/grt_pre.tcl
PME_SLICE_ROUTE_INPUTS = $(PME_SLICE_STAMPS)/grt
PME_SLICE_FINAL_INPUTS = $(PME_SLICE_STAMPS)/route
PME_SLICE_ABSTRACT_INPUTS = $(PME_SLICE_STAMPS)/eco $(PME_ROOT)/flow/pme_slice/abstract.tcl \
	$(PME_ROOT)/constraints/pme_slice_func.sdc

# content stamps
# a stage runs when the hash of its inputs differs from the one in its stamp, so new content
# reruns it and a new date alone never does. Each stamp is an input of the next stage.
# Synthesis hashes only the synthesis block of config.mk, and every later stage the file from its
# top to the end of that stage's own block, so that a routing setting leaves placement alone.
PME_SLICE_SETTINGS_synth = (sed -n '/^\# synthesis$$/,/^\# corners/p' $(PME_SLICE_CONFIG) | grep . || cat $(PME_SLICE_CONFIG))
PME_SLICE_SETTINGS_floorplan = sed '/^\# placement$$/,$$d' $(PME_SLICE_CONFIG)
PME_SLICE_SETTINGS_place = sed '/^\# clock tree$$/,$$d' $(PME_SLICE_CONFIG)
PME_SLICE_SETTINGS_cts = sed '/^\# global route$$/,$$d' $(PME_SLICE_CONFIG)
PME_SLICE_SETTINGS_grt = sed '/^\# detailed route$$/,$$d' $(PME_SLICE_CONFIG)
PME_SLICE_SETTINGS_route = sed '/^\# finishing$$/,$$d' $(PME_SLICE_CONFIG)
PME_SLICE_SETTINGS_final = sed '/^\# abstract$$/,$$d' $(PME_SLICE_CONFIG)

define pme_slice_stage
	@mkdir -p $(PME_SLICE_STAMPS)
	@hash=$$( (cat $(2); $(or $(PME_SLICE_SETTINGS_$(1)),cat $(PME_SLICE_CONFIG)); \
		echo "$(PME_SLICE_VERILOG) $(PME_SLICE_SYNTH_DONT_USE)") | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(PME_SLICE_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "pme_slice $(1) is up to date"; \
	else \
		rm -f $(PME_SLICE_STAMPS)/$(1) && $(3) && echo $$hash > $(PME_SLICE_STAMPS)/$(1); \
	fi
endef

.PHONY: pme_slice-synth pme_slice-floorplan pme_slice-place pme_slice-cts pme_slice-grt \
	pme_slice-route pme_slice-final pme_slice-eco pme_slice-abstract

pme_slice-synth:
	$(call pme_slice_stage,synth,$(PME_SLICE_SYNTH_INPUTS),\
		rm -f $(PME_SLICE_RESULTS)/1_* && $(PME_SLICE_ORFS) synth DONT_USE_CELLS="$(PME_SLICE_SYNTH_DONT_USE)")

pme_slice-floorplan: pme_slice-synth
	$(call pme_slice_stage,floorplan,$(PME_SLICE_FLOORPLAN_INPUTS),\
		$(PME_SLICE_ORFS) do-floorplan DONT_USE_CELLS="$(PME_SLICE_DONT_USE)")

pme_slice-place: pme_slice-floorplan
	$(call pme_slice_stage,place,$(PME_SLICE_PLACE_INPUTS),\
		$(PME_SLICE_ORFS) do-place DONT_USE_CELLS="$(PME_SLICE_DONT_USE)")

pme_slice-cts: pme_slice-place
	$(call pme_slice_stage,cts,$(PME_SLICE_CTS_INPUTS),\
		$(PME_SLICE_ORFS) do-cts DONT_USE_CELLS="$(PME_SLICE_DONT_USE)")

pme_slice-grt: pme_slice-cts
	$(call pme_slice_stage,grt,$(PME_SLICE_GRT_INPUTS),\
		$(PME_SLICE_ORFS) do-grt DONT_USE_CELLS="$(PME_SLICE_DONT_USE)")

pme_slice-route: pme_slice-grt
	$(call pme_slice_stage,route,$(PME_SLICE_ROUTE_INPUTS),\
		$(PME_SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc DONT_USE_CELLS="$(PME_SLICE_DONT_USE)" \
			NUM_CORES=$(PME_SLICE_ROUTE_CORES))

pme_slice-final: pme_slice-route
	$(call pme_slice_stage,final,$(PME_SLICE_FINAL_INPUTS),\
		$(PME_SLICE_ORFS) do-finish DONT_USE_CELLS="$(PME_SLICE_DONT_USE)" && \
		$(PME_SLICE_ORFS) do-gds DONT_USE_CELLS="$(PME_SLICE_DONT_USE)")

# timing closure on the routed slice
# repair on the extracted parasitics, with only new and resized cells legalized and only the nets
# they touch routed again; the result is the flow variant eco, whose final report and GDS the
# flow writes as for the base
PME_SLICE_BASE = $(PME_SLICE_WORK)/results/asap7/pme_slice/base
PME_SLICE_ECO = $(PME_SLICE_WORK)/results/asap7/pme_slice/eco
PME_SLICE_ECO_INPUTS = $(PME_SLICE_STAMPS)/final $(PME_ROOT)/flow/pme_slice/eco.tcl $(PME_ROOT)/flow/common/eco.tcl

.PHONY: pme_slice-eco
pme_slice-eco: pme_slice-final
	$(call pme_slice_stage,eco,$(PME_SLICE_ECO_INPUTS),\
		mkdir -p $(PME_SLICE_ECO) && \
		cp $(PME_SLICE_BASE)/6_final.odb $(PME_SLICE_ECO)/6_0_eco.odb && \
		cp $(PME_SLICE_BASE)/6_final.sdc $(PME_SLICE_ECO)/6_0_eco.sdc && \
		cp $(PME_SLICE_BASE)/6_final.sdc $(PME_SLICE_ECO)/6_1_fill.sdc && \
		cp $(PME_SLICE_BASE)/6_final.spef $(PME_SLICE_ECO)/6_0_eco.spef && \
		$(PME_SLICE_ORFS) run RUN_SCRIPT=$(PME_ROOT)/flow/pme_slice/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
			FLOW_VARIANT=eco NUM_CORES=$(PME_SLICE_ROUTE_CORES) DONT_USE_CELLS="$(PME_SLICE_DONT_USE)" && \
		$(PME_SLICE_ORFS) do-6_report do-gds FLOW_VARIANT=eco DONT_USE_CELLS="$(PME_SLICE_DONT_USE)")

# timing views
# one openroad session for each corner, because a view written with several corners loaded takes
# the slow clock-to-output at the fast corner too
pme_slice-abstract: pme_slice-eco
	$(call pme_slice_stage,abstract,$(PME_SLICE_ABSTRACT_INPUTS),\
		$(foreach corner,ss tt ff,$(PME_SLICE_ORFS) run RUN_SCRIPT=$(PME_ROOT)/flow/pme_slice/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) PME_TIMING_VIEW=1 FLOW_VARIANT=eco &&) true)

# views of the routed slice, committed in views/ so that CI can synthesize the top without routing
# the slice
.PHONY: pme_slice-views
pme_slice-views: pme_slice-abstract
	python3 $(PME_ROOT)/scripts/slice_pin_table.py $(PME_SLICE_ECO)/pme_slice.lef $(PME_ROOT)/flow/pme_slice/pin_table.tcl --check
	cp $(PME_SLICE_ECO)/pme_slice.lef $(PME_ROOT)/views/
	$(foreach corner,ss tt ff,cp $(PME_SLICE_ECO)/pme_slice_$(corner).lib $(PME_SLICE_ECO)/pme_slice_$(corner).insertion \
		$(PME_ROOT)/views/ &&) true
	sed -i '1i # generated by make pme_slice-views from the routed slice after its ECO' $(PME_ROOT)/views/pme_slice.lef
	sed -i '1i /* generated by make pme_slice-views from the routed slice after its ECO */' \
		$(PME_ROOT)/views/pme_slice_ss.lib $(PME_ROOT)/views/pme_slice_tt.lib $(PME_ROOT)/views/pme_slice_ff.lib

# checks on the placed slice
.PHONY: pme_slice-check-floorplan pme_slice-check-place

pme_slice-check-floorplan: pme_slice-place
	$(PME_SLICE_ORFS) run RUN_SCRIPT=$(PME_ROOT)/scripts/check_slice_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_slice_floorplan

pme_slice-check-place: pme_slice-place
	$(PME_SLICE_ORFS) run RUN_SCRIPT=$(PME_ROOT)/scripts/check_slice_place.tcl \
		RUN_LOG_NAME_STEM=check_slice_place

# layout picture
.PHONY: pme_slice-picture
pme_slice-picture: pme_slice-place
	$(PME_SLICE_ORFS) run RUN_SCRIPT=$(PME_ROOT)/flow/pme_slice/picture.tcl RUN_LOG_NAME_STEM=picture
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(PME_SLICE_RESULTS)/3_place.def \
		PICTURE_PNG=$(PME_SLICE_WORK)/pme_slice_placed.png klayout -zz -r $(PME_ROOT)/flow/pme_slice/picture.py

# the routed slice after its ECO, without rebuilding anything
.PHONY: pme_slice-picture-routed
pme_slice-picture-routed:
	$(PME_SLICE_ORFS) run RUN_SCRIPT=$(PME_ROOT)/flow/pme_slice/picture.tcl RUN_LOG_NAME_STEM=picture_routed \
		PICTURE_ODB=$(PME_SLICE_ECO)/6_final.odb PICTURE_DEF=$(PME_SLICE_WORK)/pme_slice_routed.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(PME_SLICE_WORK)/pme_slice_routed.def PICTURE_ROUTED=1 \
		PICTURE_PNG=$(PME_SLICE_WORK)/pme_slice_routed.png klayout -zz -r $(PME_ROOT)/flow/pme_slice/picture.py

# the floorplan check on the final slice, without rebuilding anything
.PHONY: pme_slice-check-final
pme_slice-check-final:
	CHECK_ODB=$(PME_SLICE_ECO)/6_final.odb $(PME_SLICE_ORFS) run RUN_SCRIPT=$(PME_ROOT)/scripts/check_slice_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_slice_final
