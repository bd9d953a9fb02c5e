SHELL := /bin/bash
.DEFAULT_GOAL := ci

LEVELS := rmi_slice rmi_frontend rmi_top
PARTITIONS := rmi_slice rmi_frontend
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk
include tools/handoff.mk
include tools/sim.mk
include tools/logcheck.mk
include model/model.mk
include scripts/checks.mk

.PHONY: ci function early flow-check check-floorplan-bad signoff clean

# continuous integration: function at every level with mutants and coverage, the slice's flow through
# global placement, its equivalence, early sign-off and the floorplan check
ci: function flow-check early

function:
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/rmi_top.toml --only lock,design,bench,mutants,coverage
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/rmi_frontend.toml --only lock,design,bench
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/rmi_slice.toml --only lock,design,bench

flow-check: place-rmi_slice pnr-log-check-rmi_slice check-floorplan-rmi_slice check-floorplan-bad
	$(MAKE) equiv-rmi_slice EQUIV_NETLIST=$(PNR_BUILD)/rmi_slice/8_placed.v

early: place-rmi_slice synth-rmi_frontend synth-rmi_top
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/rmi_slice.toml --early $(PNR_BUILD)/rmi_slice/8_placed.def
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/rmi_frontend.toml --early $(SYNTH_DIR)/rmi_frontend/netlist.v
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/rmi_top.toml --early $(SYNTH_DIR)/rmi_top/netlist.v

# the floorplan check must reject a slice whose pins have left the column edge
check-floorplan-bad: $(PNR_BUILD)/rmi_slice/8_placed.odb
	python3 tests/cases/misplace_pin.py $(PNR_BUILD)/rmi_slice/8_placed.def > $(PNR_BUILD)/rmi_slice/bad_pins.def
	! DESIGN=rmi_slice DEF=$(PNR_BUILD)/rmi_slice/bad_pins.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# every level to GDS in A0 and then in B0, the sign-off command on each level of each revision,
# partitions first, and the project's own checks on both; every run is judged even when one fails
signoff: layout eco
	status=0; \
	for config in $(LEVELS) $(LEVELS:%=%_b0); do \
	  $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$$config.toml || status=1; \
	done; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks-b0 || status=1; \
	exit $$status

clean:
	rm -rf build/*
