# Balustrade-VRF

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := test

export PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_THREADS ?= 4

include flow/vrf_simd.mk
include flow/vrf_top.mk

.PHONY: test mutants early early-simd early-top check-floorplan ci clean

# Bench, lock and mutants of the top
test:
	signoff run signoff/vrf_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	    --out build/signoff/test

# Constraints and taps before routing
early: early-simd early-top

early-simd: $(SIMD_BUILD)/7_place.odb
	signoff run signoff/vrf_simd.toml --early $(SIMD_BUILD)/7_place.odb -j $(SIGNOFF_THREADS) \
	    --out build/signoff/vrf_simd.early

early-top: $(TOP_BUILD)/1_synth.v
	signoff run signoff/vrf_top.toml --early $(TOP_BUILD)/1_synth.v -j $(SIGNOFF_THREADS) \
	    --out build/signoff/vrf_top.early

check-floorplan: $(SIMD_BUILD)/reports/7_check_floorplan.rpt

clean:
	rm -rf build/*

# Partition through global placement, for continuous integration
.PHONY: ci-flow early-simd-global check-floorplan-global

$(SIMD_BUILD)/7_global.odb: $(SIMD_BUILD)/6_scan.odb scripts/flow/global_place.tcl
	$(call simd_stage,global_place,7_global)

early-simd-global: $(SIMD_BUILD)/7_global.odb
	signoff run signoff/vrf_simd.toml --early $(SIMD_BUILD)/7_global.odb -j $(SIGNOFF_THREADS) \
	    --out build/signoff/vrf_simd.early

check-floorplan-global: $(SIMD_BUILD)/7_global.odb
	CHECK_ODB=$(SIMD_BUILD)/7_global.odb CHECK_STAGE=global $(SIMD_OPENROAD) scripts/check_floorplan.tcl \
	    > $(SIMD_BUILD)/reports/7_check_floorplan_global.rpt 2>&1 \
	    || (cat $(SIMD_BUILD)/reports/7_check_floorplan_global.rpt; exit 1)

ci-flow: early-simd-global check-floorplan-global early-top
