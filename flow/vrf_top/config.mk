# vrf_top synthesis

export DESIGN_NAME = vrf_top
export DESIGN_NICKNAME = vrf_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_RTL ?= $(filter-out %/vrf_simd.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv)))
VIEWS_DIR ?= build/vrf_top/views

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(abspath $(TOP_RTL))
export SDC_FILE = $(TOP_ROOT)/constraints/vrf_top.func.sdc
export GRADE_DERATES = $(TOP_ROOT)/constraints/grade_derates.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Cells at the slow corner
# LVT comes first, so that flops and the port driver of the constraints are LVT cells.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# Memories and partitions
# The partition is a black box with the views written from its own database, so its own
# module is left out of the sources. The front end still reads the partition's units, and the
# partition's memory view lets their wrapper resolve.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(abspath $(TOP_ROOT)/$(VIEWS_DIR))/vrf_simd.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(abspath $(TOP_ROOT)/$(VIEWS_DIR))/vrf_simd_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
