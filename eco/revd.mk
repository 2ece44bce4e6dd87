# rev D: spare-cell clusters and decap fill on rev C's routed databases, the RTL rev C's patched copy
REVD_OUT ?= build/flow_revd
REVD_POL := $(REVD_OUT)/ulc_pol
REVD_TOP := $(REVD_OUT)/ulc_top

.SECONDARY: $(foreach level,ulc_pol ulc_top,$(addprefix $(REVD_OUT)/$(level)/,spares.sum gds.sum views.sum 6_final.odb \
    final.gds))

# the top's stage and views are timed with the rev D partition's views
revd_env = $(call backend_env,$(1),$(2)) LEVEL_OUT=$(REVD_OUT)/$(1) ULC_CLK_PERIOD=$(REVB_PERIOD) $(REVD_ENV_$(1))
REVD_ENV_ulc_top = BLOCK_LEFS=$(REVD_POL)/views/ulc_pol.lef BLOCK_LIBS=$(REVD_POL)/views/ulc_pol_CORNER.lib
REVD_INPUTS_ulc_top = $(addprefix $(REVD_POL)/views/,ulc_pol.lef ulc_pol_slow.lib ulc_pol_fast.lib ulc_pol_typical.lib)

# $(call revd_tables,database,parasitics,folder): arrivals and slack one corner a session, as sign-off times them
define revd_tables
	@mkdir -p $(3)
	@$(foreach corner,slow fast,TIMING_DB=$(1) TIMING_SPEF=$(2) TIMING_CORNER=$(corner) TIMING_OUT=$(3) $(call revd_env,$*) \
	    $(call layout,eco/revd_timing.tcl,$(3)/$(corner).log) || (rm -f $@; tail -20 $(3)/$(corner).log; exit 1);)
endef

# the stage on a copy of rev C's final database, which keeps its fillers
$(REVD_OUT)/%/spares.sum: FORCE $(REVC_OUT)/%/6_final.odb
	$(call refresh_sum,$(REVC_OUT)/$*/6_final.odb $(REVC_OUT)/$*/6_final.spef eco/$*_revd.tcl eco/revd_spares.tcl \
	    eco/revd_wires.tcl eco/revd_timing.tcl eco/revd.mk $(FLOW_DIR)/scripts/common.tcl $(FLOW_DIR)/config/$*.tcl \
	    $(FLOW_DIR)/sdc/$*.sdc $(REVD_INPUTS_$*))

$(REVD_TOP)/spares.sum: $(REVD_POL)/views/ulc_pol.lef

$(REVD_OUT)/%/6_final.odb: $(REVD_OUT)/%/spares.sum
	@echo spare cells and decaps of rev D $*
	@mkdir -p $(@D)/reports
	@cp $(REVC_OUT)/$*/6_final.odb $(@D)/spares_start.odb
	$(call revd_tables,$(@D)/spares_start.odb,$(REVC_OUT)/$*/6_final.spef,$(@D)/reports/start)
	@$(call revd_env,$*,$(@D)/spares.log) ECO_START=$(@D)/spares_start.odb ECO_SPEF=$(REVC_OUT)/$*/6_final.spef \
	    $(call layout,eco/$*_revd.tcl,$(@D)/spares.log) || (rm -f $@; tail -20 $(@D)/spares.log; exit 1)
	@grep -hv "^cluster" $(@D)/reports/eco_spares.txt
	@cat $(@D)/reports/6_final_timing.txt
	$(call revd_tables,$(@D)/6_final.odb,$(@D)/6_final.spef,$(@D)/reports/final)

# each SRAM's and port register's clock arrival against rev C's, both corners
.PHONY: revd-arrivals-pol revd-arrivals-top
revd-arrivals-pol: $(REVD_POL)/6_final.odb
revd-arrivals-top: $(REVD_TOP)/6_final.odb
revd-arrivals-pol revd-arrivals-top:
	@mkdir -p $(REVD_CHECKS_DIR)
	@level=$(if $(findstring pol,$@),ulc_pol,ulc_top); \
	$(PYTHON) eco/revd_arrivals.py --start $(REVD_OUT)/$$level/reports/start --final $(REVD_OUT)/$$level/reports/final \
	    --max-shift-ps 1 > $(REVD_CHECKS_DIR)/arrivals_$$level.txt; status=$$?; \
	    tail -8 $(REVD_CHECKS_DIR)/arrivals_$$level.txt; exit $$status

# GDS, at the top with the rev D partition's layout
$(REVD_OUT)/%/gds.sum: FORCE $(REVD_OUT)/%/6_final.odb
	$(call refresh_sum,$(REVD_OUT)/$*/spares.sum $(REVD_OUT)/$*/6_final.odb $(FLOW_DIR)/scripts/gds.py eco/revd.mk \
	    $(REVD_GDS_SUMS_$*))

REVD_GDS_SUMS_ulc_top = $(REVD_POL)/gds.sum
REVD_GDS_LEFS_ulc_pol = $(MACRO_LEFS_ulc_pol)
REVD_GDS_LEFS_ulc_top = $(LEF_DIR)/fakeram7_128x64.lef $(REVD_POL)/views/ulc_pol.lef
REVD_GDS_CELLS_ulc_top = $(REVD_POL)/final.gds

$(REVD_OUT)/%/final.gds: $(REVD_OUT)/%/gds.sum
	@echo GDS of rev D $*
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/scripts/gds.py --def $(@D)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(REVD_GDS_LEFS_$*) --gds $(CELL_GDS) $(REVD_GDS_CELLS_$*) \
	    --allow-empty 'fakeram7_.*' --out $@ > $(@D)/gds.log 2>&1 || (rm -f $@; cat $(@D)/gds.log; exit 1)
	@grep -h "^gds:" $(@D)/gds.log

$(REVD_TOP)/gds.sum: $(REVD_POL)/final.gds $(REVD_POL)/views/ulc_pol.lef

# hand-off views, one session a corner
define revd_view_rules
$(REVD_OUT)/$(1)/views.sum: FORCE $(REVD_OUT)/$(1)/6_final.odb
	$$(call refresh_sum,$(REVD_OUT)/$(1)/spares.sum $(REVD_OUT)/$(1)/6_final.odb $(FLOW_DIR)/scripts/views.tcl \
	    $(FLOW_DIR)/sdc/$(1).sdc eco/revd.mk)

$(REVD_OUT)/$(1)/views/$(1).lef: $(REVD_OUT)/$(1)/views.sum
	@mkdir -p $$(@D)
	@echo views of rev D $(1)
	@$$(foreach corner,slow fast typical,VIEW_CORNER=$$(corner) ULC_NO_DRIVERS=1 \
	    $$(call revd_env,$(1),$$(@D)/$$(corner).log) $$(call layout,$(FLOW_DIR)/scripts/views.tcl,$$(@D)/$$(corner).log) \
	    || (rm -f $$@; tail -20 $$(@D)/$$(corner).log; exit 1);)
	@ls $$(@D)
endef
$(foreach level,ulc_pol ulc_top,$(eval $(call revd_view_rules,$(level))))

.PHONY: revd-pol revd-top
revd-pol: $(REVD_POL)/final.gds $(REVD_POL)/views/ulc_pol.lef
revd-top: $(REVD_TOP)/final.gds $(REVD_TOP)/views/ulc_top.lef

# pictures of the layout with the spare clusters in black
$(REVD_OUT)/%/layout.png: $(REVD_OUT)/%/6_final.odb $(FLOW_DIR)/scripts/picture.py
	@echo picture of rev D $*
	$(call picture,$*,whole,picture.log)

$(REVD_TOP)/layout_band.png: $(REVD_TOP)/6_final.odb $(FLOW_DIR)/scripts/picture.py
	@echo picture of the band of rev D ulc_top
	$(call picture,ulc_top,band,picture_band.log)
