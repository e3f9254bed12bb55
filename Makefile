# Balustrade-VRF

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := test

export PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_THREADS ?= 4

include flow/vrf_simd.mk
include flow/vrf_top.mk
include flow/vrf_top_route.mk
include flow/handoff.mk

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

# Pictures of the routed layouts for the run records (M3 to M6, and M7 at the top)
.PHONY: layout-pictures

layout-pictures: $(SIMD_BUILD)/final.gds $(TOP_BUILD)/final.gds
	$(PYTHON_EXE) scripts/flow/layout_picture.py $(SIMD_BUILD)/final.gds runs/vrf_simd_routed.png 30,40,50,60
	$(PYTHON_EXE) scripts/flow/layout_picture.py $(TOP_BUILD)/final.gds runs/vrf_top_routed.png 30,40,50,60,70

# Sign-off of both levels and the project's own checks
.PHONY: signoff signoff-simd signoff-top checks check-four-state check-four-state-rtl check-stop-mark \
        check-figures check-clock-layers check-figures-top check-clock-layers-top scan-shift flat-timing

# A level that does not pass leaves a mark and lets the next level run, since the top's
# sign-off reads the partition's run (make -k skipped the top in release 1.0). The goal fails
# at the end for every mark.
signoff: signoff-simd signoff-top checks
	@status=0; for level in vrf_simd vrf_top; do \
	    if [ -e build/signoff/$$level.failed ]; then echo "signoff: $$level did not pass"; status=1; fi; \
	done; exit $$status

signoff-simd: $(SIMD_BUILD)/final.gds
	@mkdir -p build/signoff; rm -f build/signoff/vrf_simd.failed
	signoff run signoff/vrf_simd.toml -j $(SIGNOFF_THREADS) --out build/signoff/vrf_simd \
	    || touch build/signoff/vrf_simd.failed

signoff-top: $(TOP_BUILD)/final.gds signoff-simd
	@mkdir -p build/signoff; rm -f build/signoff/vrf_top.failed
	signoff run signoff/vrf_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/vrf_top \
	    || touch build/signoff/vrf_top.failed

checks: check-four-state check-four-state-rtl check-figures check-clock-layers check-figures-top \
        check-clock-layers-top scan-shift flat-timing

check-four-state: $(SIMD_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.v
	scripts/check/four_state.sh

# The same bench on the RTL as Yosys elaborates it, with no flow run before
check-four-state-rtl:
	scripts/check/four_state.sh rtl

# The stop mark of the AXI4-Lite handshake outputs on the RTL, from random power-up states
check-stop-mark:
	scripts/check/stop_mark.sh

check-figures: $(SIMD_BUILD)/final.odb
	CHECK_ODB=$(SIMD_BUILD)/final.odb CHECK_LEVEL=vrf_simd openroad -no_init -exit -threads 1 \
	    scripts/check/floorplan_figures.tcl

check-clock-layers: $(SIMD_BUILD)/final.odb
	CHECK_ODB=$(SIMD_BUILD)/final.odb CHECK_LEVEL=vrf_simd openroad -no_init -exit -threads 1 \
	    scripts/check/clock_layers.tcl

check-figures-top: $(TOP_BUILD)/final.odb
	CHECK_ODB=$(TOP_BUILD)/final.odb CHECK_LEVEL=vrf_top openroad -no_init -exit -threads 1 \
	    scripts/check/floorplan_figures.tcl

check-clock-layers-top: $(TOP_BUILD)/final.odb
	CHECK_ODB=$(TOP_BUILD)/final.odb CHECK_LEVEL=vrf_top openroad -no_init -exit -threads 1 \
	    scripts/check/clock_layers.tcl

scan-shift: $(SIMD_BUILD)/8_stitch.odb $(TOP_BUILD)/final.odb
	SIMD_BUILD=$(SIMD_BUILD) TOP_BUILD=$(TOP_BUILD) scripts/check/scan_shift.sh

flat-timing: $(SIMD_BUILD)/final.odb $(TOP_BUILD)/final.odb
	scripts/check/flat_timing.sh

# Proofs of the mutants that the benches cannot catch
.PHONY: check-mutant-survivors

check-mutant-survivors:
	scripts/check/mutant_survivors.sh
