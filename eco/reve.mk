# rev E: the metal revision register REV, a metal-only ECO on rev D's routed databases with rev D's spare cells
REVE_RTL := build/rtl_reve
REVE_PATCH := eco/reve_rev_register.patch

.SECONDARY: $(REVE_RTL)/ulc_pol.f

# rev C's patched RTL copied and patched again; a hunk that no longer applies stops the build
$(REVE_RTL).sum: FORCE
	$(call refresh_sum,$(shell find rtl -type f | sort) $(REVC_PATCH) $(REVE_PATCH))

$(REVE_RTL)/ulc_pol.f: $(REVE_RTL).sum $(REVC_RTL)/ulc_pol.f
	@echo rev E RTL in $(REVE_RTL)
	@rm -rf $(REVE_RTL) && mkdir -p $(REVE_RTL)
	@cp -r $(REVC_RTL)/. $(REVE_RTL)/
	@patch -p2 -d $(REVE_RTL) --batch --forward --no-backup-if-mismatch < $(REVE_PATCH)
	@sed -i -e 's|^$(REVC_RTL)/|$(REVE_RTL)/|' -e 's|^-f $(REVC_RTL)/|-f $(REVE_RTL)/|' $(REVE_RTL)/*.f

.PHONY: rtl-reve
rtl-reve: $(REVE_RTL)/ulc_pol.f

# the released benches copied and patched to expect REV at 1 and to test it
REVE_TB := build/tb_reve
REVE_BENCH_PATCH := eco/reve_bench.patch

$(REVE_TB).sum: FORCE
	$(call refresh_sum,$(shell find tb -type f | sort) $(REVE_BENCH_PATCH))

$(REVE_TB)/ulc_pol_tb.sv: $(REVE_TB).sum
	@echo rev E benches in $(REVE_TB)
	@rm -rf $(REVE_TB) && mkdir -p $(REVE_TB)
	@cp -r tb/. $(REVE_TB)/
	@patch -p2 -d $(REVE_TB) --batch --forward --no-backup-if-mismatch < $(REVE_BENCH_PATCH)

.PHONY: tb-reve
tb-reve: $(REVE_TB)/ulc_pol_tb.sv

# the patched RTL synthesized as rev C's was, for sign-off's equiv and as the proof's hints
REVE_SYNTH := build/synth_reve
REVE_OUT ?= build/flow_reve
REVE_POL := $(REVE_OUT)/ulc_pol
REVE_TOP := $(REVE_OUT)/ulc_top
REVE_CHECKS_DIR ?= build/checks_reve

.SECONDARY: $(foreach level,ulc_pol ulc_top,$(REVE_SYNTH)/$(level)/netlist.v $(REVE_SYNTH)/$(level)/synth.sum \
    $(addprefix $(REVE_OUT)/$(level)/,rewire.sum gds.sum views.sum 6_final.odb final.gds))

reve_synth_inputs = $(REVE_RTL).sum $(FLOW_DIR)/sdc/$(1).sdc $(FLOW_DIR)/flow.mk tools/synth.tcl tools/tools.mk eco/reve.mk

$(REVE_SYNTH)/%/synth.sum: FORCE $(REVE_RTL)/ulc_pol.f
	$(call refresh_sum,$(call reve_synth_inputs,$*) $(REVC_SYNTH_INPUTS_$*))

$(REVE_SYNTH)/%/netlist.v: $(REVE_SYNTH)/%/synth.sum
	@mkdir -p $(@D)
	@echo synthesis of rev E $*
	@SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_FILELIST=$(REVE_RTL)/$*.f SYNTH_SDC=$(FLOW_DIR)/sdc/$*.sdc \
	SYNTH_LIBS="$(slow_libs)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$*)" SYNTH_TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef \
	SYNTH_CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS_$*)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(call synthesize,$(@D)/synth.log) || (tail -20 $(@D)/synth.log; exit 1)

.PHONY: synth-reve
synth-reve: $(REVE_SYNTH)/ulc_pol/netlist.v $(REVE_SYNTH)/ulc_top/netlist.v

# the top's stage and views are timed with the rev E partition's views
reve_env = $(call backend_env,$(1),$(2)) LEVEL_OUT=$(REVE_OUT)/$(1) ULC_CLK_PERIOD=$(REVB_PERIOD) $(REVE_ENV_$(1))
REVE_ENV_ulc_top = BLOCK_LEFS=$(REVE_POL)/views/ulc_pol.lef BLOCK_LIBS=$(REVE_POL)/views/ulc_pol_CORNER.lib
REVE_INPUTS_ulc_top = $(addprefix $(REVE_POL)/views/,ulc_pol.lef ulc_pol_slow.lib ulc_pol_fast.lib ulc_pol_typical.lib)

# $(call reve_tables,database,parasitics,folder): arrivals and slack one corner a session, as sign-off times them
define reve_tables
	@mkdir -p $(3)
	@$(foreach corner,slow fast,TIMING_DB=$(1) TIMING_SPEF=$(2) TIMING_CORNER=$(corner) TIMING_OUT=$(3) $(call reve_env,$*) \
	    $(call layout,eco/revd_timing.tcl,$(3)/$(corner).log) || (rm -f $@; tail -20 $(3)/$(corner).log; exit 1);)
endef

# the stage on a copy of rev D's final database; rev D's own tables, with the top on rev E's partition views, are
# the start of the arrival comparison
$(REVE_OUT)/%/rewire.sum: FORCE $(REVD_OUT)/%/6_final.odb
	$(call refresh_sum,$(REVD_OUT)/$*/6_final.odb $(REVD_OUT)/$*/6_final.spef eco/$*_reve.tcl eco/reve_rewire.tcl \
	    eco/revd_wires.tcl eco/reve_wires.tcl eco/revd_timing.tcl eco/reve.mk $(FLOW_DIR)/scripts/common.tcl $(FLOW_DIR)/config/$*.tcl \
	    $(FLOW_DIR)/sdc/$*.sdc $(REVE_INPUTS_$*))

$(REVE_TOP)/rewire.sum: $(REVE_POL)/views/ulc_pol.lef

$(REVE_OUT)/%/6_final.odb: $(REVE_OUT)/%/rewire.sum
	@echo metal revision register of rev E $*
	@mkdir -p $(@D)/reports
	@cp $(REVD_OUT)/$*/6_final.odb $(@D)/rewire_start.odb
	$(call reve_tables,$(@D)/rewire_start.odb,$(REVD_OUT)/$*/6_final.spef,$(@D)/reports/start)
	@$(call reve_env,$*,$(@D)/rewire.log) ECO_START=$(@D)/rewire_start.odb REVD_SPEF=$(REVD_OUT)/$*/6_final.spef \
	    $(call layout,eco/$*_reve.tcl,$(@D)/rewire.log) || (rm -f $@; tail -20 $(@D)/rewire.log; exit 1)
	@cat $(@D)/reports/eco_rewire.txt $(@D)/reports/6_final_timing.txt
	$(call reve_tables,$(@D)/6_final.odb,$(@D)/6_final.spef,$(@D)/reports/final)

# the spare-cell table with the spares in use, and the names that the proofs and the four-state check leave out
$(REVE_OUT)/%/reports/spare_cells.tsv: $(REVE_OUT)/%/6_final.odb scripts/spare_table.py
	@$(PYTHON) scripts/spare_table.py --def $(REVE_OUT)/$*/final.def --lef $(CELL_LEFS) $(REVE_TABLE_LEFS_$*) --table $@ \
	    --leave-out $(REVE_OUT)/$*/reports/spares_unused.txt

REVE_TABLE_LEFS_ulc_pol = $(MACRO_LEFS_ulc_pol)
REVE_TABLE_LEFS_ulc_top = $(LEF_DIR)/fakeram7_128x64.lef $(REVE_POL)/views/ulc_pol.lef

# each SRAM's and port register's clock arrival against rev D's, both corners
.PHONY: reve-arrivals-pol reve-arrivals-top
reve-arrivals-pol: $(REVE_POL)/6_final.odb
reve-arrivals-top: $(REVE_TOP)/6_final.odb
reve-arrivals-pol reve-arrivals-top:
	@mkdir -p $(REVE_CHECKS_DIR)
	@level=$(if $(findstring pol,$@),ulc_pol,ulc_top); \
	$(PYTHON) eco/revd_arrivals.py --start $(REVE_OUT)/$$level/reports/start --final $(REVE_OUT)/$$level/reports/final \
	    --max-shift-ps 1 > $(REVE_CHECKS_DIR)/arrivals_$$level.txt; status=$$?; \
	    tail -8 $(REVE_CHECKS_DIR)/arrivals_$$level.txt; exit $$status

# GDS, at the top with the rev E partition's layout
$(REVE_OUT)/%/gds.sum: FORCE $(REVE_OUT)/%/6_final.odb
	$(call refresh_sum,$(REVE_OUT)/$*/rewire.sum $(REVE_OUT)/$*/6_final.odb $(FLOW_DIR)/scripts/gds.py eco/reve.mk \
	    $(REVE_GDS_SUMS_$*))

REVE_GDS_SUMS_ulc_top = $(REVE_POL)/gds.sum
REVE_GDS_LEFS_ulc_pol = $(MACRO_LEFS_ulc_pol)
REVE_GDS_LEFS_ulc_top = $(LEF_DIR)/fakeram7_128x64.lef $(REVE_POL)/views/ulc_pol.lef
REVE_GDS_CELLS_ulc_top = $(REVE_POL)/final.gds

$(REVE_OUT)/%/final.gds: $(REVE_OUT)/%/gds.sum
	@echo GDS of rev E $*
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/scripts/gds.py --def $(@D)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(REVE_GDS_LEFS_$*) --gds $(CELL_GDS) $(REVE_GDS_CELLS_$*) \
	    --allow-empty 'fakeram7_.*' --out $@ > $(@D)/gds.log 2>&1 || (rm -f $@; cat $(@D)/gds.log; exit 1)
	@grep -h "^gds:" $(@D)/gds.log

$(REVE_TOP)/gds.sum: $(REVE_POL)/final.gds $(REVE_POL)/views/ulc_pol.lef

# hand-off views, one session a corner
define reve_view_rules
$(REVE_OUT)/$(1)/views.sum: FORCE $(REVE_OUT)/$(1)/6_final.odb
	$$(call refresh_sum,$(REVE_OUT)/$(1)/rewire.sum $(REVE_OUT)/$(1)/6_final.odb $(FLOW_DIR)/scripts/views.tcl \
	    $(FLOW_DIR)/sdc/$(1).sdc eco/reve.mk)

$(REVE_OUT)/$(1)/views/$(1).lef: $(REVE_OUT)/$(1)/views.sum
	@mkdir -p $$(@D)
	@echo views of rev E $(1)
	@$$(foreach corner,slow fast typical,VIEW_CORNER=$$(corner) ULC_NO_DRIVERS=1 \
	    $$(call reve_env,$(1),$$(@D)/$$(corner).log) $$(call layout,$(FLOW_DIR)/scripts/views.tcl,$$(@D)/$$(corner).log) \
	    || (rm -f $$@; tail -20 $$(@D)/$$(corner).log; exit 1);)
	@ls $$(@D)
endef
$(foreach level,ulc_pol ulc_top,$(eval $(call reve_view_rules,$(level))))

.PHONY: reve-pol reve-top
reve-pol: $(REVE_TB)/ulc_pol_tb.sv $(REVE_SYNTH)/ulc_pol/netlist.v $(REVE_POL)/final.gds $(REVE_POL)/views/ulc_pol.lef $(REVE_POL)/reports/spare_cells.tsv
reve-top: $(REVE_TB)/ulc_pol_tb.sv $(REVE_SYNTH)/ulc_top/netlist.v $(REVE_TOP)/final.gds $(REVE_TOP)/views/ulc_top.lef $(REVE_TOP)/reports/spare_cells.tsv

# pictures of the layout with the spare clusters in black
$(REVE_OUT)/%/layout.png: $(REVE_OUT)/%/6_final.odb $(FLOW_DIR)/scripts/picture.py
	@echo picture of rev E $*
	$(call picture,$*,whole,picture.log)

# the wires that the change adds, by layer, and those that it removes, hatched, over the cells around them; the
# spares in use in black
REVE_PICTURE_LEFS_ulc_pol = $(MACRO_LEFS_ulc_pol)
REVE_PICTURE_LEFS_ulc_top = $(LEF_DIR)/fakeram7_128x64.lef $(REVE_POL)/views/ulc_pol.lef
$(REVE_OUT)/%/change.png: $(REVE_OUT)/%/6_final.odb $(FLOW_DIR)/scripts/picture_change.py
	@echo picture of the rev E change of $*
	@QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) $(FLOW_DIR)/scripts/picture_change.py --def $(@D)/final.def \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(REVE_PICTURE_LEFS_$*) --nets $(@D)/reports/changed_nets.txt \
	    --gates $(@D)/reports/rev_gates.txt --before $(REVD_OUT)/$*/final.def --out $@ > $(@D)/picture_change.log 2>&1 \
	    || (cat $(@D)/picture_change.log; exit 1)
	@cat $(@D)/picture_change.log

.PHONY: picture-reve
picture-reve: $(REVE_POL)/change.png $(REVE_TOP)/change.png
