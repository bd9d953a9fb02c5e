ECO_BUILD ?= build/eco

# B0: one script on each level's routed A0 database, with the B0 constraints, and laypnr's own
# repair commands in eco_b0.tcl. It runs again when the content of the script, its settings, the
# hook, the level's settings and constraints, the A0 layout or, at the top, the partitions' B0
# views change
eco_env = DESIGN=$(1) BUILD_DIR=$(ECO_BUILD)/$(1) START_DB=$(PNR_BUILD)/$(1)/12_final.odb \
	SDC=eco/constraints/$(1).sdc FLOW_HOOK=tools/eco_b0.tcl
eco_run = $(call eco_env,$(1)) $(3) $(PNR) -exit $(2) > $(ECO_BUILD)/$(1)/$(4).log 2>&1 \
	|| { tail -30 $(ECO_BUILD)/$(1)/$(4).log; rm -f $(5); exit 1; }
eco_stamp = { cat $(2); } | sha256sum > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

ECO_VIEWS = $(foreach level,$(PNR_PARTITIONS),$(ECO_BUILD)/$(level)/$(level).lef \
	$(foreach corner,$(PNR_CORNERS),$(ECO_BUILD)/$(level)/$(level)_$(corner).lib))

# one level: $(2) files besides its own that the change reads
define eco_level
$(ECO_BUILD)/$(1)/b0.sum: $(PNR_BUILD)/$(1)/12_final.sum $(2) FORCE
	@mkdir -p $$(@D)
	@$$(call eco_stamp,$(1),eco/b0.tcl eco/b0_settings.tcl tools/eco_b0.tcl flow/common.tcl flow/$(1).tcl \
	  eco/constraints/$(1).sdc constraints/$(1).sdc $(PNR_BUILD)/$(1)/12_final.sum $(2))
$(ECO_BUILD)/$(1)/12_final.odb: $(ECO_BUILD)/$(1)/b0.sum | $(PNR_BUILD)/$(1)/12_final.odb $(2)
	$$(call eco_run,$(1),eco/b0.tcl,CORNERS="$(PNR_REPAIR_CORNERS)",b0,$$@)
$(ECO_BUILD)/$(1)/final.gds: $(ECO_BUILD)/$(1)/12_final.odb flow/gds.py $(if $(filter rmi_top,$(1)),$(PNR_PARTITIONS:%=$(ECO_BUILD)/%/final.gds))
	$$(call pnr_gds,$(1),$(ECO_BUILD))
$(ECO_BUILD)/$(1)/routed.png: $(ECO_BUILD)/$(1)/12_final.odb flow/picture.tcl
	$$(call pnr_picture,$(1),$(ECO_BUILD)/$(1)/final.def,$(ECO_BUILD)/$(1)/routed_full.png)
	convert $(ECO_BUILD)/$(1)/routed_full.png -resize '$(PNR_PICTURE_WIDTH)x>' -strip -colors 256 $$@
eco-$(1): $(ECO_BUILD)/$(1)/final.gds $(ECO_BUILD)/$(1)/routed.png
.PHONY: eco-$(1)
endef

# a partition's B0 views for the top's change, a corner a session as for A0
define eco_views
$(ECO_BUILD)/$(1)/$(1).lef $(ECO_BUILD)/$(1)/$(1)_SS.lib &: $(ECO_BUILD)/$(1)/12_final.odb flow/abstract.tcl
	$$(call eco_run,$(1),flow/abstract.tcl,WRITE_LEF=1 CORNER=SS,abstract_SS)
$(ECO_BUILD)/$(1)/$(1)_TT.lib: $(ECO_BUILD)/$(1)/12_final.odb flow/abstract.tcl
	$$(call eco_run,$(1),flow/abstract.tcl,CORNER=TT,abstract_TT)
$(ECO_BUILD)/$(1)/$(1)_FF.lib: $(ECO_BUILD)/$(1)/12_final.odb flow/abstract.tcl
	$$(call eco_run,$(1),flow/abstract.tcl,CORNER=FF,abstract_FF)
endef

$(foreach level,$(PNR_PARTITIONS),$(eval $(call eco_level,$(level))))
$(eval $(call eco_level,rmi_top,$(ECO_VIEWS)))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call eco_views,$(level))))

eco: $(foreach level,$(PNR_LEVELS),eco-$(level))
.PHONY: eco
