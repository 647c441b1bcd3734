# Hand-off constraints: one SDC per level, mode and corner, with every port delay a number
# Included by the Makefile after mk/handoff.mk, which gives HANDOFF, HANDOFF_SHARD and HANDOFF_TOP.

HANDOFF_SDC ?= $(HANDOFF_STAGES)/sdc
HANDOFF_SDC_MODES := func shift capture
HANDOFF_SDC_CORNERS ?= slow typ fast
HANDOFF_SDC_TOP_CORNERS ?= $(HANDOFF_SDC_CORNERS)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_RUN_SHARD ?= unnamed
HANDOFF_RUN_TOP ?= unnamed
HANDOFF_SDC_CPUS ?= 12-13
HANDOFF_SDC_OPENROAD := taskset -c $(HANDOFF_SDC_CPUS) openroad -exit -no_init -threads 2
HANDOFF_SDC_STA := taskset -c $(HANDOFF_SDC_CPUS) sta -no_splash -threads 2 -exit

# With the kit's sequential Liberty, OpenSTA leaves the flops behind clock gates unclocked in
# shift mode. These sessions read copies without the condition that causes it, as sign-off does.
HANDOFF_SDC_LIBERTY := $(HANDOFF_SDC)/liberty
HANDOFF_SDC_SEQ := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%,$(HANDOFF_SDC_LIBERTY)/%, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib))

$(HANDOFF_SDC_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/handoff/clock_gate_liberty.tcl
	@mkdir -p $(@D)
	tclsh flow/handoff/clock_gate_liberty.tcl $< $@

# Each SDC is resolved on the routed database with the parasitics that the hand-off ships for
# its corner. Arguments: level, mode, corner, database folder, run name, shard Liberty.
handoff_sdc = $(STAGE) $(HANDOFF_SDC)/stages $(1)_$(2)_$(3).sdc $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
  "$(4)/6_final.odb $(HANDOFF)/$(1)/$(1)_$(3).spef $(6) $(HANDOFF_SDC_SEQ) constraints/$(1)_$(2).sdc \
  /opt/signoff/sdc.tcl flow/common/platform.tcl flow/handoff/sdc.tcl" "run=$(5)" -- \
  env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) VIEW_CORNER=$(3) HANDOFF_DATABASE=$(4)/6_final.odb \
  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef HANDOFF_SHARD_LIB=$(6) HANDOFF_SEQ_LIBERTY=$(HANDOFF_SDC_LIBERTY) \
  HANDOFF_RUN='$(5)' HANDOFF_OUTPUT=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF_SDC_OPENROAD) flow/handoff/sdc.tcl

.PHONY: do-handoff-sdc
do-handoff-sdc: $(HANDOFF_SDC_SEQ)
	@mkdir -p $(HANDOFF)/peg_shard $(HANDOFF)/damodar_peg
	@for mode in $(HANDOFF_SDC_MODES); do \
	  for corner in $(HANDOFF_SDC_CORNERS); do \
	    $(call handoff_sdc,peg_shard,$${mode},$${corner},$(HANDOFF_SHARD),$(HANDOFF_RUN_SHARD)); \
	  done; \
	  for corner in $(HANDOFF_SDC_TOP_CORNERS); do \
	    $(call handoff_sdc,damodar_peg,$${mode},$${corner},$(HANDOFF_TOP),$(HANDOFF_RUN_TOP),$(HANDOFF)/peg_shard/peg_shard_$${corner}.lib); \
	  done; \
	done

# Each SDC read in plain OpenSTA on the hand-off netlist, Liberty and SPEF of its corner, and
# held to the budgets of the sign-off run. Arguments: level, mode, corner, SDC.
handoff_sdc_check = env CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) CHECK_HANDOFF=$(HANDOFF) \
  CHECK_SIGNOFF=$(HANDOFF_SIGNOFF) CHECK_SEQ_LIBERTY=$(HANDOFF_SDC_LIBERTY) CHECK_WORK=$(HANDOFF_SDC)/check \
  $(HANDOFF_SDC_STA) scripts/handoff_sdc_check.tcl

.PHONY: check-handoff-sdc
check-handoff-sdc: $(HANDOFF_SDC_SEQ)
	@mkdir -p $(HANDOFF_SDC)/check
	@failed=0; \
	for level in peg_shard damodar_peg; do \
	  corners="$(HANDOFF_SDC_CORNERS)"; \
	  if [ $$level = damodar_peg ]; then corners="$(HANDOFF_SDC_TOP_CORNERS)"; fi; \
	  for mode in $(HANDOFF_SDC_MODES); do \
	    for corner in $$corners; do \
	      name=$${level}_$${mode}_$$corner; \
	      log=$(HANDOFF_SDC)/check/$$name.log; \
	      $(call handoff_sdc_check,$$level,$$mode,$$corner,$(HANDOFF)/$$level/$$name.sdc) > $$log 2>&1 || failed=1; \
	      grep "^$$name.sdc: " $$log || { echo "$$name.sdc: no result, see $$log, FAIL"; failed=1; }; \
	    done; \
	  done; \
	done; \
	if [ $$failed = 0 ]; then echo "check-handoff-sdc: PASS"; else echo "check-handoff-sdc: FAIL"; exit 1; fi

# The check must fail on the working SDC, which sources the sign-off file, on a budget 5 ps off
# and on an output without its delay.
HANDOFF_SDC_TESTS := $(HANDOFF_SDC)/tests
HANDOFF_SDC_CASE := $(HANDOFF)/peg_shard/peg_shard_func_slow.sdc

.PHONY: test-handoff-sdc
test-handoff-sdc: $(HANDOFF_SDC_SEQ)
	@rm -rf $(HANDOFF_SDC_TESTS)
	@mkdir -p $(HANDOFF_SDC_TESTS)
	grep -q "^set_input_delay -clock core_clk -max [0-9.]* \[get_ports xc_credit\]$$" $(HANDOFF_SDC_CASE)
	awk '/^set_input_delay -clock core_clk -max .* \[get_ports xc_credit\]$$/ { $$5 = sprintf("%.3f", $$5 + 5) } { print }' \
	  $(HANDOFF_SDC_CASE) > $(HANDOFF_SDC_TESTS)/budget_off.sdc
	grep -q "^set_output_delay .*\[get_ports bc_credit\]$$" $(HANDOFF_SDC_CASE)
	grep -v "^set_output_delay .*\[get_ports bc_credit\]$$" $(HANDOFF_SDC_CASE) > $(HANDOFF_SDC_TESTS)/no_output_delay.sdc
	if $(call handoff_sdc_check,damodar_peg,func,slow,constraints/damodar_peg_func.sdc) > $(HANDOFF_SDC_TESTS)/working.log 2>&1; then \
	  echo "handoff_sdc_check passed the working SDC"; exit 1; fi
	grep -q "FAIL: damodar_peg_func.sdc line [0-9]* sources a file" $(HANDOFF_SDC_TESTS)/working.log
	for case in budget_off no_output_delay; do \
	  if $(call handoff_sdc_check,peg_shard,func,slow,$(HANDOFF_SDC_TESTS)/$$case.sdc) > $(HANDOFF_SDC_TESTS)/$$case.log 2>&1; then \
	    echo "handoff_sdc_check passed the bad case $$case"; exit 1; fi; \
	done
	grep -Eq "FAIL: xc_credit -max input budget is 6[23][0-9.]+ ps, sign-off's 625.000 ps \(off by (4.999|5.000|5.001) ps\)" \
	  $(HANDOFF_SDC_TESTS)/budget_off.log
	grep -q "FAIL: bc_credit has no -max output delay, which sign-off has" $(HANDOFF_SDC_TESTS)/no_output_delay.log
	grep -q "FAIL: check_setup: no output delay on bc_credit$$" $(HANDOFF_SDC_TESTS)/no_output_delay.log
	@grep -h FAIL $(HANDOFF_SDC_TESTS)/*.log
	@echo "handoff_sdc_check failed every bad case as it should"
