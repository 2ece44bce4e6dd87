# rev B: timing ECO rounds on rev A's routed databases, at 1,031.25 MHz
REVB_OUT ?= build/flow_revb
REVB_POL := $(REVB_OUT)/ulc_pol
REVB_TOP := $(REVB_OUT)/ulc_top
REVB_PERIOD := 969.69

.SECONDARY: $(foreach level,ulc_pol ulc_top,$(addprefix $(REVB_OUT)/$(level)/,round1.sum finish.sum gds.sum views.sum \
    5_route.odb 6_final.odb final.gds))

# the top's round and views are timed with the rev B partition's views
revb_env = $(call backend_env,$(1),$(2)) LEVEL_OUT=$(REVB_OUT)/$(1) ULC_CLK_PERIOD=$(REVB_PERIOD) $(REVB_ENV_$(1))
REVB_ENV_ulc_top = BLOCK_LEFS=$(REVB_POL)/views/ulc_pol.lef BLOCK_LIBS=$(REVB_POL)/views/ulc_pol_CORNER.lib
REVB_INPUTS_ulc_top = $(addprefix $(REVB_POL)/views/,ulc_pol.lef ulc_pol_slow.lib ulc_pol_fast.lib ulc_pol_typical.lib)

# $(call revb_stage,script,log,report to print,more variables)
define revb_stage
	@$(call revb_env,$*,$(@D)/$(2)) $(4) $(call layout,$(1),$(@D)/$(2)) || (rm -f $@; tail -20 $(@D)/$(2); exit 1)
	@cat $(@D)/reports/$(3)
endef

# round 1 on a copy of rev A's final database, with rev A's own extraction
$(REVB_OUT)/%/round1.sum: FORCE $(FLOW_OUT)/%/6_final.odb
	$(call refresh_sum,$(FLOW_OUT)/$*/6_final.odb $(FLOW_OUT)/$*/6_final.spef eco/$*_round1.tcl eco/round.tcl eco/paths.tcl eco/eco.mk \
	    $(FLOW_DIR)/scripts/common.tcl $(FLOW_DIR)/config/$*.tcl $(FLOW_DIR)/sdc/$*.sdc $(REVB_INPUTS_$*))

# the start is first timed one mode and one corner a session, and the round takes its hold ends from that
$(REVB_OUT)/%/5_route.odb: $(REVB_OUT)/%/round1.sum
	@echo timing ECO round 1 of $*
	@mkdir -p $(@D)/reports/start
	@cp $(FLOW_OUT)/$*/6_final.odb $(@D)/round1_start.odb
	@$(foreach mode,func shift,$(foreach corner,slow fast,PATHS_DB=$(@D)/round1_start.odb PATHS_SPEF=$(FLOW_OUT)/$*/6_final.spef \
	    PATHS_MODE=$(mode) PATHS_CORNER=$(corner) PATHS_OUT=$(@D)/reports/start $(call revb_env,$*) \
	    $(call layout,eco/paths.tcl,$(@D)/reports/start/$(mode)_$(corner).log) \
	    || (rm -f $@; tail -20 $(@D)/reports/start/$(mode)_$(corner).log; exit 1);))
	@cat $(@D)/reports/start/summary_*.txt
	$(call revb_stage,eco/$*_round1.tcl,round1.log,eco_round.txt,ECO_START=$(@D)/round1_start.odb \
	    ECO_SPEF=$(FLOW_OUT)/$*/6_final.spef ECO_HOLD_ENDS="$(addprefix $(@D)/reports/start/,ends_func_fast.tsv ends_shift_fast.tsv)")

$(REVB_TOP)/round1.sum: $(REVB_POL)/views/ulc_pol.lef

# fill, final database, netlist and parasitics, by the flow's own stage
$(REVB_OUT)/%/finish.sum: FORCE $(REVB_OUT)/%/5_route.odb
	$(call refresh_sum,$(REVB_OUT)/$*/round1.sum $(addprefix $(FLOW_DIR)/scripts/,common.tcl finish.tcl))

$(REVB_OUT)/%/6_final.odb: $(REVB_OUT)/%/finish.sum
	@echo final database of rev B $*
	$(call revb_stage,$(FLOW_DIR)/scripts/finish.tcl,6_final.log,6_final_timing.txt)

# GDS, at the top with the rev B partition's layout
$(REVB_OUT)/%/gds.sum: FORCE $(REVB_OUT)/%/6_final.odb
	$(call refresh_sum,$(REVB_OUT)/$*/finish.sum $(FLOW_DIR)/scripts/gds.py eco/eco.mk $(REVB_GDS_SUMS_$*))

REVB_GDS_SUMS_ulc_top = $(REVB_POL)/gds.sum
REVB_GDS_LEFS_ulc_pol = $(MACRO_LEFS_ulc_pol)
REVB_GDS_LEFS_ulc_top = $(LEF_DIR)/fakeram7_128x64.lef $(REVB_POL)/views/ulc_pol.lef
REVB_GDS_CELLS_ulc_top = $(REVB_POL)/final.gds

$(REVB_OUT)/%/final.gds: $(REVB_OUT)/%/gds.sum
	@echo GDS of rev B $*
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/scripts/gds.py --def $(@D)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(REVB_GDS_LEFS_$*) --gds $(CELL_GDS) $(REVB_GDS_CELLS_$*) \
	    --allow-empty 'fakeram7_.*' --out $@ > $(@D)/gds.log 2>&1 || (rm -f $@; cat $(@D)/gds.log; exit 1)
	@grep -h "^gds:" $(@D)/gds.log

$(REVB_TOP)/gds.sum: $(REVB_POL)/final.gds $(REVB_POL)/views/ulc_pol.lef

# hand-off views, one session a corner, at the rev B period
define revb_view_rules
$(REVB_OUT)/$(1)/views.sum: FORCE $(REVB_OUT)/$(1)/6_final.odb
	$$(call refresh_sum,$(REVB_OUT)/$(1)/finish.sum $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/sdc/$(1).sdc eco/eco.mk)

$(REVB_OUT)/$(1)/views/$(1).lef: $(REVB_OUT)/$(1)/views.sum
	@mkdir -p $$(@D)
	@echo views of rev B $(1)
	@$$(foreach corner,slow fast typical,VIEW_CORNER=$$(corner) ULC_NO_DRIVERS=1 \
	    $$(call revb_env,$(1),$$(@D)/$$(corner).log) $$(call layout,$(FLOW_DIR)/scripts/views.tcl,$$(@D)/$$(corner).log) \
	    || (rm -f $$@; tail -20 $$(@D)/$$(corner).log; exit 1);)
	@ls $$(@D)
endef
$(foreach level,ulc_pol ulc_top,$(eval $(call revb_view_rules,$(level))))

.PHONY: revb-pol revb-top
revb-pol: $(REVB_POL)/final.gds $(REVB_POL)/views/ulc_pol.lef
revb-top: $(REVB_TOP)/final.gds $(REVB_TOP)/views/ulc_top.lef

# each round's netlist against rev A's final netlist, register by register
.PHONY: equiv-revb-pol equiv-revb-top
equiv-revb-pol: $(REVB_POL)/6_final.odb
	$(call prove_netlists,ulc_pol,$(POL)/final.v,$(REVB_POL)/final.v,$(slow_libs) $(MACRO_LIBS_ulc_pol),$(REVB_POL)/equiv)
equiv-revb-top: $(REVB_TOP)/6_final.odb
	$(call prove_netlists,ulc_top,$(TOP)/final.v,$(REVB_TOP)/final.v,$(slow_libs) $(LIB_DIR)/fakeram7_128x64.lib \
	    $(REVB_POL)/views/ulc_pol_slow.lib,$(REVB_TOP)/equiv)

