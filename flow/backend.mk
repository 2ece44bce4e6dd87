ifeq ($(filter %flow/flow.mk,$(MAKEFILE_LIST)),)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif
include tools/backend.mk

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_TOOL ?= $(KLAYOUT_PYTHON)
BACKEND_LEVELS := ulc_pol ulc_top
GDS_DIR := $(PLATFORM_DIR)/gds
CELL_GDS := $(foreach flavour,L R SL,$(GDS_DIR)/asap7sc7p5t_28_$(flavour)_220121a.gds)

.SECONDARY: $(foreach level,$(BACKEND_LEVELS),$(addprefix $(FLOW_OUT)/$(level)/,cts.sum route.sum finish.sum gds.sum \
    views.sum 4_cts.odb 5_route.odb 6_final.odb final.gds))

# the top is timed with the views of the routed partition
backend_env = $(call stage_env,$(1),$(2)) $(BACKEND_ENV_$(1))
BACKEND_ENV_ulc_top = BLOCK_LIBS=$(POL)/views/ulc_pol_CORNER.lib
BACKEND_INPUTS_ulc_top = $(POL)/views.sum
$(TOP)/cts.sum: $(POL)/views/ulc_pol.lef

# $(call backend_stage,script,log,report to print)
define backend_stage
	@$(call backend_env,$*,$(@D)/$(2)) $(call layout,$(FLOW_DIR)/scripts/$(1),$(@D)/$(2)) \
	    || (rm -f $@; tail -20 $(@D)/$(2); exit 1)
	@cat $(@D)/reports/$(3)
endef

# clock tree
$(FLOW_OUT)/%/cts.sum: FORCE $(FLOW_OUT)/%/3_2_place.odb
	$(call refresh_sum,$(FLOW_OUT)/$*/place.sum $(addprefix $(FLOW_DIR)/scripts/,common.tcl cts.tcl slvt_cap.tcl) \
	    $(FLOW_DIR)/config/$*.tcl $(FLOW_DIR)/sdc/$*.sdc tools/backend.mk $(BACKEND_INPUTS_$*))

$(FLOW_OUT)/%/4_cts.odb: $(FLOW_OUT)/%/cts.sum
	@echo clock tree of $*
	$(call backend_stage,cts.tcl,4_cts.log,4_cts_timing.txt)

# global and detailed routing
$(FLOW_OUT)/%/route.sum: FORCE $(FLOW_OUT)/%/4_cts.odb
	$(call refresh_sum,$(FLOW_OUT)/$*/cts.sum $(addprefix $(FLOW_DIR)/scripts/,common.tcl route.tcl slvt_cap.tcl))

$(FLOW_OUT)/%/5_route.odb: $(FLOW_OUT)/%/route.sum
	@echo routing of $*
	$(call backend_stage,route.tcl,5_route.log,5_route_summary.txt)

# fill, final database, netlist and parasitics
$(FLOW_OUT)/%/finish.sum: FORCE $(FLOW_OUT)/%/5_route.odb
	$(call refresh_sum,$(FLOW_OUT)/$*/route.sum $(addprefix $(FLOW_DIR)/scripts/,common.tcl finish.tcl))

$(FLOW_OUT)/%/6_final.odb: $(FLOW_OUT)/%/finish.sum
	@echo final database of $*
	$(call backend_stage,finish.tcl,6_final.log,6_final_timing.txt)

# GDS from the final DEF, with the cells' own layouts and, at the top, the partition's
$(FLOW_OUT)/%/gds.sum: FORCE $(FLOW_OUT)/%/6_final.odb
	$(call refresh_sum,$(FLOW_OUT)/$*/finish.sum $(FLOW_DIR)/scripts/gds.py $(FLOW_DIR)/backend.mk $(GDS_SUMS_$*))

GDS_SUMS_ulc_top = $(POL)/gds.sum
GDS_LEFS_ulc_pol = $(MACRO_LEFS_ulc_pol)
GDS_LEFS_ulc_top = $(LEF_DIR)/fakeram7_128x64.lef $(POL)/views/ulc_pol.lef
GDS_CELLS_ulc_top = $(POL)/final.gds

$(FLOW_OUT)/%/final.gds: $(FLOW_OUT)/%/gds.sum
	@echo GDS of $*
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/scripts/gds.py --def $(@D)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(GDS_LEFS_$*) --gds $(CELL_GDS) $(GDS_CELLS_$*) \
	    --allow-empty 'fakeram7_.*' --out $@ > $(@D)/gds.log 2>&1 || (rm -f $@; cat $(@D)/gds.log; exit 1)
	@grep -h "^gds:" $(@D)/gds.log

$(TOP)/gds.sum: $(POL)/final.gds

# hand-off views: LEF, Liberty at each corner in a run of its own, netlist, parasitics, constraints
define view_rules
$(FLOW_OUT)/$(1)/views.sum: FORCE $(FLOW_OUT)/$(1)/6_final.odb
	$$(call refresh_sum,$(FLOW_OUT)/$(1)/finish.sum $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/sdc/$(1).sdc $(FLOW_DIR)/backend.mk)

$(FLOW_OUT)/$(1)/views/$(1).lef: $(FLOW_OUT)/$(1)/views.sum
	@mkdir -p $$(@D)
	@echo views of $(1)
	@$$(foreach corner,slow fast typical,VIEW_CORNER=$$(corner) ULC_NO_DRIVERS=1 \
	    $$(call backend_env,$(1),$$(@D)/$$(corner).log) $$(call layout,$(FLOW_DIR)/scripts/views.tcl,$$(@D)/$$(corner).log) \
	    || (rm -f $$@; tail -20 $$(@D)/$$(corner).log; exit 1);)
	@ls $$(@D)
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call view_rules,$(level))))

# pictures of the layout for the documents, cells coloured by unit: the whole level, and the top's band
# $(call picture,level,view,log)
define picture
	@$(PICTURE_TOOL) $(FLOW_DIR)/scripts/picture.py --def $(@D)/final.def --netlist $(@D)/final.v \
	    --lef $(CELL_LEFS) $(MACRO_LEFS_$(1)) --view $(2) --out $@ > $(@D)/$(3) 2>&1 || (tail -20 $(@D)/$(3); exit 1)
	@grep -h "unassigned\|pixels" $(@D)/$(3)
endef

$(FLOW_OUT)/%/layout.png: $(FLOW_OUT)/%/6_final.odb $(FLOW_DIR)/scripts/picture.py
	@echo picture of $*
	$(call picture,$*,whole,picture.log)

$(TOP)/layout_band.png: $(TOP)/6_final.odb $(FLOW_DIR)/scripts/picture.py
	@echo picture of the band of ulc_top
	$(call picture,ulc_top,band,picture_band.log)

.PHONY: cts-pol route-pol gds-pol views-pol picture-pol cts-top route-top gds-top views-top picture-top
cts-pol: $(POL)/4_cts.odb
route-pol: $(POL)/6_final.odb
gds-pol: $(POL)/final.gds
views-pol: $(POL)/views/ulc_pol.lef
picture-pol: $(POL)/layout.png
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/6_final.odb
gds-top: $(TOP)/final.gds
views-top: $(TOP)/views/ulc_top.lef
picture-top: $(TOP)/layout.png $(TOP)/layout_band.png
