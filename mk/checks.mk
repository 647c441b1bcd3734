# Scan shift simulation of each level and the four-state reset simulation of the RTL

CHECKS := build/checks
CHECK_CPUS ?= 12-14
CHECK_PINNED := taskset -c $(CHECK_CPUS)
CHECK_OPENROAD := $(CHECK_PINNED) openroad -exit -no_init -threads 1
SCAN_SIM := $(CHECK_PINNED) $(PYTHON_EXE) scripts/scan_shift_sim.py --macro-model tb/fakeram_256x128.sv

# Databases with stitched chains, and the chain lists that their stitching stages wrote
SHARD_SCAN_DATABASE ?= build/peg_shard/3_3_placed.odb
SHARD_CHAINS ?= build/peg_shard/scan_chains.txt
TOP_SCAN_DATABASE ?= build/damodar_peg/3_2_stitch.odb
TOP_CHAINS ?= build/damodar_peg/scan_chains.txt

# The reset synchronizer keeps its asynchronous clear and stays off the chains.
TOP_NONSCAN := ^u_reset_sync\.(meta|synced)

scan_netlist = mkdir -p $(dir $(2)) && NETLIST_DATABASE=$(1) NETLIST_OUTPUT=$(2) \
  $(CHECK_OPENROAD) scripts/scan_netlist.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }

.PHONY: scan-sim-peg_shard
scan-sim-peg_shard:
	@$(call scan_netlist,$(SHARD_SCAN_DATABASE),$(CHECKS)/peg_shard/peg_shard.v)
	$(SCAN_SIM) --top peg_shard --clock core_clk --netlist $(CHECKS)/peg_shard/peg_shard.v \
	  --chains peg_shard=$(SHARD_CHAINS) --out $(CHECKS)/peg_shard/scan_sim

# The top's netlist holds the shards as blocks, so the shard's own netlist goes with it.
.PHONY: scan-sim-damodar_peg
scan-sim-damodar_peg:
	@$(call scan_netlist,$(TOP_SCAN_DATABASE),$(CHECKS)/damodar_peg/damodar_peg.v)
	@$(call scan_netlist,$(SHARD_SCAN_DATABASE),$(CHECKS)/damodar_peg/peg_shard.v)
	$(SCAN_SIM) --top damodar_peg --clock scan_clk \
	  --netlist $(CHECKS)/damodar_peg/damodar_peg.v $(CHECKS)/damodar_peg/peg_shard.v \
	  --chains peg_shard=$(SHARD_CHAINS) damodar_peg=$(TOP_CHAINS) --nonscan-allowed '$(TOP_NONSCAN)' \
	  --out $(CHECKS)/damodar_peg/scan_sim

# The simulation must fail on a shard netlist with one chain cut, one that skips a flop, and
# two joined into one of 442 flops.
.PHONY: test-scan-sim
test-scan-sim:
	@mkdir -p $(CHECKS)/scan_broken_chain
	CASE_INPUT=$(SHARD_SCAN_DATABASE) CASE_CHAINS=$(SHARD_CHAINS) CASE_OUTPUT=$(CHECKS)/scan_broken_chain/peg_shard.v \
	  $(CHECK_OPENROAD) tests/cases/scan_broken_chain.tcl > $(CHECKS)/scan_broken_chain/case.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/scan_broken_chain/case.log; exit 1; }
	if $(SCAN_SIM) --top peg_shard --clock core_clk --netlist $(CHECKS)/scan_broken_chain/peg_shard.v \
	  --chains peg_shard=$(SHARD_CHAINS) --out $(CHECKS)/scan_broken_chain/scan_sim \
	  > $(CHECKS)/scan_broken_chain/scan_sim.log 2>&1; then \
	  echo "scan_shift_sim passed a netlist with broken chains"; exit 1; fi
	grep -E "MISS|FAIL" $(CHECKS)/scan_broken_chain/scan_sim.log
	grep -q "MISS: chain 5: stops after 100 flops" $(CHECKS)/scan_broken_chain/scan_sim.log
	grep -q "MISS: chain 5: [0-9]* of [0-9]* bits wrong at scan_out\[5\]" $(CHECKS)/scan_broken_chain/scan_sim.log
	grep -q "MISS: chain 12: forks after 49 flops" $(CHECKS)/scan_broken_chain/scan_sim.log
	grep -q "MISS: chain 12: [0-9]* of [0-9]* bits wrong at scan_out\[12\]" $(CHECKS)/scan_broken_chain/scan_sim.log
	grep -q "MISS: chain 20: 442 flops, over 280" $(CHECKS)/scan_broken_chain/scan_sim.log
	@echo "scan_shift_sim failed the broken chains as it should"

.PHONY: reset-xsim
reset-xsim:
	$(CHECK_PINNED) bash scripts/reset_xsim.sh

# The reset simulation must fail on a copy of the RTL whose skid ready flop has no reset.
.PHONY: test-reset-xsim
test-reset-xsim:
	rm -rf $(CHECKS)/reset_xsim_bad
	mkdir -p $(CHECKS)/reset_xsim_bad
	cp -r rtl $(CHECKS)/reset_xsim_bad/rtl
	patch -s -d $(CHECKS)/reset_xsim_bad -p0 < tests/cases/reset_xsim_ready_unreset.patch
	if RTL_DIR=$(CHECKS)/reset_xsim_bad/rtl RESET_XSIM_OUT=$(CHECKS)/reset_xsim_bad/run \
	  $(CHECK_PINNED) bash scripts/reset_xsim.sh > $(CHECKS)/reset_xsim_bad/reset_xsim.log 2>&1; then \
	  echo "reset_xsim passed an RTL with an unreset ready"; exit 1; fi
	cat $(CHECKS)/reset_xsim_bad/reset_xsim.log
	grep -q "reset_xsim: cycle [0-9]*: ready xxxxx" $(CHECKS)/reset_xsim_bad/reset_xsim.log
	@echo "reset_xsim failed the unreset ready as it should"
