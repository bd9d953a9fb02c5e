# synthesis and equivalence of each level, with SYNTH and EQUIV from tools.mk
SYNTH_LEVELS := rmi_slice rmi_frontend rmi_top
SYNTH_DIR := build/synth
synth_lower = $(subst C,c,$(subst D,d,$(subst E,e,$(1))))
SYNTH_REVISION := $(or $(strip $(foreach revision,C0 D0 D1 E0,$(if $(filter %_$(call synth_lower,$(revision)),$(SYNTH_DIR)),$(revision)))),A0)
SYNTH_RTL ?= $(wildcard rtl/*.sv)
SYNTH_SOURCES = $(filter %_pkg.sv,$(SYNTH_RTL)) $(filter-out %_pkg.sv,$(SYNTH_RTL))
SRAM_LIB := macros/rmi_sram_1r1w_128x64/rmi_sram_1r1w_128x64_tt.lib
ASAP7_SS := $(foreach vt,LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

SYNTH_COMMA := ,
SYNTH_SPACE := $(subst x, ,x)
synth_quoted = $(subst $(SYNTH_SPACE),$(SYNTH_COMMA)$(SYNTH_SPACE),$(strip $(1:%='%')))

# equivalence: every clock of the level, and the partitions as boxes at the top
EQUIV_CLOCKS_rmi_slice := clk
EQUIV_CLOCKS_rmi_frontend := clk
EQUIV_CLOCKS_rmi_top := clk pclk
EQUIV_BOXES_rmi_top := rmi_frontend rmi_slice

.PHONY: synth equiv $(SYNTH_LEVELS:%=synth-%) $(SYNTH_LEVELS:%=equiv-%)

synth: $(SYNTH_LEVELS:%=synth-%)

$(SYNTH_LEVELS:%=synth-%): synth-%: $(SYNTH_DIR)/%/netlist.v

# C0 builds twice. The first pass chooses the polarity of each register, tools/polarity.py turns those
# whose flip-flop would then drive fewer inverters, and the second pass follows that choice. A third
# build in plain/ asks every register back to the RTL's value, for the equivalence check
synth_run = SYNTH_REVISION=$(SYNTH_REVISION) SYNTH_LIKE=$(3) $(SYNTH) tools/synth.tcl $(1) $(2) $(SYNTH_SOURCES) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; rm -f $(2)/netlist.v; exit 1; }

# the later steppings keep their registers as C0 does
SYNTH_FREE_POLARITY := $(filter C0 D0 D1 E0,$(SYNTH_REVISION))
ifeq ($(SYNTH_REVISION),A0)
else ifneq ($(SYNTH_FREE_POLARITY),)
ifeq ($(SYNTH_DIR),build/synth)
$(error $(SYNTH_REVISION) is built beside A0: give SYNTH_DIR, as in make synth SYNTH_DIR=build/synth_c0 SYNTH_REVISION=C0)
endif
else
$(error no synthesis for SYNTH_REVISION=$(SYNTH_REVISION))
endif

# D1 is a change on D0's layout, so its synthesis builds the operators and register polarities of
# D0's where they still fit, in one pass
SYNTH_D1_LIKE ?= build/synth_d0

$(SYNTH_DIR)/%/netlist.v: tools/synth.tcl tools/rmi_clock_gate.v tools/rmi_revision_cell.v constraints/%.sdc $(SYNTH_RTL) \
	$(SRAM_LIB) $(if $(SYNTH_FREE_POLARITY),tools/polarity.py) $(if $(filter D1,$(SYNTH_REVISION)),$(SYNTH_D1_LIKE)/%/netlist.v)
	rm -rf $(@D)
	mkdir -p $(@D)
ifeq ($(SYNTH_REVISION),D1)
	$(call synth_run,$*,$(@D),$(abspath $(SYNTH_D1_LIKE)/$*/choices.txt))
	python3 tools/polarity.py count --top $* $@ > $(@D)/polarity.log || { rm -f $@; exit 1; }
	python3 tools/polarity.py same --top $* --choices $(@D)/choices.txt --out $(@D)/plain.txt
	mkdir -p $(@D)/plain
	$(call synth_run,$*,$(@D)/plain,$(abspath $(@D)/plain.txt))
	@cat $(@D)/polarity.log
else ifneq ($(SYNTH_FREE_POLARITY),)
	mkdir -p $(@D)/first
	$(call synth_run,$*,$(@D)/first)
	python3 tools/polarity.py choose --top $* --netlist $(@D)/first/netlist.v --choices $(@D)/first/choices.txt \
	  --out $(@D)/polarity.txt > $(@D)/polarity.log || { cat $(@D)/polarity.log; exit 1; }
	$(call synth_run,$*,$(@D),$(abspath $(@D)/polarity.txt))
	python3 tools/polarity.py count --top $* $@ >> $(@D)/polarity.log || { rm -f $@; exit 1; }
	python3 tools/polarity.py same --top $* --choices $(@D)/polarity.txt --out $(@D)/plain.txt
	mkdir -p $(@D)/plain
	$(call synth_run,$*,$(@D)/plain,$(abspath $(@D)/plain.txt))
	@cat $(@D)/polarity.log
else
	$(call synth_run,$*,$(@D))
endif
	@cat $(@D)/summary.txt

# polarity.py must read the slice's first C0 pass, and refuse the same file with one line cut short
POLARITY_DIR ?= build/synth_c0
POLARITY_BAD = $(POLARITY_DIR)/rmi_slice/polarity-bad

.PHONY: synth-polarity-bad
synth-polarity-bad:
	rm -rf $(POLARITY_BAD)
	mkdir -p $(POLARITY_BAD)
	python3 tools/polarity.py choose --top rmi_slice --netlist $(POLARITY_DIR)/rmi_slice/first/netlist.v \
	  --choices $(POLARITY_DIR)/rmi_slice/first/choices.txt --out $(POLARITY_BAD)/good.txt
	python3 tests/cases/cut_choices.py < $(POLARITY_DIR)/rmi_slice/first/choices.txt > $(POLARITY_BAD)/choices.txt
	! python3 tools/polarity.py choose --top rmi_slice --netlist $(POLARITY_DIR)/rmi_slice/first/netlist.v \
	  --choices $(POLARITY_BAD)/choices.txt --out $(POLARITY_BAD)/bad.txt 2> $(POLARITY_BAD)/error.txt
	grep 'cannot read' $(POLARITY_BAD)/error.txt

# EQUIV_NETLIST names another netlist of the level, such as the flow's last one after scan insertion.
# scan_out is taken off both sides, since the stitched chains drive it and the RTL ties it low. Where the
# reference holds x (a read past the end of an array, say), an x may match any value, and the rule lists them.
equiv: $(SYNTH_LEVELS:%=equiv-%)

# the proof of a netlist against the RTL: $(1) level, $(2) synthesis folder with its stages, $(3) netlist
define equiv_rtl
	rm -rf $(2)/equiv
	mkdir -p $(2)/equiv
	$(SYNTH) ref --top $(1) --lib $(SRAM_LIB) $(EQUIV_BOXES_$(1):%=--blackbox %) --remove-port scan_out \
	  -o $(2)/equiv/ref.v --findings $(2)/equiv/ref.found $(SYNTH_SOURCES)
	python3 tools/eqcheck/drop_ports.py $(1) scan_out < $(3) > $(2)/equiv/netlist.v
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(2)/equiv/ref.found || true
	sed -e "s|@TOP@|$(1)|" \
	  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/equiv/ref.found && echo dont_care || echo free)|" \
	  -e "s|@LIBERTY@|$(call synth_quoted,$(ASAP7_SS) $(abspath $(SRAM_LIB)))|" \
	  -e "s|@CLOCKS@|$(call synth_quoted,$(EQUIV_CLOCKS_$(1)))|" \
	  -e "s|@CONTROL_RULE@|$(if $(word 2,$(EQUIV_CLOCKS_$(1))),off,on)|" \
	  tools/eqcheck/job.yaml.in > $(2)/equiv/job.yaml
	$(if $(wildcard $(2)/stages),echo "hints: ['stages']" >> $(2)/equiv/job.yaml)
	cd $$(realpath $(2)) && $(EQUIV) --config equiv/job.yaml
endef

# C0 proves its plain build against the RTL, and then its netlist against the plain build, whose
# registers have the same names: the proof straight from the RTL finds no relation between the
# registers of the front end once many of them store their complement
$(SYNTH_LEVELS:%=equiv-%): equiv-%: $(if $(EQUIV_NETLIST),$(EQUIV_NETLIST),$(SYNTH_DIR)/%/netlist.v) tools/eqcheck/job.yaml.in \
	tools/eqcheck/drop_ports.py $(SYNTH_RTL) $(if $(SYNTH_FREE_POLARITY),tools/eqcheck/pair.yaml.in)
ifneq ($(SYNTH_FREE_POLARITY),)
	$(call equiv_rtl,$*,$(SYNTH_DIR)/$*/plain,$(SYNTH_DIR)/$*/plain/netlist.v)
	rm -rf $(SYNTH_DIR)/$*/equiv
	mkdir -p $(SYNTH_DIR)/$*/equiv
	cp $(SYNTH_DIR)/$*/plain/equiv/ref.v.boxes $(SYNTH_DIR)/$*/equiv/
	python3 tools/eqcheck/drop_ports.py $* scan_out < $(SYNTH_DIR)/$*/plain/netlist.v > $(SYNTH_DIR)/$*/equiv/plain.v
	python3 tools/eqcheck/drop_ports.py $* scan_out < $(or $(EQUIV_NETLIST),$(SYNTH_DIR)/$*/netlist.v) > $(SYNTH_DIR)/$*/equiv/netlist.v
	sed -e "s|@TOP@|$*|" \
	  -e "s|@LIBERTY@|$(call synth_quoted,$(ASAP7_SS) $(abspath $(SRAM_LIB)))|" \
	  -e "s|@CLOCKS@|$(call synth_quoted,$(EQUIV_CLOCKS_$*))|" \
	  -e "s|@CONTROL_RULE@|$(if $(word 2,$(EQUIV_CLOCKS_$*)),off,on)|" \
	  tools/eqcheck/pair.yaml.in > $(SYNTH_DIR)/$*/equiv/pair.yaml
	cd $$(realpath $(SYNTH_DIR)/$*) && $(EQUIV) --config equiv/pair.yaml
else
	$(call equiv_rtl,$*,$(SYNTH_DIR)/$*,$(or $(EQUIV_NETLIST),$(SYNTH_DIR)/$*/netlist.v))
endif
