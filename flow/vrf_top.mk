# vrf_top flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS := 4
export OMP_NUM_THREADS := $(THREADS)

TOP_BUILD := build/vrf_top
TOP_RTL ?= $(filter-out rtl/vrf_simd.sv,$(sort $(wildcard rtl/*.sv)))
PARTITION_DIR ?= build/vrf_simd
VIEWS_DIR ?= $(TOP_BUILD)/views
STAMPS := $(TOP_BUILD)/stamps
ORFS_WORK := $(TOP_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/vrf_top/base
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# Give the unused cells on make's command line
# The platform overwrites DONT_USE_CELLS. DFFHQx4 is added because it has no scan twin.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export PARTITION_DIR VIEWS_DIR TOP_BUILD

IDEAL_VIEWS := $(VIEWS_DIR)/vrf_simd.lef $(foreach corner,slow typical fast,$(VIEWS_DIR)/vrf_simd_$(corner).lib)
CLOCKED_VIEWS := $(foreach corner,slow typical fast,$(VIEWS_DIR)/clocked/vrf_simd_$(corner).lib)
VIEWS := $(IDEAL_VIEWS) $(CLOCKED_VIEWS)
CONSTRAINTS := constraints/vrf_top.func.sdc constraints/vrf_top.shift.sdc constraints/grade_derates.tcl
FLOORPLAN_SCRIPTS := scripts/top/common.tcl scripts/top/floorplan.tcl scripts/top/macros.tcl \
                     scripts/top/pins.tcl scripts/top/power.tcl scripts/top/scan.tcl
GLOBAL_SCRIPTS := scripts/top/common.tcl scripts/top/global_place.tcl scripts/top/link_regions.tcl \
                  scripts/top/scan_chains.tcl
PLACE_SCRIPTS := scripts/top/common.tcl scripts/top/place.tcl
REPORT_SCRIPTS := scripts/top/common.tcl scripts/top/reports.tcl

.PHONY: views-top synth-top floorplan-top place-top reports-top FORCE
FORCE:

# Refresh a checksum file only when the content of its inputs changes
define content
$(STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Partition views
PARTITION_DATABASES := $(wildcard $(PARTITION_DIR)/*.odb)
$(eval $(call content,views,scripts/top/partition_views.tcl $(PARTITION_DATABASES)))

views-top: $(VIEWS)

$(VIEWS_DIR)/vrf_simd.lef: $(STAMPS)/views.md5
	PARTITION_VIEW=lef $(OPENROAD) scripts/top/partition_views.tcl

# Write the ideal and the clocked view of a corner in one session
$(VIEWS_DIR)/vrf_simd_%.lib $(VIEWS_DIR)/clocked/vrf_simd_%.lib: $(STAMPS)/views.md5
	PARTITION_VIEW=$* $(OPENROAD) scripts/top/partition_views.tcl

# List the partition's ports
# Synthesis sees the partition as a black box, so only its port list is an input of synthesis.
$(VIEWS_DIR)/vrf_simd.ports: $(VIEWS_DIR)/vrf_simd.lef
	awk '/^  PIN /{pin = $$2} /DIRECTION/{print pin, $$2}' $< | sort > $@

# Synthesis
$(eval $(call content,synth,$(TOP_RTL) flow/vrf_top/config.mk constraints/vrf_top.func.sdc constraints/grade_derates.tcl $(VIEWS_DIR)/vrf_simd.ports))

synth-top: $(TOP_BUILD)/1_synth.v

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/vrf_top/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
       TOP_RTL="$(abspath $(TOP_RTL))" VIEWS_DIR=$(VIEWS_DIR) NUM_CORES=$(THREADS) \
       DONT_USE_CELLS="$(PLATFORM_DONT_USE)"

$(TOP_BUILD)/1_synth.v: $(STAMPS)/synth.md5 | $(VIEWS)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan, macros, pins, power grid and scan flops
# Placement times the top with ideal clocks, so only the ideal views are its inputs.
$(eval $(call content,floorplan,$(TOP_BUILD)/1_synth.v $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS) $(IDEAL_VIEWS)))

floorplan-top: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(OPENROAD) scripts/top/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/2_floorplan.log

# Placement and reports
$(eval $(call content,global,$(TOP_BUILD)/2_floorplan.odb $(GLOBAL_SCRIPTS) constraints/vrf_top.func.sdc constraints/grade_derates.tcl))
$(eval $(call content,place,$(TOP_BUILD)/3_1_global.odb $(PLACE_SCRIPTS) constraints/vrf_top.func.sdc constraints/grade_derates.tcl))

place-top: $(TOP_BUILD)/3_place.odb reports-top

$(TOP_BUILD)/3_1_global.odb: $(STAMPS)/global.md5
	$(OPENROAD) scripts/top/global_place.tcl 2>&1 | tee $(TOP_BUILD)/3_1_global.log

$(TOP_BUILD)/3_place.odb: $(STAMPS)/place.md5
	$(OPENROAD) scripts/top/place.tcl 2>&1 | tee $(TOP_BUILD)/3_place.log

$(eval $(call content,reports,$(TOP_BUILD)/3_place.odb $(REPORT_SCRIPTS) $(CONSTRAINTS)))

reports-top: $(TOP_BUILD)/reports/done

$(TOP_BUILD)/reports/done: $(STAMPS)/reports.md5
	@mkdir -p $(@D)
	TOP_REPORT=setup TOP_MODE=func $(OPENROAD) scripts/top/reports.tcl > $(@D)/setup_func.log
	TOP_REPORT=hold TOP_MODE=func $(OPENROAD) scripts/top/reports.tcl > $(@D)/hold_func.log
	TOP_REPORT=setup TOP_MODE=shift $(OPENROAD) scripts/top/reports.tcl > $(@D)/setup_shift.log
	TOP_REPORT=hold TOP_MODE=shift $(OPENROAD) scripts/top/reports.tcl > $(@D)/hold_shift.log
	TOP_REPORT=image $(OPENROAD) scripts/top/reports.tcl > $(@D)/image.log
	@grep -h "^reports:" $(@D)/*.log
	touch $@
