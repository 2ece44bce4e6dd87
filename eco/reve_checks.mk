# the netlists without the unused spares and their tie cells, named by the spare-cell table; a used spare stays in
UNUSED_SPARE_REASON := rev E's unused spare cells drive nothing, and their inputs and flop clocks are tied low
$(REVE_OUT)/%/final_without_unused.v: $(REVE_OUT)/%/reports/spare_cells.tsv scripts/netlist_leave_out.py
	@$(PYTHON) scripts/netlist_leave_out.py --names $(REVE_OUT)/$*/reports/spares_unused.txt \
	    --reason "$(UNUSED_SPARE_REASON)" $(@D)/final.v $@

# each rev E netlist against the rev E patched RTL, with that RTL's synthesis stages as hints; rev D's proof of
# netlist against netlist does not apply, since address 0x03 reads 1 by design
.PHONY: equiv-reve-pol equiv-reve-top
equiv-reve-pol: $(REVE_POL)/final_without_unused.v $(REVE_SYNTH)/ulc_pol/netlist.v
	$(call prove,ulc_pol,$(REVE_POL)/final_without_unused.v,$(REVE_RTL)/ulc_pol.f,$(slow_libs) $(MACRO_LIBS_ulc_pol),$(REVE_SYNTH)/ulc_pol/stages,scan_out,$(REVE_POL)/equiv)

equiv-reve-top: $(REVE_TOP)/final_without_unused.v $(REVE_SYNTH)/ulc_top/netlist.v
	$(call prove,ulc_top,$(REVE_TOP)/final_without_unused.v,$(REVE_RTL)/ulc_top.f,$(slow_libs) $(LIB_DIR)/fakeram7_128x64.lib,$(REVE_SYNTH)/ulc_top/stages,scan_out,$(REVE_TOP)/equiv,ulc_pol)

# rev D's lattice rule, and each kind's distance from every site to its nearest free spare, against rev D's
reve_lattice = $(call spare_lattice,$(1),$(2)) --free-kinds --max-kind-distance 50 --reference $(REVD_OUT)/$(1)/final.def

.PHONY: spare-lattice-reve-pol spare-lattice-reve-top spare-lattice-reve-rejects-bad decap-count-reve-pol decap-count-reve-top
define reve_check_rules
spare-lattice-reve-$(2): $(REVE_OUT)/$(1)/6_final.odb
	@mkdir -p $(REVE_CHECKS_DIR)
	@$$(call reve_lattice,$(1),$(REVE_OUT)/$(1)/final.def) > $(REVE_CHECKS_DIR)/lattice_$(1).txt; status=$$$$?; \
	    grep -v "^x[0-9]" $(REVE_CHECKS_DIR)/lattice_$(1).txt; exit $$$$status

# rev E keeps rev D's decaps: the count is held to rev D's stage count
decap-count-reve-$(2): $(REVE_OUT)/$(1)/6_final.odb
	@mkdir -p $(REVE_CHECKS_DIR)
	@$(PYTHON) scripts/decap_count.py --def $(REVE_OUT)/$(1)/final.def --reference $(REVD_OUT)/$(1)/reports/decaps.txt \
	    --lef $(CELL_LEFS) > $(REVE_CHECKS_DIR)/decaps_$(1).txt; status=$$$$?; \
	    tail -6 $(REVE_CHECKS_DIR)/decaps_$(1).txt; exit $$$$status
endef
$(eval $(call reve_check_rules,ulc_pol,pol))
$(eval $(call reve_check_rules,ulc_top,top))

# the rev E partition with every NAND2 spare within 45 um of its ring node used up must fail
spare-lattice-reve-rejects-bad: $(REVE_POL)/6_final.odb
	@mkdir -p $(REVE_CHECKS_DIR)/lattice_bad
	@$(PYTHON) tests/use_spares.py $(REVE_POL)/final.def $(REVE_CHECKS_DIR)/lattice_bad/final.def \
	    --lef $(CELL_LEFS) $(MACRO_LEFS_ulc_pol) --kind NAND2x2_ASAP7_75t_L --near _41024_ --radius 45
	@if $(call reve_lattice,ulc_pol,$(REVE_CHECKS_DIR)/lattice_bad/final.def) > $(REVE_CHECKS_DIR)/lattice_bad/run.log; then \
	    echo "the partition with its NAND2 spares used up around the ring node passed"; exit 1; fi
	@grep -q "^SPARE LATTICE FAIL" $(REVE_CHECKS_DIR)/lattice_bad/run.log || (cat $(REVE_CHECKS_DIR)/lattice_bad/run.log; exit 1)
	@grep -h "nand\|NAND" $(REVE_CHECKS_DIR)/lattice_bad/run.log | head -3
	@echo "the partition with its NAND2 spares used up around the ring node was refused"

# each level's views written again from rev E's database, against rev D's: the LEF equal, the Liberty of the same
# cells and arcs, with the changed figures listed
.PHONY: reve-views-pol reve-views-top
reve-views-pol: $(REVE_POL)/views/ulc_pol.lef
reve-views-top: $(REVE_TOP)/views/ulc_top.lef
reve-views-pol reve-views-top:
	@mkdir -p $(REVE_CHECKS_DIR)
	@level=$(if $(findstring pol,$@),ulc_pol,ulc_top); \
	$(PYTHON) scripts/compare_views.py --old $(REVD_OUT)/$$level/views --new $(REVE_OUT)/$$level/views --level $$level \
	    > $(REVE_CHECKS_DIR)/views_$$level.txt; status=$$?; cat $(REVE_CHECKS_DIR)/views_$$level.txt; exit $$status

# the wires that rev E adds and removes, read from rev D's and rev E's DEFs by a script of their own: the nets changed,
# the masks, the wire by layer and each net's new wire, for the run record and as a second count of the stage's
.PHONY: reve-wires-pol reve-wires-top
reve-wires-pol: $(REVE_POL)/6_final.odb
reve-wires-top: $(REVE_TOP)/6_final.odb
reve-wires-pol reve-wires-top:
	@mkdir -p $(REVE_CHECKS_DIR)
	@level=$(if $(findstring pol,$@),ulc_pol,ulc_top); \
	$(PYTHON) scripts/wire_change.py --before $(REVD_OUT)/$$level/final.def --after $(REVE_OUT)/$$level/final.def \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef > $(REVE_CHECKS_DIR)/wires_$$level.txt; status=$$?; \
	    sed -n '1,/^longest/p' $(REVE_CHECKS_DIR)/wires_$$level.txt; exit $$status
