# ORFS synthesis settings for douse_tile
export DESIGN_NAME = douse_tile
export DESIGN_NICKNAME = douse_tile
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

# Sources
RTL_FILES ?= $(PROJECT_DIR)/rtl/douse_pkg.sv $(filter-out %/douse_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
LANES ?= 3
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# Slow corner, LVT first so that flops and clock buffers come out LVT. The stock adder map and
# the ABC pass inside synth both gave slower logic at 800 MHz than plain mapping by the final ABC.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
