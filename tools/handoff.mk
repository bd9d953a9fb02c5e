HANDOFF_BUILD ?= build/handoff

# the views of one level of one revision: $(1) revision, $(2) its layouts, $(3) its constraints,
# $(4) level. The timing of each corner and mode, and each of the top's own timing views, in a session of its own
handoff_env = DESIGN=$(4) BUILD_DIR=$(2)/$(4) SDC=$(3)/$(4).sdc
define handoff_level
$(HANDOFF_BUILD)/$(1)/$(4).done: $(2)/$(4)/final.gds $(2)/$(4)/12_final.odb flow/handoff.tcl flow/abstract.tcl \
	  $(if $(filter rmi_top,$(4)),,$(2)/$(4)/$(4).lef $(foreach corner,$(PNR_CORNERS),$(2)/$(4)/$(4)_$(corner).lib))
	@mkdir -p $(HANDOFF_BUILD)/$(1)/reports
	$(if $(filter rmi_top,$(4)),for corner in $(PNR_CORNERS); do \
	  env $(handoff_env) CORNER=$$$$corner $$$$([ $$$$corner = SS ] && echo WRITE_LEF=1) \
	    $(PNR) -exit flow/abstract.tcl > $(HANDOFF_BUILD)/$(1)/$(4)_abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_BUILD)/$(1)/$(4)_abstract_$$$$corner.log; exit 1; }; \
	done)
	for corner in $(PNR_CORNERS); do \
	  for mode in func shift; do \
	    env $(handoff_env) CORNER=$$$$corner SDC_MODE=$$$$mode HANDOFF_DIR=$(HANDOFF_BUILD)/$(1) $$$$([ $$$$corner = SS ] && echo WRITE_SDC=1) \
	      $(PNR) -exit flow/handoff.tcl > $(HANDOFF_BUILD)/$(1)/$(4)_timing_$$$${corner}_$$$$mode.log 2>&1 \
	      || { tail -20 $(HANDOFF_BUILD)/$(1)/$(4)_timing_$$$${corner}_$$$$mode.log; exit 1; }; \
	  done; \
	  cp $(2)/$(4)/$(4)_$$$$corner.lib $(HANDOFF_BUILD)/$(1)/$(4)_$$$$(echo $$$$corner | tr A-Z a-z).lib; \
	done
	cp $(2)/$(4)/final.gds $(HANDOFF_BUILD)/$(1)/$(4).gds
	cp $(2)/$(4)/final.v $(HANDOFF_BUILD)/$(1)/$(4).v
	cp $(2)/$(4)/final.spef $(HANDOFF_BUILD)/$(1)/$(4).spef
	cp $(2)/$(4)/$(4).lef $(HANDOFF_BUILD)/$(1)/$(4).lef
	touch $$@
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call handoff_level,a0,$(PNR_BUILD),constraints,$(level))))
$(foreach level,$(PNR_LEVELS),$(eval $(call handoff_level,b0,$(ECO_BUILD),eco/constraints,$(level))))
$(foreach level,$(PNR_LEVELS),$(eval $(call handoff_level,c0,$(C0_BUILD),constraints/c0,$(level))))
$(foreach level,$(PNR_LEVELS),$(eval $(call handoff_level,d0,$(D0_BUILD),constraints/c0,$(level))))

# D1 changes the front end and the top, and its top holds D0's slices
$(eval $(call handoff_level,d1,$(D0_BUILD),constraints/c0,rmi_slice))
$(foreach level,rmi_frontend rmi_top,$(eval $(call handoff_level,d1,$(D1_BUILD),constraints/c0,$(level))))

# E0 lays out the front end and the top afresh, and its top holds D0's slices too
$(eval $(call handoff_level,e0,$(D0_BUILD),constraints/c0,rmi_slice))
$(foreach level,rmi_frontend rmi_top,$(eval $(call handoff_level,e0,$(E0_BUILD),constraints/c0,$(level))))

# C0's, D0's and E0's layouts come from makes of their own, which run first
ifneq ($(PNR_BUILD),$(C0_BUILD))
$(foreach level,$(PNR_LEVELS),$(C0_BUILD)/$(level)/final.gds $(C0_BUILD)/$(level)/12_final.odb): | layout-c0
endif
ifneq ($(PNR_BUILD),$(D0_BUILD))
$(foreach level,$(PNR_LEVELS),$(D0_BUILD)/$(level)/final.gds $(D0_BUILD)/$(level)/12_final.odb): | layout-d0
endif
ifneq ($(PNR_BUILD),$(E0_BUILD))
$(foreach level,rmi_frontend rmi_top,$(E0_BUILD)/$(level)/final.gds $(E0_BUILD)/$(level)/12_final.odb): | layout-e0
endif

handoff: $(foreach revision,a0 b0 c0 d0 e0,$(foreach level,$(PNR_LEVELS),$(HANDOFF_BUILD)/$(revision)/$(level).done))
.PHONY: handoff
