# testbench runs in poppy and in Verilator, each with its log and result line under build/bench/

SIM_TOOL ?= poppy
VERILATOR ?= verilator
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 1.01725
BENCH_BUILD_JOBS ?= 4

BENCH_COMMON := tb/ulc_tb_pkg.sv tb/ulc_tb_ring.sv tb/ulc_tb_source.sv tb/ulc_tb_core.sv
bench_files = -f rtl/ulc_$(1)_sim.f $(BENCH_COMMON) tb/ulc_$(1)_tb.sv

# runs, as the plusargs of each (the sign-off configuration lists the same)
pol_runs := workload slots silent_then_full muted_column muted_column_shift full_zero reset_mid reset_sweep reset_random ring_fast ring_sweep corners
pol_workload := +case=workload +throughput
pol_slots := +case=slots +seed=2 +gap=20 +stall=20
pol_silent_then_full := +case=silent_then_full +seed=3 +gap=10 +long_gap=5 +stall=30
pol_muted_column := +case=muted_column +seed=4 +sweep_step=13
pol_muted_column_shift := +case=muted_column +seed=11 +sweep_step=13 +sweep_start=6 +gap=10
pol_full_zero := +case=full_zero +seed=5 +stall=10 +long_stall=400
pol_reset_mid := +case=reset_mid +seed=6 +gap=25 +stall=25 +reset_delay=40 +reset_hold=3000
pol_reset_sweep := +case=reset_mid +seed=10 +sweep_step=23 +sweep_start=5 +stall=15
pol_reset_random := +case=reset_mid +seed=7 +settings_first +verilator+rand+reset+2 +verilator+seed+7
pol_ring_fast := +case=ring_writes +seed=8 +ring_resets=12 +registers +settings_first +ring_period_ns=0.43 +gap=10 +stall=10
pol_ring_sweep := +case=ring_mid +seed=9 +ring_resets=100 +sweep_step=1 +ring_reset_gap=60
pol_corners := +case=corners +seed=12 +gap=10 +stall=10

top_runs := workload first_slot solver_corners skew_reset delayed_pol ring_mid reset reset_sweep reset_random ring_sweep corners
top_workload := +case=workload +throughput
top_first_slot := +case=first_slot +seed=2 +gap=10 +stall=10
top_solver_corners := +case=solver_corners +seed=3 +gap=5 +stall=20
top_skew_reset := +case=skew_reset +seed=4 +gap=15 +stall=15
top_delayed_pol := +case=delayed_pol +seed=5 +delay_stream=2 +delay=600 +long_stall=500
top_ring_mid := +case=ring_mid +seed=6 +ring_resets=16 +registers +gap=10 +stall=10
top_reset := +case=reset +seed=7 +reset_delay=30 +gap=20 +stall=20 +reset_hold=3000
top_reset_sweep := +case=reset +seed=10 +sweep_step=41 +sweep_start=9 +stall=10
top_reset_random := +case=reset +seed=8 +settings_first +verilator+rand+reset+2 +verilator+seed+8
top_ring_sweep := +case=skew_reset +seed=9 +ring_resets=40 +sweep_step=3 +ring_reset_gap=100
top_corners := +case=corners +seed=11 +gap=10 +stall=10

# a run that asks Verilator for a random start gets one from poppy too, for the design only
bench_random = $(if $(findstring rand+reset,$(2)),--two-state=random:$(patsubst +seed=%,%,$(filter +seed=%,$(2))) --two-state-module ulc_$(1))

# $(call bench_record,command,log stem)
# a run passes when it exits 0 and its last line, past the simulators' own closing notes, is BENCH PASS
define bench_record
@start=$$(date +%s.%N); \
$(1) > $(2).log 2>&1; status=$$?; \
seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
last=$$(grep -v -e '^- ' -e '^poppy: ' $(2).log | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
echo "$$verdict $$seconds $(notdir $(2))" > $(2).result; \
echo "$$verdict $$seconds s  $(2)"
endef

define bench_level_rules
$(BENCH_DIR)/$(1)/verilator/ulc_$(1)_tb: $(BENCH_COMMON) tb/ulc_$(1)_tb.sv $$(wildcard rtl/*/*.sv) rtl/ulc_$(1)_sim.f
	@mkdir -p $$(dir $$@)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 \
	    -j $(BENCH_BUILD_JOBS) --top-module ulc_$(1)_tb $(call bench_files,$(1)) \
	    --Mdir $(BENCH_DIR)/$(1)/verilator/obj -o ../ulc_$(1)_tb > $(BENCH_DIR)/$(1)/verilator/build.log 2>&1 \
	    || (tail -20 $(BENCH_DIR)/$(1)/verilator/build.log; exit 1)

.PHONY: bench-$(1) bench-$(1)-verilator
bench-$(1): $(foreach run,$($(1)_runs),bench-$(1)-poppy-$(run))
	@cat $(foreach run,$($(1)_runs),$(BENCH_DIR)/$(1)/poppy/$(run).result) | awk '{print} /^FAIL/ {bad = 1} END {exit bad}'

bench-$(1)-verilator: $(foreach run,$($(1)_runs),bench-$(1)-verilator-$(run))
	@cat $(foreach run,$($(1)_runs),$(BENCH_DIR)/$(1)/verilator/$(run).result) | \
	    awk '{print; total += $$$$2} /^FAIL/ {bad = 1} END {printf "%.2f s in all\n", total; exit bad}'
endef

define bench_run_rules
.PHONY: bench-$(1)-poppy-$(2) bench-$(1)-verilator-$(2)
bench-$(1)-poppy-$(2):
	@mkdir -p $(BENCH_DIR)/$(1)/poppy
	$$(call bench_record,$(SIM_TOOL) sim $(call bench_files,$(1)) --timescale 1ns/1ps --top ulc_$(1)_tb --seed 1 $(call bench_random,$(1),$($(1)_$(2))) $($(1)_$(2)) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/$(1)/poppy/$(2))

bench-$(1)-verilator-$(2): $(BENCH_DIR)/$(1)/verilator/ulc_$(1)_tb
	$$(call bench_record,$(BENCH_DIR)/$(1)/verilator/ulc_$(1)_tb $($(1)_$(2)) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/$(1)/verilator/$(2))
endef

$(foreach level,pol top,$(eval $(call bench_level_rules,$(level))))
$(foreach level,pol top,$(foreach run,$($(level)_runs),$(eval $(call bench_run_rules,$(level),$(run)))))

.PHONY: bench
bench: bench-pol bench-top bench-pol-verilator bench-top-verilator
