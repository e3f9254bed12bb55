# vrf_top clock tree, routing and layout
# Included after flow/vrf_top.mk, whose settings, views and content stamps it uses.

CTS_SCRIPTS := scripts/top/common.tcl scripts/top/cts.tcl
ROUTE_SCRIPTS := scripts/top/common.tcl scripts/top/route.tcl
DETAIL_ROUTE_SCRIPTS := scripts/top/common.tcl scripts/top/detail_route.tcl
FINISH_SCRIPTS := scripts/top/common.tcl scripts/top/finish.tcl
PARTITION_GDS ?= $(PARTITION_DIR)/final.gds

.PHONY: cts-top route-top finish-top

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

# Final database, netlists, DEF and GDS
# The partition's GDS is merged into the top's, so it is an input of this stage once it exists.
# Without it, finish.tcl stops unless TOP_GDS_WITHOUT_PARTITION=1 is set.
$(eval $(call content,finish,$(TOP_BUILD)/5_route.odb $(FINISH_SCRIPTS) $(wildcard $(PARTITION_GDS))))

finish-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(STAMPS)/finish.md5
	$(OPENROAD) scripts/top/finish.tcl 2>&1 | tee $(TOP_BUILD)/final.log
