# the project's own checks beyond sign-off, with outputs under build/checks and rev B's to rev E's under
# build/checks_revb to build/checks_reve

CHECKS_DIR ?= build/checks
REVB_CHECKS_DIR ?= build/checks_revb
REVC_CHECKS_DIR ?= build/checks_revc
REVD_CHECKS_DIR ?= build/checks_revd
CHECK_THREADS ?= 2
PYTHON ?= python3

# flat timing of the top, two timer sessions at a time
FLAT_TIMER ?= laypnr -threads $(CHECK_THREADS) -no_splash -exit
FLAT_ARGS ?=

.PHONY: flat-timing
flat-timing:
	$(PYTHON) scripts/flat_timing.py --timer "$(FLAT_TIMER)" --out $(CHECKS_DIR)/flat_timing $(FLAT_ARGS)

# rev B's layouts at rev B's func period, against rev B's sign-off
.PHONY: flat-timing-revb
flat-timing-revb:
	ULC_CLK_PERIOD=$(REVB_PERIOD) $(PYTHON) scripts/flat_timing.py --timer "$(FLAT_TIMER)" --top-dir $(REVB_TOP) \
	    --pol-dir $(REVB_POL) --report build/signoff/ulc_top_revb/report.json --out $(REVB_CHECKS_DIR)/flat_timing

# rev C's layouts, the partitions with their clock gates, at rev B's func period
.PHONY: flat-timing-revc
flat-timing-revc:
	ULC_CLK_PERIOD=$(REVB_PERIOD) $(PYTHON) scripts/flat_timing.py --timer "$(FLAT_TIMER)" --top-dir $(REVC_TOP) \
	    --pol-dir $(REVC_POL) --report build/signoff/ulc_top_revc/report.json --out $(REVC_CHECKS_DIR)/flat_timing

# rev D's layouts, the partitions with their spare cells, at rev B's func period
.PHONY: flat-timing-revd
flat-timing-revd:
	ULC_CLK_PERIOD=$(REVB_PERIOD) $(PYTHON) scripts/flat_timing.py --timer "$(FLAT_TIMER)" --top-dir $(REVD_TOP) \
	    --pol-dir $(REVD_POL) --report build/signoff/ulc_top_revd/report.json --out $(REVD_CHECKS_DIR)/flat_timing

# rev E's layouts, with the rewired spares, at rev B's func period
.PHONY: flat-timing-reve
flat-timing-reve:
	ULC_CLK_PERIOD=$(REVB_PERIOD) $(PYTHON) scripts/flat_timing.py --timer "$(FLAT_TIMER)" --top-dir $(REVE_TOP) \
	    --pol-dir $(REVE_POL) --report build/signoff/ulc_top_reve/report.json --out $(REVE_CHECKS_DIR)/flat_timing

# four-state run of each level's RTL from an all-X start through both resets at their minimum
X_SIMULATE ?= poppy sim -f {filelist} {harness} --timescale 1ns/1ps --top x_harness -G TOP={top} --seed 1
X_ARGS ?=

.PHONY: x-check
x-check:
	$(PYTHON) scripts/x_check.py --command "$(X_SIMULATE)" --out $(CHECKS_DIR)/x_check $(X_ARGS)

# the patched RTL of rev C, whose SRAM clock gates start with their latches unknown, and a probe in each SRAM
# model that fails on an unknown SRAM clock or enable once the reset has ended
SRAM_PROBE := tests/xcheck/sram_probe.sv
.PHONY: x-check-revc x-check-revc-rejects-bad
x-check-revc: $(REVC_RTL)/ulc_pol.f
	$(PYTHON) scripts/x_check.py --command "$(X_SIMULATE)" --rtl $(REVC_RTL) --probe $(SRAM_PROBE) \
	    --out $(REVC_CHECKS_DIR)/x_check $(X_ARGS)

# the probe on a copy of that RTL whose SRAM gates take an unknown enable must fail
X_BAD_DIR = $(REVC_CHECKS_DIR)/x_check_bad
x-check-revc-rejects-bad: $(REVC_RTL)/ulc_pol.f
	@rm -rf $(X_BAD_DIR) && mkdir -p $(X_BAD_DIR)/rtl
	@cp -r $(REVC_RTL)/. $(X_BAD_DIR)/rtl/
	@sed -i 's|^\(-f \)\?$(REVC_RTL)/|\1$(X_BAD_DIR)/rtl/|' $(X_BAD_DIR)/rtl/*.f
	@sed -i "s|\.enable (ce)|.enable (1'bx)|" $(X_BAD_DIR)/rtl/common/ulc_sram_64x256.sv
	@grep -q "enable (1'bx)" $(X_BAD_DIR)/rtl/common/ulc_sram_64x256.sv
	@if $(PYTHON) scripts/x_check.py --command "$(X_SIMULATE)" --rtl $(X_BAD_DIR)/rtl --probe $(SRAM_PROBE) --levels pol \
	    --out $(X_BAD_DIR)/out > $(X_BAD_DIR)/run.log 2>&1; then echo "the unknown SRAM enable passed"; exit 1; fi
	@grep -q "^  x at sram clock" $(X_BAD_DIR)/run.log || (cat $(X_BAD_DIR)/run.log; exit 1)
	@grep -m2 "x at sram clock" $(X_BAD_DIR)/run.log
	@echo "the unknown SRAM enable was refused"

# the same harness on the routed netlists, with the kit's cell models and their timing off
# the harness comes first because the cell models set a 10 ps precision for every file read after them
# scan_out is left out there: with scan_en low it shows the last flop of its chain, which sign-off compares in
# shift only and the scan flush checks
X_NETLIST_SIMULATE ?= poppy sim -nospecify {harness} -f {filelist} --timescale 1ns/1ps --top x_harness -G TOP={top} \
    -G CHECK_SCAN=0 --seed 1

.PHONY: x-check-netlist x-check-netlist-revb x-check-netlist-revc x-check-rejects-bad
x-check-netlist:
	$(PYTHON) scripts/x_check.py --netlist --command "$(X_NETLIST_SIMULATE)" --platform $(PLATFORM_DIR) \
	    --pol-dir $(POL) --top-dir $(TOP) --out $(CHECKS_DIR)/x_check_netlist

x-check-netlist-revb:
	$(PYTHON) scripts/x_check.py --netlist --command "$(X_NETLIST_SIMULATE)" --platform $(PLATFORM_DIR) \
	    --pol-dir $(REVB_POL) --top-dir $(REVB_TOP) --out $(REVB_CHECKS_DIR)/x_check_netlist

x-check-netlist-revc:
	$(PYTHON) scripts/x_check.py --netlist --command "$(X_NETLIST_SIMULATE)" --platform $(PLATFORM_DIR) \
	    --pol-dir $(REVC_POL) --top-dir $(REVC_TOP) --probe $(SRAM_PROBE) --out $(REVC_CHECKS_DIR)/x_check_netlist

# rev D's netlists without the spare cells, which no port sees
.PHONY: x-check-netlist-revd
x-check-netlist-revd:
	$(PYTHON) scripts/x_check.py --netlist --command "$(X_NETLIST_SIMULATE)" --platform $(PLATFORM_DIR) \
	    --pol-dir $(REVD_POL) --top-dir $(REVD_TOP) --probe $(SRAM_PROBE) --leave-out 'spare_*' \
	    --leave-out-reason "$(SPARE_REASON)" --out $(REVD_CHECKS_DIR)/x_check_netlist

.PHONY: x-check-netlist-reve
x-check-netlist-reve: $(REVE_POL)/reports/spare_cells.tsv $(REVE_TOP)/reports/spare_cells.tsv
	$(PYTHON) scripts/x_check.py --netlist --command "$(X_NETLIST_SIMULATE)" --platform $(PLATFORM_DIR) \
	    --pol-dir $(REVE_POL) --top-dir $(REVE_TOP) --probe $(SRAM_PROBE) $(foreach item,$(REVE_UNUSED),--leave-out-names $(item)) \
	    --leave-out-reason "$(UNUSED_SPARE_REASON)" --out $(REVE_CHECKS_DIR)/x_check_netlist

# a small partition netlist passes, and a copy of it with one flop's reset cut fails
x-check-rejects-bad:
	X_NETLIST_SIMULATE="$(X_NETLIST_SIMULATE)" $(PYTHON) tests/test_x_check_netlist.py

# shift through every chain of the routed netlists, with cell models made from Liberty
SCAN_ARGS ?=

.PHONY: scan-flush
scan-flush:
	$(PYTHON) scripts/scan_flush.py --jobs $(CHECK_THREADS) --out $(CHECKS_DIR)/scan_flush $(SCAN_ARGS)

# clock arrival at the port registers on both sides of each partition's pins, one timer session a corner
PORT_CLOCKS_ARGS ?=

.PHONY: port-clocks
port-clocks:
	$(PYTHON) scripts/port_clocks.py --timer "$(FLAT_TIMER)" --out $(CHECKS_DIR)/port_clocks $(PORT_CLOCKS_ARGS)

.PHONY: port-clocks-revb
port-clocks-revb:
	ULC_CLK_PERIOD=$(REVB_PERIOD) $(PYTHON) scripts/port_clocks.py --timer "$(FLAT_TIMER)" --top-dir $(REVB_TOP) \
	    --pol-dir $(REVB_POL) --out $(REVB_CHECKS_DIR)/port_clocks

.PHONY: port-clocks-revc
port-clocks-revc:
	ULC_CLK_PERIOD=$(REVB_PERIOD) $(PYTHON) scripts/port_clocks.py --timer "$(FLAT_TIMER)" --top-dir $(REVC_TOP) \
	    --pol-dir $(REVC_POL) --out $(REVC_CHECKS_DIR)/port_clocks

.PHONY: port-clocks-revd
port-clocks-revd:
	ULC_CLK_PERIOD=$(REVB_PERIOD) $(PYTHON) scripts/port_clocks.py --timer "$(FLAT_TIMER)" --top-dir $(REVD_TOP) \
	    --pol-dir $(REVD_POL) --out $(REVD_CHECKS_DIR)/port_clocks

.PHONY: port-clocks-reve
port-clocks-reve:
	ULC_CLK_PERIOD=$(REVB_PERIOD) $(PYTHON) scripts/port_clocks.py --timer "$(FLAT_TIMER)" --top-dir $(REVE_TOP) \
	    --pol-dir $(REVE_POL) --out $(REVE_CHECKS_DIR)/port_clocks

# the netlist proof on two small netlists: a swap and a buffer must pass, an AND made an OR must end unequal
EQUIV_CASES := tests/cases/equiv_netlists
.PHONY: equiv-netlists-rejects-bad equiv-netlists-bad-case
equiv-netlists-rejects-bad:
	$(call prove_netlists,pair,$(EQUIV_CASES)/golden.v,$(EQUIV_CASES)/candidate_good.v,$(slow_libs),build/equiv_cases/good)
	@if $(MAKE) --no-print-directory equiv-netlists-bad-case > build/equiv_cases/bad.log 2>&1; then \
	    echo "the changed netlist was proved equal"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" build/equiv_cases/bad/run.log || (tail -5 build/equiv_cases/bad.log; exit 1)
	@echo "the changed netlist was refused as unequal"

equiv-netlists-bad-case:
	$(call prove_netlists,pair,$(EQUIV_CASES)/golden.v,$(EQUIV_CASES)/candidate_bad.v,$(slow_libs),build/equiv_cases/bad)
