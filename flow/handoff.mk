# Hand-off views of both levels
# Included after flow/vrf_simd.mk and flow/vrf_top.mk, whose final databases it takes.

HANDOFF_DIR      ?= build/handoff
HANDOFF_LEVELS   ?= vrf_simd vrf_top
HANDOFF_THREADS  ?= 4
HANDOFF_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_WRITERS  := $(addprefix scripts/handoff/,write_views.sh common.tcl physical.tcl corner.tcl model_arcs.py) \
                    scripts/check/clock_layers.tcl
HANDOFF_READERS  := $(addprefix scripts/handoff/,read_back.sh common.tcl read_views.tcl read_gds.py read_timing.tcl model_ports.tcl \
                    read_supply.tcl)

# Level settings
# Libraries besides the kit's cells write their corner as {corner}. A level listed in
# HANDOFF_NEEDS_<level> is handed off and read back first.
HANDOFF_ODB_vrf_simd       ?= $(SIMD_BUILD)/final.odb
HANDOFF_GDS_vrf_simd       ?= $(SIMD_BUILD)/final.gds
HANDOFF_SDC_vrf_simd       ?= constraints/vrf_simd.func.sdc constraints/vrf_simd.shift.sdc
HANDOFF_SDC_FILES_vrf_simd ?= constraints/grade_derates.tcl
HANDOFF_FLAVOURS_vrf_simd  ?= L SL
HANDOFF_LIBS_vrf_simd      ?= $(HANDOFF_LIB_DIR)/fakeram7_64x256.lib
HANDOFF_GDS_EMPTY_vrf_simd ?= fakeram*

HANDOFF_ODB_vrf_top        ?= $(TOP_BUILD)/final.odb
HANDOFF_GDS_vrf_top        ?= $(TOP_BUILD)/final.gds
HANDOFF_SDC_vrf_top        ?= constraints/vrf_top.func.sdc constraints/vrf_top.shift.sdc
HANDOFF_SDC_FILES_vrf_top  ?= constraints/grade_derates.tcl
HANDOFF_FLAVOURS_vrf_top   ?= L R SL
HANDOFF_LIBS_vrf_top       ?= $(HANDOFF_LIB_DIR)/fakeram7_256x32.lib $(HANDOFF_DIR)/vrf_simd/vrf_simd_{corner}.lib
HANDOFF_GDS_EMPTY_vrf_top  ?= fakeram*
HANDOFF_NEEDS_vrf_top      ?= vrf_simd

.PHONY: handoff

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/manifest.json)

# Give the scripts one level's settings
handoff_settings = HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) \
    HANDOFF_ODB="$(HANDOFF_ODB_$(1))" HANDOFF_GDS="$(HANDOFF_GDS_$(1))" \
    HANDOFF_SDC="$(HANDOFF_SDC_$(1))" HANDOFF_SDC_FILES="$(HANDOFF_SDC_FILES_$(1))" \
    HANDOFF_FLAVOURS="$(HANDOFF_FLAVOURS_$(1))" HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" \
    HANDOFF_GDS_EMPTY="$(HANDOFF_GDS_EMPTY_$(1))" HANDOFF_CLOCK_LEVEL="$(HANDOFF_CLOCK_LEVEL_$(1))" \
    HANDOFF_CLOCK_LAYERS="$(HANDOFF_CLOCK_LAYERS_$(1))"

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_pg.v $(1)_clock_layers.rpt \
    $(foreach corner,slow typical fast,$(1)_$(corner).lib $(1)_$(corner).spef) \
    $(notdir $(HANDOFF_SDC_$(1)) $(HANDOFF_SDC_FILES_$(1))))

# Write, read back and list one level's views
# The manifest is written on every call, since the run name and the commit that it records are
# not files.
define handoff_level
$(if $(HANDOFF_ODB_$(1)),,$(error HANDOFF_ODB_$(1) is not set))
$(call handoff_views,$(1)) &: $(HANDOFF_ODB_$(1)) $(HANDOFF_GDS_$(1)) $(HANDOFF_SDC_$(1)) $(HANDOFF_SDC_FILES_$(1)) \
        $(sort $(foreach corner,slow typical fast,$(subst {corner},$(corner),$(HANDOFF_LIBS_$(1))))) $(HANDOFF_WRITERS) \
        $(foreach need,$(HANDOFF_NEEDS_$(1)),$(HANDOFF_DIR)/work/$(need)/read_back.txt)
	@echo "handoff: writing the views of $(1)"
	@$(call handoff_settings,$(1)) scripts/handoff/write_views.sh

$(HANDOFF_DIR)/work/$(1)/read_back.txt: $(call handoff_views,$(1)) $(HANDOFF_READERS)
	@echo "handoff: reading back the views of $(1)"
	@$(call handoff_settings,$(1)) scripts/handoff/read_back.sh

$(HANDOFF_DIR)/$(1)/manifest.json: $(HANDOFF_DIR)/work/$(1)/read_back.txt FORCE
	@echo "handoff: listing the views of $(1)"
	@$(call handoff_settings,$(1)) HANDOFF_RUN="$(HANDOFF_RUN_$(1))" $(PYTHON_EXE) scripts/handoff/manifest.py
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
