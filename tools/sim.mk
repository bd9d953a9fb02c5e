# testbench runs in poppy

SIM ?= poppy
SIM_BUILD ?= build/tb/poppy
SIM_RTL_DIR ?= rtl
SIM_TEST ?= directed
SIM_SEED ?= 1
SIM_THREADS ?= 4

SIM_RTL = $(SIM_RTL_DIR)/rmi_pkg.sv $(filter-out $(SIM_RTL_DIR)/rmi_pkg.sv,$(sort $(wildcard $(SIM_RTL_DIR)/*.sv)))
SIM_FILES = $(SIM_RTL) macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.v tb/rmi_ref_pkg.sv tb/rmi_tb.sv
SIM_RUN = $(SIM) sim -f $(SIM_BUILD)/files.f -Itb --top rmi_tb --threads $(SIM_THREADS)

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

# scan shift of a stitched netlist, from unknown flop states with the
# specify blocks off. SCAN_DIR holds the file list and the chain tables.
.PHONY: scan-shift-sim
scan-shift-sim:
	$(SIM) sim -f $(SCAN_DIR)/files.f -I$(SCAN_DIR) --top scan_shift_tb -nospecify --timescale 1ns/10ps \
	  --seed $(SIM_SEED) --threads $(SIM_THREADS) > $(SCAN_DIR)/shift.log 2>&1
