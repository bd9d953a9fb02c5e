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

# D1 changes the front end and the top of D0 in metal alone, and its top holds D0's slices
D1_BUILD = build/d1
D1_SYNTH = build/synth_d1

# E0, the next full-layer stepping, carries D1's change and the mends of run r023. Its front end and
# top are laid out afresh with D0's flow, constraints and settings, and its top holds D0's slices
E0_BUILD = build/e0
E0_SYNTH = build/synth_e0
E0_VARIABLES = PNR_BUILD=$(E0_BUILD) 'PNR_REVISION=c0 d0' PNR_SDC_DIR=constraints/c0 SYNTH_DIR=$(E0_SYNTH) SYNTH_REVISION=E0 \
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
include scripts/pictures.mk

.PHONY: ci function early flow-check check-floorplan-bad signoff clean

# continuous integration: function at every level with mutants, coverage and the faults planted in the
# saturation count, the bench on D0's, D1's and E0's RTL with the faults planted in D1's read-out and in
# E0's mends, the slice's flow through global placement, its equivalence, early sign-off and the floorplan check
ci: function flow-check early

function:
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/rmi_top.toml --only lock,design,bench,mutants,coverage,faults
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/rmi_frontend.toml --only lock,design,bench
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/rmi_slice.toml --only lock,design,bench
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/rmi_top_d0.toml --only design,bench
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/rmi_top_d1.toml --only design,bench,faults
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/rmi_top_e0.toml --only design,bench,faults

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

.PHONY: synth-d0 place-d0 layout-d0 layout-d0-slice
synth-d0 place-d0 layout-d0:
	@$(MAKE) --no-print-directory $(@:-d0=) $(D0_VARIABLES)

# D0's slice first, in one make, since E0's levels read it too
layout-d0: layout-d0-slice
layout-d0-slice:
	@$(MAKE) --no-print-directory final-rmi_slice views-rmi_slice $(D0_VARIABLES)

# E0 reads D0's slice through a link, and its make takes those files as they are
E0_LEVELS = rmi_frontend rmi_top
E0_SLICE_KEPT = $(addprefix -o $(E0_BUILD)/rmi_slice/,1_floorplan.sum rmi_slice.lef $(PNR_CORNERS:%=rmi_slice_%.lib) final.gds)

.PHONY: synth-e0 layout-e0
synth-e0:
	@$(MAKE) --no-print-directory $(E0_LEVELS:%=synth-%) SYNTH_DIR=$(E0_SYNTH)

layout-e0: layout-d0-slice
	@mkdir -p $(E0_BUILD) && ln -sfn ../d0/rmi_slice $(E0_BUILD)/rmi_slice
	@$(MAKE) --no-print-directory final-rmi_frontend views-rmi_frontend final-rmi_top $(E0_VARIABLES) $(E0_SLICE_KEPT)

$(foreach level,$(E0_LEVELS),place-e0-$(level) cts-e0-$(level) route-e0-$(level) final-e0-$(level)) views-e0-rmi_frontend:
	@$(MAKE) --no-print-directory $(subst -e0,,$@) $(E0_VARIABLES) $(E0_SLICE_KEPT)

# D1's synthesis keeps D0's register names and polarities, so it is built after D0's, and the D1 change
# compares the two netlists. Outside their own makes, D0's netlists come with D0's layout and D1's
# from synth-d1, which run first
D1_SYNTH_LEVELS = rmi_frontend rmi_top
.PHONY: synth-d1
synth-d1: | layout-d0
	@$(MAKE) --no-print-directory $(D1_SYNTH_LEVELS:%=synth-%) SYNTH_DIR=$(D1_SYNTH)

ifneq ($(SYNTH_DIR),$(D0_SYNTH))
$(LEVELS:%=$(D0_SYNTH)/%/netlist.v): | layout-d0
endif
ifneq ($(SYNTH_DIR),$(D1_SYNTH))
$(D1_SYNTH_LEVELS:%=$(D1_SYNTH)/%/netlist.v): | synth-d1
endif
ifneq ($(SYNTH_DIR),$(E0_SYNTH))
$(E0_LEVELS:%=$(E0_SYNTH)/%/netlist.v): | layout-e0
endif
# so do C0's and D0's partition views and DEFs, which D1 and the handoff read
ifneq ($(PNR_BUILD),$(C0_BUILD))
$(foreach level,$(PARTITIONS),$(C0_BUILD)/$(level)/$(level).lef $(PNR_CORNERS:%=$(C0_BUILD)/$(level)/$(level)_%.lib)) \
$(LEVELS:%=$(C0_BUILD)/%/final.def): | layout-c0
endif
ifneq ($(PNR_BUILD),$(D0_BUILD))
$(foreach level,$(PARTITIONS),$(D0_BUILD)/$(level)/$(level).lef $(PNR_CORNERS:%=$(D0_BUILD)/$(level)/$(level)_%.lib)) \
$(LEVELS:%=$(D0_BUILD)/%/final.def): | layout-d0
endif
ifneq ($(PNR_BUILD),$(E0_BUILD))
$(E0_BUILD)/rmi_frontend/rmi_frontend.lef $(PNR_CORNERS:%=$(E0_BUILD)/rmi_frontend/rmi_frontend_%.lib) \
$(E0_LEVELS:%=$(E0_BUILD)/%/final.def): | layout-e0
endif

$(foreach level,$(PNR_LEVELS),place-d0-$(level) cts-d0-$(level) route-d0-$(level) final-d0-$(level) views-d0-$(level)):
	@$(MAKE) --no-print-directory $(subst -d0,,$@) $(D0_VARIABLES)

checks-c0:
	@$(MAKE) --no-print-directory checks LAYOUT_BUILD=$(C0_BUILD) CHECKS_BUILD=$(CHECKS_BUILD)/c0 REVISION=C0 \
	  SYNTH_DIR=$(C0_SYNTH)

checks-d0:
	@$(MAKE) --no-print-directory checks LAYOUT_BUILD=$(D0_BUILD) CHECKS_BUILD=$(CHECKS_BUILD)/d0 REVISION=D0 \
	  SYNTH_DIR=$(D0_SYNTH)

checks-d1:
	@$(MAKE) --no-print-directory checks LAYOUT_BUILD=$(D1_BUILD) CHECKS_BUILD=$(CHECKS_BUILD)/d1 REVISION=D1 \
	  SYNTH_DIR=$(D1_SYNTH)

checks-e0:
	@$(MAKE) --no-print-directory checks LAYOUT_BUILD=$(E0_BUILD) CHECKS_BUILD=$(CHECKS_BUILD)/e0 REVISION=E0 \
	  SYNTH_DIR=$(E0_SYNTH)

.PHONY: checks-d0 checks-d1 checks-e0

# D1's layouts, the change on D0's (tools/eco.mk). E0 carries D1's change in its RTL and is laid out
# afresh, so make signoff and the hand-off no longer build D1, and its change runs on its own
eco-d1: d1
.PHONY: eco-d1

# every level to GDS in A0, C0, D0 and E0, the B0 ECO, the sign-off command on each level of
# each revision, partitions first, and beside them the project's own checks on each revision,
# which read the flow's parasitics when sign-off's are not yet there. The targets check reads
# sign-off's reports and runs last, and passes open on the misses that signoff/pending lists, as
# sign-off does. Every run is judged even when one fails. RELEASE=1 applies the release bars and
# RECORD=1 writes the figures to runs/signoff.csv
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_REVISIONS = a0 b0 c0 d0 e0
SIGNOFF_SUFFIX_a0 =
SIGNOFF_SUFFIX_b0 = _b0
SIGNOFF_SUFFIX_c0 = _c0
SIGNOFF_SUFFIX_d0 = _d0
SIGNOFF_SUFFIX_d1 = _d1
SIGNOFF_SUFFIX_e0 = _e0
SIGNOFF_LAYOUTS_b0 = $(ECO_BUILD)
SIGNOFF_LAYOUTS_c0 = $(C0_BUILD)
SIGNOFF_LAYOUTS_d0 = $(D0_BUILD)
SIGNOFF_LAYOUTS_d1 = $(D1_BUILD)
SIGNOFF_LAYOUTS_e0 = $(E0_BUILD)

# the revisions' chains run SIGNOFF_CHAINS at a time, one sign-off run each at a time with
# SIGNOFF_CORES_EACH threads, and the checks one revision at a time beside them. Memory sets the
# bounds: a sign-off run of a front end or top holds 6 to 9 GB and a revision's checks up to 11 GB
# in their four-state runs, and the machine has 47 GB. Five chains beside two checks jobs ran out of
# it, and the kernel stopped five sign-off runs (run r022). D0's slice runs first, since the tops of
# D0, D1 and E0 read its report
SIGNOFF_CHAINS ?= 3
SIGNOFF_CORES_EACH ?= 4
SIGNOFF_CHECKS_JOBS ?= 1
SIGNOFF_CHAIN_ORDER = e0 d0 a0 b0 c0

signoff: layout eco layout-c0 layout-d0 layout-e0
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-runs signoff-checks || status=1; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory check-targets-$$revision || status=1; \
	done; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes after the layouts, exit $$status"; \
	exit $$status

signoff-runs:
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_CHAINS) \
	  $(patsubst %,signoff-%,$(filter $(SIGNOFF_REVISIONS),$(SIGNOFF_CHAIN_ORDER)) \
	    $(filter-out $(SIGNOFF_CHAIN_ORDER),$(SIGNOFF_REVISIONS)))

signoff-checks:
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_CHECKS_JOBS) $(SIGNOFF_REVISIONS:%=signoff-checks-%)

# signoff_run(configuration): one run, its verdict and time printed, and status set on a failure
signoff_run = start=$$(date +%s); \
	$(SIGNOFF) run -j $(SIGNOFF_CORES_EACH) $(SIGNOFF_FLAGS) signoff/$(1).toml > build/signoff-$(1).log 2>&1 || status=1; \
	echo "$(1): $$(tail -n 1 build/signoff-$(1).log), $$(( ($$(date +%s) - start) / 60 )) minutes"

# one revision's levels in order, since the top's run reads its partitions' reports. The tops of D1
# and E0 read the report of D0's slice, which therefore runs first, and D0, D1 and E0 continue from it
# side by side. Its status is kept in a file, so that all go on after a failure and D0 still counts it
SIGNOFF_LEVELS_d0 = rmi_frontend rmi_top
SIGNOFF_LEVELS_d1 = rmi_frontend rmi_top
SIGNOFF_LEVELS_e0 = rmi_frontend rmi_top

signoff-d0-slice:
	@status=0; $(call signoff_run,rmi_slice_d0); echo $$status > build/signoff-rmi_slice_d0.status

signoff-d0 signoff-d1 signoff-e0: signoff-d0-slice

signoff-a0 signoff-b0 signoff-c0 signoff-d0 signoff-d1 signoff-e0:
	@status=0; $(if $(filter signoff-d0,$@),grep -qx 0 build/signoff-rmi_slice_d0.status || status=1;) \
	for level in $(or $(SIGNOFF_LEVELS_$(@:signoff-%=%)),$(LEVELS)); do \
	  $(call signoff_run,$${level}$(SIGNOFF_SUFFIX_$(@:signoff-%=%))); \
	done; exit $$status

# sign-off empties and refills its folders while these run, so they read the flow's own parasitics,
# which come from the same extraction
SIGNOFF_CHECKS_a0 = checks
SIGNOFF_CHECKS_b0 = checks-b0
SIGNOFF_CHECKS_c0 = checks-c0
SIGNOFF_CHECKS_d0 = checks-d0
SIGNOFF_CHECKS_d1 = checks-d1
SIGNOFF_CHECKS_e0 = checks-e0
$(SIGNOFF_REVISIONS:%=signoff-checks-%):
	@revision=$(@:signoff-checks-%=%); export SIGNOFF_BUILD=build/checks/no-signoff; \
	$(MAKE) --no-print-directory $(SIGNOFF_CHECKS_$(@:signoff-checks-%=%)) CHECKS_SKIP=check-targets > build/checks-$$revision.log 2>&1; \
	status=$$?; grep -E '^(checks|checks-b0):|: pass$$|miss' build/checks-$$revision.log; exit $$status

# the targets check of one revision on sign-off's reports
check-targets-a0:
	@$(MAKE) --no-print-directory check-targets
$(patsubst %,check-targets-%,$(filter-out a0,$(SIGNOFF_REVISIONS))):
	@revision=$(@:check-targets-%=%); \
	$(MAKE) --no-print-directory check-targets LAYOUT_BUILD=$(SIGNOFF_LAYOUTS_$(@:check-targets-%=%)) \
	  CHECKS_BUILD=$(CHECKS_BUILD)/$$revision REVISION=$$(echo $$revision | tr a-z A-Z)

.PHONY: signoff-runs signoff-checks signoff-d0-slice $(SIGNOFF_REVISIONS:%=signoff-%) \
	$(SIGNOFF_REVISIONS:%=signoff-checks-%) $(SIGNOFF_REVISIONS:%=check-targets-%)

clean:
	rm -rf build/*
