# vrf_simd physical flow, from the repository root

SIMD_BUILD    := build/vrf_simd
SIMD_LOGS     := $(SIMD_BUILD)/logs
SIMD_RTL      ?= $(addprefix rtl/,clock_gate.sv operand_stage.sv return_port.sv select_chain.sv select_register.sv \
                 simd_bank.sv simd_relay.sv simd_sequencer.sv sram_64x256.sv store_port.sv vrf_simd.sv)
SIMD_SDC      := constraints/vrf_simd.func.sdc constraints/grade_derates.tcl
SIMD_COMMON   := scripts/flow/common.tcl
SIMD_THREADS  := 8
# The routed database that the final stage takes: the continuation of the detailed route to the
# router's end (10_2_route_end, the default: 2 markers left against 10,948, run 32), the first
# detailed route (10_route), or the repair after detailed routing and its route
# (12_repair_route). The repairs add cells into the crowded channels (run 25) and are run by name.
SIMD_ROUTED   ?= 10_2_route_end
# Detailed routing passes of the routing stage, and the database that it routes: the global
# route itself (10_global_route, the default), or the repair on it (10_1_global_repair), whose
# first detailed pass left 97,906 violations against 70,580 without it (run 25).
SIMD_ROUTE_PASSES ?= 3
SIMD_ROUTE_FROM   ?= 10_global_route
# Passes of the continuation from the routing stage's wires, up to the router's own end
SIMD_ROUTE_END_PASSES ?= 64
SIMD_OPENROAD := openroad -no_init -exit -threads $(SIMD_THREADS)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no
# scan twin and is kept out.
SIMD_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SIMD_ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=flow/vrf_simd/config.mk WORK_HOME=$(SIMD_BUILD)/orfs \
                 NUM_CORES=$(SIMD_THREADS) "DONT_USE_CELLS=$(SIMD_DONT_USE)" \
                 "VERILOG_FILES=$(SIMD_RTL)"

.PHONY: synth-simd floorplan-simd place-simd congestion-simd global-route-simd global-repair-simd route-simd route-end-simd repair-simd final-simd simd-hash

synth-simd: $(SIMD_BUILD)/1_synth.v
floorplan-simd: $(SIMD_BUILD)/5_pdn.odb
place-simd: $(SIMD_BUILD)/reports/7_place.png $(SIMD_BUILD)/reports/7_check_floorplan.rpt
congestion-simd: $(SIMD_BUILD)/reports/7_congestion.rpt
route-simd: $(SIMD_BUILD)/10_route.odb
route-end-simd: $(SIMD_BUILD)/10_2_route_end.odb
global-route-simd: $(SIMD_BUILD)/10_global_route.odb
global-repair-simd: $(SIMD_BUILD)/10_1_global_repair.odb
repair-simd: $(SIMD_BUILD)/12_repair_route.odb
final-simd: $(SIMD_BUILD)/final.gds $(SIMD_BUILD)/vrf_simd_slow.lib $(SIMD_BUILD)/vrf_simd_typical.lib \
            $(SIMD_BUILD)/vrf_simd_fast.lib

# Each stage depends on a hash of its own inputs, which is rewritten only when their content
# changes, so a touched but unchanged file remakes nothing.
simd-hash:

$(SIMD_BUILD)/hash/%.sha: simd-hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out simd-hash,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIMD_BUILD)/hash/synth.sha: $(SIMD_RTL) flow/vrf_simd/config.mk $(SIMD_SDC)
$(SIMD_BUILD)/hash/floorplan.sha: $(SIMD_COMMON) scripts/flow/floorplan.tcl
$(SIMD_BUILD)/hash/macros.sha: $(SIMD_COMMON) scripts/flow/macros.tcl
$(SIMD_BUILD)/hash/pins.sha: $(SIMD_COMMON) scripts/flow/pins.tcl
$(SIMD_BUILD)/hash/pdn.sha: $(SIMD_COMMON) scripts/flow/pdn.tcl
$(SIMD_BUILD)/hash/scan.sha: $(SIMD_COMMON) scripts/flow/scan.tcl
$(SIMD_BUILD)/hash/place.sha: $(SIMD_COMMON) scripts/flow/place.tcl $(SIMD_SDC)
$(SIMD_BUILD)/hash/report.sha: $(SIMD_COMMON) scripts/flow/report_place.tcl $(SIMD_SDC)
$(SIMD_BUILD)/hash/snapshot.sha: scripts/flow/snapshot.py scripts/flow/box_picture.py
$(SIMD_BUILD)/hash/check.sha: $(SIMD_COMMON) scripts/check_floorplan.tcl
$(SIMD_BUILD)/hash/congestion.sha: $(SIMD_COMMON) scripts/flow/congestion.tcl
$(SIMD_BUILD)/hash/stitch.sha: $(SIMD_COMMON) scripts/flow/scan_stitch.tcl
$(SIMD_BUILD)/hash/cts.sha: $(SIMD_COMMON) scripts/flow/cts.tcl $(SIMD_SDC)
$(SIMD_BUILD)/hash/global_route.sha: $(SIMD_COMMON) scripts/flow/global_route.tcl $(SIMD_SDC)
$(SIMD_BUILD)/hash/global_repair.sha: $(SIMD_COMMON) scripts/flow/repair_common.tcl scripts/flow/global_repair.tcl \
                                     $(SIMD_SDC)
$(SIMD_BUILD)/hash/route.sha: $(SIMD_COMMON) scripts/flow/route.tcl $(SIMD_BUILD)/hash/route.passes
$(SIMD_BUILD)/hash/route_end.sha: $(SIMD_COMMON) scripts/flow/route_end.tcl $(SIMD_BUILD)/hash/route_end.passes
$(SIMD_BUILD)/hash/repair.sha: $(SIMD_COMMON) scripts/flow/repair_common.tcl scripts/flow/repair.tcl $(SIMD_SDC)
$(SIMD_BUILD)/hash/repair_route.sha: $(SIMD_COMMON) scripts/flow/route_steps.tcl scripts/flow/repair_route.tcl \
                                    $(SIMD_BUILD)/hash/route_end.passes
# Settings given on make's command line, kept as files whose content the stages' hashes take
$(SIMD_BUILD)/hash/routed.name: simd-hash
	@mkdir -p $(@D)
	@echo $(SIMD_ROUTED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SIMD_BUILD)/hash/route.passes: simd-hash
	@mkdir -p $(@D)
	@echo $(SIMD_ROUTE_PASSES) $(SIMD_ROUTE_FROM) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SIMD_BUILD)/hash/route_end.passes: simd-hash
	@mkdir -p $(@D)
	@echo $(SIMD_ROUTE_END_PASSES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SIMD_BUILD)/hash/finish.sha: $(SIMD_COMMON) scripts/flow/finish.tcl $(SIMD_BUILD)/hash/routed.name
$(SIMD_BUILD)/hash/gds.sha: scripts/flow/stream_gds.sh
$(SIMD_BUILD)/hash/views.sha: $(SIMD_COMMON) scripts/flow/views.tcl $(SIMD_SDC)

# synthesis
$(SIMD_BUILD)/1_synth.v: $(SIMD_BUILD)/hash/synth.sha
	@mkdir -p $(SIMD_LOGS)
	$(SIMD_ORFS) clean_synth
	$(SIMD_ORFS) synth > $(SIMD_LOGS)/1_synth.log 2>&1 || (tail -30 $(SIMD_LOGS)/1_synth.log; exit 1)
	cp $(SIMD_BUILD)/orfs/results/asap7/vrf_simd/base/1_2_yosys.v $@
	cp $(SIMD_BUILD)/orfs/reports/asap7/vrf_simd/base/synth_stat.txt $(SIMD_BUILD)/1_synth_stat.txt

# Run one OpenROAD stage script, with its log.
define simd_stage
	@mkdir -p $(SIMD_LOGS) $(SIMD_BUILD)/reports
	@echo "vrf_simd: $(1)"
	$(3) $(SIMD_OPENROAD) scripts/flow/$(1).tcl > $(SIMD_LOGS)/$(2).log 2>&1 || (tail -30 $(SIMD_LOGS)/$(2).log; exit 1)
endef

$(SIMD_BUILD)/2_floorplan.odb: $(SIMD_BUILD)/1_synth.v $(SIMD_BUILD)/hash/floorplan.sha
	$(call simd_stage,floorplan,2_floorplan)

$(SIMD_BUILD)/3_macros.odb: $(SIMD_BUILD)/2_floorplan.odb $(SIMD_BUILD)/hash/macros.sha
	$(call simd_stage,macros,3_macros)

$(SIMD_BUILD)/4_pins.odb: $(SIMD_BUILD)/3_macros.odb $(SIMD_BUILD)/hash/pins.sha
	$(call simd_stage,pins,4_pins)

$(SIMD_BUILD)/5_pdn.odb: $(SIMD_BUILD)/4_pins.odb $(SIMD_BUILD)/hash/pdn.sha
	$(call simd_stage,pdn,5_pdn)

$(SIMD_BUILD)/6_scan.odb: $(SIMD_BUILD)/5_pdn.odb $(SIMD_BUILD)/hash/scan.sha
	$(call simd_stage,scan,6_scan)

$(SIMD_BUILD)/7_place.odb: $(SIMD_BUILD)/6_scan.odb $(SIMD_BUILD)/hash/place.sha
	$(call simd_stage,place,7_place)

$(SIMD_BUILD)/reports/7_place_metrics.txt: $(SIMD_BUILD)/7_place.odb $(SIMD_BUILD)/hash/report.sha
	$(call simd_stage,report_place,7_report)

$(SIMD_BUILD)/reports/7_place.png: $(SIMD_BUILD)/reports/7_place_metrics.txt $(SIMD_BUILD)/hash/snapshot.sha
	$(PYTHON_EXE) scripts/flow/snapshot.py $(SIMD_BUILD)/reports/7_place_boxes.txt $@

$(SIMD_BUILD)/reports/7_check_floorplan.rpt: $(SIMD_BUILD)/7_place.odb $(SIMD_BUILD)/hash/check.sha
	CHECK_ODB=$(SIMD_BUILD)/7_place.odb $(SIMD_OPENROAD) scripts/check_floorplan.tcl > $@.log 2>&1 \
	    || (cat $@.log; exit 1)
	mv $@.log $@

$(SIMD_BUILD)/reports/7_congestion.rpt: $(SIMD_BUILD)/7_place.odb $(SIMD_BUILD)/hash/congestion.sha
	$(call simd_stage,congestion,7_congestion)
	sed -n '/Final congestion report/,/Total/p' $(SIMD_LOGS)/7_congestion.log > $@

# scan chains, clock tree and routing
$(SIMD_BUILD)/8_stitch.odb: $(SIMD_BUILD)/7_place.odb $(SIMD_BUILD)/hash/stitch.sha
	$(call simd_stage,scan_stitch,8_stitch)

$(SIMD_BUILD)/9_cts.odb: $(SIMD_BUILD)/8_stitch.odb $(SIMD_BUILD)/hash/cts.sha
	$(call simd_stage,cts,9_cts)

$(SIMD_BUILD)/10_global_route.odb: $(SIMD_BUILD)/9_cts.odb $(SIMD_BUILD)/hash/global_route.sha
	$(call simd_stage,global_route,10_global_route)

$(SIMD_BUILD)/10_1_global_repair.odb: $(SIMD_BUILD)/10_global_route.odb $(SIMD_BUILD)/hash/global_repair.sha
	$(call simd_stage,global_repair,10_1_global_repair)

$(SIMD_BUILD)/10_route.odb: $(SIMD_BUILD)/$(SIMD_ROUTE_FROM).odb $(SIMD_BUILD)/hash/route.sha
	$(call simd_stage,route,10_route,ROUTE_PASSES=$(SIMD_ROUTE_PASSES) ROUTE_FROM=$(SIMD_ROUTE_FROM))

$(SIMD_BUILD)/10_2_route_end.odb: $(SIMD_BUILD)/10_route.odb $(SIMD_BUILD)/hash/route_end.sha
	$(call simd_stage,route_end,10_2_route_end,ROUTE_END_PASSES=$(SIMD_ROUTE_END_PASSES))

# repair after routing
$(SIMD_BUILD)/11_repair.odb: $(SIMD_BUILD)/10_2_route_end.odb $(SIMD_BUILD)/hash/repair.sha
	$(call simd_stage,repair,11_repair)

$(SIMD_BUILD)/12_repair_route.odb: $(SIMD_BUILD)/11_repair.odb $(SIMD_BUILD)/hash/repair_route.sha
	$(call simd_stage,repair_route,12_repair_route,ROUTE_END_PASSES=$(SIMD_ROUTE_END_PASSES))

# final database, GDS and views
$(SIMD_BUILD)/final.odb: $(SIMD_BUILD)/$(SIMD_ROUTED).odb $(SIMD_BUILD)/hash/finish.sha
	$(call simd_stage,finish,13_finish,SIMD_ROUTED=$(SIMD_ROUTED))

$(SIMD_BUILD)/final.gds: $(SIMD_BUILD)/final.odb $(SIMD_BUILD)/hash/gds.sha
	SIMD_BUILD=$(SIMD_BUILD) scripts/flow/stream_gds.sh

$(SIMD_BUILD)/vrf_simd_%.lib: $(SIMD_BUILD)/final.odb $(SIMD_BUILD)/hash/views.sha
	VIEW_CORNER=$* $(SIMD_OPENROAD) scripts/flow/views.tcl > $(SIMD_LOGS)/14_view_$*.log 2>&1 \
	    || (tail -30 $(SIMD_LOGS)/14_view_$*.log; exit 1)
