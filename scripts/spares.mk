PYTHON ?= python3
CHECKS_BUILD ?= build/checks
SPARES_BUILD ?= $(CHECKS_BUILD)/spares
SPARES_LEVELS = rmi_slice rmi_frontend rmi_top
SPARES_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,L_1x_220121a.lef SL_1x_220121a.lef)

# spare cells of D0 and E0 against the specification: gates and flip-flops at least this share of each
# level's logic cells (percent), and every placed cell at most this far from a cluster (um)
SPARES_MIN_DENSITY_rmi_slice = 3
SPARES_MIN_DENSITY_rmi_frontend = 3
SPARES_MIN_DENSITY_rmi_top = 3
SPARES_MAX_DISTANCE_rmi_slice = 21
SPARES_MAX_DISTANCE_rmi_frontend = 17
SPARES_MAX_DISTANCE_rmi_top = 45

# D1 takes spares up by a metal change on its own levels, so it keeps the distance limit but no
# density floor. The change reports the spares that it leaves at each level
ifeq ($(REVISION),D1)
SPARES_LEVELS = rmi_frontend rmi_top
SPARES_MIN_DENSITY_rmi_frontend = 0
SPARES_MIN_DENSITY_rmi_top = 0
endif

# E0 lays out its front end and top afresh with D0's spares, and takes D0's slice
ifeq ($(REVISION),E0)
SPARES_LEVELS = rmi_frontend rmi_top
endif

# spare_check(level, layout, log)
spare_check = $(call check_run,$(PYTHON) scripts/spare_check.py --level $(1) $(addprefix --lef ,$(SPARES_LEFS)) \
	--min-density-pct $(SPARES_MIN_DENSITY_$(1)) --max-distance-um $(SPARES_MAX_DISTANCE_$(1)) $(2),$(3),spare_check)

define check_spares_level
check-spares-$(1):
	@mkdir -p $(SPARES_BUILD)
	@echo "== spare cells of $(1) in $(LAYOUT_BUILD)/$(1)/final.def"
	@$$(call spare_check,$(1),$(LAYOUT_BUILD)/$(1)/final.def,$(SPARES_BUILD)/$(1).log)
.PHONY: check-spares-$(1)
endef
$(foreach level,$(SPARES_LEVELS),$(eval $(call check_spares_level,$(level))))

check-spares: $(foreach level,$(SPARES_LEVELS),check-spares-$(level))
	$(call check_taken,check-spares)

# D0's slice without the clusters at the west end of its logic band
SPARES_BAD_BOX = 0 20 40 70
SPARES_BAD_LAYOUT ?= $(D0_BUILD)/rmi_slice/final.def
check-spares-bad:
	@rm -rf $(SPARES_BUILD)/bad; mkdir -p $(SPARES_BUILD)/bad
	$(PYTHON) tests/cases/drop_spares.py $(SPARES_BAD_LAYOUT) $(SPARES_BUILD)/bad/rmi_slice.def $(SPARES_BAD_BOX)
	@if $(call spare_check,rmi_slice,$(SPARES_BUILD)/bad/rmi_slice.def,$(SPARES_BUILD)/bad/check.log); then \
	  echo "check-spares-bad: the missing clusters were not found"; exit 1; \
	fi
	@grep -q '^FAIL largest distance to a cluster .* cells farther$$' $(SPARES_BUILD)/bad/check.log || \
	  { echo "check-spares-bad: the check failed without the finding"; exit 1; }
	@echo "check-spares-bad: the missing clusters were found"

.PHONY: check-spares check-spares-bad
