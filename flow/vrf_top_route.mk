# vrf_top clock tree, routing and layout
# Included after flow/vrf_top.mk, whose settings, views and content stamps it uses.

CTS_SCRIPTS := scripts/top/common.tcl scripts/top/cts.tcl
ROUTE_SCRIPTS := scripts/top/common.tcl scripts/top/route.tcl
DETAIL_ROUTE_SCRIPTS := scripts/top/common.tcl scripts/top/detail_route.tcl
FINISH_SCRIPTS := scripts/top/common.tcl scripts/top/finish.tcl
ROUTE_END_SCRIPTS := scripts/top/common.tcl scripts/flow/route_steps.tcl scripts/top/route_end.tcl
PARTITION_GDS ?= $(PARTITION_DIR)/final.gds
# The routed database that the final stage takes: the detailed route (5_route), or its
# continuation to the router's end (5_2_route_end), with its pass count
TOP_ROUTED ?= 5_route
TOP_ROUTE_END_PASSES ?= 64

.PHONY: cts-top route-top route-end-top finish-top

# Clock tree
$(eval $(call content,cts,$(TOP_BUILD)/3_place.odb $(CTS_SCRIPTS) constraints/vrf_top.func.sdc constraints/grade_derates.tcl $(CLOCKED_VIEWS)))

cts-top: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_cts.odb: $(STAMPS)/cts.md5
	$(OPENROAD) scripts/top/cts.tcl 2>&1 | tee $(TOP_BUILD)/4_cts.log

# Global routing
$(eval $(call content,route,$(TOP_BUILD)/4_cts.odb $(ROUTE_SCRIPTS) constraints/vrf_top.func.sdc constraints/grade_derates.tcl $(CLOCKED_VIEWS)))

$(TOP_BUILD)/5_1_global_route.odb: $(STAMPS)/route.md5
	$(OPENROAD) scripts/top/route.tcl 2>&1 | tee $(TOP_BUILD)/5_1_global_route.log

# Detailed routing
$(eval $(call content,detail_route,$(TOP_BUILD)/5_1_global_route.odb $(DETAIL_ROUTE_SCRIPTS)))

route-top: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/5_route.odb: $(STAMPS)/detail_route.md5
	$(OPENROAD) scripts/top/detail_route.tcl 2>&1 | tee $(TOP_BUILD)/5_route.log

# Detailed routing to the router's end
$(eval $(call content,route_end,$(TOP_BUILD)/5_route.odb $(ROUTE_END_SCRIPTS) $(STAMPS)/route_end.passes))

$(STAMPS)/route_end.passes: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_ROUTE_END_PASSES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

route-end-top: $(TOP_BUILD)/5_2_route_end.odb

$(TOP_BUILD)/5_2_route_end.odb: $(STAMPS)/route_end.md5
	ROUTE_END_PASSES=$(TOP_ROUTE_END_PASSES) $(OPENROAD) scripts/top/route_end.tcl 2>&1 | tee $(TOP_BUILD)/5_2_route_end.log

# Final database, netlists, DEF and GDS
# The partition's GDS is merged into the top's, so it is an input of this stage once it exists.
# Without it, finish.tcl stops unless TOP_GDS_WITHOUT_PARTITION=1 is set.
$(eval $(call content,finish,$(TOP_BUILD)/$(TOP_ROUTED).odb $(FINISH_SCRIPTS) $(STAMPS)/routed.name $(wildcard $(PARTITION_GDS))))

$(STAMPS)/routed.name: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_ROUTED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

finish-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(STAMPS)/finish.md5
	TOP_ROUTED=$(TOP_ROUTED) $(OPENROAD) scripts/top/finish.tcl 2>&1 | tee $(TOP_BUILD)/final.log
