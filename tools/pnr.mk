PNR_BUILD ?= build/pnr
PNR_PARTITIONS = rmi_slice rmi_frontend
PNR_LEVELS = $(PNR_PARTITIONS) rmi_top
PNR_CORNERS = SS TT FF
SYNTH_NETLIST ?= build/synth/$(1)/netlist.v
OPENROAD ?= openroad

pnr_env = DESIGN=$(1) BUILD_DIR=$(PNR_BUILD)/$(1) NETLIST=$(call SYNTH_NETLIST,$(1)) SDC=constraints/$(1).sdc
pnr_run = $(call pnr_env,$(1)) $(PNR) -exit flow/$(2).tcl > $(PNR_BUILD)/$(1)/$(3).log 2>&1 \
	|| { tail -30 $(PNR_BUILD)/$(1)/$(3).log; exit 1; }
pnr_settings = flow/common.tcl flow/$(1).tcl
PNR_SRAM_VIEWS = $(addprefix macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64,.lef _tt.lib)

# stages of one level
define pnr_level
$(PNR_BUILD)/$(1)/1_floorplan.odb: $(call SYNTH_NETLIST,$(1)) constraints/$(1).sdc flow/floorplan.tcl $(call pnr_settings,$(1)) $(2)
	mkdir -p $(PNR_BUILD)/$(1)
	$(call pnr_run,$(1),floorplan,1_floorplan)
$(PNR_BUILD)/$(1)/2_macros.odb: $(PNR_BUILD)/$(1)/1_floorplan.odb flow/macros.tcl $(call pnr_settings,$(1))
	$(call pnr_run,$(1),macros,2_macros)
$(PNR_BUILD)/$(1)/3_pins.odb: $(PNR_BUILD)/$(1)/2_macros.odb flow/pins.tcl $(call pnr_settings,$(1))
	$(call pnr_run,$(1),pins,3_pins)
$(PNR_BUILD)/$(1)/4_power.odb: $(PNR_BUILD)/$(1)/3_pins.odb flow/power.tcl $(call pnr_settings,$(1))
	$(call pnr_run,$(1),power,4_power)
$(PNR_BUILD)/$(1)/5_scan.odb: $(PNR_BUILD)/$(1)/4_power.odb flow/scan_swap.tcl $(call pnr_settings,$(1))
	$(call pnr_run,$(1),scan_swap,5_scan)
$(PNR_BUILD)/$(1)/6_place.odb: $(PNR_BUILD)/$(1)/5_scan.odb flow/place.tcl $(call pnr_settings,$(1))
	$(call pnr_run,$(1),place,6_place)
$(PNR_BUILD)/$(1)/7_stitch.odb: $(PNR_BUILD)/$(1)/6_place.odb flow/scan_stitch.tcl $(call pnr_settings,$(1))
	$(call pnr_run,$(1),scan_stitch,7_stitch)
$(PNR_BUILD)/$(1)/8_placed.odb: $(PNR_BUILD)/$(1)/7_stitch.odb flow/repair.tcl $(call pnr_settings,$(1))
	$(call pnr_run,$(1),repair,8_placed)

place-$(1): $(PNR_BUILD)/$(1)/8_placed.odb
.PHONY: place-$(1)
endef

# views of a partition for the top: the abstract once, the timing view in a session a corner
define pnr_views
$(PNR_BUILD)/$(1)/$(1).lef $(PNR_BUILD)/$(1)/$(1)_SS.lib &: $(PNR_BUILD)/$(1)/8_placed.odb flow/abstract.tcl
	WRITE_LEF=1 CORNER=SS $(call pnr_run,$(1),abstract,abstract_SS)
$(PNR_BUILD)/$(1)/$(1)_TT.lib: $(PNR_BUILD)/$(1)/8_placed.odb flow/abstract.tcl
	CORNER=TT $(call pnr_run,$(1),abstract,abstract_TT)
$(PNR_BUILD)/$(1)/$(1)_FF.lib: $(PNR_BUILD)/$(1)/8_placed.odb flow/abstract.tcl
	CORNER=FF $(call pnr_run,$(1),abstract,abstract_FF)

views-$(1): $(foreach corner,$(PNR_CORNERS),$(PNR_BUILD)/$(1)/$(1)_$(corner).lib)
.PHONY: views-$(1)
endef

PNR_BLOCK_VIEWS = $(foreach level,$(PNR_PARTITIONS),$(PNR_BUILD)/$(level)/$(level).lef \
	$(foreach corner,$(PNR_CORNERS),$(PNR_BUILD)/$(level)/$(level)_$(corner).lib))

# the strip's width follows from the slice's outline and the top's plan
$(eval $(call pnr_level,rmi_slice,$(PNR_SRAM_VIEWS)))
$(eval $(call pnr_level,rmi_frontend,$(PNR_BUILD)/rmi_slice/1_floorplan.odb flow/top_plan.tcl))
$(eval $(call pnr_level,rmi_top,$(PNR_BLOCK_VIEWS) flow/top_plan.tcl))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_views,$(level))))

# placement picture and floorplan check of a level
$(PNR_BUILD)/%/placed.png: $(PNR_BUILD)/%/8_placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(PNR_BUILD)/$*/8_placed.def) PICTURE_PNG=$(abspath $@) \
	PICTURE_LEFS="$(abspath macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.lef) $(if $(filter rmi_top,$*),$(abspath $(filter %.lef,$(PNR_BLOCK_VIEWS))))" \
	$(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_BUILD)/$*/picture.log 2>&1

check-floorplan-%: $(PNR_BUILD)/%/8_placed.odb scripts/check_floorplan.tcl
	DESIGN=$* DEF=$(PNR_BUILD)/$*/8_placed.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

place: $(foreach level,$(PNR_LEVELS),place-$(level))
.PHONY: place
