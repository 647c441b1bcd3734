# Hand-off views for chip integration, built from the final databases of both levels
# Included by the Makefile after the levels' own files, which give STAGE, SHARD, TOP and FLAT_OUTPUT.

HANDOFF ?= build/handoff
HANDOFF_STAGES ?= build/handoff_stages
HANDOFF_SHARD ?= $(SHARD)
HANDOFF_TOP ?= $(TOP)
HANDOFF_FLAT ?= $(FLAT_OUTPUT)
HANDOFF_WITHOUT_FLAT ?=
HANDOFF_CPUS ?= 12-14
HANDOFF_OPENROAD := taskset -c $(HANDOFF_CPUS) openroad -exit -no_init -threads 2
HANDOFF_PYTHON := taskset -c $(HANDOFF_CPUS) $(PYTHON_EXE)

# The top is built on the shard's views, so the two levels run in this order.
.PHONY: handoff
handoff: views-peg_shard final-damodar_peg
	@$(MAKE) --no-print-directory do-handoff
.NOTPARALLEL: handoff

# Every view is a stage of its own, redone when the content of its inputs changes.
handoff_copy = $(STAGE) $(HANDOFF_STAGES) $(notdir $(2)) $(2) "$(1)" "" -- cp $(1) $(2)

# The SDCs are resolved on the SPEF that the hand-off ships, so they follow the views.
.PHONY: do-handoff
do-handoff: do-handoff-flat do-handoff-top do-handoff-shard do-handoff-sdc check-handoff-sdc
	@$(STAGE) $(HANDOFF_STAGES) README.txt $(HANDOFF)/README.txt \
	  "$$(find $(HANDOFF) -type f ! -name README.txt | sort) \
	  $(HANDOFF_STAGES)/damodar_peg_gds.txt $(HANDOFF_STAGES)/peg_shard_gds.txt $(HANDOFF_STAGES)/damodar_peg_lef.txt \
	  $(HANDOFF_STAGES)/damodar_peg_keepout.txt \
	  scripts/handoff_readme.tcl" "without_flat=$(HANDOFF_WITHOUT_FLAT)" -- \
	  env HANDOFF=$(HANDOFF) HANDOFF_STAGES=$(HANDOFF_STAGES) HANDOFF_WITHOUT_FLAT=$(HANDOFF_WITHOUT_FLAT) \
	  tclsh scripts/handoff_readme.tcl
	@echo "handoff: views in $(HANDOFF), listed in $(HANDOFF)/README.txt"
.NOTPARALLEL: do-handoff

# top level
HANDOFF_TOP_OUT := $(HANDOFF)/damodar_peg
HANDOFF_REGIONS := flow/handoff/pll_regions.tcl $(TOP_FLOW)/geometry.tcl
top_model = $(STAGE) $(HANDOFF_STAGES) damodar_peg_$(1).lib $(HANDOFF_TOP_OUT)/damodar_peg_$(1).lib \
  "$(HANDOFF_TOP)/6_final.odb $(HANDOFF_SHARD)/peg_shard_$(1).lib flow/common/platform.tcl flow/handoff/timing_model.tcl \
  constraints/damodar_peg_func.sdc" "" -- \
  env VIEW_CORNER=$(1) HANDOFF_DATABASE=$(HANDOFF_TOP)/6_final.odb HANDOFF_SHARD_LIB=$(HANDOFF_SHARD)/peg_shard_$(1).lib \
  HANDOFF_WORK=$(HANDOFF_STAGES) HANDOFF_OUTPUT=$(HANDOFF_TOP_OUT) $(HANDOFF_OPENROAD) flow/handoff/timing_model.tcl

.PHONY: do-handoff-top
do-handoff-top:
	@mkdir -p $(HANDOFF_TOP_OUT)
	@rm -f $(foreach mode,func shift capture,$(HANDOFF_TOP_OUT)/damodar_peg_$(mode).sdc)
	@$(STAGE) $(HANDOFF_STAGES) damodar_peg.gds $(HANDOFF_TOP_OUT)/damodar_peg.gds \
	  "$(HANDOFF_TOP)/6_final.gds flow/handoff/gds_check.py" "" -- \
	  $(HANDOFF_PYTHON) flow/handoff/gds_check.py $(HANDOFF_TOP)/6_final.gds --cell peg_shard \
	  --report $(HANDOFF_STAGES)/damodar_peg_gds.txt --copy-to $(HANDOFF_TOP_OUT)/damodar_peg.gds
	@$(STAGE) $(HANDOFF_STAGES) damodar_peg_abstract $(HANDOFF_STAGES)/damodar_peg_unchecked.lef \
	  "$(HANDOFF_TOP)/6_final.odb flow/handoff/abstract.tcl $(HANDOFF_REGIONS)" "" -- \
	  env HANDOFF_DATABASE=$(HANDOFF_TOP)/6_final.odb HANDOFF_WORK=$(HANDOFF_STAGES) \
	  HANDOFF_OUTPUT=$(HANDOFF_STAGES)/damodar_peg_unchecked.lef $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl
	@$(STAGE) $(HANDOFF_STAGES) damodar_peg.lef $(HANDOFF_TOP_OUT)/damodar_peg.lef \
	  "$(HANDOFF_TOP)/6_final.odb $(HANDOFF_STAGES)/damodar_peg_unchecked.lef flow/handoff/abstract_check.tcl \
	  $(HANDOFF_REGIONS)" "" -- \
	  env HANDOFF_DATABASE=$(HANDOFF_TOP)/6_final.odb HANDOFF_LEF=$(HANDOFF_STAGES)/damodar_peg_unchecked.lef \
	  HANDOFF_REPORT=$(HANDOFF_STAGES)/damodar_peg_keepout.txt HANDOFF_OUTPUT=$(HANDOFF_TOP_OUT)/damodar_peg.lef \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract_check.tcl
	@$(STAGE) $(HANDOFF_STAGES) damodar_peg.v $(HANDOFF_TOP_OUT)/damodar_peg.v \
	  "$(HANDOFF_TOP)/6_final.odb flow/handoff/netlist.tcl" "" -- \
	  env HANDOFF_DATABASE=$(HANDOFF_TOP)/6_final.odb HANDOFF_OUTPUT=$(HANDOFF_TOP_OUT)/damodar_peg.v \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl
	@$(call top_model,slow)
	@$(call top_model,typ)
	@$(call top_model,fast)

# shard
HANDOFF_SHARD_OUT := $(HANDOFF)/peg_shard
HANDOFF_SHARD_SDC := constraints/peg_shard_func.sdc constraints/peg_shard_shift.sdc constraints/peg_shard_capture.sdc

.PHONY: do-handoff-shard
do-handoff-shard:
	@mkdir -p $(HANDOFF_SHARD_OUT)
	@rm -f $(foreach mode,func shift capture,$(HANDOFF_SHARD_OUT)/peg_shard_$(mode).sdc)
	@$(STAGE) $(HANDOFF_STAGES) peg_shard.gds $(HANDOFF_SHARD_OUT)/peg_shard.gds \
	  "$(HANDOFF_SHARD)/6_final.gds flow/handoff/gds_check.py" "" -- \
	  $(HANDOFF_PYTHON) flow/handoff/gds_check.py $(HANDOFF_SHARD)/6_final.gds --cell peg_shard \
	  --report $(HANDOFF_STAGES)/peg_shard_gds.txt --copy-to $(HANDOFF_SHARD_OUT)/peg_shard.gds
	@$(STAGE) $(HANDOFF_STAGES) peg_shard.v $(HANDOFF_SHARD_OUT)/peg_shard.v \
	  "$(HANDOFF_SHARD)/6_final.odb flow/handoff/netlist.tcl" "" -- \
	  env HANDOFF_DATABASE=$(HANDOFF_SHARD)/6_final.odb HANDOFF_OUTPUT=$(HANDOFF_SHARD_OUT)/peg_shard.v \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl
	@$(call handoff_copy,$(HANDOFF_SHARD)/peg_shard.lef,$(HANDOFF_SHARD_OUT)/peg_shard.lef)
	@for corner in slow typ fast; do \
	  $(call handoff_copy,$(HANDOFF_SHARD)/peg_shard_$$corner.lib,$(HANDOFF_SHARD_OUT)/peg_shard_$$corner.lib); \
	  $(call handoff_copy,$(HANDOFF_SHARD)/views/peg_shard_$$corner.spef,$(HANDOFF_SHARD_OUT)/peg_shard_$$corner.spef); \
	done
	@$(STAGE) $(HANDOFF_STAGES) peg_shard_datasheet.txt $(HANDOFF_SHARD_OUT)/peg_shard_datasheet.txt \
	  "$(HANDOFF_SHARD)/6_final.odb $(HANDOFF_SHARD)/peg_shard.lef $(HANDOFF_SHARD)/reports/published_latency.txt \
	  $(foreach corner,slow typ fast,$(HANDOFF_SHARD)/peg_shard_$(corner).lib) $(HANDOFF_SHARD_SDC) \
	  signoff/peg_shard.limits.toml scripts/shard_datasheet.tcl" "" -- \
	  env DATASHEET_SHARD_DIR=$(HANDOFF_SHARD) DATASHEET_OUTPUT=$(HANDOFF_SHARD_OUT)/peg_shard_datasheet.txt \
	  $(HANDOFF_OPENROAD) scripts/shard_datasheet.tcl

# Flat timing reports go with the views. A hand-off without them must be asked for.
.PHONY: do-handoff-flat
do-handoff-flat:
	@if [ -f $(HANDOFF_FLAT)/flat_timing.txt ]; then \
	  $(STAGE) $(HANDOFF_STAGES) flat_timing $(HANDOFF)/flat_timing/flat_timing.txt "$$(find $(HANDOFF_FLAT) -type f | sort)" "" -- \
	    bash -c 'rm -rf $(HANDOFF)/flat_timing && mkdir -p $(HANDOFF)/flat_timing && cp -pr $(HANDOFF_FLAT)/. $(HANDOFF)/flat_timing/'; \
	elif [ "$(HANDOFF_WITHOUT_FLAT)" = 1 ]; then \
	  rm -rf $(HANDOFF)/flat_timing; \
	  echo "handoff: no flat timing reports in $(HANDOFF_FLAT); the hand-off goes without them, as HANDOFF_WITHOUT_FLAT=1 asks"; \
	else \
	  echo "handoff: FAIL: no flat timing reports in $(HANDOFF_FLAT) (flat_timing.txt is missing)."; \
	  echo "handoff: run make flat-timing first, or give HANDOFF_WITHOUT_FLAT=1 to hand off without them."; \
	  exit 1; \
	fi

# The datasheet must fail on a shard run without its latency report and on one whose report
# lacks the arrival at the clock pin's loads, the README on a folder without views, the GDS check
# on a layout without the shard's cell and on the top merged with the shard's GDS as it is, and
# the abstract check on the top's abstract with obstructions over the whole die and on one with
# an obstruction left out.
HANDOFF_TESTS ?= $(HANDOFF_STAGES)/tests
HANDOFF_TEST_RUN := 6_final.odb peg_shard.lef peg_shard_slow.lib peg_shard_typ.lib peg_shard_fast.lib

.PHONY: test-handoff
test-handoff:
	@rm -rf $(HANDOFF_TESTS)
	@for case in no_latency no_entry; do \
	  mkdir -p $(HANDOFF_TESTS)/$$case/reports; \
	  for file in $(HANDOFF_TEST_RUN); do ln -s $(abspath $(HANDOFF_SHARD))/$$file $(HANDOFF_TESTS)/$$case/$$file; done; \
	done
	grep -v "^arrival at the clock pin's loads" $(HANDOFF_SHARD)/reports/published_latency.txt \
	  > $(HANDOFF_TESTS)/no_entry/reports/published_latency.txt
	for case in no_latency no_entry; do \
	  if DATASHEET_SHARD_DIR=$(HANDOFF_TESTS)/$$case DATASHEET_OUTPUT=$(HANDOFF_TESTS)/$$case/peg_shard_datasheet.txt \
	    $(HANDOFF_OPENROAD) scripts/shard_datasheet.tcl > $(HANDOFF_TESTS)/$$case.log 2>&1; then \
	    echo "shard_datasheet wrote a datasheet for the bad case $$case"; exit 1; fi; \
	  test ! -e $(HANDOFF_TESTS)/$$case/peg_shard_datasheet.txt; \
	  grep FAIL $(HANDOFF_TESTS)/$$case.log; \
	done
	grep -q "FAIL: .*/no_latency/reports/published_latency.txt is missing" $(HANDOFF_TESTS)/no_latency.log
	grep -q "FAIL: .*/no_entry/reports/published_latency.txt has no line \"arrival at the clock pin's loads" \
	  $(HANDOFF_TESTS)/no_entry.log
	mkdir -p $(HANDOFF_TESTS)/empty/damodar_peg $(HANDOFF_TESTS)/empty/peg_shard
	if HANDOFF=$(HANDOFF_TESTS)/empty HANDOFF_STAGES=$(HANDOFF_TESTS)/empty tclsh scripts/handoff_readme.tcl \
	  > $(HANDOFF_TESTS)/readme_empty.log 2>&1; then echo "handoff_readme listed a folder without views"; exit 1; fi
	grep -q "FAIL: .*/empty/damodar_peg/damodar_peg.gds is missing" $(HANDOFF_TESTS)/readme_empty.log
	test ! -e $(HANDOFF_TESTS)/empty/README.txt
	if $(HANDOFF_PYTHON) flow/handoff/gds_check.py $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds --cell peg_shard \
	  --report $(HANDOFF_TESTS)/gds_no_shard.txt --copy-to $(HANDOFF_TESTS)/gds_no_shard.gds \
	  > $(HANDOFF_TESTS)/gds_no_shard.log 2>&1; then echo "gds_check passed a layout without the shard"; exit 1; fi
	grep -q "FAIL: .* has no cell peg_shard" $(HANDOFF_TESTS)/gds_no_shard.log
	test ! -e $(HANDOFF_TESTS)/gds_no_shard.gds
	GDS_ALLOW_EMPTY='fakeram.*' taskset -c $(HANDOFF_CPUS) klayout -zz -rd design_name=damodar_peg \
	  -rd in_def=$(HANDOFF_TOP)/6_final.def -rd tech_file=$(HANDOFF_TOP)/6_final.lyt -rd seal_file= -rd layer_map= \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(HANDOFF_SHARD)/6_final.gds" \
	  -rd out_file=$(HANDOFF_TESTS)/gds_doubled.gds -r $(FLOW_HOME)/util/def2stream.py > $(HANDOFF_TESTS)/gds_merge.log 2>&1
	if $(HANDOFF_PYTHON) flow/handoff/gds_check.py $(HANDOFF_TESTS)/gds_doubled.gds --cell peg_shard \
	  --report $(HANDOFF_TESTS)/gds_doubled.txt --copy-to $(HANDOFF_TESTS)/gds_doubled_copy.gds \
	  > $(HANDOFF_TESTS)/gds_doubled.log 2>&1; then echo "gds_check passed a layout with doubled cells"; exit 1; fi
	grep "FAIL: .* leaf cells in .* hold every shape twice" $(HANDOFF_TESTS)/gds_doubled.log
	test ! -e $(HANDOFF_TESTS)/gds_doubled_copy.gds
	mkdir -p $(HANDOFF_TESTS)/abstract
	HANDOFF_DATABASE=$(HANDOFF_TOP)/6_final.odb HANDOFF_WORK=$(HANDOFF_TESTS)/abstract \
	  HANDOFF_OUTPUT=$(HANDOFF_TESTS)/abstract/damodar_peg.lef $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl \
	  > $(HANDOFF_TESTS)/abstract.log 2>&1
	CASE_INPUT=$(HANDOFF_TESTS)/abstract/damodar_peg.lef CASE_OUTPUT=$(HANDOFF_TESTS)/abstract tclsh tests/cases/abstract_bad.tcl
	for case in whole_die gap; do \
	  if HANDOFF_DATABASE=$(HANDOFF_TOP)/6_final.odb HANDOFF_LEF=$(HANDOFF_TESTS)/abstract/$$case.lef \
	    HANDOFF_OUTPUT=$(HANDOFF_TESTS)/abstract/$${case}_checked.lef $(HANDOFF_OPENROAD) flow/handoff/abstract_check.tcl \
	    > $(HANDOFF_TESTS)/abstract_$$case.log 2>&1; then echo "abstract_check passed the bad case $$case"; exit 1; fi; \
	  test ! -e $(HANDOFF_TESTS)/abstract/$${case}_checked.lef; \
	  grep "FAIL: M[1-7]:" $(HANDOFF_TESTS)/abstract_$$case.log; \
	done
	grep -q "FAIL: M1: the obstructions cover .* um2 of the keep-out" $(HANDOFF_TESTS)/abstract_whole_die.log
	grep -q "FAIL: M7: the obstructions cover .* um2 of the strip" $(HANDOFF_TESTS)/abstract_whole_die.log
	grep -q "FAIL: M4: .* um2 of the die outside the keep-out and strip is not obstructed" $(HANDOFF_TESTS)/abstract_gap.log
	@echo "the hand-off scripts failed every bad case as they should"
