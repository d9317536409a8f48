SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/pme_slice.mk
include flow/pme_top.mk

CI_OUT = build/ci

.PHONY: help ci ci-function ci-mutants ci-slice-place ci-early ci-latency model latency unit fourstate

help:
	@echo "make ci          the landing checks (README)"
	@echo "make model       protocol models in Murphi"
	@echo "make latency     ingress and report latency on the RTL"
	@echo "make unit        unit benches of the slice, the correlator and the top"
	@echo "make pme_slice-place, pme_top-place    the flow of each level through placement"

# landing checks
ci: ci-function ci-latency ci-slice-place ci-early
	@echo "ci: 4 passed, 0 failed"

ci-function:
	signoff run signoff/pme_slice.toml --only lock,design,bench --out $(CI_OUT)/pme_slice-function
	signoff run signoff/pme_top.toml --only lock,design,bench --out $(CI_OUT)/pme_top-function

ci-mutants:
	signoff run signoff/pme_slice.toml --only mutants --out $(CI_OUT)/pme_slice-mutants
	signoff run signoff/pme_top.toml --only mutants --out $(CI_OUT)/pme_top-mutants

ci-latency:
	scripts/latency.sh

ci-slice-place: pme_slice-place pme_slice-check-place pme_slice-check-floorplan

ci-early: pme_slice-place pme_top-synth
	signoff run signoff/pme_slice.toml --early $(PME_SLICE_RESULTS)/3_place.odb --out $(CI_OUT)/pme_slice-early
	signoff run signoff/pme_top.toml --early $(PME_TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/pme_top-early

# own checks outside CI
model:
	murphi/run.sh
	murphi/run.sh --faults

latency:
	scripts/latency.sh

fourstate:
	scripts/fourstate.sh

unit:
	tests/unit/slice/run.sh
	tests/unit/correlator/run.sh
	tests/unit/top/run.sh
