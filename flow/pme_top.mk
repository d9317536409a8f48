FLOW_HOME ?= /opt/orfs/flow
PME_TOP_WORK = $(CURDIR)/build/pme_top
PME_TOP_STAMPS = $(PME_TOP_WORK)/stamps
PME_TOP_RESULTS = $(PME_TOP_WORK)/results/asap7/pme_top/base
PME_TOP_CONFIG = $(CURDIR)/flow/pme_top/config.mk

# slice abstract
PME_TOP_SLICE_DIR ?= $(CURDIR)/build/pme_slice/results/asap7/pme_slice/eco
PME_TOP_SLICE_TARGET ?= pme_slice-abstract
PME_TOP_SLICE_GDS ?= $(PME_TOP_SLICE_DIR)/6_final.gds
PME_TOP_SLICE_VIEWS = $(PME_TOP_SLICE_DIR)/pme_slice.lef $(PME_TOP_SLICE_DIR)/pme_slice_ss.lib $(PME_TOP_SLICE_DIR)/pme_slice_ff.lib

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it is given here
PME_TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PME_TOP_VARS = DESIGN_CONFIG=$(PME_TOP_CONFIG) WORK_HOME=$(PME_TOP_WORK) NUM_CORES=4 \
  DONT_USE_CELLS='$(PME_TOP_DONT_USE)' \
  SLICE_LEF=$(PME_TOP_SLICE_DIR)/pme_slice.lef \
  SLICE_LIB_SS=$(PME_TOP_SLICE_DIR)/pme_slice_ss.lib \
  SLICE_LIB_FF=$(PME_TOP_SLICE_DIR)/pme_slice_ff.lib \
  $(PME_TOP_EXTRA_VARS)
# detailed routing gets fourteen threads, at a fixed count so that it repeats
PME_TOP_ROUTE_CORES = 14

PME_TOP_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $(PME_TOP_VARS)

PME_TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
PME_TOP_SYNTH_INPUTS = $(PME_TOP_RTL) constraints/pme_top_func.sdc flow/pme_top/parasitics.tcl $(PME_TOP_SLICE_VIEWS)
PME_TOP_FLOORPLAN_INPUTS = $(PME_TOP_STAMPS)/synth $(foreach hook,pins scan slices fences pdn,flow/pme_top/$(hook).tcl)
PME_TOP_PLACE_INPUTS = $(PME_TOP_STAMPS)/floorplan flow/pme_top/global_place_pre.tcl flow/pme_top/global_place_post.tcl \
  flow/pme_top/bus_lanes.tcl flow/pme_top/west_spread.tcl \
  flow/pme_top/scan_chains.tcl flow/pme_top/resize_pre.tcl flow/pme_top/detail_place_pre.tcl flow/common/scan_stitch.tcl
PME_TOP_CTS_INPUTS = $(PME_TOP_STAMPS)/place flow/pme_top/clock_plan.tcl flow/pme_top/cts_pre.tcl flow/pme_top/post_cts.tcl \
  $(PME_TOP_SLICE_DIR)/pme_slice_ss.insertion
PME_TOP_GRT_INPUTS = $(PME_TOP_STAMPS)/cts flow/pme_top/clock_plan.tcl flow/pme_top/grt_pre.tcl flow/pme_top/grt_post.tcl \
  flow/pme_top/signal_layers.tcl \
  $(PME_TOP_SLICE_DIR)/pme_slice_ss.insertion
PME_TOP_ROUTE_INPUTS = $(PME_TOP_STAMPS)/grt
# the slice's GDS is merged in the final stage, so a new one merges again
PME_TOP_FINAL_INPUTS = $(PME_TOP_STAMPS)/route flow/pme_top/final_pre.tcl $(PME_TOP_SLICE_GDS)

# each stage hashes its own section of the settings, so that a placement setting reruns placement only
PME_TOP_SYNTH_SETTINGS = sed '/^\# floorplan/,$$d' $(PME_TOP_CONFIG)
PME_TOP_FLOORPLAN_SETTINGS = sed -n '/^\# floorplan/,/^\# placement/p' $(PME_TOP_CONFIG)
PME_TOP_PLACE_SETTINGS = sed -n '/^\# placement/,/^\# clock tree/p' $(PME_TOP_CONFIG)
PME_TOP_CTS_SETTINGS = sed -n '/^\# clock tree/,/^\# global route/p' $(PME_TOP_CONFIG)
PME_TOP_GRT_SETTINGS = sed -n '/^\# global route/,/^\# detailed route/p' $(PME_TOP_CONFIG)
PME_TOP_ROUTE_SETTINGS = sed -n '/^\# detailed route/,/^\# finishing/p' $(PME_TOP_CONFIG)
PME_TOP_FINAL_SETTINGS = sed -n '/^\# finishing/,$$p' $(PME_TOP_CONFIG)

# stale results of each stage, cleared before it runs; detailed routing overwrites its own
PME_TOP_CLEAN_synth = clean_synth
PME_TOP_CLEAN_floorplan = clean_floorplan
PME_TOP_CLEAN_place = clean_place
PME_TOP_CLEAN_cts = clean_cts
PME_TOP_CLEAN_grt = clean_route
PME_TOP_CLEAN_final = clean_finish

# A stage runs again when the hash of its inputs' content, its settings and the variables it was run
# with differs from the one stamped after its last good run. Dates are ignored, so the ORFS do- targets are used.
define pme_top_stage
	@mkdir -p $(PME_TOP_STAMPS)
	@hash=$$( { sha256sum $(2); $(4); echo "$(PME_TOP_VARS)"; } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" = "$$(cat $(PME_TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "pme_top $(1): up to date"; \
	else \
	  rm -f $(PME_TOP_STAMPS)/$(1) && \
	  $(if $(PME_TOP_CLEAN_$(1)),$(PME_TOP_ORFS) $(PME_TOP_CLEAN_$(1)) &&) \
	  $(5) $(PME_TOP_ORFS) $(3) && \
	  echo $$hash > $(PME_TOP_STAMPS)/$(1); \
	fi
endef

.PHONY: pme_top-synth pme_top-floorplan pme_top-place pme_top-cts pme_top-grt pme_top-route pme_top-final \
  pme_top-picture pme_top-picture-routed pme_top-check

pme_top-synth: $(PME_TOP_SLICE_TARGET)
	$(call pme_top_stage,synth,$(PME_TOP_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(PME_TOP_SYNTH_SETTINGS))

pme_top-floorplan: pme_top-synth
	$(call pme_top_stage,floorplan,$(PME_TOP_FLOORPLAN_INPUTS),do-floorplan,$(PME_TOP_FLOORPLAN_SETTINGS))

pme_top-place: pme_top-floorplan
	$(call pme_top_stage,place,$(PME_TOP_PLACE_INPUTS),do-place,$(PME_TOP_PLACE_SETTINGS))

pme_top-cts: pme_top-place
	$(call pme_top_stage,cts,$(PME_TOP_CTS_INPUTS),do-cts,$(PME_TOP_CTS_SETTINGS))

pme_top-grt: pme_top-cts
	$(call pme_top_stage,grt,$(PME_TOP_GRT_INPUTS),do-grt,$(PME_TOP_GRT_SETTINGS))

pme_top-route: pme_top-grt
	$(call pme_top_stage,route,$(PME_TOP_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(PME_TOP_ROUTE_CORES),$(PME_TOP_ROUTE_SETTINGS))

pme_top-final: pme_top-route
	$(call pme_top_stage,final,$(PME_TOP_FINAL_INPUTS),do-finish do-gds SLICE_GDS=$(PME_TOP_SLICE_GDS),$(PME_TOP_FINAL_SETTINGS))

# timing and slew closure on the routed top, as the slice's: repair on the extracted parasitics, with
# only new and resized cells legalized and only the nets they touch routed again; the result is the
# flow variant eco, whose final report and GDS the flow writes as for the base
PME_TOP_BASE = $(PME_TOP_WORK)/results/asap7/pme_top/base
PME_TOP_ECO = $(PME_TOP_WORK)/results/asap7/pme_top/eco
PME_TOP_ECO_INPUTS = $(PME_TOP_STAMPS)/final flow/pme_top/eco.tcl flow/pme_top/eco_pin_access.txt flow/common/eco.tcl flow/pme_top/signal_layers.tcl flow/pme_top/grt_pre.tcl

.PHONY: pme_top-eco
pme_top-eco: pme_top-final
	$(call pme_top_stage,eco,$(PME_TOP_ECO_INPUTS),\
	  FLOW_VARIANT=eco do-6_report do-gds SLICE_GDS=$(PME_TOP_SLICE_GDS),\
	  $(PME_TOP_FINAL_SETTINGS),\
	  mkdir -p $(PME_TOP_ECO) && \
	  cp $(PME_TOP_BASE)/6_final.odb $(PME_TOP_ECO)/6_0_eco.odb && \
	  cp $(PME_TOP_BASE)/6_final.sdc $(PME_TOP_ECO)/6_0_eco.sdc && \
	  cp $(PME_TOP_BASE)/6_final.sdc $(PME_TOP_ECO)/6_1_fill.sdc && \
	  cp $(PME_TOP_BASE)/6_final.spef $(PME_TOP_ECO)/6_0_eco.spef && \
	  $(PME_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pme_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    FLOW_VARIANT=eco NUM_CORES=$(PME_TOP_ROUTE_CORES) &&)

# threshold-voltage round on the routed ECO database, with its extracted parasitics; its flow
# variant eco_vt is the top's final layout
PME_TOP_ECO_VT = $(PME_TOP_WORK)/results/asap7/pme_top/eco_vt
PME_TOP_ECO_VT_INPUTS = $(PME_TOP_STAMPS)/eco flow/pme_top/eco_vt.tcl flow/common/eco.tcl

.PHONY: pme_top-eco-vt
pme_top-eco-vt: pme_top-eco
	$(call pme_top_stage,eco_vt,$(PME_TOP_ECO_VT_INPUTS),\
	  FLOW_VARIANT=eco_vt do-6_report do-gds SLICE_GDS=$(PME_TOP_SLICE_GDS),\
	  $(PME_TOP_FINAL_SETTINGS),\
	  mkdir -p $(PME_TOP_ECO_VT) && \
	  cp $(PME_TOP_ECO)/6_final.odb $(PME_TOP_ECO_VT)/6_0_eco.odb && \
	  cp $(PME_TOP_ECO)/6_1_fill.sdc $(PME_TOP_ECO_VT)/6_0_eco.sdc && \
	  cp $(PME_TOP_ECO)/6_1_fill.sdc $(PME_TOP_ECO_VT)/6_1_fill.sdc && \
	  cp $(PME_TOP_ECO)/6_final.spef $(PME_TOP_ECO_VT)/6_0_eco.spef && \
	  $(PME_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pme_top/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    FLOW_VARIANT=eco_vt NUM_CORES=$(PME_TOP_ROUTE_CORES) &&)

PME_TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PME_TOP_SLICE_DIR)/pme_slice.lef

pme_top-picture: pme_top-place
	$(PME_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pme_top/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DEF=$(PME_TOP_WORK)/pme_top_placed.def
	PICTURE_LEFS="$(PME_TOP_PICTURE_LEFS)" PICTURE_DEF=$(PME_TOP_WORK)/pme_top_placed.def \
	  PICTURE_PNG=$(PME_TOP_WORK)/pme_top_placed.png klayout -zz -r flow/pme_top/picture.py

# static drop of a placed grid with the slices' measured power, to judge the grid before routing
PME_TOP_TT_LIBS = $(foreach vt,L R SL,$(subst PLACEHOLDER,$(vt),\
  $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_AO_PLACEHOLDERVT_TT_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_PLACEHOLDERVT_TT_nldm_220122.lib.gz asap7sc7p5t_OA_PLACEHOLDERVT_TT_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_PLACEHOLDERVT_TT_nldm_220123.lib asap7sc7p5t_SIMPLE_PLACEHOLDERVT_TT_nldm_211120.lib.gz))) \
  $(PME_TOP_SLICE_DIR)/pme_slice_tt.lib
IR_ODB ?= $(PME_TOP_RESULTS)/3_place.odb
IR_PDN ?=
IR_OUT ?= $(PME_TOP_WORK)/ir_estimate

.PHONY: pme_top-ir-estimate
pme_top-ir-estimate:
	@test -n "$(SLICE_MW)" || { echo "pme_top-ir-estimate: set SLICE_MW, the slice's measured power"; exit 1; }
	mkdir -p $(IR_OUT)
	$(PME_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  CORNERS=tt TT_LIB_FILES="$(PME_TOP_TT_LIBS)" IR_ODB=$(IR_ODB) SLICE_MW=$(SLICE_MW) IR_PDN=$(IR_PDN) \
	  IR_SCRIPTS=$(CURDIR)/scripts IR_OUT=$(IR_OUT)

# static drop of the routed top with each slice's current drawn along its M5 supply straps
# (scripts/ir_slice_spread.tcl), on the database that the top's sign-off reads: the top's cells take
# the power table of the top's last signoff run, each slice the power of the slice's own signoff run.
# IR_SPREAD_SEGMENT=0 gives the sign-off's own model, each strap's current at its centre.
IR_SPREAD_DEF ?= $(PME_TOP_ECO_VT)/6_final.def
IR_SPREAD_POWER ?= build/signoff/pme_top/power/instances.tsv
IR_SPREAD_SLICE_REPORT ?= build/signoff/pme_slice/report.json
IR_SPREAD_SEGMENT ?= 4.32
IR_SPREAD_OUT ?= $(PME_TOP_WORK)/ir_spread

.PHONY: pme_top-ir-spread
pme_top-ir-spread:
	@for f in $(IR_SPREAD_DEF) $(IR_SPREAD_POWER) $(IR_SPREAD_SLICE_REPORT) $(PME_TOP_SLICE_DIR)/pme_slice.lef; do \
	  test -f $$f || { echo "pme_top-ir-spread: no $$f"; exit 1; }; done
	slice_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(IR_SPREAD_SLICE_REPORT)) && \
	FLOW_HOME=$(FLOW_HOME) TOP_DEF=$(IR_SPREAD_DEF) SLICE_LEF=$(PME_TOP_SLICE_DIR)/pme_slice.lef SLICE_MW=$$slice_mw \
	  POWER_TSV=$(IR_SPREAD_POWER) SOURCES=signoff/pme_top.sources.toml OUT=$(IR_SPREAD_OUT) \
	  SEGMENT_UM=$(IR_SPREAD_SEGMENT) LIMIT_PCT=2.0 \
	  openroad -no_splash -no_init -threads 1 -exit scripts/ir_slice_spread.tcl 2>&1 | tee $(IR_SPREAD_OUT).log; \
	  exit $${PIPESTATUS[0]}

# the routed top, without rebuilding anything
pme_top-picture-routed:
	$(PME_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pme_top/picture.tcl RUN_LOG_NAME_STEM=picture_routed \
	  PICTURE_ODB=$(PME_TOP_ECO_VT)/6_final.odb PICTURE_DEF=$(PME_TOP_WORK)/pme_top_routed.def
	PICTURE_LEFS="$(PME_TOP_PICTURE_LEFS)" PICTURE_DEF=$(PME_TOP_WORK)/pme_top_routed.def PICTURE_ROUTED=1 \
	  PICTURE_PNG=$(PME_TOP_WORK)/pme_top_routed.png klayout -zz -r flow/pme_top/picture.py

# the clock network of the tree stage's database (or PICTURE_ODB): trunk, roots and trees
PME_TOP_CLOCK_ODB ?= $(PME_TOP_RESULTS)/4_cts.odb
.PHONY: pme_top-clock-picture
pme_top-clock-picture:
	PICTURE_ODB=$(PME_TOP_CLOCK_ODB) PICTURE_SEGMENTS=$(PME_TOP_WORK)/pme_top_clock.txt \
	  openroad -exit -no_init flow/pme_top/clock_picture.tcl
	PICTURE_SEGMENTS=$(PME_TOP_WORK)/pme_top_clock.txt PICTURE_PNG=$(PME_TOP_WORK)/pme_top_clock.png \
	  klayout -zz -r flow/pme_top/clock_picture.py

pme_top-check: pme_top-place
	$(PME_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan

# the floorplan check on the final top, without rebuilding anything
.PHONY: pme_top-check-final
pme_top-check-final:
	CHECK_ODB=$(PME_TOP_ECO_VT)/6_final.odb $(PME_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_top_final

# the clock distribution nets of a database, on placement parasitics and on global routes
# (scripts/clock_net_table.tcl); a database without global routes is routed once for the table
PME_TOP_CLOCK_TABLE_ODB ?= 4_cts.odb
PME_TOP_CLOCK_TABLE_SDC ?= 4_cts.sdc
PME_TOP_CLOCK_TABLE_ITERATIONS ?= 0
.PHONY: pme_top-clock-table
pme_top-clock-table:
	CLOCK_TABLE_ODB=$(PME_TOP_CLOCK_TABLE_ODB) CLOCK_TABLE_SDC=$(PME_TOP_CLOCK_TABLE_SDC) \
	  CLOCK_TABLE_OUT=$(PME_TOP_WORK)/clock_net_table.tsv \
	  CLOCK_TABLE_GRT_ITERATIONS=$(PME_TOP_CLOCK_TABLE_ITERATIONS) \
	  $(PME_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_net_table.tcl RUN_LOG_NAME_STEM=clock_net_table

# horizontal demand of the long buses against the tracks of the row channel and of M6 over the
# slice rows (scripts/channel_capacity.tcl), on the placed database unless named
PME_TOP_CAPACITY_ODB ?= $(PME_TOP_RESULTS)/3_place.odb
.PHONY: pme_top-capacity
pme_top-capacity:
	CAPACITY_ODB=$(PME_TOP_CAPACITY_ODB) CAPACITY_OUT=$(PME_TOP_WORK)/channel_capacity.tsv \
	  openroad -exit -no_init scripts/channel_capacity.tcl
