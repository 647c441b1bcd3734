# Where each level's clock latency goes, and what its tree costs: the stage table of the routed
# database at SS on the sign-off run's extracted parasitics (flow/common/clock_stages.tcl), and the
# tree's cells with their power in the sign-off power run (scripts/clock_cells.py). Reads the final
# databases and the sign-off folders that `make signoff` leaves; the run records quote the output.

CLOCK_REPORT := build/clock_report
CLOCK_REPORT_OPENROAD := $(CHECK_PINNED) openroad -exit -no_init -threads 1
SHARD_SIGNOFF ?= build/signoff/peg_shard
TOP_SIGNOFF ?= build/signoff/damodar_peg
TOP_FINAL ?= $(TOP)/6_final.odb

# The shard's table counts from its pin at the published latency's 60 ps transition, without the
# SDC's driving cell, as the views stage measures the latency.
.PHONY: clock-report
clock-report:
	@mkdir -p $(CLOCK_REPORT)
	@for file in $(SHARD)/6_final.odb $(SHARD)/views/peg_shard_views.sdc $(SHARD)/peg_shard_slow.lib \
	  $(SHARD_SIGNOFF)/parasitics/SS.spef $(TOP_SIGNOFF)/parasitics/SS.spef $(TOP_FINAL); do \
	  test -f $$file || { echo "clock-report: $$file is missing"; exit 1; }; done
	CLOCK_STAGES_DB=$(SHARD)/6_final.odb CLOCK_STAGES_SPEF=$(SHARD_SIGNOFF)/parasitics/SS.spef \
	  CLOCK_STAGES_SDC=$(SHARD)/views/peg_shard_views.sdc CLOCK_STAGES_LIBS= CLOCK_STAGES_CLOCK_TRANSITION=60 \
	  CLOCK_STAGES_OUT=$(CLOCK_REPORT)/peg_shard_stages.txt CLOCK_STAGES_CELLS=$(CLOCK_REPORT)/peg_shard_cells.tsv \
	  $(CLOCK_REPORT_OPENROAD) flow/common/clock_stages.tcl > $(CLOCK_REPORT)/peg_shard_stages.log 2>&1 \
	  || { tail -n 20 $(CLOCK_REPORT)/peg_shard_stages.log; exit 1; }
	CLOCK_STAGES_DB=$(TOP_FINAL) CLOCK_STAGES_SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef \
	  CLOCK_STAGES_SDC=constraints/damodar_peg_func.sdc CLOCK_STAGES_LIBS=$(SHARD)/peg_shard_slow.lib \
	  CLOCK_STAGES_OUT=$(CLOCK_REPORT)/damodar_peg_stages.txt CLOCK_STAGES_CELLS=$(CLOCK_REPORT)/damodar_peg_cells.tsv \
	  $(CLOCK_REPORT_OPENROAD) flow/common/clock_stages.tcl > $(CLOCK_REPORT)/damodar_peg_stages.log 2>&1 \
	  || { tail -n 20 $(CLOCK_REPORT)/damodar_peg_stages.log; exit 1; }
	$(PYTHON_EXE) scripts/clock_cells.py $(CLOCK_REPORT)/peg_shard_cells.tsv $(SHARD_SIGNOFF) \
	  > $(CLOCK_REPORT)/peg_shard_power.txt
	$(PYTHON_EXE) scripts/clock_cells.py $(CLOCK_REPORT)/damodar_peg_cells.tsv $(TOP_SIGNOFF) \
	  > $(CLOCK_REPORT)/damodar_peg_power.txt
	@cat $(CLOCK_REPORT)/peg_shard_power.txt $(CLOCK_REPORT)/damodar_peg_power.txt
