# testbench runs in poppy

SIM ?= poppy
SIM_BUILD ?= build/tb/poppy
SIM_RTL_DIR ?= rtl
SIM_TEST ?= directed
SIM_SEED ?= 1
SIM_THREADS ?= 4

# the defines of a stepping's RTL, which the bench reads too: RMI_REVISION_CELLS from D0 on, and
# RMI_REVISION_D1 in D1
SIM_DEFINES ?=

SIM_RTL = $(SIM_RTL_DIR)/rmi_pkg.sv $(filter-out $(SIM_RTL_DIR)/rmi_pkg.sv,$(sort $(wildcard $(SIM_RTL_DIR)/*.sv)))
SIM_FILES = $(SIM_RTL) macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.v tb/rmi_ref_pkg.sv tb/rmi_tb.sv
SIM_RUN = $(SIM) sim -f $(SIM_BUILD)/files.f -Itb --top rmi_tb --threads $(SIM_THREADS) $(SIM_DEFINES:%=-D%)

# a run passes when it exits 0 and its last verdict line is BENCH PASS
SIM_VERDICT = grep '^BENCH ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' || { grep -m 5 -E '^ERROR|BENCH FAIL' $(1); exit 1; }

.PHONY: sim sim-reset xprop sim-files

sim-files:
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_FILES) > $(SIM_BUILD)/files.f

# one bench run in four states, the design's assertions included
sim: sim-files
	set -o pipefail; $(SIM_RUN) --seed $(SIM_SEED) +test=$(SIM_TEST) +period_ns=1.0 2>&1 | tee $(SIM_BUILD)/$(SIM_TEST).log
	$(call SIM_VERDICT,$(SIM_BUILD)/$(SIM_TEST).log)

# The reset runs from a random start state of the design. Its assertions are
# left out because they judge that state before the first reset has acted.
sim-reset: sim-files
	for test in reset_core reset_apb reset_both; do \
	  $(SIM_RUN) --seed $(SIM_SEED) --no-assert --two-state=random:$(SIM_SEED) --two-state-module rmi_top \
	    +test=$$test +period_ns=1.0 > $(SIM_BUILD)/random_$$test.log 2>&1 || exit 1; \
	  $(call SIM_VERDICT,$(SIM_BUILD)/random_$$test.log); \
	done

# Short four-state run: every control output must be known once the reset has
# acted. The design's assertions are left out here because they are checked in
# every bench run, and several of them see unknown inputs before the partition
# resets arrive.
xprop: sim-files
	$(SIM_RUN) --seed $(SIM_SEED) --no-assert +test=xprop +period_ns=1.0 > $(SIM_BUILD)/xprop.log 2>&1
	$(call SIM_VERDICT,$(SIM_BUILD)/xprop.log)

# The same runs on the routed netlists of the three levels, with the kit's cell models and the
# specify blocks off. The models' flop outputs land at the end of the clock's time step, because
# the bench fails any output that moves between clock edges, as one behind a fixed delay would.
# The random start runs take the fast two-state forms, which gave the same log as the plain ones
# on reset_both in a seventh of the time.
SIM_NETLIST_DIR ?= build/pnr
SIM_NETLIST_LEVELS = rmi_slice rmi_frontend rmi_top
SIM_CELLS ?= $(SIM_BUILD)/cells.v
SIM_NETLIST_FILES = $(SIM_CELLS) macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.v \
	$(foreach level,$(SIM_NETLIST_LEVELS),$(or $(SIM_NETLIST_$(level)),$(SIM_NETLIST_DIR)/$(level)/final.v)) \
	tb/rmi_ref_pkg.sv tb/rmi_tb.sv
SIM_NETLIST_RUN = $(SIM) sim -f $(SIM_BUILD)/netlist_files.f -Itb --top rmi_tb --threads $(SIM_THREADS) \
	-nospecify --timescale 1ns/1ps $(SIM_DEFINES:%=-D%)

.PHONY: sim-netlist-files xprop-netlist sim-reset-netlist

$(SIM_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --deferred $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

sim-netlist-files: $(SIM_CELLS)
	mkdir -p $(SIM_BUILD)
	@for file in $(SIM_NETLIST_FILES); do [ -f $$file ] || { echo "sim-netlist-files: $$file is missing"; exit 1; }; done
	printf '%s\n' $(SIM_NETLIST_FILES) > $(SIM_BUILD)/netlist_files.f

xprop-netlist: sim-netlist-files
	$(SIM_NETLIST_RUN) --seed $(SIM_SEED) --no-assert +test=xprop +period_ns=1.0 > $(SIM_BUILD)/netlist_xprop.log 2>&1
	$(call SIM_VERDICT,$(SIM_BUILD)/netlist_xprop.log)

sim-reset-netlist: sim-netlist-files
	for test in reset_core reset_apb reset_both; do \
	  $(SIM_NETLIST_RUN) --seed $(SIM_SEED) --no-assert --two-state=random:$(SIM_SEED) --two-state-module rmi_top \
	    --two-state-fast +test=$$test +period_ns=1.0 > $(SIM_BUILD)/netlist_random_$$test.log 2>&1 || exit 1; \
	  $(call SIM_VERDICT,$(SIM_BUILD)/netlist_random_$$test.log); \
	done

# scan shift of a stitched netlist, from unknown flop states with the
# specify blocks off. SCAN_DIR holds the file list and the chain tables.
.PHONY: scan-shift-sim
scan-shift-sim:
	$(SIM) sim -f $(SCAN_DIR)/files.f -I$(SCAN_DIR) --top scan_shift_tb -nospecify --timescale 1ns/10ps \
	  --seed $(SIM_SEED) --threads $(SIM_THREADS) > $(SCAN_DIR)/shift.log 2>&1

# The bench with D1's expectations against D0's RTL, which has the revision cells but not D1's READ
# clamp, must fail in +test=extremes on a READ of -128 and on ID. The define reaches the bench alone
# because the file that holds it follows the RTL in the list.
SIM_D1_BAD_FILES = $(SIM_RTL) macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.v tests/cases/d1_expectations.sv \
	tb/rmi_ref_pkg.sv tb/rmi_tb.sv

.PHONY: sim-extremes-bad
sim-extremes-bad:
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_D1_BAD_FILES) > $(SIM_BUILD)/d1_bad_files.f
	$(SIM) sim -f $(SIM_BUILD)/d1_bad_files.f -Itb --top rmi_tb --threads $(SIM_THREADS) -DRMI_REVISION_CELLS \
	  --seed $(SIM_SEED) +test=extremes +period_ns=1.0 > $(SIM_BUILD)/d1_bad.log 2>&1 || true
	grep '^BENCH ' $(SIM_BUILD)/d1_bad.log | tail -n 1 | grep -q '^BENCH FAIL' || \
	  { tail -n 5 $(SIM_BUILD)/d1_bad.log; exit 1; }
	grep -q 'APB read 0x038: 0x524d4901, expected 0x524d4902' $(SIM_BUILD)/d1_bad.log
	grep -q 'got -128, expected -127\.\.-127' $(SIM_BUILD)/d1_bad.log
	@echo "sim-extremes-bad: $$(grep '^BENCH ' $(SIM_BUILD)/d1_bad.log | tail -n 1)"

# The bench with E0's expectations against D1's RTL must fail in +test=e0_rules on each of the six
# rules that E0 mends. The define reaches the bench alone, as in sim-extremes-bad.
SIM_E0_BAD_FILES = $(SIM_RTL) macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.v tests/cases/e0_expectations.sv \
	tb/rmi_ref_pkg.sv tb/rmi_tb.sv

.PHONY: sim-e0-bad
sim-e0-bad:
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_E0_BAD_FILES) > $(SIM_BUILD)/e0_bad_files.f
	$(SIM) sim -f $(SIM_BUILD)/e0_bad_files.f -Itb --top rmi_tb --threads $(SIM_THREADS) -DRMI_REVISION_CELLS \
	  -DRMI_REVISION_D1 --seed $(SIM_SEED) +test=e0_rules +period_ns=1.0 > $(SIM_BUILD)/e0_bad.log 2>&1 || true
	grep '^BENCH ' $(SIM_BUILD)/e0_bad.log | tail -n 1 | grep -q '^BENCH FAIL' || \
	  { tail -n 5 $(SIM_BUILD)/e0_bad.log; exit 1; }
	grep -m 1 -E '300 READs through a commit accepted in [0-9]+ cycles, expected 300' $(SIM_BUILD)/e0_bad.log
	grep -m 1 -E '300 READs after a core reset with a set held accepted in [0-9]+ cycles, expected 300' $(SIM_BUILD)/e0_bad.log
	grep -m 1 -E 'with a 1-beat set pending taken [0-9]+ edges after its offer, expected 1' $(SIM_BUILD)/e0_bad.log
	grep -m 1 -E 'SAT_EVENTS [0-9]+ for a block of zeros started after a saturating block, expected 0' $(SIM_BUILD)/e0_bad.log
	grep -m 1 -E 'BEAT_COUNT [0-9]+ during a core reset, expected 20 from before it' $(SIM_BUILD)/e0_bad.log
	grep -m 1 -E 'COMMIT read 1 [0-9]+ pclk periods after a write of CTRL = 1 repeated while it read 1, expected 0 by 11' \
	  $(SIM_BUILD)/e0_bad.log
	grep -m 1 -F 'READ w 4095 lane 7 (position 32767): got 0, expected 90..90' $(SIM_BUILD)/e0_bad.log
	@echo "sim-e0-bad: $$(grep '^BENCH ' $(SIM_BUILD)/e0_bad.log | tail -n 1)"
