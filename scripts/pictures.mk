PYTHON ?= python3
OPENROAD ?= openroad
PICTURES_BUILD ?= build/pictures
PICTURES_D0 ?= $(or $(D0_BUILD),build/d0)
PICTURES_D1 ?= $(or $(D1_BUILD),build/d1)
PICTURES_OUT_D0 ?= $(PICTURES_D0)
PICTURES_OUT_D1 ?= $(PICTURES_D1)

# drawn at twice the width that a page shows, since cells are drawn only at 0.25 um a pixel or finer
PICTURES_WIDTH = 1200
PICTURES_FULL_WIDTH = 2400
PICTURES_LABEL_SIZE = 28
PICTURES_DIM_COLOR = \#50505060
PICTURES_RING_MARGIN = 1.5
PICTURES_TIMEOUT = 900
PICTURES_SRAM_LEF = macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64.lef
PICTURES_BLOCKS = u_slice0=rmi_slice u_slice1=rmi_slice u_slice2=rmi_slice u_slice3=rmi_slice u_frontend=rmi_frontend

# picture_marked(layout, lefs, name, wires): openroad's viewer, offscreen, highlights the marks of
# $(PICTURES_BUILD)/NAME.tsv, and the rings that it writes are drawn on the picture as it is scaled
# down. The viewer exits with 0 whatever happens, so the picture that the script writes last is the
# test, and the timeout stops a viewer that is left waiting
picture_marked = rm -f $(PICTURES_BUILD)/$(3)_full.png $(PICTURES_BUILD)/$(3).draw; \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(1)) PICTURE_LEFS="$(abspath $(2))" \
	PICTURE_MARKS=$(abspath $(PICTURES_BUILD)/$(3).tsv) PICTURE_PNG=$(abspath $(PICTURES_BUILD)/$(3)_full.png) \
	PICTURE_DRAW=$(abspath $(PICTURES_BUILD)/$(3).draw) PICTURE_WIDTH=$(PICTURES_FULL_WIDTH) PICTURE_WIRES=$(4) \
	PICTURE_RING_MARGIN=$(PICTURES_RING_MARGIN) PICTURE_DIM_COLOR='$(PICTURES_DIM_COLOR)' \
	PICTURE_LABEL_SIZE=$(PICTURES_LABEL_SIZE) timeout $(PICTURES_TIMEOUT) $(OPENROAD) -gui -no_init flow/picture_marked.tcl \
	< /dev/null > $(PICTURES_BUILD)/$(3).log 2>&1; \
	test -s $(PICTURES_BUILD)/$(3)_full.png || { tail -20 $(PICTURES_BUILD)/$(3).log; exit 1; }
picture_small = convert $(PICTURES_BUILD)/$(1)_full.png -fill none -strokewidth 4 -draw "$$(cat $(PICTURES_BUILD)/$(1).draw)" \
	-resize '$(PICTURES_WIDTH)x>' -strip -colors 256 $@

# D0's top with every spare cell of the top and of the partitions, whose own layouts give their
# places, and the revision pairs; the top's wires are hidden, since the column's cover its clusters
PICTURES_D0_BLOCK_LAYOUTS = $(sort $(foreach block,$(PICTURES_BLOCKS),$(PICTURES_D0)/$(lastword $(subst =, ,$(block)))/final.def))
PICTURES_D0_BLOCK_LEFS = $(foreach level,rmi_slice rmi_frontend,$(PICTURES_D0)/$(level)/$(level).lef)
$(PICTURES_OUT_D0)/rmi_top/spares.png: $(PICTURES_D0)/rmi_top/final.def $(PICTURES_D0_BLOCK_LAYOUTS) \
	$(PICTURES_D0_BLOCK_LEFS) scripts/picture_marks.py flow/picture_marked.tcl
	@mkdir -p $(PICTURES_BUILD) $(@D)
	$(PYTHON) scripts/picture_marks.py spares --layout $< --out $(PICTURES_BUILD)/d0_top_spares.tsv \
	  $(foreach block,$(PICTURES_BLOCKS),--block $(firstword $(subst =, ,$(block)))=$(PICTURES_D0)/$(lastword $(subst =, ,$(block)))/final.def)
	$(call picture_marked,$<,$(PICTURES_SRAM_LEF) $(PICTURES_D0_BLOCK_LEFS),d0_top_spares,hidden)
	$(call picture_small,d0_top_spares)

# D1's front end with the nets whose pins differ from D0's and the spare cells that they take up,
# ringed by cluster, over the rest of the layout dimmed
$(PICTURES_OUT_D1)/rmi_frontend/changed.png: $(PICTURES_D1)/rmi_frontend/final.def $(PICTURES_D0)/rmi_frontend/final.def \
	scripts/picture_marks.py flow/picture_marked.tcl
	@mkdir -p $(PICTURES_BUILD) $(@D)
	$(PYTHON) scripts/picture_marks.py changed --before $(PICTURES_D0)/rmi_frontend/final.def --after $< \
	  --out $(PICTURES_BUILD)/d1_frontend_changed.tsv
	$(call picture_marked,$<,$(PICTURES_SRAM_LEF),d1_frontend_changed,dimmed)
	$(call picture_small,d1_frontend_changed)

pictures-marked: $(PICTURES_OUT_D0)/rmi_top/spares.png $(PICTURES_OUT_D1)/rmi_frontend/changed.png
.PHONY: pictures-marked
