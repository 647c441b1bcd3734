# damodar_peg synthesis through OpenROAD-flow-scripts, with the shard as a black box

# design
export DESIGN_NAME = damodar_peg
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/damodar_peg_func.sdc
export SYNTH_HDL_FRONTEND = slang

# The shard comes in as its Liberty view, not its RTL: a black box made from the RTL carries the
# shard's generate variable as a parameter, which the netlist readers refuse. The SRAM's view lets
# the shard's own units, read with the rest, elaborate.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SHARD_LIB_SLOW)

# synthesis, with the shard's choices
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
