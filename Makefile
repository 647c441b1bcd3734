# Damodar-PEG build: synthesis, the physical stages of each level, and the checks

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
MAKEFLAGS += --no-builtin-rules
.DEFAULT_GOAL := handoff

export PROJECT_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PYTHON_EXE ?= python3

# Every run uses a fixed thread count on fixed cores. The count is part of each stage's key, since
# the routers and repairs give other results at another count.
export NUM_CORES ?= 4
FLOW_CPUS ?= 8-11
PINNED := taskset -c $(FLOW_CPUS)
OPENROAD := $(PINNED) openroad -exit -no_init -threads $(NUM_CORES)

STAGE := flow/common/stage.sh
COMMON_TCL := flow/common/platform.tcl flow/common/open.tcl

.PHONY: help
help:
	@echo "make synth-peg_shard       synthesis of the shard"
	@echo "make floorplan-peg_shard   scan flops, floorplan, macros and pins, power grid"
	@echo "make place-peg_shard       global placement, chain stitching, repair, detailed placement"
	@echo "make cts-peg_shard         clock tree of the placed shard, and its measured latency"
	@echo "make abstract-peg_shard    LEF and slow timing model of the placed shard, for the top"
	@echo "make ci-flow               the shard through global placement, with the design and floorplan checks"
	@echo "make check-peg_shard       floorplan and scan targets on the placed shard (PLACED=database)"
	@echo "make test-check-floorplan  the floorplan check on a placed shard with faults, which must fail"
	@echo "make test-check-design     the design check on a placed shard with faults, which must fail"
	@echo "make report-peg_shard      placed timing in every mode, setup at SS and hold at FF"
	@echo "make early-peg_shard       signoff --early on the placed shard (PLACED=database)"
	@echo "make picture-peg_shard     layout picture of the placed shard"
	@echo "make handoff               (default) views of both levels for chip integration, in build/handoff"
	@echo "make do-handoff            the same views from the existing final databases, without the flow"
	@echo "make test-handoff          the hand-off scripts on bad inputs, which must fail"
	@echo "make check-handoff-sdc     each hand-off SDC read in plain OpenSTA and held to the sign-off run's budgets"
	@echo "make test-handoff-sdc      that check on bad SDCs, which must fail"
	@echo "make signoff               both levels rebuilt, signoff on each, the project's checks"
	@echo "make release               the same with signoff --release at each level, then the hand-off"
	@echo "make clock-report          each level's clock stages at SS and the tree's cells and power, after make signoff"

# ------------------------------------------------------------------------------
# peg_shard
# ------------------------------------------------------------------------------
SHARD ?= build/peg_shard
SHARD_CONFIG := flow/peg_shard/config.mk
SHARD_SDC := constraints/peg_shard_func.sdc constraints/peg_shard_shift.sdc constraints/peg_shard_capture.sdc
# The shard's own RTL files come from its design description, so that changes elsewhere in
# rtl/ do not start a new synthesis.
SHARD_RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/peg_shard.json"))["files"]))')
export SHARD_RTL := $(abspath $(SHARD_RTL))

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4
# has no scan twin, and the scan and clock-gate cells are placed by the flow's own stages.
SHARD_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SHARD_ORFS := $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(SHARD_CONFIG) WORK_HOME=$(CURDIR)/$(SHARD)/orfs \
  DONT_USE_CELLS='$(SHARD_DONT_USE)'
SHARD_ORFS_RESULTS := $(SHARD)/orfs/results/asap7/peg_shard/base
SHARD_ORFS_REPORTS := $(SHARD)/orfs/reports/asap7/peg_shard/base

# Each own stage reads the previous database and writes its own.
shard_stage = $(STAGE) $(SHARD) $(1) $(SHARD)/$(1).odb \
  "$(2) $(COMMON_TCL) flow/peg_shard/$(3).tcl $(SHARD_SDC) $(4)" "threads=$(NUM_CORES)" -- \
  env LEVEL=peg_shard LEVEL_DIR=$(SHARD) STAGE_INPUT=$(2) STAGE_OUTPUT=$(SHARD)/$(1).odb \
  $(OPENROAD) flow/peg_shard/$(3).tcl

.PHONY: synth-peg_shard
synth-peg_shard:
	@test -n "$(strip $(SHARD_RTL))" || { echo "synth-peg_shard: no RTL files in designs/peg_shard.json"; exit 1; }
	@mkdir -p $(SHARD)
	@$(STAGE) $(SHARD) 1_synth $(SHARD)/1_synth.v \
	  "$(SHARD_RTL) $(SHARD_CONFIG) flow/common/synth.tcl constraints/peg_shard_func.sdc" \
	  "dont_use=$(SHARD_DONT_USE)" -- $(MAKE) --no-print-directory do-synth-peg_shard

.PHONY: do-synth-peg_shard
do-synth-peg_shard:
	$(SHARD_ORFS) do-yosys-canonicalize do-yosys
	cp $(SHARD_ORFS_RESULTS)/1_2_yosys.v $(SHARD)/1_synth.v
	sha256sum $(SHARD_RTL) > $(SHARD)/logs/1_synth_rtl.sha256
	cp $(SHARD_ORFS_REPORTS)/synth_stat.txt $(SHARD_ORFS_REPORTS)/synth_clock_gates.txt $(SHARD)/logs/

.PHONY: floorplan-peg_shard
floorplan-peg_shard: synth-peg_shard
	@$(call shard_stage,2_1_scan,$(SHARD)/1_synth.v,scan_swap)
	@$(call shard_stage,2_2_floorplan,$(SHARD)/2_1_scan.odb,floorplan)
	@$(call shard_stage,2_3_macros,$(SHARD)/2_2_floorplan.odb,macros)
	@$(call shard_stage,2_4_pdn,$(SHARD)/2_3_macros.odb,pdn)

.PHONY: global-place-peg_shard
global-place-peg_shard: floorplan-peg_shard
	@$(call shard_stage,3_1_global,$(SHARD)/2_4_pdn.odb,global_place)

.PHONY: place-peg_shard
place-peg_shard: global-place-peg_shard
	@$(call shard_stage,3_2_stitch,$(SHARD)/3_1_global.odb,scan_stitch)
	@$(call shard_stage,3_3_placed,$(SHARD)/3_2_stitch.odb,place)

# Abstract for the top, from the latest placed database. Before the clock tree its timing
# model carries the planned latency of 220 ps, so its figures are estimates.
.PHONY: abstract-peg_shard
abstract-peg_shard: place-peg_shard
	@$(call shard_stage,abstract,$(SHARD)/3_3_placed.odb,abstract)

# Clock tree: built, with the SRAM clocks on the register tree, and its latency measured.
# Timing repair after the tree, routing and the hand-off views follow it.
.PHONY: cts-peg_shard
cts-peg_shard: place-peg_shard
	@$(call shard_stage,4_1_cts,$(SHARD)/3_3_placed.odb,cts,flow/common/clock_tree.tcl flow/common/clock_latency.tcl \
	  flow/common/scan_order.tcl)

# Repair at both corners, global and detailed routing, and an ECO on the extracted routes that
# mends slew, capacitance and hold, or passes the database on when nothing is short
SHARD_ROUTE_TCL := flow/common/open_corners.tcl flow/common/stage_report.tcl flow/common/hold_margin.tcl \
  flow/common/ports.tcl
.PHONY: route-peg_shard
route-peg_shard: cts-peg_shard
	@$(call shard_stage,4_2_repair,$(SHARD)/4_1_cts.odb,repair,$(SHARD_ROUTE_TCL))
	@$(call shard_stage,5_1_grt,$(SHARD)/4_2_repair.odb,global_route,$(SHARD_ROUTE_TCL))
	@$(call shard_stage,5_2_route,$(SHARD)/5_1_grt.odb,detail_route,$(SHARD_ROUTE_TCL))
	@$(call shard_stage,5_3_eco,$(SHARD)/5_2_route.odb,eco,$(SHARD_ROUTE_TCL))

# Final database, DEF and netlist, and the GDS streamed by the stock flow's KLayout step with
# the kit's cell layouts. The kit's SRAM has no layout, so its cell stays empty.
.PHONY: final-peg_shard
final-peg_shard: route-peg_shard
	@$(call shard_stage,6_final,$(SHARD)/5_3_eco.odb,final,$(SHARD_ROUTE_TCL))
	@$(STAGE) $(SHARD) 6_gds $(SHARD)/6_final.gds "$(SHARD)/6_final.odb $(SHARD)/6_final.def" "" -- \
	  $(MAKE) --no-print-directory do-gds-peg_shard

# Hand-off views of the routed shard, one corner per session. They replace the placed
# abstract's LEF and slow model, under the same names, for the top.
shard_view = $(STAGE) $(SHARD) views_$(1) $(SHARD)/peg_shard_$(1).lib \
  "$(SHARD)/6_final.odb flow/common/platform.tcl flow/peg_shard/views.tcl flow/common/clock_latency.tcl \
  constraints/peg_shard_func.sdc" "threads=$(NUM_CORES)" -- \
  env LEVEL=peg_shard LEVEL_DIR=$(SHARD) STAGE_INPUT=$(SHARD)/6_final.odb VIEW_CORNER=$(1) \
  $(OPENROAD) flow/peg_shard/views.tcl

.PHONY: views-peg_shard
views-peg_shard: final-peg_shard
	@$(call shard_view,slow)
	@$(call shard_view,fast)
	@$(call shard_view,typ)

.PHONY: do-gds-peg_shard
do-gds-peg_shard:
	mkdir -p $(SHARD_ORFS_RESULTS)
	cp $(SHARD)/6_final.def $(SHARD_ORFS_RESULTS)/6_final.def
	$(SHARD_ORFS) do-gds
	cp $(SHARD_ORFS_RESULTS)/6_final.gds $(SHARD)/6_final.gds

# checks on a placed database, by default the detailed placement
PLACED ?= $(SHARD)/3_3_placed.odb

.PHONY: check-peg_shard
check-peg_shard:
	CHECK_DATABASE=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must fail on a placed shard with four faults.
.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(SHARD)/tests
	CASE_INPUT=$(PLACED) CASE_OUTPUT=$(SHARD)/tests/check_floorplan_bad.odb \
	  $(OPENROAD) tests/cases/check_floorplan_bad.tcl > $(SHARD)/tests/check_floorplan_bad_case.log 2>&1
	if CHECK_DATABASE=$(SHARD)/tests/check_floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(SHARD)/tests/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a floorplan with faults"; exit 1; fi
	grep FAIL $(SHARD)/tests/check_floorplan_bad.log
	grep -q "is placed MY, not R0" $(SHARD)/tests/check_floorplan_bad.log
	grep -q "pin xc_valid is not on the east edge" $(SHARD)/tests/check_floorplan_bad.log
	grep -q "chain 0 forks or stops after 1 flops" $(SHARD)/tests/check_floorplan_bad.log
	grep -q "the frozen outline is 183.222 x 151.200 um" $(SHARD)/tests/check_floorplan_bad.log
	@echo "check_floorplan failed the bad case as it should"

# Placed timing in every mode, setup at SS and hold at FF
.PHONY: report-peg_shard
report-peg_shard:
	for mode in func shift capture; do \
	  LEVEL=peg_shard LEVEL_DIR=$(SHARD) MODE=$$mode REPORT_DATABASE=$(PLACED) $(OPENROAD) flow/common/report_timing.tcl \
	    > $(SHARD)/logs/report_$$mode.log 2>&1 || { tail -n 20 $(SHARD)/logs/report_$$mode.log; exit 1; }; \
	  tail -n 1 $(SHARD)/logs/report_$$mode.log; \
	done

# The design check must fail on a placed shard with a bad macro, an open supply, a budget
# that names no port and an unconstrained output.
.PHONY: test-check-design
test-check-design:
	@mkdir -p $(SHARD)/tests
	CASE_INPUT=$(PLACED) CASE_OUTPUT=$(SHARD)/tests/check_design_bad.odb \
	  $(OPENROAD) tests/cases/check_design_bad.tcl > $(SHARD)/tests/check_design_bad_case.log 2>&1
	if LEVEL=peg_shard MODE=func CHECK_DATABASE=$(SHARD)/tests/check_design_bad.odb CHECK_SDC=tests/cases/check_design_bad.sdc \
	  $(OPENROAD) flow/common/check_design.tcl > $(SHARD)/tests/check_design_bad.log 2>&1; then \
	  echo "check_design passed a design with faults"; exit 1; fi
	grep FAIL $(SHARD)/tests/check_design_bad.log
	grep -q "port 'bc_credits' not found" $(SHARD)/tests/check_design_bad.log
	grep -q "unconstrained endpoint" $(SHARD)/tests/check_design_bad.log
	grep -q "overlaps" $(SHARD)/tests/check_design_bad.log
	grep -q "is not on a POWER net" $(SHARD)/tests/check_design_bad.log
	@echo "check_design failed the bad case as it should"

.PHONY: early-peg_shard
early-peg_shard:
	signoff run signoff/peg_shard.toml --early $(PLACED) --out build/shard_flow/early

.PHONY: picture-peg_shard
picture-peg_shard:
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(PLACED) PICTURE_FILE=runs/peg_shard_placed.png \
	  $(OPENROAD) flow/common/picture.tcl

.PHONY: picture-peg_shard-routed
picture-peg_shard-routed:
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(SHARD)/6_final.odb PICTURE_FILE=runs/peg_shard_routed.png \
	  $(OPENROAD) flow/common/picture.tcl

# The flow through global placement and chain stitching, held to the design checks in every
# mode and to the floorplan and scan targets; both checks must also fail their bad cases.
.PHONY: ci-flow
ci-flow: global-place-peg_shard
	@$(call shard_stage,3_2_stitch,$(SHARD)/3_1_global.odb,scan_stitch)
	for mode in func shift capture; do \
	  LEVEL=peg_shard MODE=$$mode CHECK_DATABASE=$(SHARD)/3_2_stitch.odb $(OPENROAD) flow/common/check_design.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory check-peg_shard test-check-floorplan test-check-design PLACED=$(SHARD)/3_2_stitch.odb

# ------------------------------------------------------------------------------
# top level
# ------------------------------------------------------------------------------
# The top's stages and targets (synth-damodar_peg, floorplan-damodar_peg, place-damodar_peg)
# live in mk/damodar_peg.mk. They read the shard's abstract, which this rule builds.
SHARD_LEF ?= $(SHARD)/peg_shard.lef
SHARD_LIB_SLOW ?= $(SHARD)/peg_shard_slow.lib
$(SHARD_LEF) $(SHARD_LIB_SLOW) &:
	$(MAKE) --no-print-directory abstract-peg_shard

# Both levels from a clean checkout to GDS, the signoff command on each and the project's own
# checks. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# The same run with the release bars: signoff --release at each level after its recorded run,
# and the hand-off views of the run's databases with its flat timing
.PHONY: release
release:
	SIGNOFF_RELEASE=1 bash scripts/signoff_all.sh

include mk/model.mk

LEVELS := peg_shard
ifneq ($(wildcard mk/damodar_peg.mk),)
include mk/damodar_peg.mk
LEVELS += damodar_peg
endif
include mk/checks.mk
include mk/targets.mk
include mk/handoff.mk
include mk/clock_report.mk
include mk/handoff_sdc.mk

.PHONY: synth floorplan place
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# ------------------------------------------------------------------------------
# continuous integration
# ------------------------------------------------------------------------------
.PHONY: ci
ci:
	bash scripts/ci.sh
