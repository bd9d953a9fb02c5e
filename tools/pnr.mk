PNR_BUILD ?= build/pnr
PNR_PARTITIONS = rmi_slice rmi_frontend
PNR_LEVELS = $(PNR_PARTITIONS) rmi_top
PNR_CORNERS = SS TT FF
PNR_REPAIR_CORNERS = SS FF
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(1)/netlist.v
OPENROAD ?= openroad
KLAYOUT ?= klayout
PNR_SRAM_VIEWS = $(addprefix macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64,.lef _tt.lib)

# from the clock tree on, each stage repairs the slow and fast corners together, and the last one
# reports the typical corner too
PNR_STAGE_ENV_9_cts = CORNERS="$(PNR_REPAIR_CORNERS)"
PNR_STAGE_ENV_10_grt = CORNERS="$(PNR_REPAIR_CORNERS)"
PNR_STAGE_ENV_11_route = CORNERS="$(PNR_REPAIR_CORNERS)"
PNR_STAGE_ENV_12_final = CORNERS="$(PNR_CORNERS)"

# a later stepping lays out in its own folder, with its own constraints and the settings of
# flow/REVISION/ over the level's own, which count stage by stage as the level's do; PNR_SDC_INPUTS
# lists every file that its constraints read
PNR_REVISION ?=
PNR_SDC_DIR ?= constraints
PNR_SDC_INPUTS ?= $(PNR_SDC_DIR)/$(1).sdc

# a stepping's settings of the layout tool's own, which the floorplan applies and the database keeps.
# A stepping that builds on another names both, the earlier first
PNR_HOOK = $(wildcard $(PNR_REVISION:%=tools/pnr_%.tcl))

pnr_env = DESIGN=$(1) BUILD_DIR=$(PNR_BUILD)/$(1) NETLIST=$(call SYNTH_NETLIST,$(1)) SDC=$(PNR_SDC_DIR)/$(1).sdc \
	$(if $(PNR_REVISION),FLOW_REVISION="$(PNR_REVISION)") $(if $(PNR_HOOK),FLOW_HOOK="$(PNR_HOOK)")
pnr_run = $(call pnr_env,$(1)) $(PNR_STAGE_ENV_$(3)) $(PNR) -exit flow/$(2).tcl > $(PNR_BUILD)/$(1)/$(3).log 2>&1 \
	|| { tail -30 $(PNR_BUILD)/$(1)/$(3).log; rm -f $(PNR_BUILD)/$(1)/$(3).odb; exit 1; }

# A stage runs again only when the content of its inputs changes. Its stamp (NAME.sum) holds a
# checksum of its script, the shared settings, the level's settings under the stage's label, the
# files that it reads and the stamp of the stage before it, and is rewritten only when that changes.
# The lines of the level's settings above the first label count for the first stage.
PNR_SECTIONS = floorplan macros pins power scan placement repair clock_tree global_route detailed_route finishing views
pnr_section = awk -v want="$(subst _, ,$(2))" -v on=$(3) 'BEGIN { count = split("$(PNR_SECTIONS)", names); \
	for (i = 1; i <= count; i++) { gsub("_", " ", names[i]); label["\# " names[i]] = 1 } } \
	($$0 in label) { on = ($$0 == "\# " want) } on' flow/$(1).tcl
pnr_checksum = { cat flow/$(2).tcl flow/common.tcl $(PNR_HOOK) $(if $(4),$(PNR_BUILD)/$(1)/$(4).sum) $(5); \
	$(call pnr_section,$(1),$(3),$(if $(4),0,1)); \
	$(foreach revision,$(PNR_REVISION),$(call pnr_section,$(revision)/$(1),$(3),$(if $(4),0,1));) } | sha256sum
pnr_stamp = $(call pnr_checksum,$(1),$(2),$(3),$(4),$(5)) > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# one stage: $(1) level, $(2) stage, $(3) script, $(4) label of its settings, $(5) stage before,
# $(6) other files that it reads
define pnr_stage
$(PNR_BUILD)/$(1)/$(2).sum: $(if $(5),$(PNR_BUILD)/$(1)/$(5).sum) $(6) FORCE
	@mkdir -p $$(@D)
	@$$(call pnr_stamp,$(1),$(3),$(4),$(5),$(6))
$(PNR_BUILD)/$(1)/$(2).odb: $(PNR_BUILD)/$(1)/$(2).sum | $(if $(5),$(PNR_BUILD)/$(1)/$(5).odb)
	$$(call pnr_run,$(1),$(3),$(2))
endef

# stages of one level: $(2) files that the floorplan reads besides the netlist and constraints,
# $(3) the layouts of the partitions for the merge
define pnr_level
$(call pnr_stage,$(1),1_floorplan,floorplan,floorplan,,$(call SYNTH_NETLIST,$(1)) $(call PNR_SDC_INPUTS,$(1)) $(2))
$(call pnr_stage,$(1),2_macros,macros,macros,1_floorplan)
$(call pnr_stage,$(1),3_pins,pins,pins,2_macros)
$(call pnr_stage,$(1),4_power,power,power,3_pins)
$(call pnr_stage,$(1),5_scan,scan_swap,scan,4_power)
$(call pnr_stage,$(1),6_place,place,placement,5_scan)
$(call pnr_stage,$(1),7_stitch,scan_stitch,scan,6_place)
$(call pnr_stage,$(1),8_placed,repair,repair,7_stitch)
$(call pnr_stage,$(1),9_cts,cts,clock_tree,8_placed,flow/top_plan.tcl flow/spares.tcl)
$(call pnr_stage,$(1),10_grt,global_route,global_route,9_cts)
$(call pnr_stage,$(1),11_route,route,detailed_route,10_grt)
$(call pnr_stage,$(1),12_final,final,finishing,11_route)

# the finished layout with the layout of every cell merged in
$(PNR_BUILD)/$(1)/final.gds: $(PNR_BUILD)/$(1)/12_final.odb flow/gds.py $(3)
	$$(call pnr_gds,$(1),$(PNR_BUILD))

place-$(1): $(PNR_BUILD)/$(1)/8_placed.odb
cts-$(1): $(PNR_BUILD)/$(1)/9_cts.odb
route-$(1): $(PNR_BUILD)/$(1)/11_route.odb
final-$(1): $(PNR_BUILD)/$(1)/final.gds $(PNR_BUILD)/$(1)/routed.png
.PHONY: place-$(1) cts-$(1) route-$(1) final-$(1)
endef

# cell layouts from the platform and from the partitions; the memory has none and stays empty
PNR_CELL_GDS = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds)
pnr_gds = $(KLAYOUT) -zz -r flow/gds.py \
	-rd design=$(1) -rd routed=$(2)/$(1)/final.def -rd gds=$(2)/$(1)/final.gds \
	-rd lefs="$(abspath $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(filter %.lef,$(PNR_SRAM_VIEWS)) $(if $(filter rmi_top,$(1)),$(foreach level,$(PNR_PARTITIONS),$(2)/$(level)/$(level).lef)))" \
	-rd cells="$(if $(filter rmi_top,$(1)),$(PNR_PARTITIONS:%=$(2)/%/final.gds)) $(PNR_CELL_GDS)" \
	-rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	> $(2)/$(1)/gds.log 2>&1 || { tail -20 $(2)/$(1)/gds.log; rm -f $(2)/$(1)/final.gds; exit 1; }

# views of a partition for the top, from its finished layout: the abstract once, and the timing
# view in a session for each corner, since a session with several corners gives every view the
# slow clock-to-output
define pnr_views
$(PNR_BUILD)/$(1)/views.sum: $(PNR_BUILD)/$(1)/12_final.sum FORCE
	@$$(call pnr_stamp,$(1),abstract,views,12_final)
$(PNR_BUILD)/$(1)/$(1).lef $(PNR_BUILD)/$(1)/$(1)_SS.lib &: $(PNR_BUILD)/$(1)/views.sum | $(PNR_BUILD)/$(1)/12_final.odb
	WRITE_LEF=1 CORNER=SS $(call pnr_run,$(1),abstract,abstract_SS)
$(PNR_BUILD)/$(1)/$(1)_TT.lib: $(PNR_BUILD)/$(1)/views.sum | $(PNR_BUILD)/$(1)/12_final.odb
	CORNER=TT $(call pnr_run,$(1),abstract,abstract_TT)
$(PNR_BUILD)/$(1)/$(1)_FF.lib: $(PNR_BUILD)/$(1)/views.sum | $(PNR_BUILD)/$(1)/12_final.odb
	CORNER=FF $(call pnr_run,$(1),abstract,abstract_FF)

views-$(1): $(PNR_BUILD)/$(1)/$(1).lef $(foreach corner,$(PNR_CORNERS),$(PNR_BUILD)/$(1)/$(1)_$(corner).lib)
.PHONY: views-$(1)
endef

PNR_BLOCK_VIEWS = $(foreach level,$(PNR_PARTITIONS),$(PNR_BUILD)/$(level)/$(level).lef \
	$(foreach corner,$(PNR_CORNERS),$(PNR_BUILD)/$(level)/$(level)_$(corner).lib))

# the strip's width follows from the slice's outline and the top's plan, and the top's layout
# takes in the partitions' own
$(eval $(call pnr_level,rmi_slice,$(PNR_SRAM_VIEWS)))
$(eval $(call pnr_level,rmi_frontend,$(PNR_BUILD)/rmi_slice/1_floorplan.sum flow/top_plan.tcl))
$(eval $(call pnr_level,rmi_top,$(PNR_BLOCK_VIEWS) flow/top_plan.tcl,$(PNR_PARTITIONS:%=$(PNR_BUILD)/%/final.gds)))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_views,$(level))))

# pictures of a level, placed and routed; the routed one is scaled down to a width that a page shows
pnr_picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(2)) PICTURE_PNG=$(abspath $(3)) \
	PICTURE_LEFS="$(abspath macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.lef) $(if $(filter rmi_top,$(1)),$(abspath $(filter %.lef,$(PNR_BLOCK_VIEWS))))" \
	$(OPENROAD) -no_init -exit flow/picture.tcl > $(dir $(3))picture.log 2>&1
PNR_PICTURE_WIDTH = 800

$(PNR_BUILD)/%/placed.png: $(PNR_BUILD)/%/8_placed.odb flow/picture.tcl
	$(call pnr_picture,$*,$(PNR_BUILD)/$*/8_placed.def,$@)

$(PNR_BUILD)/%/routed.png: $(PNR_BUILD)/%/12_final.odb flow/picture.tcl
	$(call pnr_picture,$*,$(PNR_BUILD)/$*/final.def,$(PNR_BUILD)/$*/routed_full.png)
	convert $(PNR_BUILD)/$*/routed_full.png -resize '$(PNR_PICTURE_WIDTH)x>' -strip -colors 256 $@

check-floorplan-%: $(PNR_BUILD)/%/8_placed.odb scripts/check_floorplan.tcl
	DESIGN=$* DEF=$(PNR_BUILD)/$*/8_placed.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

place: $(foreach level,$(PNR_LEVELS),place-$(level))
layout: $(foreach level,$(PNR_LEVELS),final-$(level))
.PHONY: place layout FORCE
FORCE:
