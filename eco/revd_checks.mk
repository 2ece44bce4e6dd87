# the netlists without the spare cells, which drive nothing and take their inputs and clocks from tie cells
SPARE_REASON := spare cells of rev D drive nothing, and their inputs and flop clocks are tied low
$(REVD_OUT)/%/final_without_spares.v: $(REVD_OUT)/%/6_final.odb scripts/netlist_leave_out.py
	@$(PYTHON) scripts/netlist_leave_out.py --pattern 'spare_*' --reason "$(SPARE_REASON)" $(@D)/final.v $@

# each rev D netlist against the patched RTL, with rev C's synthesis stages as hints, and against rev C's netlist
.PHONY: equiv-revd-pol equiv-revd-top
equiv-revd-pol: $(REVD_POL)/final_without_spares.v $(REVC_SYNTH)/ulc_pol/netlist.v
	$(call prove,ulc_pol,$(REVD_POL)/final_without_spares.v,$(REVC_RTL)/ulc_pol.f,$(slow_libs) $(MACRO_LIBS_ulc_pol),$(REVC_SYNTH)/ulc_pol/stages,scan_out,$(REVD_POL)/equiv)
	$(call prove_netlists,ulc_pol,$(REVC_POL)/final.v,$(REVD_POL)/final_without_spares.v,$(slow_libs) $(MACRO_LIBS_ulc_pol),$(REVD_POL)/equiv_revc)

equiv-revd-top: $(REVD_TOP)/final_without_spares.v $(REVC_SYNTH)/ulc_top/netlist.v
	$(call prove,ulc_top,$(REVD_TOP)/final_without_spares.v,$(REVC_RTL)/ulc_top.f,$(slow_libs) $(LIB_DIR)/fakeram7_128x64.lib,$(REVC_SYNTH)/ulc_top/stages,scan_out,$(REVD_TOP)/equiv,ulc_pol)
	$(call prove_netlists,ulc_top,$(REVC_TOP)/final.v,$(REVD_TOP)/final_without_spares.v,$(slow_libs) $(LIB_DIR)/fakeram7_128x64.lib $(REVD_POL)/views/ulc_pol_slow.lib,$(REVD_TOP)/equiv_revc)

# each standard-cell site of the partition's core and the top's band within 25 um of a full cluster, one whose cells
# lie in a box of at most half the pitch (half-perimeter), so that no spare is farther than 37.5 um
REVD_CLUSTER := INVx2_ASAP7_75t_L=2,NAND2x2_ASAP7_75t_L=2,NOR2x2_ASAP7_75t_L=2,AOI22x1_ASAP7_75t_L=1,OAI22x1_ASAP7_75t_L=1,XOR2x2_ASAP7_75t_L=1,BUFx2_ASAP7_75t_L=1,SDFHx2_ASAP7_75t_L=2,TIELOx1_ASAP7_75t_L=1
REVD_CLUSTERS_ulc_pol := 23
REVD_CLUSTERS_ulc_top := 38
REVD_LATTICE_ulc_pol = --region core
REVD_LATTICE_ulc_top = --region band --band-below ulc_pol
REVD_LATTICE_LEFS_ulc_pol = $(MACRO_LEFS_ulc_pol)
REVD_LATTICE_LEFS_ulc_top = $(LEF_DIR)/fakeram7_128x64.lef $(REVD_POL)/views/ulc_pol.lef
# $(call spare_lattice,level,DEF)
spare_lattice = $(PYTHON) scripts/spare_lattice.py --def $(2) --lef $(CELL_LEFS) $(REVD_LATTICE_LEFS_$(1)) $(REVD_LATTICE_$(1)) --cluster $(REVD_CLUSTER) \
    --max-distance 25 --max-spread 12.5 --expect-clusters $(REVD_CLUSTERS_$(1))

.PHONY: spare-lattice-pol spare-lattice-top spare-lattice-rejects-bad decap-count-pol decap-count-top
define revd_check_rules
spare-lattice-$(2): $(REVD_OUT)/$(1)/6_final.odb
	@mkdir -p $(REVD_CHECKS_DIR)
	@$$(call spare_lattice,$(1),$(REVD_OUT)/$(1)/final.def) > $(REVD_CHECKS_DIR)/lattice_$(1).txt; status=$$$$?; \
	    grep -v "^x[0-9]" $(REVD_CHECKS_DIR)/lattice_$(1).txt; exit $$$$status

decap-count-$(2): $(REVD_OUT)/$(1)/6_final.odb
	@mkdir -p $(REVD_CHECKS_DIR)
	@$(PYTHON) scripts/decap_count.py --def $(REVD_OUT)/$(1)/final.def --reference $(REVD_OUT)/$(1)/reports/decaps.txt \
	    --lef $(CELL_LEFS) > $(REVD_CHECKS_DIR)/decaps_$(1).txt; status=$$$$?; \
	    tail -6 $(REVD_CHECKS_DIR)/decaps_$(1).txt; exit $$$$status
endef
$(eval $(call revd_check_rules,ulc_pol,pol))
$(eval $(call revd_check_rules,ulc_top,top))

# the partition's database with its south-west cluster taken out must fail; an inner one is covered by its four
# neighbours at exactly the pitch
spare-lattice-rejects-bad: $(REVD_POL)/6_final.odb
	@mkdir -p $(REVD_CHECKS_DIR)/lattice_bad
	@$(PYTHON) tests/drop_cluster.py $(REVD_POL)/final.def x0y0 $(REVD_CHECKS_DIR)/lattice_bad/final.def
	@if $(call spare_lattice,ulc_pol,$(REVD_CHECKS_DIR)/lattice_bad/final.def) > $(REVD_CHECKS_DIR)/lattice_bad/run.log; then \
	    echo "the lattice without cluster x0y0 passed"; exit 1; fi
	@grep -q "^SPARE LATTICE FAIL" $(REVD_CHECKS_DIR)/lattice_bad/run.log || (cat $(REVD_CHECKS_DIR)/lattice_bad/run.log; exit 1)
	@grep -h "^lattice:" $(REVD_CHECKS_DIR)/lattice_bad/run.log
	@echo "the lattice without cluster x0y0 was refused"

# the decap count of each final database and hand-off DEF against the stage's own count
.PHONY: decap-count-rejects-bad
decap-count-rejects-bad: $(REVD_POL)/6_final.odb
	@mkdir -p $(REVD_CHECKS_DIR)/decaps_bad
	@$(PYTHON) tests/drop_decaps.py $(REVD_POL)/final.def $(REVD_CHECKS_DIR)/decaps_bad/final.def
	@if $(PYTHON) scripts/decap_count.py --def $(REVD_CHECKS_DIR)/decaps_bad/final.def \
	    --reference $(REVD_POL)/reports/decaps.txt --lef $(CELL_LEFS) > $(REVD_CHECKS_DIR)/decaps_bad/run.log; then \
	    echo "the database without decaps passed"; exit 1; fi
	@grep -q "^DECAP COUNT FAIL" $(REVD_CHECKS_DIR)/decaps_bad/run.log || (cat $(REVD_CHECKS_DIR)/decaps_bad/run.log; exit 1)
	@echo "the database without decaps was refused"

# rev D's netlists with no flop left out must fail the count of flops on chains
.PHONY: scan-flush-revd-rejects-bad
scan-flush-revd-rejects-bad: $(REVD_POL)/6_final.odb $(REVD_TOP)/6_final.odb
	@mkdir -p $(REVD_CHECKS_DIR)/scan_flush_bad
	@if $(PYTHON) scripts/scan_flush.py --pol $(REVD_POL)/final.v --top $(REVD_TOP)/final.v \
	    --out $(REVD_CHECKS_DIR)/scan_flush_bad > $(REVD_CHECKS_DIR)/scan_flush_bad/run.log 2>&1; then \
	    echo "the spare flops off the chains passed"; exit 1; fi
	@grep -q "scan flops on no chain" $(REVD_CHECKS_DIR)/scan_flush_bad/run.log || (cat $(REVD_CHECKS_DIR)/scan_flush_bad/run.log; exit 1)
	@grep -h "on no chain" $(REVD_CHECKS_DIR)/scan_flush_bad/run.log
	@echo "the spare flops off the chains were refused"
