# vrf_simd synthesis

export DESIGN_NAME     = vrf_simd
export DESIGN_NICKNAME = vrf_simd
export PLATFORM        = asap7

# sources
export VERILOG_FILES      ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = constraints/vrf_simd.func.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Map at the slow corner and for delay. LVT comes first so that flops and clock buffers are
# LVT, and SLVT is left to the mapper for the critical logic. The stock adder map (FAx1, HAxp5)
# is dropped because it was slower at this size.
export CORNER        = WC
export ASAP7_USE_VT  = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS    = -noabc
export ABC_AREA      = 0

# Keep synthesis buffers on the relay feedthroughs, which have no logic.
export SYNTH_INSBUF = 1
