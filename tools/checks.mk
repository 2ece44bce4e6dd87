# the project's own checks beyond sign-off, with outputs under build/checks

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
PYTHON ?= python3

# flat timing of the top, two timer sessions at a time
FLAT_TIMER ?= laypnr -threads $(CHECK_THREADS) -no_splash -exit
FLAT_ARGS ?=

.PHONY: flat-timing
flat-timing:
	$(PYTHON) scripts/flat_timing.py --timer "$(FLAT_TIMER)" --out $(CHECKS_DIR)/flat_timing $(FLAT_ARGS)

# four-state run of each level's RTL from an all-X start through both resets at their minimum
X_SIMULATE ?= poppy sim -f {filelist} {harness} --timescale 1ns/1ps --top x_harness -G TOP={top} --seed 1
X_ARGS ?=

.PHONY: x-check
x-check:
	$(PYTHON) scripts/x_check.py --command "$(X_SIMULATE)" --out $(CHECKS_DIR)/x_check $(X_ARGS)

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
