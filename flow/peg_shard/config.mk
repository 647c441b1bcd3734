# peg_shard synthesis through OpenROAD-flow-scripts

# design
export DESIGN_NAME = peg_shard
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SHARD_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/peg_shard.json"))["files"]))'))
export VERILOG_FILES = $(SHARD_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/peg_shard_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export CORNER = WC
# LVT first gives the flops and clock buffers the faster threshold, and ABC takes SLVT only
# on its critical cones.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250
# Flat synthesis: flops keep their instance paths in their names, and ABC may optimize across
# the pipeline units, none of which needs a boundary of its own.
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl

# The stock full-adder map and Yosys's own ABC pass give slow carry chains at SS, so
# the 32-bit price compares and peg sums are left to the final ABC mapping for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Inferred enables become clock gates with their test enable tied low until the scan stage.
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
