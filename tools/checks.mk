# the project's own checks beyond sign-off, with outputs under build/checks and rev B's under build/checks_revb

CHECKS_DIR ?= build/checks
REVB_CHECKS_DIR ?= build/checks_revb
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

# four-state run of each level's RTL from an all-X start through both resets at their minimum
X_SIMULATE ?= poppy sim -f {filelist} {harness} --timescale 1ns/1ps --top x_harness -G TOP={top} --seed 1
X_ARGS ?=

.PHONY: x-check
x-check:
	$(PYTHON) scripts/x_check.py --command "$(X_SIMULATE)" --out $(CHECKS_DIR)/x_check $(X_ARGS)

# the same harness on the routed netlists, with the kit's cell models and their timing off
# the harness comes first because the cell models set a 10 ps precision for every file read after them
# scan_out is left out there: with scan_en low it shows the last flop of its chain, which sign-off compares in
# shift only and the scan flush checks
X_NETLIST_SIMULATE ?= poppy sim -nospecify {harness} -f {filelist} --timescale 1ns/1ps --top x_harness -G TOP={top} \
    -G CHECK_SCAN=0 --seed 1

.PHONY: x-check-netlist x-check-netlist-revb x-check-rejects-bad
x-check-netlist:
	$(PYTHON) scripts/x_check.py --netlist --command "$(X_NETLIST_SIMULATE)" --platform $(PLATFORM_DIR) \
	    --pol-dir $(POL) --top-dir $(TOP) --out $(CHECKS_DIR)/x_check_netlist

x-check-netlist-revb:
	$(PYTHON) scripts/x_check.py --netlist --command "$(X_NETLIST_SIMULATE)" --platform $(PLATFORM_DIR) \
	    --pol-dir $(REVB_POL) --top-dir $(REVB_TOP) --out $(REVB_CHECKS_DIR)/x_check_netlist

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
