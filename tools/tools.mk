# synthesis: gatesyn runs tools/synth.tcl, which reads the SYNTH_* variables
SYNTH_TOOL ?= gatesyn
SYNTH_EFFORT ?= medium
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# layout: laypnr runs each stage's OpenROAD script
LAYOUT_TOOL ?= laypnr
layout = $(LAYOUT_TOOL) -threads $(NUM_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# simulation
SIM_TOOL ?= poppy
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# equivalence of a layout's netlist and the RTL
# $(call prove,top,netlist,file list,libraries,synthesis stages,ports to drop,folder,hardened blocks)
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with the inputs in in/
EQ_TOOL ?= eqcheck
define prove
	@echo equivalence of $(2)
	@rm -rf $(7) && mkdir -p $(7)/in
	@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach port,$(6),--remove-port $(port)) $(foreach box,$(8),--blackbox $(box)) \
	    --findings $(7)/in/findings.txt -o $(7)/in/reference.v -f $(3) > $(7)/reference.log 2>&1 \
	    || (tail -5 $(7)/reference.log; exit 1)
	@$(PYTHON) $(FLOW_DIR)/scripts/drop_ports.py --top $(1) $(foreach port,$(6),--port $(port)) $(2) $(7)/in/netlist.v
	@cp -r $(5) $(7)/in/stages
	@# each stage of a level with hardened blocks needs their empty modules, as the reference has them
	@$(if $(8),for stage in $(7)/in/stages/*.v; do cat $(7)/in/reference.v.boxes >> $$stage; done)
	@# where the reference holds x (as the findings say), any value of the netlist is let pass there
	@golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(7)/in/findings.txt && golden_x=dont_care; \
	sed -e 's|@TOP@|$(1)|g' -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(abspath $(lib))'))|" \
	    -e 's|@STAGES@|in/stages|' -e 's|@THREADS@|$(NUM_THREADS)|' tools/eqcheck/netlist.yaml.in > $(7)/job.yaml; \
	    grep -h golden_x $(7)/job.yaml
	@cd $$(realpath $(7)) && $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" run.log; exit $$status
endef

# equivalence of two netlists of one level, registers paired by name and every port compared
# $(call prove_netlists,top,golden netlist,candidate netlist,libraries,folder)
define prove_netlists
	@echo equivalence of $(3) with $(2)
	@rm -rf $(5) && mkdir -p $(5)/in
	@cp $(2) $(5)/in/golden.v
	@cp $(3) $(5)/in/candidate.v
	@sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(realpath $(lib))'))|" \
	    -e 's|@THREADS@|$(NUM_THREADS)|' tools/eqcheck/netlists.yaml.in > $(5)/job.yaml
	@cd $$(realpath $(5)) && $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" run.log; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,

# every tool that the flow, the benches and the checks call
.PHONY: tools-check
tools-check:
	@for command in signoff $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQ_TOOL) openroad verilator yosys klayout; do \
	    command -v $$command >/dev/null || { echo "missing tool: $$command"; exit 1; }; done
	@echo tools present
