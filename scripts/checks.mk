PNR_BUILD ?= build/pnr
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
CHECKS_BUILD ?= build/checks
CHECK_LEVELS = rmi_slice rmi_frontend rmi_top
CHECK_PARTITIONS = rmi_slice rmi_frontend
CHECK_SLEW_CORNERS = SS TT FF
CHECK_FLAT_CORNERS = SS FF
CHECK_MODES = func shift
CHECK_SRAM_MODEL = macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.v
ECO_BUILD ?= build/eco
REVISION ?= A0

# the layouts that the checks read: A0's, or another revision's for checks-b0 and the others
LAYOUT_BUILD ?= $(PNR_BUILD)

# D1 changes the front end and the top of D0's, and E0 lays them out afresh, and the tops of both hold
# D0's slices, so the checks read the slice's layout and sign-off runs from D0
ifneq ($(filter D1 E0,$(REVISION)),)
LAYOUT_BUILD_rmi_slice = $(D0_BUILD)
SIGNOFF_CONFIG_rmi_slice = rmi_slice_d0
else
LAYOUT_BUILD_rmi_slice =
SIGNOFF_CONFIG_rmi_slice =
endif

export LAYOUT_BUILD CHECKS_BUILD REVISION LAYOUT_BUILD_rmi_slice SIGNOFF_CONFIG_rmi_slice

# each level's layout folder, and the levels that the revision lays out itself
check_build = $(or $(LAYOUT_BUILD_$(1)),$(LAYOUT_BUILD))
CHECK_OWN_LEVELS = $(foreach level,$(CHECK_LEVELS),$(if $(LAYOUT_BUILD_$(level)),,$(level)))
CHECK_TAKEN_LEVELS = $(filter-out $(CHECK_OWN_LEVELS),$(CHECK_LEVELS))
check_taken = $(if $(CHECK_TAKEN_LEVELS),@echo "$(1): not run on $(foreach level,$(CHECK_TAKEN_LEVELS),$(level) \
	of $(LAYOUT_BUILD_$(level))) in $(REVISION) because the checks of the revision that laid it out hold it")

# each level's stitched netlist and clock-tree layout, the latest stage first
check_netlist = $(firstword $(wildcard $(call check_build,$(1))/$(1)/final.v) $(call check_build,$(1))/$(1)/8_placed.v)
check_layout = $(firstword $(wildcard $(call check_build,$(1))/$(1)/final.def $(call check_build,$(1))/$(1)/9_cts.def) \
	$(call check_build,$(1))/$(1)/9_cts.def)

# a run passes only on its script's own verdict line, so that a crash or an early
# exit fails. Everything but the tools' banners and Liberty warnings is shown.
CHECK_NOISE = ^(\[INFO|OpenROAD|OpenSTA|Features|This program|Components|License|This is free|under certain|$$)|STA-1212|ORD-2011|Warning 1212|Warning 198
check_run = { $(1); } > $(2) 2>&1; status=$$?; grep -v -E '$(CHECK_NOISE)' $(2); \
	[ $$status -eq 0 ] && grep -qx '$(3): pass' $(2)

# the same for a check that may also end open, on misses that signoff/pending lists
check_open_run = { $(1); } > $(2) 2>&1; status=$$?; grep -v -E '$(CHECK_NOISE)' $(2); \
	[ $$status -eq 0 ] && grep -qx -E '$(3): (pass|open, [0-9]+ pending)' $(2)

.PHONY: checks checks-bad check-scan-shift check-scan-shift-bad check-clock-slew check-clock-slew-bad \
	check-hierarchy-clock check-hierarchy-clock-bad check-flat-timing check-flat-timing-bad \
	check-flat-timing-placed check-targets check-targets-bad check-targets-open-bad check-targets-stale-bad \
	check-four-state check-four-state-bad check-b0-freeze check-b0-freeze-bad

# every check runs to its end and reports, even after another has failed. The B0 checks compare
# B0 with A0 and run in checks-b0 only, the spare cells stand from D0 on, and checks-bad
# shows every check failing once
CHECKS = check-scan-shift check-clock-slew check-hierarchy-clock check-flat-timing check-targets check-four-state \
	check-release-layouts check-top-outline check-retimed
CHECKS_B0 = check-b0-freeze
CHECKS_D0 = check-spares
CHECKS_D1 = check-d1-slices check-d1-lef
CHECKS_BAD = $(addsuffix -bad,$(CHECKS) $(CHECKS_B0) $(CHECKS_D0) $(CHECKS_D1)) check-targets-open-bad check-targets-stale-bad \
	check-targets-d0-bad eco-cones-bad
checks_of_revision = $(CHECKS) $(if $(filter B0,$(REVISION)),$(CHECKS_B0)) $(if $(filter D0 D1 E0,$(REVISION)),$(CHECKS_D0)) \
	$(if $(filter D1,$(REVISION)),$(CHECKS_D1))
checks checks-bad:
	@status=0; for check in $(if $(filter checks-bad,$@),$(CHECKS_BAD),$(filter-out $(CHECKS_SKIP),$(checks_of_revision))); do \
	  $(MAKE) --no-print-directory -k $$check || { status=1; echo "$@: $$check failed"; }; \
	done; exit $$status

# B0: the same checks on the changed layouts, with the B0 constraints and sign-off runs
checks-b0:
	@$(MAKE) --no-print-directory checks LAYOUT_BUILD=$(ECO_BUILD) CHECKS_BUILD=$(CHECKS_BUILD)/b0 REVISION=B0
.PHONY: checks-b0

# scan shift

$(CHECKS_BUILD)/scan/cells.v: scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# scan_shift(level, netlist, folder, netlists below it): trace the chains, then shift through them
scan_shift = mkdir -p $(3) && \
	{ $(call check_run,DESIGN=$(1) NETLIST=$(2) OUT=$(3) CHAIN_DIR=$(CHECKS_BUILD)/scan \
	  $(OPENROAD) -no_init -exit scripts/scan_trace.tcl,$(3)/trace.log,scan_trace); } && \
	printf '%s\n' $(abspath $(CHECKS_BUILD)/scan/cells.v $(CHECK_SRAM_MODEL) $(4) $(2) scripts/scan_shift_tb.sv) \
	  > $(3)/files.f && \
	{ $(MAKE) --no-print-directory -f tools/tools.mk -f tools/sim.mk scan-shift-sim SCAN_DIR=$(3); status=$$?; \
	  grep -E '^chain [0-9]+: [0-9]+ flops|SCAN|ERROR' $(3)/shift.log; \
	  [ $$status -eq 0 ] && tail -n 5 $(3)/shift.log | grep -q '^SCAN PASS'; }

define check_scan_level
check-scan-shift-$(1): $(CHECKS_BUILD)/scan/cells.v $(if $(filter rmi_top,$(1)),$(foreach partition,$(CHECK_PARTITIONS),check-scan-shift-$(partition)))
	@echo "== scan shift of $(1) on $$(call check_netlist,$(1))"
	@$$(call scan_shift,$(1),$$(call check_netlist,$(1)),$(CHECKS_BUILD)/scan/$(1),$(if $(filter rmi_top,$(1)),$$(foreach partition,$(CHECK_PARTITIONS),$$(call check_netlist,$$(partition)))))
.PHONY: check-scan-shift-$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_scan_level,$(level))))

check-scan-shift: $(foreach level,$(CHECK_LEVELS),check-scan-shift-$(level))

# two scan inputs exchanged, which the trace sees, and one scan enable tied low, which only the shift
# sees; from C0 on also a scan-output gate of the top held by scan_en in place of test_mode, which
# the trace must not pass
check-scan-shift-bad: $(CHECKS_BUILD)/scan/cells.v
	@for fault in swap enable; do \
	  folder=$(CHECKS_BUILD)/scan_bad/$$fault; rm -rf $$folder; mkdir -p $$folder; \
	  echo "== scan shift of rmi_slice with a fault ($$fault)"; \
	  $(PYTHON) tests/cases/scan_fault.py $$fault $(call check_netlist,rmi_slice) $$folder/rmi_slice.v || exit 1; \
	  if $(call scan_shift,rmi_slice,$$folder/rmi_slice.v,$$folder); then \
	    echo "check-scan-shift-bad: the $$fault fault was not found"; exit 1; \
	  fi; \
	  grep -q -E '^FAIL|SCAN FAIL' $$folder/trace.log $$folder/shift.log 2>/dev/null || \
	    { echo "check-scan-shift-bad: the run failed without a finding"; exit 1; }; \
	done
ifneq ($(filter C0 D0 D1 E0,$(REVISION)),)
	@folder=$(CHECKS_BUILD)/scan_bad/gate; rm -rf $$folder; mkdir -p $$folder; \
	echo "== scan trace of rmi_top with a fault (gate)"; \
	$(PYTHON) tests/cases/scan_fault.py gate $(call check_netlist,rmi_top) $$folder/rmi_top.v || exit 1; \
	if $(call check_run,DESIGN=rmi_top NETLIST=$$folder/rmi_top.v OUT=$$folder CHAIN_DIR=$(CHECKS_BUILD)/scan \
	  $(OPENROAD) -no_init -exit scripts/scan_trace.tcl,$$folder/trace.log,scan_trace); then \
	  echo "check-scan-shift-bad: the gate fault was not found"; exit 1; \
	fi; \
	grep -q '^FAIL chain 0 forks or stops' $$folder/trace.log || \
	  { echo "check-scan-shift-bad: the trace failed without finding the gate"; exit 1; }
endif
	@echo "check-scan-shift-bad: every fault was found"

# clock slew

define check_slew_run
check-clock-slew-$(1)-$(2)-$(3):
	@mkdir -p $(CHECKS_BUILD)/slew
	@$$(call check_run,DESIGN=$(1) CORNER=$(2) MODE=$(3) LAYOUT=$$(call check_layout,$(1)) \
	  $(OPENROAD) -no_init -exit scripts/clock_slew.tcl,$(CHECKS_BUILD)/slew/$(1)_$(2)_$(3).log,clock_slew)
.PHONY: check-clock-slew-$(1)-$(2)-$(3)
endef
$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_SLEW_CORNERS),$(foreach mode,$(CHECK_MODES),\
	$(eval $(call check_slew_run,$(level),$(corner),$(mode))))))

check-clock-slew: $(foreach level,$(CHECK_OWN_LEVELS),$(foreach corner,$(CHECK_SLEW_CORNERS),$(foreach mode,$(CHECK_MODES),\
	check-clock-slew-$(level)-$(corner)-$(mode))))
	$(call check_taken,check-clock-slew)

# the slice's layout with every clock-tree buffer cut to BUFx2
check-clock-slew-bad:
	@mkdir -p $(CHECKS_BUILD)/slew_bad
	$(PYTHON) tests/cases/weak_clock.py $(call check_layout,rmi_slice) $(CHECKS_BUILD)/slew_bad/rmi_slice.def
	@if $(call check_run,DESIGN=rmi_slice CORNER=TT MODE=func LAYOUT=$(CHECKS_BUILD)/slew_bad/rmi_slice.def \
	  $(OPENROAD) -no_init -exit scripts/clock_slew.tcl,$(CHECKS_BUILD)/slew_bad/rmi_slice_TT_func.log,clock_slew); then \
	  echo "check-clock-slew-bad: the weak clock driver was not found"; exit 1; \
	fi
	@grep -q '^FAIL worst clock slew' $(CHECKS_BUILD)/slew_bad/rmi_slice_TT_func.log
	@echo "check-clock-slew-bad: the weak clock driver was found"

# flat timing across the hierarchy

define check_flat_run
check-flat-timing-$(1)-$(2):
	@mkdir -p $(CHECKS_BUILD)/flat
	@$$(call check_run,CORNER=$(1) MODE=$(2) $(STA) -no_init -exit scripts/flat_timing.tcl,$(CHECKS_BUILD)/flat/timing_$(1)_$(2).log,flat_timing)
.PHONY: check-flat-timing-$(1)-$(2)
endef
$(foreach corner,$(CHECK_FLAT_CORNERS),$(foreach mode,$(CHECK_MODES),$(eval $(call check_flat_run,$(corner),$(mode)))))

check-flat-timing: $(foreach corner,$(CHECK_FLAT_CORNERS),$(foreach mode,$(CHECK_MODES),check-flat-timing-$(corner)-$(mode)))

# the same on placed netlists with parasitics estimated from placement, asked for by name
$(CHECKS_BUILD)/flat/estimate/%.spef: $(PNR_BUILD)/%/8_placed.def
	@mkdir -p $(dir $@)
	@$(call check_run,DESIGN=$* LAYOUT=$< SPEF_OUT=$@ $(OPENROAD) -no_init -exit scripts/estimate_spef.tcl,$@.log,estimate_spef)

check-flat-timing-placed: $(foreach level,$(CHECK_LEVELS),$(CHECKS_BUILD)/flat/estimate/$(level).spef)
	@for corner in $(CHECK_FLAT_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(call check_run,FLAT_SOURCE=placed CORNER=$$corner MODE=$$mode $(STA) -no_init -exit scripts/flat_timing.tcl,$(CHECKS_BUILD)/flat/placed_$${corner}_$$mode.log,flat_timing) || failed=1; \
	done; done; exit $${failed:-0}

# a routed run must refuse to time on parasitics of another layout: each level's netlist and SPEF
# beside a layout that differs from the one that the SPEF was extracted from
check-flat-timing-bad:
	@mkdir -p $(CHECKS_BUILD)/flat_bad/signoff $(CHECKS_BUILD)/flat_bad/pnr
	@for level in $(CHECK_LEVELS); do \
	  mkdir -p $(CHECKS_BUILD)/flat_bad/pnr/$$level; \
	  for file in final.v final.spef final.spef.layout; do \
	    ln -sf $(abspath $(LAYOUT_BUILD))/$$level/$$file $(CHECKS_BUILD)/flat_bad/pnr/$$level/$$file; \
	  done; \
	  echo "# not the layout of $$level's final.spef" > $(CHECKS_BUILD)/flat_bad/pnr/$$level/final.def; \
	done
	@if $(call check_run,LAYOUT_BUILD=$(CHECKS_BUILD)/flat_bad/pnr SIGNOFF_BUILD=$(CHECKS_BUILD)/flat_bad/signoff \
	  CORNER=SS MODE=func $(STA) -no_init -exit scripts/flat_timing.tcl,$(CHECKS_BUILD)/flat_bad/timing.log,flat_timing); then \
	  echo "check-flat-timing-bad: timed on parasitics of another layout"; exit 1; \
	fi
	@grep -q '^note: .*final.spef describes another layout than' $(CHECKS_BUILD)/flat_bad/timing.log
	@grep -q '^FAIL no extracted SPEF' $(CHECKS_BUILD)/flat_bad/timing.log
	@echo "check-flat-timing-bad: refused to time on parasitics of another layout"

# clock arrival across the hierarchy

define check_hierarchy_run
check-hierarchy-clock-$(1):
	@mkdir -p $(CHECKS_BUILD)/flat
	@$$(call check_run,CORNER=$(1) MODE=func $(STA) -no_init -exit scripts/hierarchy_clock.tcl,$(CHECKS_BUILD)/flat/clock_$(1).log,hierarchy_clock)
.PHONY: check-hierarchy-clock-$(1)
endef
$(foreach corner,$(CHECK_FLAT_CORNERS),$(eval $(call check_hierarchy_run,$(corner))))

check-hierarchy-clock: $(foreach corner,$(CHECK_FLAT_CORNERS),check-hierarchy-clock-$(corner))

# the top's netlist with 24 buffers in front of one slice's clock pin
check-hierarchy-clock-bad:
	@mkdir -p $(CHECKS_BUILD)/flat_bad
	$(PYTHON) tests/cases/late_slice_clock.py $(LAYOUT_BUILD)/rmi_top/final.v $(CHECKS_BUILD)/flat_bad/rmi_top.v u_slice0
	@if $(call check_run,FLAT_NETLIST_rmi_top=$(CHECKS_BUILD)/flat_bad/rmi_top.v CORNER=FF $(STA) -no_init -exit scripts/hierarchy_clock.tcl,$(CHECKS_BUILD)/flat_bad/clock.log,hierarchy_clock); then \
	  echo "check-hierarchy-clock-bad: the late slice clock was not found"; exit 1; \
	fi
	@grep -q '^FAIL.*worst skew.*u_slice0/.*pairs over the bar' $(CHECKS_BUILD)/flat_bad/clock.log
	@echo "check-hierarchy-clock-bad: the late slice clock was found"

# targets that sign-off does not measure

# a miss passes as open only while signoff/pending lists its key
check-targets:
	@mkdir -p $(CHECKS_BUILD)
	@$(call check_open_run,C0_BUILD=$(C0_BUILD) $(PYTHON) scripts/targets.py --revision $(REVISION),$(CHECKS_BUILD)/targets.log,targets)

# a copy of the slice's netlist with half of its LVT cells made SLVT, and one with every repair
# buffer named as a hold buffer, judged against B0's limit
check-targets-bad:
	@mkdir -p $(CHECKS_BUILD)/targets_bad
	$(PYTHON) tests/cases/slvt_swap.py $(call check_netlist,rmi_slice) $(CHECKS_BUILD)/targets_bad/rmi_slice.v
	@if $(call check_run,$(PYTHON) scripts/targets.py --netlist rmi_slice=$(CHECKS_BUILD)/targets_bad/rmi_slice.v,$(CHECKS_BUILD)/targets_bad/targets.log,targets); then \
	  echo "check-targets-bad: the SLVT share was not found"; exit 1; \
	fi
	@grep -q -E '^FAIL a0_slvt_share +rmi_slice: SLVT' $(CHECKS_BUILD)/targets_bad/targets.log
	@echo "check-targets-bad: the SLVT share was found"
	$(PYTHON) tests/cases/hold_rename.py $(call check_netlist,rmi_slice) $(CHECKS_BUILD)/targets_bad/rmi_slice_hold.v
	@if $(call check_run,$(PYTHON) scripts/targets.py --revision B0 --netlist rmi_slice=$(CHECKS_BUILD)/targets_bad/rmi_slice_hold.v,$(CHECKS_BUILD)/targets_bad/targets_hold.log,targets); then \
	  echo "check-targets-bad: the hold-buffer area was not found"; exit 1; \
	fi
	@grep -q -E '^FAIL b0_hold_buffers +rmi_slice: hold buffers' $(CHECKS_BUILD)/targets_bad/targets_hold.log
	@echo "check-targets-bad: the hold-buffer area was found"

# C0's targets against a copy of signoff/pending without the row of c0_power, whose miss must then
# fail, and against one with a row added for c0_setup, which C0 meets
C0_CHECKS_BUILD ?= $(CHECKS_BUILD)/c0
targets_c0 = LAYOUT_BUILD=$(C0_BUILD) CHECKS_BUILD=$(C0_CHECKS_BUILD) $(PYTHON) scripts/targets.py --revision C0

check-targets-open-bad:
	@rm -rf $(CHECKS_BUILD)/targets_open_bad; mkdir -p $(CHECKS_BUILD)/targets_open_bad
	$(PYTHON) tests/cases/pending_rows.py drop c0_power signoff/pending $(CHECKS_BUILD)/targets_open_bad/pending
	@if $(call check_open_run,$(targets_c0) --pending $(CHECKS_BUILD)/targets_open_bad/pending,$(CHECKS_BUILD)/targets_open_bad/targets.log,targets); then \
	  echo "check-targets-open-bad: the unlisted miss passed"; exit 1; \
	fi
	@grep -q -E '^FAIL c0_power +design: ' $(CHECKS_BUILD)/targets_open_bad/targets.log && \
	  grep -qx 'targets: 1 miss(es)' $(CHECKS_BUILD)/targets_open_bad/targets.log || \
	  { echo "check-targets-open-bad: the check failed without the finding"; exit 1; }
	@echo "check-targets-open-bad: the unlisted miss failed"

check-targets-stale-bad:
	@rm -rf $(CHECKS_BUILD)/targets_stale_bad; mkdir -p $(CHECKS_BUILD)/targets_stale_bad
	$(PYTHON) tests/cases/pending_rows.py add c0_setup signoff/pending $(CHECKS_BUILD)/targets_stale_bad/pending
	@if $(call check_open_run,$(targets_c0) --pending $(CHECKS_BUILD)/targets_stale_bad/pending,$(CHECKS_BUILD)/targets_stale_bad/targets.log,targets); then \
	  echo "check-targets-stale-bad: the row of a met target passed"; exit 1; \
	fi
	@grep -q -E '^FAIL c0_setup +met, but listed in ' $(CHECKS_BUILD)/targets_stale_bad/targets.log && \
	  grep -qx 'targets: 1 miss(es)' $(CHECKS_BUILD)/targets_stale_bad/targets.log || \
	  { echo "check-targets-stale-bad: the check failed without the finding"; exit 1; }
	@echo "check-targets-stale-bad: the row of a met target failed"

# D0's targets against a copy of sign-off's reports in which the design draws 98.4 mW, just over
# D0's limit
D0_CHECKS_BUILD ?= $(CHECKS_BUILD)/d0
TARGETS_D0_BAD = $(CHECKS_BUILD)/targets_d0_bad
check-targets-d0-bad:
	@rm -rf $(TARGETS_D0_BAD); mkdir -p $(TARGETS_D0_BAD)/signoff/rmi_top_d0
	@for config in rmi_slice_d0 rmi_frontend_d0; do ln -s $(abspath $(SIGNOFF_BUILD))/$$config $(TARGETS_D0_BAD)/signoff/; done
	$(PYTHON) tests/cases/report_figure.py $(SIGNOFF_BUILD)/rmi_top_d0/report.json power_mw 98.4 \
	  $(TARGETS_D0_BAD)/signoff/rmi_top_d0/report.json
	@if $(call check_open_run,LAYOUT_BUILD=$(D0_BUILD) CHECKS_BUILD=$(D0_CHECKS_BUILD) SIGNOFF_BUILD=$(TARGETS_D0_BAD)/signoff \
	  C0_BUILD=$(C0_BUILD) $(PYTHON) scripts/targets.py --revision D0,$(TARGETS_D0_BAD)/targets.log,targets); then \
	  echo "check-targets-d0-bad: the raised power passed"; exit 1; \
	fi
	@grep -q -E '^FAIL d0_power +design: 98.40 mW' $(TARGETS_D0_BAD)/targets.log && \
	  grep -qx 'targets: 1 miss(es)' $(TARGETS_D0_BAD)/targets.log || \
	  { echo "check-targets-d0-bad: the check failed without the finding"; exit 1; }
	@echo "check-targets-d0-bad: the raised power failed"

# four-state runs of the bench: the short X-propagation run and the three reset runs from a random
# start state (tools/sim.mk), on the RTL in A0 and on the routed netlists in C0. B0 changes no RTL
# and C0 only the netlists, so the RTL runs are made in A0's checks alone. D0, D1 and E0 build the RTL
# with their own defines, so they run on both, and the bench takes the same defines

# each run's log in tools/sim.mk's SIM_BUILD
FOUR_STATE_LOGS_xprop = xprop
FOUR_STATE_LOGS_sim-reset = random_reset_core random_reset_apb random_reset_both
FOUR_STATE_LOGS_xprop-netlist = netlist_xprop
FOUR_STATE_LOGS_sim-reset-netlist = $(FOUR_STATE_LOGS_sim-reset:%=netlist_%)

# four_state_run(folder, sim.mk variables, sim.mk target): the target timed, each of its runs judged
# on its last BENCH line; a run that did not run or left no verdict is a miss, as is a failing exit
four_state_run = start=$$(date +%s%N); \
	$(MAKE) --no-print-directory -f tools/tools.mk -f tools/sim.mk $(3) SIM_BUILD=$(1) $(2) \
	  > $(1)/$(3).make.log 2>&1; status=$$?; \
	ms=$$((($$(date +%s%N) - start) / 1000000)); \
	echo "$(3): exit $$status in $$((ms / 1000)).$$((ms % 1000 / 100)) s"; \
	grep -h ' is missing$$' $(1)/$(3).make.log | sed 's/^/  /'; \
	before=$$misses; \
	for log in $(FOUR_STATE_LOGS_$(3)); do \
	  verdict=$$(grep '^BENCH ' $(1)/$$log.log 2>/dev/null | tail -n 1); \
	  echo "  $$log: $${verdict:-no verdict}"; \
	  [ "$$verdict" = 'BENCH PASS' ] || { misses=$$((misses + 1)); grep -m 3 '^ERROR' $(1)/$$log.log 2>/dev/null | sed 's/^/    /'; }; \
	done; \
	[ $$status -eq 0 ] || [ $$misses -gt $$before ] || { misses=$$((misses + 1)); echo "FAIL $(3) exited $$status"; }

FOUR_STATE_DEFINES_D0 = RMI_REVISION_CELLS
FOUR_STATE_DEFINES_D1 = RMI_REVISION_CELLS RMI_REVISION_D1
FOUR_STATE_DEFINES_E0 = RMI_REVISION_CELLS RMI_REVISION_D1 RMI_REVISION_E0
four_state_netlists = SIM_NETLIST_DIR=$(LAYOUT_BUILD) \
	$(foreach level,$(CHECK_TAKEN_LEVELS),SIM_NETLIST_$(level)=$(call check_build,$(level))/$(level)/final.v)

# four_state(folder, sim.mk variables, sim.mk targets)
four_state = mkdir -p $(1) && rm -f $(foreach run,$(3),$(FOUR_STATE_LOGS_$(run):%=$(1)/%.log)); misses=0; \
	$(foreach run,$(3),$(call four_state_run,$(1),$(2),$(run));) \
	if [ $$misses -eq 0 ]; then echo 'four_state: pass'; else echo "four_state: $$misses miss(es)"; false; fi

check-four-state:
ifeq ($(REVISION),A0)
	@echo "== four-state runs on $(SIM_RTL_DIR)/ with $(SIM_THREADS) threads"
	@$(call four_state,$(CHECKS_BUILD)/four_state,SIM_RTL_DIR=$(SIM_RTL_DIR),xprop sim-reset)
else ifeq ($(REVISION),C0)
	@echo "== four-state runs on the routed netlists in $(LAYOUT_BUILD)/ with $(SIM_THREADS) threads. C0 changes no RTL, so the runs on the RTL are those of A0's make checks"
	@$(call four_state,$(CHECKS_BUILD)/four_state_netlist,SIM_NETLIST_DIR=$(LAYOUT_BUILD),xprop-netlist sim-reset-netlist)
else ifneq ($(filter D0 D1 E0,$(REVISION)),)
	@echo "== four-state runs on $(SIM_RTL_DIR)/ and on the routed netlists in $(LAYOUT_BUILD)/$(foreach level,$(CHECK_TAKEN_LEVELS), ($(level) of $(call check_build,$(level))/)), with $(FOUR_STATE_DEFINES_$(REVISION)) defined and $(SIM_THREADS) threads"
	@$(call four_state,$(CHECKS_BUILD)/four_state,SIM_RTL_DIR=$(SIM_RTL_DIR) 'SIM_DEFINES=$(FOUR_STATE_DEFINES_$(REVISION))' \
	  $(four_state_netlists),xprop sim-reset xprop-netlist sim-reset-netlist)
else
	@echo "check-four-state: not run in $(REVISION): B0 changes no RTL, so the four-state runs on the RTL count for both revisions and run once, in A0's make checks"
endif

# the short run on a copy of the RTL whose apb_pslverr register has lost its reset, and on the
# routed netlists with the top's netlist changed alike
FOUR_STATE_BAD = $(CHECKS_BUILD)/four_state_bad
FOUR_STATE_BAD_NETLISTS = SIM_NETLIST_DIR=$(LAYOUT_BUILD) SIM_NETLIST_rmi_top=$(FOUR_STATE_BAD)/netlist/rmi_top.v
check-four-state-bad:
	@rm -rf $(FOUR_STATE_BAD); mkdir -p $(FOUR_STATE_BAD)/netlist
	$(PYTHON) tests/cases/xprop_fault.py $(SIM_RTL_DIR) $(FOUR_STATE_BAD)/rtl
	@if $(call four_state,$(FOUR_STATE_BAD),SIM_RTL_DIR=$(FOUR_STATE_BAD)/rtl,xprop); then \
	  echo "check-four-state-bad: the unknown apb_pslverr was not found"; exit 1; \
	fi
	@grep -q '^ERROR.*unknown control output:.*apb_pslverr x' $(FOUR_STATE_BAD)/xprop.log || \
	  { echo "check-four-state-bad: the run failed without the finding"; exit 1; }
	@echo "check-four-state-bad: the unknown apb_pslverr was found"
	$(PYTHON) tests/cases/reset_cut.py $(LAYOUT_BUILD)/rmi_top/final.v $(FOUR_STATE_BAD)/netlist/rmi_top.v \
	  --register u_apb_regs.pslverr --reset u_reset_ctrl.apb_rst_n
	@if $(call four_state,$(FOUR_STATE_BAD)/netlist,$(FOUR_STATE_BAD_NETLISTS),xprop-netlist); then \
	  echo "check-four-state-bad: the unknown apb_pslverr was not found in the netlists"; exit 1; \
	fi
	@grep -q '^ERROR.*unknown control output:.*apb_pslverr x' $(FOUR_STATE_BAD)/netlist/netlist_xprop.log || \
	  { echo "check-four-state-bad: the netlist run failed without the finding"; exit 1; }
	@echo "check-four-state-bad: the unknown apb_pslverr was found in the netlists"

# B0 freeze: B0 keeps A0's macros and power grid

# the block masters' LEF views, and the macros each level holds
CHECK_B0_LEFS = macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.lef \
	$(foreach partition,$(CHECK_PARTITIONS),$(PNR_BUILD)/$(partition)/$(partition).lef)
CHECK_B0_MACROS_rmi_slice = 8
CHECK_B0_MACROS_rmi_frontend = 0
CHECK_B0_MACROS_rmi_top = 5

# b0_freeze(level, B0 layout, log)
b0_freeze = $(call check_run,$(PYTHON) scripts/b0_freeze.py --level $(1) --macros $(CHECK_B0_MACROS_$(1)) \
	$(addprefix --lef ,$(CHECK_B0_LEFS)) $(PNR_BUILD)/$(1)/final.def $(2),$(3),b0_freeze)

define check_b0_freeze_level
check-b0-freeze-$(1):
	@mkdir -p $(CHECKS_BUILD)/b0_freeze
	@echo "== B0 freeze of $(1): $(PNR_BUILD)/$(1)/final.def against $(ECO_BUILD)/$(1)/final.def"
	@$$(call b0_freeze,$(1),$(ECO_BUILD)/$(1)/final.def,$(CHECKS_BUILD)/b0_freeze/$(1).log)
.PHONY: check-b0-freeze-$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_b0_freeze_level,$(level))))

check-b0-freeze: $(foreach level,$(CHECK_LEVELS),check-b0-freeze-$(level))

# the slice's B0 layout with one SRAM moved by a placement site, and with one VDD strap segment removed
check-b0-freeze-bad:
	@mkdir -p $(CHECKS_BUILD)/b0_freeze_bad
	@for fault in sram strap; do \
	  echo "== B0 freeze of rmi_slice with a fault ($$fault)"; \
	  $(PYTHON) tests/cases/b0_freeze_fault.py $$fault $(ECO_BUILD)/rmi_slice/final.def $(CHECKS_BUILD)/b0_freeze_bad/$$fault.def || exit 1; \
	  if $(call b0_freeze,rmi_slice,$(CHECKS_BUILD)/b0_freeze_bad/$$fault.def,$(CHECKS_BUILD)/b0_freeze_bad/$$fault.log); then \
	    echo "check-b0-freeze-bad: the $$fault fault was not found"; exit 1; \
	  fi; \
	  case $$fault in \
	    sram) finding='^FAIL macro \S+ \(rmi_sram_1r1w_128x64\) moved: ';; \
	    strap) finding='^FAIL VDD: wire \S+ width [0-9]+ STRIPE .* of A0 is missing in B0$$';; \
	  esac; \
	  { grep -q -E "$$finding" $(CHECKS_BUILD)/b0_freeze_bad/$$fault.log && grep -qx 'b0_freeze: 1 miss(es)' $(CHECKS_BUILD)/b0_freeze_bad/$$fault.log; } || \
	    { echo "check-b0-freeze-bad: the $$fault fault failed without the expected finding"; exit 1; }; \
	done
	@echo "check-b0-freeze-bad: every fault was found"

# A0 and B0 keep the layouts of release 1.0 and C0 those of release 1.1. Each release's file holds
# the SHA-256 digests of its new DEFs, written by sha256sum from the build of its run (r012, r016)

RELEASE_DIGESTS = runs/release-1.0.sha256 runs/release-1.1.sha256

# release_layouts(layouts, log): every level's DEF against its released digest
release_layouts = $(call check_run,$(PYTHON) scripts/release_layouts.py --revision $(REVISION) \
	$(addprefix --digests ,$(RELEASE_DIGESTS)) $(1),$(2),release_layouts)

check-release-layouts:
ifneq ($(filter A0 B0 C0,$(REVISION)),)
	@mkdir -p $(CHECKS_BUILD)
	@echo "== $(REVISION) layouts in $(LAYOUT_BUILD) against their release"
	@$(call release_layouts,$(LAYOUT_BUILD),$(CHECKS_BUILD)/release_layouts.log)
else
	@echo "check-release-layouts: not run in $(REVISION), which has no released layout"
endif

# C0 and the later steppings keep A0's top outline and pins

check-top-outline:
ifneq ($(filter C0 D0 D1 E0,$(REVISION)),)
	@mkdir -p $(CHECKS_BUILD)
	@echo "== outline and pins of $(LAYOUT_BUILD)/rmi_top against A0's"
	@$(call check_run,$(PYTHON) scripts/same_outline.py $(PNR_BUILD)/rmi_top/final.def $(LAYOUT_BUILD)/rmi_top/final.def,$(CHECKS_BUILD)/top_outline.log,same_outline)
else
	@echo "check-top-outline: not run in $(REVISION), whose top is A0's own layout or a change on it that sign-off's frozen check holds"
endif

# B0's top with one pin moved by 48 nm, against A0's
check-top-outline-bad:
	@mkdir -p $(CHECKS_BUILD)/outline_bad
	$(PYTHON) tests/cases/shift_pin.py $(ECO_BUILD)/rmi_top/final.def $(CHECKS_BUILD)/outline_bad/rmi_top.def
	@if $(call check_run,$(PYTHON) scripts/same_outline.py $(PNR_BUILD)/rmi_top/final.def $(CHECKS_BUILD)/outline_bad/rmi_top.def,$(CHECKS_BUILD)/outline_bad/check.log,same_outline); then \
	  echo "check-top-outline-bad: the moved pin was not found"; exit 1; \
	fi
	@grep -qx 'same_outline: 1 miss(es)' $(CHECKS_BUILD)/outline_bad/check.log || \
	  { echo "check-top-outline-bad: the check failed without the finding"; exit 1; }
	@echo "check-top-outline-bad: the moved pin was found"

.PHONY: check-top-outline check-top-outline-bad

# A0's slice and C0's, each with one placement row moved by a site
RELEASE_BAD_LAYOUTS = A0:$(PNR_BUILD) C0:$(C0_BUILD)
check-release-layouts-bad:
	@for pair in $(RELEASE_BAD_LAYOUTS); do \
	  revision=$${pair%%:*}; layouts=$${pair#*:}; folder=$(CHECKS_BUILD)/release_bad/$$revision; \
	  rm -rf $$folder; mkdir -p $$folder/rmi_slice; \
	  for level in rmi_frontend rmi_top; do ln -s $$(realpath $$layouts/$$level) $$folder/$$level; done; \
	  echo "$(PYTHON) tests/cases/shift_row.py $$layouts/rmi_slice/final.def $$folder/rmi_slice/final.def"; \
	  $(PYTHON) tests/cases/shift_row.py $$layouts/rmi_slice/final.def $$folder/rmi_slice/final.def || exit 1; \
	  if $(MAKE) --no-print-directory check-release-layouts REVISION=$$revision LAYOUT_BUILD=$$folder \
	    CHECKS_BUILD=$$folder > $$folder/check.log 2>&1; then \
	    echo "check-release-layouts-bad: the changed $$revision layout was not found"; exit 1; \
	  fi; \
	  { grep -q '^FAIL rmi_slice: ' $$folder/release_layouts.log && grep -qx 'release_layouts: 1 miss(es)' $$folder/release_layouts.log; } || \
	    { cat $$folder/check.log; echo "check-release-layouts-bad: the $$revision run failed without the finding"; exit 1; }; \
	  grep '^FAIL' $$folder/release_layouts.log; \
	done
	@echo "check-release-layouts-bad: the changed layouts were found"

.PHONY: check-release-layouts check-release-layouts-bad

# the [[retimed]] lists of C0 and the later steppings: the registers that their synthesis stores as
# the complement, which the sign-off RTL check cannot pair with the RTL's. make retimed REVISION=C0
# writes signoff/LEVEL_c0.retimed.toml from build/synth_c0, and check-retimed holds the committed
# files to what the synthesis gives now

RETIMED_REVISIONS = C0 D0 D1 E0
retimed_revision = $(filter $(RETIMED_REVISIONS),$(REVISION))
retimed_suffix = $(shell echo $(REVISION) | tr A-Z a-z)
RETIMED_SYNTH_DIR ?= build/synth_$(retimed_suffix)
RETIMED_DIR ?= signoff

# D1's synthesis follows D0's register choices in one pass, and keeps D0's slice
RETIMED_LEVELS = $(CHECK_OWN_LEVELS)
retimed_asked = $(if $(filter D1,$(REVISION)),--asked $(SYNTH_D1_LIKE)/$(1)/choices.txt)

# retimed_list(level, file)
retimed_list = $(PYTHON) tools/polarity.py retimed --top $(1) --revision $(REVISION) --synth $(RETIMED_SYNTH_DIR)/$(1) \
	$(call retimed_asked,$(1)) --out $(2)

retimed:
	@test -n "$(retimed_revision)" || { echo "retimed: give REVISION as one of $(RETIMED_REVISIONS)"; exit 1; }
	@for level in $(RETIMED_LEVELS); do \
	  $(call retimed_list,$$level,$(RETIMED_DIR)/$${level}_$(retimed_suffix).retimed.toml) || exit 1; \
	done

retimed_compare = misses=0; for level in $(RETIMED_LEVELS); do \
	  committed=$(RETIMED_DIR)/$${level}_$(retimed_suffix).retimed.toml; fresh=$(CHECKS_BUILD)/retimed/$$level.toml; \
	  if ! $(call retimed_list,$$level,$$fresh); then \
	    echo "FAIL $$level: no list from $(RETIMED_SYNTH_DIR)/$$level"; misses=$$((misses + 1)); \
	  elif ! diff -u $$committed $$fresh > $$fresh.diff 2>&1; then \
	    echo "FAIL $$committed differs from its synthesis:"; head -n 12 $$fresh.diff; misses=$$((misses + 1)); \
	  else \
	    echo "ok   $$committed"; \
	  fi; \
	done; \
	if [ $$misses -gt 0 ]; then echo "retimed: $$misses miss(es)"; exit 1; fi; echo "retimed: pass"

check-retimed:
ifneq ($(retimed_revision),)
	@mkdir -p $(CHECKS_BUILD)/retimed
	@echo "== [[retimed]] lists in $(RETIMED_DIR) against $(RETIMED_SYNTH_DIR)"
	@$(call check_run,$(retimed_compare),$(CHECKS_BUILD)/retimed/check.log,retimed)
	$(call check_taken,check-retimed)
else
	@echo "check-retimed: not run in $(REVISION), whose synthesis keeps every register's polarity"
endif

# copies of C0's committed lists, the slice's without its first register
RETIMED_BAD = $(CHECKS_BUILD)/retimed_bad
check-retimed-bad:
	@rm -rf $(RETIMED_BAD); mkdir -p $(RETIMED_BAD)/lists
	@cp signoff/rmi_frontend_c0.retimed.toml signoff/rmi_top_c0.retimed.toml $(RETIMED_BAD)/lists/
	$(PYTHON) tests/cases/drop_retimed.py signoff/rmi_slice_c0.retimed.toml $(RETIMED_BAD)/lists/rmi_slice_c0.retimed.toml
	@if $(MAKE) --no-print-directory check-retimed REVISION=C0 RETIMED_DIR=$(RETIMED_BAD)/lists CHECKS_BUILD=$(RETIMED_BAD) \
	  > $(RETIMED_BAD)/make.log 2>&1; then \
	  echo "check-retimed-bad: the shortened list was not found"; exit 1; \
	fi
	@grep -q '^FAIL .*rmi_slice_c0.retimed.toml differs' $(RETIMED_BAD)/retimed/check.log && \
	  grep -qx 'retimed: 1 miss(es)' $(RETIMED_BAD)/retimed/check.log || \
	  { cat $(RETIMED_BAD)/make.log; echo "check-retimed-bad: the check failed without the finding"; exit 1; }
	@grep -A 12 '^FAIL' $(RETIMED_BAD)/retimed/check.log
	@echo "check-retimed-bad: the shortened list was found"

.PHONY: retimed check-retimed check-retimed-bad

# partition port budgets for C0, from the flat top at FF (minimums) and SS (maximums)

BUDGETS_BUILD ?= $(CHECKS_BUILD)/budgets
BUDGETS_DIR ?= constraints/c0
BUDGETS_PORTS_DIR ?= signoff
BUDGETS_REVISION ?= B0
BUDGETS_TOP_SDC ?= eco/constraints/rmi_top.sdc

# B0's layouts, unless LAYOUT_BUILD is given
budget_layout = $(if $(filter file,$(origin LAYOUT_BUILD)),$(ECO_BUILD),$(LAYOUT_BUILD))
BUDGETS_TABLES = $(BUDGETS_BUILD)/$(notdir $(budget_layout))
BUDGETS_INPUTS = $(foreach level,$(CHECK_LEVELS),$(budget_layout)/$(level)/final.v $(budget_layout)/$(level)/final.def) \
	$(BUDGETS_TOP_SDC) scripts/partition_budgets.tcl scripts/flat.tcl

# budget_step(step, tables, budgets folder, log, verdict)
budget_step = $(call check_run,STEP=$(1) BUDGETS_TABLES=$(2) BUDGETS_DIR=$(3) \
	$(STA) -no_init -exit scripts/partition_budgets.tcl,$(4),$(5))

$(BUDGETS_TABLES)/FF.tsv $(BUDGETS_TABLES)/SS.tsv: $(BUDGETS_TABLES)/%.tsv: $(BUDGETS_INPUTS)
	@mkdir -p $(dir $@)
	@$(call check_run,STEP=measure CORNER=$* LAYOUT_BUILD=$(budget_layout) REVISION=$(BUDGETS_REVISION) \
	  FLAT_SDC=$(BUDGETS_TOP_SDC) BUDGETS_TABLES=$(BUDGETS_TABLES) $(STA) -no_init -exit scripts/partition_budgets.tcl,$(BUDGETS_TABLES)/measure_$*.log,budget_measure) \
	  || { rm -f $@; exit 1; }

budgets: $(BUDGETS_TABLES)/FF.tsv $(BUDGETS_TABLES)/SS.tsv
	@$(call budget_step,write,$(BUDGETS_TABLES),$(BUDGETS_DIR),$(BUDGETS_TABLES)/write.log,budget_write)
	@for partition in $(CHECK_PARTITIONS); do \
	  $(PYTHON) scripts/budget_ports.py $(BUDGETS_DIR)/$${partition}_budgets.sdc $(BUDGETS_PORTS_DIR)/$${partition}_c0.ports.toml || exit 1; \
	done

# the committed budgets against what the top now gives
check-budgets: $(BUDGETS_TABLES)/FF.tsv $(BUDGETS_TABLES)/SS.tsv
	@echo "== port budgets in $(BUDGETS_DIR) on $(budget_layout)"
	@$(call budget_step,check,$(BUDGETS_TABLES),$(BUDGETS_DIR),$(BUDGETS_TABLES)/check.log,budgets)

# a copy of the committed budgets with the slice's first lane_data minimum raised by 100 ps
check-budgets-bad: $(BUDGETS_TABLES)/FF.tsv $(BUDGETS_TABLES)/SS.tsv
	@rm -rf $(BUDGETS_BUILD)/bad; mkdir -p $(BUDGETS_BUILD)/bad
	$(PYTHON) tests/cases/raise_budget.py $(BUDGETS_DIR) $(BUDGETS_BUILD)/bad rmi_slice lane_data 100
	@if $(call budget_step,check,$(BUDGETS_TABLES),$(BUDGETS_BUILD)/bad,$(BUDGETS_BUILD)/bad/check.log,budgets); then \
	  echo "check-budgets-bad: the raised minimum was not found"; exit 1; \
	fi
	@grep -q '^FAIL rmi_slice input lane_data -min: 1 of ' $(BUDGETS_BUILD)/bad/check.log || \
	  { echo "check-budgets-bad: the check failed without the finding"; exit 1; }
	@echo "check-budgets-bad: the raised minimum was found"

# flat timing must fail on a budget set too high: the front end laid out again from C0's netlist
# with the minimum of opd_data raised by 150 ps, which drops its hold padding there, and the
# hierarchy timed at FF with that front end. It lays out a partition, so it takes some minutes
# and runs apart. A slice with every lane_data minimum raised passed, since those paths keep more
# than 23 ps of hold in the top
BUDGET_BAD = $(CHECKS_BUILD)/budget_bad
BUDGET_BAD_LAYOUTS = $(C0_BUILD)
check-flat-timing-budget-bad:
	@rm -rf $(BUDGET_BAD); mkdir -p $(BUDGET_BAD)/constraints $(BUDGET_BAD)/layout
	$(PYTHON) tests/cases/raise_budget.py constraints/c0 $(BUDGET_BAD)/constraints rmi_frontend opd_data 150 all
	@printf 'source eco/constraints/rmi_frontend.sdc\nsource %s\n' $(BUDGET_BAD)/constraints/rmi_frontend_budgets.sdc \
	  > $(BUDGET_BAD)/constraints/rmi_frontend.sdc
	@cp -a $(BUDGET_BAD_LAYOUTS)/rmi_slice $(BUDGET_BAD)/layout/
	@$(MAKE) --no-print-directory final-rmi_frontend PNR_BUILD=$(BUDGET_BAD)/layout PNR_REVISION=c0 \
	  PNR_SDC_DIR=$(BUDGET_BAD)/constraints SYNTH_DIR=$(C0_SYNTH_DIR) SYNTH_REVISION=C0 \
	  'PNR_SDC_INPUTS=$$(wildcard $(BUDGET_BAD)/constraints/$$(1)*.sdc) eco/constraints/$$(1).sdc constraints/$$(1).sdc' \
	  > $(BUDGET_BAD)/layout.log 2>&1 || { tail -20 $(BUDGET_BAD)/layout.log; exit 1; }
	@if $(call check_run,FLAT_SOURCE=given REVISION=C0 CORNER=FF MODE=func \
	  FLAT_NETLIST_rmi_frontend=$(BUDGET_BAD)/layout/rmi_frontend/final.v FLAT_SPEF_rmi_frontend=$(BUDGET_BAD)/layout/rmi_frontend/final.spef \
	  FLAT_NETLIST_rmi_slice=$(BUDGET_BAD_LAYOUTS)/rmi_slice/final.v FLAT_SPEF_rmi_slice=$(BUDGET_BAD_LAYOUTS)/rmi_slice/final.spef \
	  FLAT_NETLIST_rmi_top=$(BUDGET_BAD_LAYOUTS)/rmi_top/final.v FLAT_SPEF_rmi_top=$(BUDGET_BAD_LAYOUTS)/rmi_top/final.spef \
	  $(STA) -no_init -exit scripts/flat_timing.tcl,$(BUDGET_BAD)/timing.log,flat_timing); then \
	  echo "check-flat-timing-budget-bad: flat timing passed with a budget set too high"; exit 1; \
	fi
	@grep -q '^FAIL hold worst slack' $(BUDGET_BAD)/timing.log || \
	  { echo "check-flat-timing-budget-bad: the run failed without a hold finding"; exit 1; }
	@grep '^FAIL hold' $(BUDGET_BAD)/timing.log
	@echo "check-flat-timing-budget-bad: the budget set too high fails flat timing at FF"

.PHONY: budgets check-budgets check-budgets-bad check-flat-timing-budget-bad

# report excerpts for run records, not checks

EXCERPTS_BUILD ?= build/excerpts
SIGNOFF_BUILD ?= build/signoff
EXCERPT_CONFIGS = $(CHECK_LEVELS) $(CHECK_LEVELS:%=%_b0)

# excerpt(file, command): the command's output kept only when it succeeds, then shown
excerpt = mkdir -p $(EXCERPTS_BUILD) && { $(2) > $(EXCERPTS_BUILD)/$(1) || { rm -f $(EXCERPTS_BUILD)/$(1); exit 1; }; } && \
	cat $(EXCERPTS_BUILD)/$(1)

path-excerpts:
	@$(call excerpt,paths.rst,SIGNOFF_BUILD=$(SIGNOFF_BUILD) $(PYTHON) scripts/worst_paths.py $(EXCERPT_CONFIGS))

C0_BUILD ?= build/c0
C0_SYNTH_DIR ?= build/synth_c0
CELL_CLASSES_REVISIONS ?= A0,B0,C0
cell-classes:
	@$(call excerpt,cell_classes.rst,PNR_BUILD=$(PNR_BUILD) ECO_BUILD=$(ECO_BUILD) SYNTH_DIR=$(SYNTH_DIR) \
	  C0_BUILD=$(C0_BUILD) C0_SYNTH_DIR=$(C0_SYNTH_DIR) $(PYTHON) scripts/cell_classes.py --revisions $(CELL_CLASSES_REVISIONS))

# the slice's setup report cut off inside its last slack line
path-excerpts-bad:
	@rm -rf $(EXCERPTS_BUILD)/bad
	@mkdir -p $(EXCERPTS_BUILD)/bad/rmi_slice/timing/func/SS $(EXCERPTS_BUILD)/bad/rmi_slice/timing/func/FF
	$(PYTHON) tests/cases/truncate_report.py $(SIGNOFF_BUILD)/rmi_slice/timing/func/SS/setup.rpt \
	  $(EXCERPTS_BUILD)/bad/rmi_slice/timing/func/SS/setup.rpt
	@cp $(SIGNOFF_BUILD)/rmi_slice/timing/func/FF/hold.rpt $(EXCERPTS_BUILD)/bad/rmi_slice/timing/func/FF/
	@if SIGNOFF_BUILD=$(EXCERPTS_BUILD)/bad $(PYTHON) scripts/worst_paths.py rmi_slice \
	  > $(EXCERPTS_BUILD)/bad/paths.rst 2> $(EXCERPTS_BUILD)/bad/paths.log; then \
	  echo "path-excerpts-bad: the truncated report was read"; exit 1; \
	fi
	@cat $(EXCERPTS_BUILD)/bad/paths.log
	@grep -q 'setup.rpt, path 5 (.*): no slack line$$' $(EXCERPTS_BUILD)/bad/paths.log
	@echo "path-excerpts-bad: the truncated report was refused"

# the repair buffers of each routed level of LAYOUT_BUILD by the step that named them (load_slew:
# design-rule repair, rebuffer: setup repair), the length and the fanout of the net that each drives
repair-breakdown:
	@for level in $(CHECK_LEVELS); do \
	  out=$$(DB=$(LAYOUT_BUILD)/$$level/final.odb $(PNR) -exit scripts/repair_breakdown.tcl 2>&1) \
	    || { echo "$$out" | grep -E '^FAIL|rror' || echo "repair-breakdown: $$level failed"; exit 1; }; \
	  echo "$$out" | grep -E '^(repair|  )'; \
	done

.PHONY: path-excerpts path-excerpts-bad cell-classes repair-breakdown
