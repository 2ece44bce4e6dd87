NUM_THREADS ?= 8
PYTHON ?= python3

.DEFAULT_GOAL := help

include flow/flow.mk
include tools/sim.mk
-include flow/backend.mk
include eco/eco.mk
include eco/revc.mk
include eco/revd.mk
include eco/reve.mk
include tools/checks.mk
include eco/revd_checks.mk
include eco/reve_checks.mk
include flow/handoff.mk

.PHONY: help ci signoff model-test cases vt-share vt-share-revb ir-split

help:
	@echo "make ci            checks that every landing runs (about 15 minutes)"
	@echo "make signoff       rev A of both levels from RTL to GDS, the rev B ECO rounds, the rev C clock-gate ECO, the rev D"
	@echo "                   spare-cell stage and the rev E metal-only stage, sign-off of all ten configurations, the own"
	@echo "                   checks and the hand-off packages"
	@echo "make place-pol     partition through global placement; place-top for the top"
	@echo "make bench         both testbenches in both simulators"
	@echo "make cases         regenerate the case files from the model"
	@echo "make revb-pol      rev B round of the partition on rev A's routed database; revb-top for the top"
	@echo "make revc-pol      rev C clock-gate ECO of the partition on rev B's routed database; revc-top for the top"
	@echo "make rtl-revc      the rev C patch applied to a copy of the frozen RTL in build/rtl_revc"
	@echo "make revd-pol      rev D spare-cell stage of the partition on rev C's routed database; revd-top for the top"
	@echo "make rtl-reve      the rev E patch applied to a copy of rev C's patched RTL in build/rtl_reve; tb-reve for the benches"
	@echo "make reve-pol      rev E metal-only stage of the partition on rev D's routed database; reve-top for the top"
	@echo "make handoff       hand-off packages of the five revisions from the last make signoff (handoff-reva to -reve)"

ci:
	NUM_THREADS=$(NUM_THREADS) scripts/ci.sh

signoff:
	NUM_THREADS=$(NUM_THREADS) scripts/signoff.sh

# SLVT share of each level's own cells, against the plan's 28% at rev A
VT_MAX_PCT ?= 28
vt-share: $(POL)/6_final.odb $(TOP)/6_final.odb
	$(PYTHON) scripts/vt_share.py --max-pct $(VT_MAX_PCT) --macro 'fakeram7_\w+' --macro ulc_pol \
	    ulc_pol=$(POL)/final.v ulc_top=$(TOP)/final.v

# the same count on rev B's netlists, against the specification's 32%
vt-share-revb: $(REVB_POL)/6_final.odb $(REVB_TOP)/6_final.odb
	$(PYTHON) scripts/vt_share.py --max-pct 32 --macro 'fakeram7_\w+' --macro ulc_pol \
	    ulc_pol=$(REVB_POL)/final.v ulc_top=$(REVB_TOP)/final.v

# scan chains and IR split of rev B, as for rev A
.PHONY: scan-flush-revb ir-split-revb
scan-flush-revb:
	$(PYTHON) scripts/scan_flush.py --jobs $(CHECK_THREADS) --pol $(REVB_POL)/final.v --top $(REVB_TOP)/final.v \
	    --out $(REVB_CHECKS_DIR)/scan_flush

ir-split-revb:
	@mkdir -p $(REVB_CHECKS_DIR)
	$(PYTHON) scripts/ir_split.py --partition build/signoff/ulc_pol_revb --top build/signoff/ulc_top_revb --max-pct 3.0 \
	    > $(REVB_CHECKS_DIR)/ir_split.txt; status=$$?; cat $(REVB_CHECKS_DIR)/ir_split.txt; exit $$status

# rev C: SLVT share against the specification's 32%, scan chains and IR split, as for rev B
.PHONY: vt-share-revc scan-flush-revc ir-split-revc
vt-share-revc: $(REVC_POL)/6_final.odb $(REVC_TOP)/6_final.odb
	$(PYTHON) scripts/vt_share.py --max-pct 32 --macro 'fakeram7_\w+' --macro ulc_pol \
	    ulc_pol=$(REVC_POL)/final.v ulc_top=$(REVC_TOP)/final.v

scan-flush-revc:
	$(PYTHON) scripts/scan_flush.py --jobs $(CHECK_THREADS) --pol $(REVC_POL)/final.v --top $(REVC_TOP)/final.v \
	    --out $(REVC_CHECKS_DIR)/scan_flush

ir-split-revc:
	@mkdir -p $(REVC_CHECKS_DIR)
	$(PYTHON) scripts/ir_split.py --partition build/signoff/ulc_pol_revc --top build/signoff/ulc_top_revc --max-pct 3.0 \
	    > $(REVC_CHECKS_DIR)/ir_split.txt; status=$$?; cat $(REVC_CHECKS_DIR)/ir_split.txt; exit $$status

# rev D: SLVT share, scan chains with the spare flops left out by name, and IR split, as for rev C
.PHONY: vt-share-revd scan-flush-revd ir-split-revd
vt-share-revd: $(REVD_POL)/6_final.odb $(REVD_TOP)/6_final.odb
	$(PYTHON) scripts/vt_share.py --max-pct 32 --macro 'fakeram7_\w+' --macro ulc_pol \
	    ulc_pol=$(REVD_POL)/final.v ulc_top=$(REVD_TOP)/final.v

scan-flush-revd:
	$(PYTHON) scripts/scan_flush.py --jobs $(CHECK_THREADS) --pol $(REVD_POL)/final.v --top $(REVD_TOP)/final.v \
	    --leave-out 'spare_*' --leave-out-reason "$(SPARE_REASON)" --out $(REVD_CHECKS_DIR)/scan_flush

ir-split-revd:
	@mkdir -p $(REVD_CHECKS_DIR)
	$(PYTHON) scripts/ir_split.py --partition build/signoff/ulc_pol_revd --top build/signoff/ulc_top_revd --max-pct 3.0 \
	    > $(REVD_CHECKS_DIR)/ir_split.txt; status=$$?; cat $(REVD_CHECKS_DIR)/ir_split.txt; exit $$status

# rev E: SLVT share, scan chains with the unused spare flops of each level's table left out, and IR split
REVE_UNUSED = pol=$(REVE_POL)/reports/spares_unused.txt top=$(REVE_TOP)/reports/spares_unused.txt
.PHONY: vt-share-reve scan-flush-reve ir-split-reve
vt-share-reve: $(REVE_POL)/6_final.odb $(REVE_TOP)/6_final.odb
	$(PYTHON) scripts/vt_share.py --max-pct 32 --macro 'fakeram7_\w+' --macro ulc_pol \
	    ulc_pol=$(REVE_POL)/final.v ulc_top=$(REVE_TOP)/final.v

scan-flush-reve: $(REVE_POL)/reports/spare_cells.tsv $(REVE_TOP)/reports/spare_cells.tsv
	$(PYTHON) scripts/scan_flush.py --jobs $(CHECK_THREADS) --pol $(REVE_POL)/final.v --top $(REVE_TOP)/final.v \
	    $(foreach item,$(REVE_UNUSED),--leave-out-names $(item)) --leave-out-reason "$(UNUSED_SPARE_REASON)" \
	    --out $(REVE_CHECKS_DIR)/scan_flush

ir-split-reve:
	@mkdir -p $(REVE_CHECKS_DIR)
	$(PYTHON) scripts/ir_split.py --partition build/signoff/ulc_pol_reve --top build/signoff/ulc_top_reve --max-pct 3.0 \
	    > $(REVE_CHECKS_DIR)/ir_split.txt; status=$$?; cat $(REVE_CHECKS_DIR)/ir_split.txt; exit $$status

# static drop of each rail, the partition's own and the top's at the partitions' supply pins, against 3%
ir-split:
	$(PYTHON) scripts/ir_split.py --partition build/signoff/ulc_pol --top build/signoff/ulc_top --max-pct 3.0

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py
