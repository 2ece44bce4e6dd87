NUM_THREADS ?= 8
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR := flow
FLOW_OUT ?= build/flow

include tools/tools.mk

export NUM_THREADS PLATFORM_DIR FLOW_DIR PYTHON

POL := $(FLOW_OUT)/ulc_pol
TOP := $(FLOW_OUT)/ulc_top
# the top is built on the routed partition's views; POL_VIEWS=abstract starts it from the placed partition
POL_VIEWS ?= views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
CELL_LEFS := $(foreach flavour,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
slow_libs = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# a sum file changes only when the content of its inputs does, so stages rerun on content, not dates
define refresh_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ || mv -f $@.new $@
	@rm -f $@.new
endef
.PHONY: FORCE
FORCE:
.SECONDARY: $(foreach level,ulc_pol ulc_top,$(addprefix $(FLOW_OUT)/$(level)/,synth.sum floorplan.sum place.sum \
    synth/netlist.v 2_3_scan.odb 3_2_place.odb)) $(POL)/abstract.sum

FILELIST_ulc_pol ?= rtl/ulc_pol.f
FILELIST_ulc_top ?= rtl/ulc_top.f
rtl_inputs = $(FILELIST_$(1)) $(shell find $(2) -type f 2>/dev/null | sort)
FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_DIR)/scripts/,common.tcl floorplan.tcl short_rows.tcl pdn.tcl scan_swap.tcl \
    layout_data.py outline.py pins.py)
PLACE_SCRIPTS := $(addprefix $(FLOW_DIR)/scripts/,common.tcl place.tcl scan_stitch.tcl checks.tcl slvt_cap.tcl)

# synthesis
$(FLOW_OUT)/%/synth.sum: FORCE
	$(call refresh_sum,$(SYNTH_INPUTS_$*) $(FLOW_DIR)/sdc/$*.sdc $(FLOW_DIR)/flow.mk tools/synth.tcl tools/tools.mk)

SYNTH_INPUTS_ulc_pol = $(call rtl_inputs,ulc_pol,rtl/pol rtl/common)
SYNTH_INPUTS_ulc_top = $(call rtl_inputs,ulc_top,rtl/top rtl/common) $(POL)/$(POL_VIEWS).sum

$(FLOW_OUT)/%/synth/netlist.v: $(FLOW_OUT)/%/synth.sum
	@mkdir -p $(@D)
	@echo synthesis of $*
	@SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_FILELIST=$(FILELIST_$*) SYNTH_SDC=$(FLOW_DIR)/sdc/$*.sdc \
	SYNTH_LIBS="$(slow_libs)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$*)" SYNTH_TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef \
	SYNTH_CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS_$*)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(call synthesize,$(@D)/synth.log) || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h "FLOW-040" $(@D)/synth.log

MACROS_ulc_pol := fakeram7_64x256
MACROS_ulc_top := fakeram7_128x64
MACRO_LIBS_ulc_pol := $(LIB_DIR)/fakeram7_64x256.lib
MACRO_LIBS_ulc_top := $(POL)/$(POL_VIEWS)/ulc_pol_slow.lib $(LIB_DIR)/fakeram7_128x64.lib
MACRO_LEFS_ulc_pol := $(LEF_DIR)/fakeram7_64x256.lef
MACRO_LEFS_ulc_top := $(POL)/$(POL_VIEWS)/ulc_pol.lef $(LEF_DIR)/fakeram7_128x64.lef
BLACKBOXES_ulc_top := ulc_pol
BLOCK_LEFS_ulc_top := $(POL)/$(POL_VIEWS)/ulc_pol.lef
BLOCK_LIBS_ulc_top := $(POL)/$(POL_VIEWS)/ulc_pol_CORNER.lib
PIN_ARGS_ulc_pol = --pins $(FLOW_DIR)/config/ulc_pol_pins.toml --macro-lef $(LEF_DIR)/fakeram7_64x256.lef
PIN_ARGS_ulc_top = --pins $(FLOW_DIR)/config/ulc_top_pins.toml --block-lef $(POL)/$(POL_VIEWS)/ulc_pol.lef

# layout stages: floorplan (outline, rows, macros, pins, taps), power grid, scan swap
stage_env = LEVEL=$(1) LEVEL_OUT=$(FLOW_OUT)/$(1) SDC_FILE=$(FLOW_DIR)/sdc/$(1).sdc MACRO_NAMES="$(MACROS_$(1))" \
    BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" PIN_ARGS="$(PIN_ARGS_$(1))"

$(FLOW_OUT)/%/floorplan.sum: FORCE $(FLOW_OUT)/%/synth/netlist.v
	$(call refresh_sum,$(FLOW_OUT)/$*/synth/netlist.v $(FLOOR_INPUTS_$*) $(FLOORPLAN_SCRIPTS) \
	    $(FLOW_DIR)/scripts/macros_$*.tcl $(FLOW_DIR)/scripts/pdn_$*.tcl $(FLOW_DIR)/config/$*.tcl $(FLOW_DIR)/config/$*_pins.toml $(FLOW_DIR)/sdc/$*.sdc)

FLOOR_INPUTS_ulc_top = $(POL)/$(POL_VIEWS).sum

$(FLOW_OUT)/%/2_3_scan.odb: $(FLOW_OUT)/%/floorplan.sum
	@echo floorplan of $*
	@$(PYTHON) $(FLOW_DIR)/scripts/outline.py --level $* --config $(FLOW_DIR)/config/$*.tcl \
	    --netlist $(FLOW_OUT)/$*/synth/netlist.v --lef $(CELL_LEFS) $(MACRO_LEFS_$*) --out $(@D)
	@$(call stage_env,$*,$(@D)/2_1_floorplan.log) NETLIST=$(FLOW_OUT)/$*/synth/netlist.v \
	    $(call layout,$(FLOW_DIR)/scripts/floorplan.tcl,$(@D)/2_1_floorplan.log) || (tail -20 $(@D)/2_1_floorplan.log; exit 1)
	@echo power grid of $*
	@$(call stage_env,$*,$(@D)/2_2_pdn.log) \
	    $(call layout,$(FLOW_DIR)/scripts/pdn.tcl,$(@D)/2_2_pdn.log) || (tail -20 $(@D)/2_2_pdn.log; exit 1)
	@echo scan flops of $*
	@$(call stage_env,$*,$(@D)/2_3_scan.log) \
	    $(call layout,$(FLOW_DIR)/scripts/scan_swap.tcl,$(@D)/2_3_scan.log) || (tail -20 $(@D)/2_3_scan.log; exit 1)
	@grep -h "^scan:" $(@D)/2_3_scan.log

# global placement with the chains stitched
$(FLOW_OUT)/%/place.sum: FORCE $(FLOW_OUT)/%/2_3_scan.odb
	$(call refresh_sum,$(FLOW_OUT)/$*/floorplan.sum $(PLACE_SCRIPTS) $(FLOW_DIR)/config/$*.tcl $(FLOW_DIR)/sdc/$*.sdc)

$(FLOW_OUT)/%/3_2_place.odb: $(FLOW_OUT)/%/place.sum
	@echo placement of $*
	@$(call stage_env,$*,$(@D)/3_place.log) \
	    $(call layout,$(FLOW_DIR)/scripts/place.tcl,$(@D)/3_place.log) || (tail -20 $(@D)/3_place.log; exit 1)
	@grep -h "^scan:" $(@D)/3_place.log
	@cat $(@D)/reports/timing_*.txt $(@D)/reports/cells.txt

# the partition's abstract, one session a corner, from the placed database
$(POL)/abstract.sum: FORCE $(POL)/3_2_place.odb
	$(call refresh_sum,$(POL)/place.sum $(FLOW_DIR)/scripts/abstract.tcl)

$(POL)/abstract/ulc_pol.lef: $(POL)/abstract.sum
	@mkdir -p $(@D)
	@echo abstract of ulc_pol
	@$(foreach corner,slow fast typical,ABSTRACT_CORNER=$(corner) ULC_NO_DRIVERS=1 $(call stage_env,ulc_pol,$(@D)/$(corner).log) \
	    $(call layout,$(FLOW_DIR)/scripts/abstract.tcl,$(@D)/$(corner).log) || (tail -20 $(@D)/$(corner).log; exit 1);)

$(POL)/abstract/ulc_pol_slow.lib $(POL)/abstract/ulc_pol_fast.lib $(POL)/abstract/ulc_pol_typical.lib: $(POL)/abstract/ulc_pol.lef

.PHONY: synth-pol floorplan-pol place-pol abstract-pol synth-top floorplan-top place-top
synth-pol: $(POL)/synth/netlist.v
floorplan-pol: $(POL)/2_3_scan.odb
place-pol: $(POL)/3_2_place.odb
abstract-pol: $(POL)/abstract/ulc_pol.lef
synth-top: $(TOP)/synth/netlist.v
floorplan-top: $(TOP)/2_3_scan.odb
place-top: $(TOP)/3_2_place.odb

# the top reads the partition's views, so its sums follow them
$(TOP)/synth.sum $(TOP)/floorplan.sum: $(POL)/$(POL_VIEWS)/ulc_pol.lef

# the placed netlist against the RTL, scan outputs left out and scan_en held low
.PHONY: equiv-pol equiv-top
equiv-pol: $(POL)/3_2_place.odb
	$(call prove,ulc_pol,$(POL)/3_2_place.v,$(FILELIST_ulc_pol),$(slow_libs) $(MACRO_LIBS_ulc_pol),$(POL)/synth/stages,scan_out,$(POL)/equiv)
equiv-top: $(TOP)/3_2_place.odb
	$(call prove,ulc_top,$(TOP)/3_2_place.v,$(FILELIST_ulc_top),$(slow_libs) $(LIB_DIR)/fakeram7_128x64.lib,$(TOP)/synth/stages,scan_out,$(TOP)/equiv,ulc_pol)

# the placed level against the floorplan and scan targets
.PHONY: check-floorplan-pol check-floorplan-top
check-floorplan-pol: $(POL)/3_2_place.odb
	$(PYTHON) scripts/check_floorplan.py --level ulc_pol --config $(FLOW_DIR)/config/ulc_pol.tcl --pins $(FLOW_DIR)/config/ulc_pol_pins.toml \
	    --floorplan $(POL)/2_3_scan.def --placed $(POL)/3_2_place.def --lef $(CELL_LEFS) --sram-lef $(MACRO_LEFS_ulc_pol)
check-floorplan-top: $(TOP)/3_2_place.odb
	$(PYTHON) scripts/check_floorplan.py --level ulc_top --config $(FLOW_DIR)/config/ulc_top.tcl --pins $(FLOW_DIR)/config/ulc_top_pins.toml \
	    --floorplan $(TOP)/2_3_scan.def --placed $(TOP)/3_2_place.def --lef $(CELL_LEFS) $(POL)/$(POL_VIEWS)/ulc_pol.lef \
	    --sram-lef $(LEF_DIR)/fakeram7_128x64.lef
