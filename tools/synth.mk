# synthesis and equivalence of each level, with SYNTH and EQUIV from tools.mk
SYNTH_LEVELS := rmi_slice rmi_frontend rmi_top
SYNTH_DIR := build/synth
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

$(SYNTH_DIR)/%/netlist.v: tools/synth.tcl tools/rmi_clock_gate.v constraints/%.sdc $(SYNTH_RTL) $(SRAM_LIB)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $* $(@D) $(SYNTH_SOURCES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@cat $(@D)/summary.txt

# EQUIV_NETLIST names another netlist of the level, such as the flow's last one after scan insertion.
# scan_out is taken off both sides, since the stitched chains drive it and the RTL ties it low. Where the
# reference holds x (a read past the end of an array, say), an x may match any value, and the rule lists them.
equiv: $(SYNTH_LEVELS:%=equiv-%)

$(SYNTH_LEVELS:%=equiv-%): equiv-%: $(if $(EQUIV_NETLIST),$(EQUIV_NETLIST),$(SYNTH_DIR)/%/netlist.v) tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.py $(SYNTH_RTL)
	rm -rf $(SYNTH_DIR)/$*/equiv
	mkdir -p $(SYNTH_DIR)/$*/equiv
	$(SYNTH) ref --top $* --lib $(SRAM_LIB) $(EQUIV_BOXES_$*:%=--blackbox %) --remove-port scan_out \
	  -o $(SYNTH_DIR)/$*/equiv/ref.v --findings $(SYNTH_DIR)/$*/equiv/ref.found $(SYNTH_SOURCES)
	python3 tools/eqcheck/drop_ports.py $* scan_out < $(or $(EQUIV_NETLIST),$(SYNTH_DIR)/$*/netlist.v) > $(SYNTH_DIR)/$*/equiv/netlist.v
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(SYNTH_DIR)/$*/equiv/ref.found || true
	sed -e "s|@TOP@|$*|" \
	  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(SYNTH_DIR)/$*/equiv/ref.found && echo dont_care || echo free)|" \
	  -e "s|@LIBERTY@|$(call synth_quoted,$(ASAP7_SS) $(abspath $(SRAM_LIB)))|" \
	  -e "s|@CLOCKS@|$(call synth_quoted,$(EQUIV_CLOCKS_$*))|" \
	  -e "s|@CONTROL_RULE@|$(if $(word 2,$(EQUIV_CLOCKS_$*)),off,on)|" \
	  tools/eqcheck/job.yaml.in > $(SYNTH_DIR)/$*/equiv/job.yaml
	$(if $(wildcard $(SYNTH_DIR)/$*/stages),echo "hints: ['stages']" >> $(SYNTH_DIR)/$*/equiv/job.yaml)
	cd $$(realpath $(SYNTH_DIR)/$*) && $(EQUIV) --config equiv/job.yaml
