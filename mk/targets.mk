# Targets that sign-off does not measure: the target check of each level and flat timing.
# Included by the Makefile, which gives FLOW_HOME, PLATFORM_DIR and SHARD_LATENCY.

TARGETS := build/targets
TARGETS_CPUS ?= 12-14
TARGETS_OPENROAD := taskset -c $(TARGETS_CPUS) openroad -exit -no_init -threads 2
TARGETS_STA := taskset -c $(TARGETS_CPUS) sta -no_init -no_splash -threads 2 -exit

# The routed databases by default; a placed one can be named instead while the flow is short of routing.
TARGETS_SHARD_DB ?= build/peg_shard/6_final.odb
TARGETS_TOP_DB ?= build/damodar_peg/6_final.odb

.PHONY: help-targets
help-targets:
	@echo "make targets-peg_shard     hold buffer area, SLVT share, utilization and SRAM power of the shard (TARGETS_SHARD_DB)"
	@echo "make targets-damodar_peg   hold buffer area and SLVT share of the top and of the whole block (TARGETS_TOP_DB)"
	@echo "make test-targets          the target check on a shard with faults, which must fail"
	@echo "make flat-timing           flat timing of both levels at SS and FF from the sign-off runs' netlists and SPEF"
	@echo "make flat-netlists         netlists of the placed databases, for flat timing before routing"

.PHONY: targets-peg_shard
targets-peg_shard:
	@mkdir -p $(TARGETS)/peg_shard
	@TARGETS_DATABASE=$(TARGETS_SHARD_DB) TARGETS_REPORTS=$(TARGETS)/peg_shard \
	  $(TARGETS_OPENROAD) scripts/check_targets.tcl > $(TARGETS)/peg_shard/check_targets.log 2>&1 \
	  || { grep -E '^(check_targets|target |hold|SLVT|shard|SRAM)' $(TARGETS)/peg_shard/check_targets.log; exit 1; }
	@grep -E '^(check_targets|target |hold|SLVT|shard|SRAM)' $(TARGETS)/peg_shard/check_targets.log

# The whole block counts each shard copy with the shard's figures, so the shard is checked first.
.PHONY: targets-damodar_peg
targets-damodar_peg: targets-peg_shard
	@mkdir -p $(TARGETS)/damodar_peg
	@TARGETS_DATABASE=$(TARGETS_TOP_DB) TARGETS_REPORTS=$(TARGETS)/damodar_peg \
	  TARGETS_SHARD_FIGURES=$(TARGETS)/peg_shard/figures.txt \
	  $(TARGETS_OPENROAD) scripts/check_targets.tcl > $(TARGETS)/damodar_peg/check_targets.log 2>&1 \
	  || { grep -E '^(check_targets|target |hold|SLVT)' $(TARGETS)/damodar_peg/check_targets.log; exit 1; }
	@grep -E '^(check_targets|target |hold|SLVT)' $(TARGETS)/damodar_peg/check_targets.log

# The target check must fail every target on a placed shard with faults, and fail the top when
# the shard's figures are missing. The flat timing summary must fail six faulty figures, and a
# session must refuse to run without parasitics.
TARGETS_CASE_DB ?= build/peg_shard/3_3_placed.odb
TARGETS_TOP_CASE_DB ?= build/damodar_peg/3_2_stitch.odb

.PHONY: test-targets
test-targets:
	@mkdir -p $(TARGETS)/tests
	CASE_INPUT=$(TARGETS_CASE_DB) CASE_OUTPUT=$(TARGETS)/tests/targets_bad.odb \
	  $(TARGETS_OPENROAD) tests/cases/targets_bad.tcl > $(TARGETS)/tests/targets_bad_case.log 2>&1
	if TARGETS_DATABASE=$(TARGETS)/tests/targets_bad.odb TARGETS_REPORTS=$(TARGETS)/tests/bad \
	  $(TARGETS_OPENROAD) scripts/check_targets.tcl > $(TARGETS)/tests/targets_bad.log 2>&1; then \
	  echo "check_targets passed a shard with faults"; exit 1; fi
	grep -E 'FAIL' $(TARGETS)/tests/targets_bad.log
	grep -q '^hold cell area, peg_shard .* FAIL$$' $(TARGETS)/tests/targets_bad.log
	grep -q '^SLVT cells, peg_shard .* FAIL$$' $(TARGETS)/tests/targets_bad.log
	grep -q '^shard utilization .* FAIL$$' $(TARGETS)/tests/targets_bad.log
	grep -q '^SRAM power, least of 7 .* FAIL$$' $(TARGETS)/tests/targets_bad.log
	if TARGETS_DATABASE=$(TARGETS_TOP_CASE_DB) TARGETS_REPORTS=$(TARGETS)/tests/top \
	  TARGETS_SHARD_FIGURES=$(TARGETS)/tests/no_such_figures.txt \
	  $(TARGETS_OPENROAD) scripts/check_targets.tcl > $(TARGETS)/tests/targets_top.log 2>&1; then \
	  echo "check_targets passed a top without the shard's figures"; exit 1; fi
	grep 'cannot be computed' $(TARGETS)/tests/targets_top.log
	@echo "check_targets failed both bad cases as it should"
	rm -rf $(TARGETS)/tests/flat_bad
	CASE_OUTPUT=$(TARGETS)/tests/flat_bad tclsh tests/cases/targets_flat_bad.tcl
	if FLAT_OUTPUT=$(TARGETS)/tests/flat_bad tclsh scripts/flat_timing_summary.tcl > $(TARGETS)/tests/flat_bad.log 2>&1; then \
	  echo "flat_timing_summary passed figures with faults"; exit 1; fi
	grep -q '^func     slow .* FAIL$$' $(TARGETS)/tests/flat_bad.log
	grep -q '^shift    fast .* none .* FAIL$$' $(TARGETS)/tests/flat_bad.log
	grep -q '^u_shard_3 .* FAIL$$' $(TARGETS)/tests/flat_bad.log
	grep -q '^insertion, latest .* FAIL$$' $(TARGETS)/tests/flat_bad.log
	grep -q '^skew over all sinks .* FAIL$$' $(TARGETS)/tests/flat_bad.log
	grep -q '^u_shard_5 latency.* FAIL$$' $(TARGETS)/tests/flat_bad.log
	test "$$(grep -c 'FAIL$$' $(TARGETS)/tests/flat_bad.log)" -eq 6
	if FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_SHARD_NETLIST=$(FLAT_SHARD_NETLIST) FLAT_PUBLISHED_LATENCY=220 FLAT_SHARD_ENTRY=1.0 FLAT_OUTPUT=$(TARGETS)/tests/flat_no_spef \
	  $(TARGETS_STA) scripts/flat_timing.tcl > $(TARGETS)/tests/flat_no_spef.log 2>&1; then \
	  echo "flat_timing ran without parasitics"; exit 1; fi
	grep 'not set: FLAT_TOP_SPEF FLAT_SHARD_SPEF' $(TARGETS)/tests/flat_no_spef.log
	@echo "flat timing failed its bad cases as it should"

# Flat timing reads what the sign-off runs write: OUT/layout/final.v and OUT/parasitics/CORNER.spef.
SIGNOFF_OUT_SHARD ?= build/signoff/peg_shard
SIGNOFF_OUT_TOP ?= build/signoff/damodar_peg
FLAT_SLOW_CORNER ?= SS
FLAT_FAST_CORNER ?= FF
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT_TOP)/layout/final.v
FLAT_SHARD_NETLIST ?= $(SIGNOFF_OUT_SHARD)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(SIGNOFF_OUT_TOP)/parasitics/$(FLAT_SLOW_CORNER).spef
FLAT_TOP_SPEF_fast ?= $(SIGNOFF_OUT_TOP)/parasitics/$(FLAT_FAST_CORNER).spef
FLAT_SHARD_SPEF_slow ?= $(SIGNOFF_OUT_SHARD)/parasitics/$(FLAT_SLOW_CORNER).spef
FLAT_SHARD_SPEF_fast ?= $(SIGNOFF_OUT_SHARD)/parasitics/$(FLAT_FAST_CORNER).spef
FLAT_PUBLISHED_LATENCY ?= $(SHARD_LATENCY)
FLAT_SHARD_ENTRY ?= $(SHARD_ENTRY)
FLAT_OUTPUT ?= $(TARGETS)/flat

# One sta session for each mode and corner, as sign-off times them. FLAT_NO_SPEF=1 runs them
# without parasitics, and the summary then fails as an estimate.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUTPUT)
	@rm -f $(FLAT_OUTPUT)/*.txt $(FLAT_OUTPUT)/*.rpt
	@status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then top_spef=$(FLAT_TOP_SPEF_slow); shard_spef=$(FLAT_SHARD_SPEF_slow); \
	  else top_spef=$(FLAT_TOP_SPEF_fast); shard_spef=$(FLAT_SHARD_SPEF_fast); fi; \
	  for mode in func shift capture; do \
	    echo "flat timing: $$mode at $$corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SHARD_NETLIST=$(FLAT_SHARD_NETLIST) \
	      FLAT_TOP_SPEF=$$top_spef FLAT_SHARD_SPEF=$$shard_spef FLAT_PUBLISHED_LATENCY=$(FLAT_PUBLISHED_LATENCY) FLAT_SHARD_ENTRY=$(FLAT_SHARD_ENTRY) \
	      FLAT_OUTPUT=$(FLAT_OUTPUT) FLAT_NO_SPEF=$(FLAT_NO_SPEF) \
	      $(TARGETS_STA) scripts/flat_timing.tcl > $(FLAT_OUTPUT)/$${mode}_$$corner.log 2>&1 \
	      || { status=1; grep -E 'flat_timing: (FAIL|ESTIMATE)|^Error' $(FLAT_OUTPUT)/$${mode}_$$corner.log; }; \
	  done; \
	done; \
	FLAT_OUTPUT=$(FLAT_OUTPUT) tclsh scripts/flat_timing_summary.tcl || status=1; \
	exit $$status

# Netlists of the placed databases, for flat timing before the sign-off runs exist
FLAT_SHARD_DB ?= build/peg_shard/3_3_placed.odb
FLAT_TOP_DB ?= build/damodar_peg/3_2_stitch.odb

.PHONY: flat-netlists
flat-netlists:
	@mkdir -p $(TARGETS)/netlists
	NETLIST_DATABASE=$(FLAT_SHARD_DB) NETLIST_OUTPUT=$(TARGETS)/netlists/peg_shard.v \
	  $(TARGETS_OPENROAD) scripts/flat_timing_netlist.tcl > $(TARGETS)/netlists/peg_shard.log 2>&1
	NETLIST_DATABASE=$(FLAT_TOP_DB) NETLIST_OUTPUT=$(TARGETS)/netlists/damodar_peg.v \
	  $(TARGETS_OPENROAD) scripts/flat_timing_netlist.tcl > $(TARGETS)/netlists/damodar_peg.log 2>&1
