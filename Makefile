SHELL := /bin/bash
.DEFAULT_GOAL := ci

LEVELS := rmi_slice rmi_frontend rmi_top
PARTITIONS := rmi_slice rmi_frontend
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

# C0, the full-layer stepping, is laid out afresh in its own folders: synthesis that may store a
# register's complement, the settings of flow/c0/ over each level's own, and the constraints of
# constraints/c0/, which hold B0's values and the partitions' budgets from the top
C0_BUILD = build/c0
C0_SYNTH = build/synth_c0
C0_VARIABLES = PNR_BUILD=$(C0_BUILD) PNR_REVISION=c0 PNR_SDC_DIR=constraints/c0 SYNTH_DIR=$(C0_SYNTH) SYNTH_REVISION=C0 \
	'PNR_SDC_INPUTS=$$(wildcard constraints/c0/$$(1)*.sdc) eco/constraints/$$(1).sdc constraints/$$(1).sdc'

# D0, the next full-layer stepping, is laid out with C0's flow, constraints and settings, with those
# of flow/d0/ over them, in folders of its own: it adds spare cells and the revision cells of ID
D0_BUILD = build/d0
D0_SYNTH = build/synth_d0
D0_VARIABLES = PNR_BUILD=$(D0_BUILD) 'PNR_REVISION=c0 d0' PNR_SDC_DIR=constraints/c0 SYNTH_DIR=$(D0_SYNTH) SYNTH_REVISION=D0 \
	'PNR_SDC_INPUTS=$$(wildcard constraints/c0/$$(1)*.sdc) eco/constraints/$$(1).sdc constraints/$$(1).sdc'

include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk
include tools/handoff.mk
include tools/sim.mk
include tools/logcheck.mk
include model/model.mk
include scripts/checks.mk
include scripts/spares.mk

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

.PHONY: synth-c0 place-c0 layout-c0 checks-c0
synth-c0 place-c0 layout-c0:
	@$(MAKE) --no-print-directory $(@:-c0=) $(C0_VARIABLES)

$(foreach level,$(PNR_LEVELS),place-c0-$(level) final-c0-$(level) views-c0-$(level)):
	@$(MAKE) --no-print-directory $(subst -c0,,$@) $(C0_VARIABLES)

.PHONY: synth-d0 place-d0 layout-d0
synth-d0 place-d0 layout-d0:
	@$(MAKE) --no-print-directory $(@:-d0=) $(D0_VARIABLES)

$(foreach level,$(PNR_LEVELS),place-d0-$(level) cts-d0-$(level) route-d0-$(level) final-d0-$(level) views-d0-$(level)):
	@$(MAKE) --no-print-directory $(subst -d0,,$@) $(D0_VARIABLES)

checks-c0:
	@$(MAKE) --no-print-directory checks LAYOUT_BUILD=$(C0_BUILD) CHECKS_BUILD=$(CHECKS_BUILD)/c0 REVISION=C0 \
	  SYNTH_DIR=$(C0_SYNTH)

# every level to GDS in A0, B0 and C0, the sign-off command on each level of each revision,
# partitions first, and beside them the project's own checks on each revision, which read the
# flow's parasitics when sign-off's are not yet there; the targets check reads sign-off's reports
# and runs last, and passes open on the misses that signoff/pending lists, as sign-off does. The
# revisions run side by side, each with SIGNOFF_CORES_EACH threads, and every run is judged even
# when one fails. RELEASE=1 applies the release bars and RECORD=1 writes the figures to
# runs/signoff.csv
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_CORES_EACH ?= 4
SIGNOFF_SUFFIX_a0 =
SIGNOFF_SUFFIX_b0 = _b0
SIGNOFF_SUFFIX_c0 = _c0

signoff: layout eco layout-c0
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j6 signoff-a0 signoff-b0 signoff-c0 signoff-checks-a0 signoff-checks-b0 signoff-checks-c0 || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	$(MAKE) --no-print-directory check-targets LAYOUT_BUILD=$(ECO_BUILD) CHECKS_BUILD=$(CHECKS_BUILD)/b0 REVISION=B0 || status=1; \
	$(MAKE) --no-print-directory check-targets LAYOUT_BUILD=$(C0_BUILD) CHECKS_BUILD=$(CHECKS_BUILD)/c0 REVISION=C0 || status=1; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes after the layouts, exit $$status"; \
	exit $$status

# one revision's levels in order, since the top's run reads its partitions' reports
signoff-a0 signoff-b0 signoff-c0:
	@status=0; for level in $(LEVELS); do \
	  config=$${level}$(SIGNOFF_SUFFIX_$(@:signoff-%=%)); start=$$(date +%s); \
	  $(SIGNOFF) run -j $(SIGNOFF_CORES_EACH) $(SIGNOFF_FLAGS) signoff/$$config.toml > build/signoff-$$config.log 2>&1 || status=1; \
	  echo "$$config: $$(tail -n 1 build/signoff-$$config.log), $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	done; exit $$status

# sign-off empties and refills its folders while these run, so they read the flow's own parasitics,
# which come from the same extraction
SIGNOFF_CHECKS_a0 = checks
SIGNOFF_CHECKS_b0 = checks-b0
SIGNOFF_CHECKS_c0 = checks-c0
signoff-checks-a0 signoff-checks-b0 signoff-checks-c0:
	@revision=$(@:signoff-checks-%=%); export SIGNOFF_BUILD=build/checks/no-signoff; \
	$(MAKE) --no-print-directory $(SIGNOFF_CHECKS_$(@:signoff-checks-%=%)) CHECKS_SKIP=check-targets > build/checks-$$revision.log 2>&1; \
	status=$$?; grep -E '^(checks|checks-b0):|: pass$$|miss' build/checks-$$revision.log; exit $$status

.PHONY: signoff-a0 signoff-b0 signoff-c0 signoff-checks-a0 signoff-checks-b0 signoff-checks-c0

clean:
	rm -rf build/*
