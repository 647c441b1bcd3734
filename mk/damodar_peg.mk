# Top level damodar_peg: synthesis with the shard as a black box, floorplan, power grid and placement.
# Included by the Makefile, which gives STAGE, NUM_CORES, PLATFORM_DIR and SHARD_DONT_USE.

TOP := build/damodar_peg
TOP_FLOW := flow/damodar_peg
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_SDC := constraints/damodar_peg_func.sdc constraints/damodar_peg_shift.sdc constraints/damodar_peg_capture.sdc
TOP_RTL ?= rtl/peg_pkg.sv $(filter-out rtl/peg_pkg.sv rtl/peg_shard.sv,$(sort $(wildcard rtl/*.sv)))
export TOP_RTL := $(abspath $(TOP_RTL))

# The top runs on cores of its own, beside the shard's.
TOP_CPUS ?= 4-7
TOP_PINNED := taskset -c $(TOP_CPUS)
TOP_OPENROAD := $(TOP_PINNED) openroad -exit -no_init -threads $(NUM_CORES)

# shard views from the shard's flow; stand-ins can be given on the command line
SHARD_LEF ?= $(SHARD)/peg_shard.lef
SHARD_LIB_SLOW ?= $(SHARD)/peg_shard_slow.lib
export SHARD_LIB_SLOW := $(abspath $(SHARD_LIB_SLOW))
TOP_NETLIST ?= $(TOP)/1_synth.v
TOP_PLACE_DENSITY ?= 0.55
SHARD_LATENCY ?= 220

TOP_ORFS := $(TOP_PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP)/orfs \
  DONT_USE_CELLS='$(SHARD_DONT_USE)'
TOP_ORFS_RESULTS := $(TOP)/orfs/results/asap7/damodar_peg/base
TOP_ORFS_REPORTS := $(TOP)/orfs/reports/asap7/damodar_peg/base

# Each own stage reads the previous database (or the netlist) and writes its own. The fourth
# argument names the settings that the stage reads.
TOP_COMMON_TCL := flow/common/platform.tcl $(TOP_FLOW)/views.tcl $(TOP_FLOW)/geometry.tcl
top_stage = $(STAGE) $(TOP) $(1) $(TOP)/$(1).odb \
  "$(2) $(TOP_COMMON_TCL) $(TOP_FLOW)/$(3).tcl $(SHARD_LEF) $(SHARD_LIB_SLOW)" "$(4)" -- \
  env LEVEL=damodar_peg LEVEL_DIR=$(TOP) STAGE_INPUT=$(firstword $(2)) STAGE_OUTPUT=$(TOP)/$(1).odb \
  TOP_FLOW=$(TOP_FLOW) SHARD_LEF=$(SHARD_LEF) SHARD_LIB_SLOW=$(SHARD_LIB_SLOW) \
  TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) SHARD_LATENCY=$(SHARD_LATENCY) $(TOP_OPENROAD) $(TOP_FLOW)/$(3).tcl

.PHONY: synth-damodar_peg
synth-damodar_peg:
	@mkdir -p $(TOP)/logs
	@$(STAGE) $(TOP) 1_synth $(TOP)/1_synth.v \
	  "$(TOP_RTL) $(SHARD_LIB_SLOW) $(TOP_CONFIG) flow/common/synth.tcl constraints/damodar_peg_func.sdc" \
	  "dont_use=$(SHARD_DONT_USE)" -- $(MAKE) --no-print-directory do-synth-damodar_peg

.PHONY: do-synth-damodar_peg
do-synth-damodar_peg:
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP)/1_synth.v
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_ORFS_REPORTS)/synth_clock_gates.txt $(TOP)/logs/

.PHONY: floorplan-damodar_peg
floorplan-damodar_peg: $(if $(filter $(TOP)/1_synth.v,$(TOP_NETLIST)),synth-damodar_peg)
	@$(call top_stage,2_1_floorplan,$(TOP_NETLIST),floorplan)
	@$(call top_stage,2_2_shards,$(TOP)/2_1_floorplan.odb,shards)
	@$(call top_stage,2_3_keepout,$(TOP)/2_2_shards.odb,keepout)
	@$(call top_stage,2_4_pins,$(TOP)/2_3_keepout.odb,pins)
	@$(call top_stage,2_5_pdn,$(TOP)/2_4_pins.odb,pdn)

.PHONY: place-damodar_peg
place-damodar_peg: floorplan-damodar_peg
	@$(call top_stage,3_place,$(TOP)/2_5_pdn.odb $(TOP_SDC),place,density=$(TOP_PLACE_DENSITY) latency=$(SHARD_LATENCY))

# Clock tree, routing and the hand-off views of the top follow the placed database.

.PHONY: check-damodar_peg
check-damodar_peg:
	CHECK_DATABASE=$(TOP)/3_place.odb $(TOP_OPENROAD) scripts/check_floorplan_top.tcl

# The check must fail on a floorplan broken on purpose.
.PHONY: check-damodar_peg-bad
check-damodar_peg-bad:
	@mkdir -p build/top_flow
	CASE_INPUT=$(TOP)/3_place.odb CASE_OUTPUT=build/top_flow/floorplan_bad.odb \
	  $(TOP_OPENROAD) tests/cases/floorplan_top_bad.tcl
	! CHECK_DATABASE=build/top_flow/floorplan_bad.odb $(TOP_OPENROAD) scripts/check_floorplan_top.tcl

# SHARD_VIEWS names another folder of shard views (LEF and Liberty at each corner).
.PHONY: early-damodar_peg
early-damodar_peg:
	$(TOP_PINNED) signoff run signoff/damodar_peg.toml --early $(TOP)/3_place.odb --out build/top_flow/early \
	  $(if $(SHARD_VIEWS),-D shard_views=$(SHARD_VIEWS))

.PHONY: picture-damodar_peg
picture-damodar_peg:
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(TOP)/3_place.odb PICTURE_FILE=runs/damodar_peg_placed.png \
	  $(TOP_OPENROAD) flow/common/picture.tcl

# The feed points under the bumps, for the [power] table of signoff/damodar_peg.toml
.PHONY: bumps-damodar_peg
bumps-damodar_peg:
	STAGE_INPUT=$(TOP)/2_5_pdn.odb BUMPS_TOML=$(TOP)/bumps.toml $(TOP_OPENROAD) $(TOP_FLOW)/bumps.tcl
