# Top level damodar_peg: synthesis with the shard as a black box, floorplan, scan, placement, clock
# tree, routing and the final layout.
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
SHARD_LIB_FAST ?= $(SHARD)/peg_shard_fast.lib
SHARD_LIB_TYP ?= $(SHARD)/peg_shard_typ.lib
SHARD_GDS ?= $(SHARD)/6_final.gds
TOP_NETLIST ?= $(TOP)/1_synth.v
TOP_PLACE_DENSITY ?= 0.55
# The shard's published latency: the mean late arrival at its registers and SRAM clock pins from
# its core_clk pin at SS, extracted, at the pin's stated transition, and the arrival at the pin's own
# loads. The shard's views stage writes both to reports/published_latency.txt in its build folder,
# which is read when make starts; without it the figures of run shard-07 stand in.
SHARD_LATENCY_REPORT := $(SHARD)/reports/published_latency.txt
SHARD_LATENCY ?= $(or $(shell sed -n 's/^late clock arrival .*: mean \([0-9.]*\) ps.*/\1/p' $(SHARD_LATENCY_REPORT) 2>/dev/null),235)
SHARD_ENTRY ?= $(or $(shell sed -n "s/^arrival at the clock pin's loads: \([0-9.]*\) ps/\1/p" $(SHARD_LATENCY_REPORT) 2>/dev/null),0)

TOP_ORFS := $(TOP_PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP)/orfs \
  DONT_USE_CELLS='$(SHARD_DONT_USE)'
TOP_ORFS_RESULTS := $(TOP)/orfs/results/asap7/damodar_peg/base
TOP_ORFS_REPORTS := $(TOP)/orfs/reports/asap7/damodar_peg/base

# Each own stage reads the previous database (or the netlist) and writes its own. The fourth
# argument names the settings that the stage reads.
TOP_COMMON_TCL := flow/common/platform.tcl $(TOP_FLOW)/views.tcl $(TOP_FLOW)/geometry.tcl
top_stage = $(STAGE) $(TOP) $(1) $(TOP)/$(1).odb \
  "$(2) $(TOP_COMMON_TCL) $(TOP_FLOW)/$(3).tcl $(SHARD_LEF) $(SHARD_LIB_SLOW)" "$(4) threads=$(NUM_CORES)" -- \
  env LEVEL=damodar_peg LEVEL_DIR=$(TOP) STAGE_INPUT=$(firstword $(2)) STAGE_OUTPUT=$(TOP)/$(1).odb \
  TOP_FLOW=$(TOP_FLOW) SHARD_LEF=$(SHARD_LEF) SHARD_LIB_SLOW=$(SHARD_LIB_SLOW) \
  SHARD_LIB_FAST=$(abspath $(SHARD_LIB_FAST)) SHARD_LIB_TYP=$(abspath $(SHARD_LIB_TYP)) SHARD_GDS=$(abspath $(SHARD_GDS)) \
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
	@$(call top_stage,2_6_scan,$(TOP)/2_5_pdn.odb,scan_swap)

.PHONY: place-damodar_peg
place-damodar_peg: floorplan-damodar_peg
	@$(call top_stage,3_1_place,$(TOP)/2_6_scan.odb $(TOP_SDC),place,density=$(TOP_PLACE_DENSITY) latency=$(SHARD_LATENCY))
	@$(call top_stage,3_2_stitch,$(TOP)/3_1_place.odb $(TOP_SDC),scan_stitch)

# Clock tree and its balance to the shard's published latency, then repair at both corners. The
# fast shard view is optional until the shard writes one; the stage says which view it used.
TOP_FAST_VIEW := $(wildcard $(SHARD_LIB_FAST))
top_corner_stage = $(call top_stage,$(1),$(2) $(TOP_SDC) $(TOP_FLOW)/corners.tcl $(TOP_FAST_VIEW),$(3),$(4))

.PHONY: cts-damodar_peg
cts-damodar_peg: place-damodar_peg
	@$(call top_stage,4_1_cts,$(TOP)/3_2_stitch.odb $(TOP_SDC) $(TOP_FLOW)/clock_report.tcl \
	  flow/common/scan_order.tcl,cts,latency=$(SHARD_LATENCY))
	@$(call top_corner_stage,4_2_repair,$(TOP)/4_1_cts.odb,repair,latency=$(SHARD_LATENCY))

# Global routing is where congestion and timing are judged; detailed routing follows.
.PHONY: global-route-damodar_peg
global-route-damodar_peg: cts-damodar_peg
	@$(call top_corner_stage,5_1_global_route,$(TOP)/4_2_repair.odb $(TOP_FLOW)/clock_report.tcl $(TOP_FLOW)/clock_adjust.tcl,global_route,latency=$(SHARD_LATENCY))

.PHONY: route-damodar_peg
route-damodar_peg: global-route-damodar_peg
	@$(call top_stage,5_2_route,$(TOP)/5_1_global_route.odb,route,)

# ECO on the extracted routes: the delay chains, clock leaves, slew and hold, then a full
# detailed route on the kept guides. It does not feed the
# final stage: its router ran out of the machine's 47 GB in its stubborn-tiles passes with 28
# violations left (run eco-02).
.PHONY: eco-damodar_peg
eco-damodar_peg: route-damodar_peg
	@$(call top_corner_stage,5_3_eco,$(TOP)/5_2_route.odb $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/clock_report.tcl,eco,latency=$(SHARD_LATENCY))

# Clock leaf ECO on the routed database: register clock pins over the stage's transition limit at
# TT move to the nearest other leaf buffer on the same input net, and only those leaf nets are
# routed again (leaf.tcl says why). With no pin over the limit the database passes unchanged.
.PHONY: leaf-damodar_peg
leaf-damodar_peg: route-damodar_peg
	@$(call top_stage,5_3_leaf,$(TOP)/5_2_route.odb $(TOP_FLOW)/extract.tcl $(SHARD_LIB_TYP),leaf,)

# The leaf stage's check must fail on the routed top of run top-13 with no move: two spine_2 clock
# pins read 61.2 and 60.3 ps at TT there, over the stage's 55 ps.
.PHONY: test-leaf-damodar_peg
test-leaf-damodar_peg:
	@mkdir -p build/top_flow/leaf_bad
	if env PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_DIR=build/top_flow/leaf_bad \
	  STAGE_INPUT=$(TOP)/5_2_route.odb STAGE_OUTPUT=build/top_flow/leaf_bad/out.odb TOP_FLOW=$(TOP_FLOW) \
	  SHARD_LIB_TYP=$(abspath $(SHARD_LIB_TYP)) LEAF_REPAIR=0 \
	  $(TOP_OPENROAD) $(TOP_FLOW)/leaf.tcl > build/top_flow/leaf_bad/leaf.log 2>&1; then \
	  echo "the leaf stage passed a top with clock pins over its limit"; exit 1; fi
	grep "register clock pins over" build/top_flow/leaf_bad/leaf.log
	@echo "the leaf stage failed the bad case as it should"

# Hold and removal in the test modes, which no earlier stage times, by threshold-voltage swaps on
# the routed database: same footprints, no routing (swap.tcl says why).
.PHONY: swap-damodar_peg
swap-damodar_peg: leaf-damodar_peg
	@$(call top_corner_stage,5_4_swap,$(TOP)/5_3_leaf.odb $(TOP_FLOW)/extract.tcl,swap,)

# The swap stage's check must fail on the routed top with no swaps: hold at FF in func and capture
# is under the stage's 3 ps there (1.6 ps in run top-08; the reset's removal in shift in top-06).
.PHONY: test-swap-damodar_peg
test-swap-damodar_peg:
	@mkdir -p build/top_flow/swap_bad
	if env PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_DIR=build/top_flow/swap_bad \
	  STAGE_INPUT=$(TOP)/5_2_route.odb STAGE_OUTPUT=build/top_flow/swap_bad/out.odb TOP_FLOW=$(TOP_FLOW) \
	  SHARD_LIB_SLOW=$(SHARD_LIB_SLOW) SHARD_LIB_FAST=$(abspath $(SHARD_LIB_FAST)) SWAP_REPAIR_MODES= \
	  $(TOP_OPENROAD) $(TOP_FLOW)/swap.tcl > build/top_flow/swap_bad/swap.log 2>&1; then \
	  echo "the swap stage passed a top without its swaps"; exit 1; fi
	grep "under setup" build/top_flow/swap_bad/swap.log
	@echo "the swap stage failed the bad case as it should"

# Fill, the final database, its GDS merged with the shard's, the picture and the stage report
.PHONY: final-damodar_peg
final-damodar_peg: swap-damodar_peg
	@$(call top_corner_stage,6_final,$(TOP)/5_4_swap.odb $(TOP_FLOW)/clock_report.tcl $(TOP_FLOW)/shard_gds.py $(wildcard $(SHARD_GDS)),final,)
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(TOP)/6_final.odb PICTURE_FILE=$(TOP)/6_final.png \
	  $(TOP_OPENROAD) flow/common/picture.tcl > $(TOP)/logs/6_final_picture.log 2>&1

# checks on the stitched placement, or another database given as TOP_PLACED
TOP_PLACED ?= $(TOP)/3_2_stitch.odb

.PHONY: check-damodar_peg
check-damodar_peg:
	CHECK_DATABASE=$(TOP_PLACED) $(TOP_OPENROAD) scripts/check_floorplan_top.tcl

# The check must fail on a floorplan broken on purpose.
.PHONY: check-damodar_peg-bad
check-damodar_peg-bad:
	@mkdir -p build/top_flow
	CASE_INPUT=$(TOP_PLACED) CASE_OUTPUT=build/top_flow/floorplan_bad.odb \
	  $(TOP_OPENROAD) tests/cases/floorplan_top_bad.tcl
	! CHECK_DATABASE=build/top_flow/floorplan_bad.odb $(TOP_OPENROAD) scripts/check_floorplan_top.tcl \
	  > build/top_flow/floorplan_bad.log 2>&1
	grep FAIL build/top_flow/floorplan_bad.log
	grep -q "u_shard_3 is R0, expected MY" build/top_flow/floorplan_bad.log
	grep -q "chain 0 forks or stops after 4 flops" build/top_flow/floorplan_bad.log
	grep -q "chain 1 forks or stops" build/top_flow/floorplan_bad.log

# SHARD_VIEWS names another folder of shard views (LEF and Liberty at each corner).
.PHONY: early-damodar_peg
early-damodar_peg:
	$(TOP_PINNED) signoff run signoff/damodar_peg.toml --early $(TOP_PLACED) --out build/top_flow/early \
	  $(if $(SHARD_VIEWS),-D shard_views=$(SHARD_VIEWS))

.PHONY: picture-damodar_peg
picture-damodar_peg:
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(TOP_PLACED) PICTURE_FILE=runs/damodar_peg_placed.png \
	  $(TOP_OPENROAD) flow/common/picture.tcl

# The feed points under the bumps, for the [power] table of signoff/damodar_peg.toml
.PHONY: bumps-damodar_peg
bumps-damodar_peg:
	STAGE_INPUT=$(TOP)/2_5_pdn.odb BUMPS_TOML=$(TOP)/bumps.toml $(TOP_OPENROAD) $(TOP_FLOW)/bumps.tcl
