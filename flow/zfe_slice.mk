# Synthesis settings of the slice, read by the ORFS makefile
export PLATFORM        = asap7
export DESIGN_NAME     = zfe_slice
export DESIGN_NICKNAME = zfe_slice

export VERILOG_FILES   = $(wildcard $(PROJECT_ROOT)/rtl/zfe_pkg.sv) \
                         $(filter-out %/zfe_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE        = $(SYNTH_SDC)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner, three thresholds (LVT first, so flops and clock buffers are LVT)
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 909

# The stock adder map and ABC pass inside synth give slow carry chains on ASAP7
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
