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
# partitions first, and beside it the project's own checks on both revisions, which read the
# flow's parasitics when sign-off's are not yet there; the targets check reads sign-off's reports
# and runs last. Every run is judged even when one fails. RELEASE=1 applies the release bars and
# RECORD=1 writes the figures to runs/signoff.csv
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

signoff: layout eco
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-configs signoff-checks || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	$(MAKE) --no-print-directory check-targets LAYOUT_BUILD=$(ECO_BUILD) CHECKS_BUILD=$(CHECKS_BUILD)/b0 REVISION=B0 || status=1; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes after the layouts, exit $$status"; \
	exit $$status

signoff-configs:
	@status=0; for config in $(LEVELS) $(LEVELS:%=%_b0); do \
	  start=$$(date +%s); \
	  $(SIGNOFF) run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$$config.toml > build/signoff-$$config.log 2>&1 || status=1; \
	  tail -n 1 build/signoff-$$config.log; \
	  echo "$$config: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	done; exit $$status

# sign-off empties and refills its folders while these run, so they read the flow's own parasitics,
# which come from the same extraction
signoff-checks:
	@status=0; export SIGNOFF_BUILD=build/checks/no-signoff; \
	$(MAKE) --no-print-directory checks CHECKS_SKIP=check-targets > build/checks-a0.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory checks-b0 CHECKS_SKIP=check-targets > build/checks-b0.log 2>&1 || status=1; \
	grep -E '^(checks|checks-b0):|: pass$$|miss' build/checks-a0.log build/checks-b0.log; exit $$status

.PHONY: signoff-configs signoff-checks

clean:
	rm -rf build/*
