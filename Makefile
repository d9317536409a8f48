SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/pme_slice.mk
include flow/pme_top.mk
include flow/handoff.mk

CI_OUT = build/ci

.PHONY: help ci ci-function ci-mutants-slice ci-mutants-top ci-early ci-early-top ci-latency model latency unit fourstate

help:
	@echo "make ci          the landing checks (README)"
	@echo "make model       protocol models in Murphi"
	@echo "make latency     ingress and report latency on the RTL"
	@echo "make unit        unit benches of the slice, the correlator and the top"
	@echo "make pme_slice-place, pme_top-place    the flow of each level through placement"
	@echo "make handoff     views for chip integration in build/handoff/"

# landing checks
# The six groups run side by side (make -j6 -O ci). The top is synthesized against the committed
# slice views in views/, because routing the slice takes longer than CI allows.
# The mutants of the two levels run as groups of their own, since one after the other they took
# 464 s and 849 s and were the longest group (1,318 s in all at the last landing).
ci: ci-function ci-mutants-slice ci-mutants-top ci-latency ci-early ci-early-top
	@echo "ci: 6 passed, 0 failed"

ci-function:
	signoff run signoff/pme_slice.toml --only lock,design,bench -j 2 --out $(CI_OUT)/pme_slice-function
	signoff run signoff/pme_top.toml --only lock,design,bench -j 2 --out $(CI_OUT)/pme_top-function

ci-mutants-slice:
	signoff run signoff/pme_slice.toml --only coverage,mutants -j 3 --out $(CI_OUT)/pme_slice-mutants

ci-mutants-top:
	signoff run signoff/pme_top.toml --only coverage,mutants -j 3 --out $(CI_OUT)/pme_top-mutants

ci-latency:
	scripts/latency.sh --out $(CI_OUT)/latency

ci-early: pme_slice-check-place pme_slice-check-floorplan
	signoff run signoff/pme_slice.toml --early $(PME_SLICE_RESULTS)/3_place.odb -j 2 --out $(CI_OUT)/pme_slice-early

# the top's early check needs only the committed slice views, so it runs beside the slice's flow
ci-early-top:
	$(MAKE) pme_top-synth PME_TOP_SLICE_TARGET= PME_TOP_SLICE_DIR=$(CURDIR)/views
	signoff run signoff/pme_top.toml --early $(PME_TOP_RESULTS)/1_2_yosys.v -D slice_views=views -j 2 --out $(CI_OUT)/pme_top-early

# own checks outside CI
model:
	murphi/run.sh
	murphi/run.sh --faults

latency:
	scripts/latency.sh

fourstate:
	scripts/fourstate.sh

# latency on the three pairs of netlists, and the four-state check on the synthesized pair
.PHONY: latency-netlists fourstate-netlist

latency-netlists:
	scripts/latency_netlists.sh

fourstate-netlist:
	scripts/latency_netlists.sh --lists-only synth
	scripts/fourstate.sh --netlist build/latency-netlists/synth/netlists.txt --out build/latency-netlists/fourstate

unit:
	tests/unit/slice/run.sh
	tests/unit/correlator/run.sh
	tests/unit/top/run.sh

# flat timing of the top with every slice by its own netlist and SPEF
.PHONY: flat-timing bus-plan

# the slice maps to LVT, RVT and SLVT and the top repairs with SLVT, so all three are read
FLAT_ORFS_LIBS = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/pme_top/config.mk \
  ASAP7_USE_VT='LVT RVT SLVT'
FLAT_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

flat-timing:
	SS_LIBS="$$($(FLAT_ORFS_LIBS) print-WC_NLDM_LIB_FILES | sed 's/^[^:]*: //') $(FLAT_SRAM_LIB)" \
	FF_LIBS="$$($(FLAT_ORFS_LIBS) print-BC_NLDM_LIB_FILES | sed 's/^[^:]*: //') $(FLAT_SRAM_LIB)" \
	  sta -exit -no_init scripts/flat_timing.tcl

# slice port budgets beside the flat slack of every slice pin, for the integration manual
PORT_BUDGETS_PINS ?= build/flat-timing/flat_func_ss_pins.tsv build/flat-timing/flat_func_ff_pins.tsv

.PHONY: port-budgets
port-budgets:
	SS_LIBS="$$($(FLAT_ORFS_LIBS) print-WC_NLDM_LIB_FILES | sed 's/^[^:]*: //') $(FLAT_SRAM_LIB)" \
	PORT_BUDGETS_PINS="$(PORT_BUDGETS_PINS)" \
	  sta -exit -no_init scripts/port_budget_table.tcl

# bus plan of the routed top
BUS_PLAN_ODB ?= build/pme_top/results/asap7/pme_top/eco_vt/6_final.odb

bus-plan:
	BUS_PLAN_ODB=$(BUS_PLAN_ODB) BUS_PLAN_COMMAND="make bus-plan" \
	  openroad -exit -no_init scripts/bus_plan.tcl

# whole-design checks on the final databases
PME_SLICE_FINAL_ODB = build/pme_slice/results/asap7/pme_slice/eco/6_final.odb
PME_TOP_FINAL_ODB = build/pme_top/results/asap7/pme_top/eco_vt/6_final.odb

.PHONY: check-targets signoff
check-targets: pme_slice-check-final pme_top-check-final
	SLICE_ODB=$(PME_SLICE_FINAL_ODB) TOP_ODB=$(PME_TOP_FINAL_ODB) openroad -exit -no_init scripts/check_design_slvt.tcl

# sign-off of both levels from a clean checkout: every level is built to GDS, then the command and
# the project's own checks run one after another, and the target fails at the end if any of them did.
# The two levels' runs record their figures in runs/signoff.csv and run one after the other, since
# the top's run reads the slice's report, which a slice run empties first.
SIGNOFF_STEPS = \
  "signoff run signoff/pme_slice.toml -j 4 --record" \
  "signoff run signoff/pme_top.toml -j 4 --record" \
  "$(MAKE) --no-print-directory flat-timing" \
  "$(MAKE) --no-print-directory bus-plan" \
  "$(MAKE) --no-print-directory check-targets" \
  "scripts/scan_shift.sh build/pme_slice/results/asap7/pme_slice/eco/6_final.v" \
  "scripts/scan_shift.sh build/pme_top/results/asap7/pme_top/eco_vt/6_final.v build/pme_slice/results/asap7/pme_slice/eco/6_final.v" \
  "scripts/latency.sh" \
  "scripts/fourstate.sh"

signoff:
	$(MAKE) --no-print-directory pme_slice-abstract
	$(MAKE) --no-print-directory pme_top-eco-vt
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  sh -c "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "make signoff: failed:$$failed\n"; exit 1; fi; \
	echo "make signoff: every step passed"
