# vrf_simd synthesis

export DESIGN_NAME     = vrf_simd
export DESIGN_NICKNAME = vrf_simd
export PLATFORM        = asap7

# sources
export VERILOG_FILES      ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = constraints/vrf_simd.func.sdc
export GRADE_DERATES       = $(abspath constraints/grade_derates.tcl)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Map at the slow corner and for delay. LVT comes first, so that flops and clock buffers are
# LVT, and the mapper may take SLVT on critical logic. Adders are mapped with the rest of the
# logic rather than by the stock full and half adder cells, and Yosys runs no ABC pass of its
# own before the flow's.
export CORNER        = WC
export ASAP7_USE_VT  = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS    = -noabc
export ABC_AREA      = 0

# Put a buffer on each relay feedthrough, which otherwise joins two ports with a bare wire.
export SYNTH_INSBUF = 1
