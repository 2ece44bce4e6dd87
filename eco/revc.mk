# rev C: the SRAM clocks gated by their chip enables, a functional ECO on rev B's routed databases
REVC_RTL := build/rtl_revc
REVC_PATCH := eco/revc_sram_clock_gate.patch
REVC_SYNTH := build/synth_revc
REVC_OUT ?= build/flow_revc
REVC_POL := $(REVC_OUT)/ulc_pol
REVC_TOP := $(REVC_OUT)/ulc_top

.SECONDARY: $(REVC_RTL)/ulc_pol.f $(foreach level,ulc_pol ulc_top,$(REVC_SYNTH)/$(level)/netlist.v $(REVC_SYNTH)/$(level)/synth.sum \
    $(addprefix $(REVC_OUT)/$(level)/,gates.sum finish.sum gds.sum views.sum 5_route.odb 6_final.odb final.gds))

# the frozen RTL copied and patched; a hunk that no longer applies stops the build
$(REVC_RTL).sum: FORCE
	$(call refresh_sum,$(shell find rtl -type f | sort) $(REVC_PATCH))

$(REVC_RTL)/ulc_pol.f: $(REVC_RTL).sum
	@echo rev C RTL in $(REVC_RTL)
	@rm -rf $(REVC_RTL) && mkdir -p $(REVC_RTL)
	@cp -r rtl/. $(REVC_RTL)/
	@patch -p2 -d $(REVC_RTL) --batch --forward --no-backup-if-mismatch < $(REVC_PATCH)
	@sed -i -e 's|^rtl/|$(REVC_RTL)/|' -e 's|^-f rtl/|-f $(REVC_RTL)/|' $(REVC_RTL)/*.f

.PHONY: rtl-revc
rtl-revc: $(REVC_RTL)/ulc_pol.f

# the patched RTL synthesized as rev A was, the top with rev A's partition views as there, for sign-off's
# equiv and the team's proof
revc_synth_inputs = $(REVC_RTL).sum $(FLOW_DIR)/sdc/$(1).sdc $(FLOW_DIR)/flow.mk tools/synth.tcl tools/tools.mk eco/revc.mk

$(REVC_SYNTH)/%/synth.sum: FORCE $(REVC_RTL)/ulc_pol.f
	$(call refresh_sum,$(call revc_synth_inputs,$*) $(REVC_SYNTH_INPUTS_$*))

REVC_SYNTH_INPUTS_ulc_top = $(POL)/$(POL_VIEWS)/ulc_pol_slow.lib

$(REVC_SYNTH)/%/netlist.v: $(REVC_SYNTH)/%/synth.sum
	@mkdir -p $(@D)
	@echo synthesis of rev C $*
	@SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_FILELIST=$(REVC_RTL)/$*.f SYNTH_SDC=$(FLOW_DIR)/sdc/$*.sdc \
	SYNTH_LIBS="$(slow_libs)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$*)" SYNTH_TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef \
	SYNTH_CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS_$*)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(call synthesize,$(@D)/synth.log) || (tail -20 $(@D)/synth.log; exit 1)

.PHONY: synth-revc
synth-revc: $(REVC_SYNTH)/ulc_pol/netlist.v $(REVC_SYNTH)/ulc_top/netlist.v

# the top's ECO and views are timed with the rev C partition's views
revc_env = $(call backend_env,$(1),$(2)) LEVEL_OUT=$(REVC_OUT)/$(1) ULC_CLK_PERIOD=$(REVB_PERIOD) $(REVC_ENV_$(1))
REVC_ENV_ulc_top = BLOCK_LEFS=$(REVC_POL)/views/ulc_pol.lef BLOCK_LIBS=$(REVC_POL)/views/ulc_pol_CORNER.lib
REVC_INPUTS_ulc_top = $(addprefix $(REVC_POL)/views/,ulc_pol.lef ulc_pol_slow.lib ulc_pol_fast.lib ulc_pol_typical.lib)

# $(call revc_stage,script,log,report to print,more variables)
define revc_stage
	@$(call revc_env,$*,$(@D)/$(2)) $(4) $(call layout,$(1),$(@D)/$(2)) || (rm -f $@; tail -20 $(@D)/$(2); exit 1)
	@cat $(@D)/reports/$(3)
endef

# the gates on a copy of rev B's final database, chosen on the placement's wire estimate
$(REVC_OUT)/%/gates.sum: FORCE $(REVB_OUT)/%/6_final.odb
	$(call refresh_sum,$(REVB_OUT)/$*/6_final.odb $(REVB_OUT)/$*/6_final.spef eco/$*_revc.tcl eco/revc_gates.tcl \
	    eco/revc_timing.tcl eco/revc.mk $(FLOW_DIR)/scripts/common.tcl $(FLOW_DIR)/config/$*.tcl $(FLOW_DIR)/sdc/$*.sdc \
	    $(REVC_INPUTS_$*))

$(REVC_TOP)/gates.sum: $(REVC_POL)/views/ulc_pol.lef

# the start and the result are timed one corner a session, as sign-off times them
$(REVC_OUT)/%/5_route.odb: $(REVC_OUT)/%/gates.sum
	@echo clock gates of rev C $*
	@mkdir -p $(@D)/reports/start
	@cp $(REVB_OUT)/$*/6_final.odb $(@D)/gates_start.odb
	@$(foreach corner,slow fast,TIMING_DB=$(@D)/gates_start.odb TIMING_SPEF=$(REVB_OUT)/$*/6_final.spef \
	    TIMING_CORNER=$(corner) TIMING_OUT=$(@D)/reports/start $(call revc_env,$*) \
	    $(call layout,eco/revc_timing.tcl,$(@D)/reports/start/$(corner).log) \
	    || (rm -f $@; tail -20 $(@D)/reports/start/$(corner).log; exit 1);)
	$(call revc_stage,eco/$*_revc.tcl,gates.log,eco_gates.txt,ECO_START=$(@D)/gates_start.odb)

# fill, final database, netlist and parasitics, by the flow's own stage
$(REVC_OUT)/%/finish.sum: FORCE $(REVC_OUT)/%/5_route.odb
	$(call refresh_sum,$(REVC_OUT)/$*/gates.sum $(addprefix $(FLOW_DIR)/scripts/,common.tcl finish.tcl))

$(REVC_OUT)/%/6_final.odb: $(REVC_OUT)/%/finish.sum
	@echo final database of rev C $*
	$(call revc_stage,$(FLOW_DIR)/scripts/finish.tcl,6_final.log,6_final_timing.txt)
	@mkdir -p $(@D)/reports/final
	@$(foreach corner,slow fast,TIMING_DB=$(@D)/6_final.odb TIMING_SPEF=$(@D)/6_final.spef \
	    TIMING_CORNER=$(corner) TIMING_OUT=$(@D)/reports/final $(call revc_env,$*) \
	    $(call layout,eco/revc_timing.tcl,$(@D)/reports/final/$(corner).log) \
	    || (rm -f $@; tail -20 $(@D)/reports/final/$(corner).log; exit 1);)

# each SRAM's clock arrival and paths against rev B's, from the tables of the start and the final database
.PHONY: revc-arrivals-pol revc-arrivals-top
revc-arrivals-pol: $(REVC_POL)/6_final.odb
revc-arrivals-top: $(REVC_TOP)/6_final.odb
revc-arrivals-pol revc-arrivals-top:
	@mkdir -p $(REVC_CHECKS_DIR)
	@level=$(if $(findstring pol,$@),ulc_pol,ulc_top); \
	$(PYTHON) eco/revc_arrivals.py --start $(REVC_OUT)/$$level/reports/start --final $(REVC_OUT)/$$level/reports/final \
	    --max-shift-ps 5 > $(REVC_CHECKS_DIR)/arrivals_$$level.txt; status=$$?; cat $(REVC_CHECKS_DIR)/arrivals_$$level.txt; \
	    exit $$status

# GDS, at the top with the rev C partition's layout
$(REVC_OUT)/%/gds.sum: FORCE $(REVC_OUT)/%/6_final.odb
	$(call refresh_sum,$(REVC_OUT)/$*/finish.sum $(FLOW_DIR)/scripts/gds.py eco/revc.mk $(REVC_GDS_SUMS_$*))

REVC_GDS_SUMS_ulc_top = $(REVC_POL)/gds.sum
REVC_GDS_LEFS_ulc_pol = $(MACRO_LEFS_ulc_pol)
REVC_GDS_LEFS_ulc_top = $(LEF_DIR)/fakeram7_128x64.lef $(REVC_POL)/views/ulc_pol.lef
REVC_GDS_CELLS_ulc_top = $(REVC_POL)/final.gds

$(REVC_OUT)/%/final.gds: $(REVC_OUT)/%/gds.sum
	@echo GDS of rev C $*
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/scripts/gds.py --def $(@D)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(REVC_GDS_LEFS_$*) --gds $(CELL_GDS) $(REVC_GDS_CELLS_$*) \
	    --allow-empty 'fakeram7_.*' --out $@ > $(@D)/gds.log 2>&1 || (rm -f $@; cat $(@D)/gds.log; exit 1)
	@grep -h "^gds:" $(@D)/gds.log

$(REVC_TOP)/gds.sum: $(REVC_POL)/final.gds $(REVC_POL)/views/ulc_pol.lef

# hand-off views, one session a corner
define revc_view_rules
$(REVC_OUT)/$(1)/views.sum: FORCE $(REVC_OUT)/$(1)/6_final.odb
	$$(call refresh_sum,$(REVC_OUT)/$(1)/finish.sum $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/sdc/$(1).sdc eco/revc.mk)

$(REVC_OUT)/$(1)/views/$(1).lef: $(REVC_OUT)/$(1)/views.sum
	@mkdir -p $$(@D)
	@echo views of rev C $(1)
	@$$(foreach corner,slow fast typical,VIEW_CORNER=$$(corner) ULC_NO_DRIVERS=1 \
	    $$(call revc_env,$(1),$$(@D)/$$(corner).log) $$(call layout,$(FLOW_DIR)/scripts/views.tcl,$$(@D)/$$(corner).log) \
	    || (rm -f $$@; tail -20 $$(@D)/$$(corner).log; exit 1);)
	@ls $$(@D)
endef
$(foreach level,ulc_pol ulc_top,$(eval $(call revc_view_rules,$(level))))

.PHONY: revc-pol revc-top
revc-pol: $(REVC_SYNTH)/ulc_pol/netlist.v $(REVC_POL)/final.gds $(REVC_POL)/views/ulc_pol.lef
revc-top: $(REVC_SYNTH)/ulc_top/netlist.v $(REVC_TOP)/final.gds $(REVC_TOP)/views/ulc_top.lef

# each rev C netlist against the patched RTL, with the stages of that RTL's synthesis as hints; scan outputs
# left out and scan_en held low
.PHONY: equiv-revc-pol equiv-revc-top
equiv-revc-pol: $(REVC_POL)/6_final.odb $(REVC_SYNTH)/ulc_pol/netlist.v
	$(call prove,ulc_pol,$(REVC_POL)/final.v,$(REVC_RTL)/ulc_pol.f,$(slow_libs) $(MACRO_LIBS_ulc_pol),$(REVC_SYNTH)/ulc_pol/stages,scan_out,$(REVC_POL)/equiv)

equiv-revc-top: $(REVC_TOP)/6_final.odb $(REVC_SYNTH)/ulc_top/netlist.v
	$(call prove,ulc_top,$(REVC_TOP)/final.v,$(REVC_RTL)/ulc_top.f,$(slow_libs) $(LIB_DIR)/fakeram7_128x64.lib,$(REVC_SYNTH)/ulc_top/stages,scan_out,$(REVC_TOP)/equiv,ulc_pol)
