#!/usr/bin/env bash
# every step runs; the summary line counts them and any failure fails the whole
set -u
cd "$(dirname "$0")/.."
source scripts/steps.sh

threads=${NUM_THREADS:-8}

step model-selftest python3 model/test_model.py
step cases-current python3 model/gen_cases.py --check
step floorplan-check-rejects-bad python3 tests/test_check_floorplan.py
step vt-share-rejects-bad python3 tests/test_vt_share.py
step ir-split-rejects-bad python3 tests/test_ir_split.py
step pin-order-rejects-bad python3 tests/test_pin_order.py
step equiv-netlists-rejects-bad make equiv-netlists-rejects-bad NUM_THREADS="$threads"
step x-check-rejects-bad make x-check-rejects-bad
step revc-arrivals-rejects-bad python3 tests/test_revc_arrivals.py
step x-check-revc-rejects-bad make x-check-revc-rejects-bad
step spare-lattice-rejects-bad python3 tests/test_spare_lattice.py
step decap-count-rejects-bad python3 tests/test_decap_count.py
step revd-arrivals-rejects-bad python3 tests/test_revd_arrivals.py
step revd-pol-configuration-valid signoff validate signoff/ulc_pol_revd.toml
step revd-top-configuration-valid signoff validate signoff/ulc_top_revd.toml
step reve-pol-configuration-valid signoff validate signoff/ulc_pol_reve.toml
step reve-top-configuration-valid signoff validate signoff/ulc_top_reve.toml
step spare-table-rejects-bad python3 tests/test_spare_table.py
step signoff-pol-function signoff run signoff/ulc_pol.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_pol
step signoff-top-function signoff run signoff/ulc_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top
step rtl-revc make rtl-revc
step signoff-pol-revc-function signoff run signoff/ulc_pol_revc.toml --only lock,design,bench --out build/signoff/ci_pol_revc
step signoff-top-revc-function signoff run signoff/ulc_top_revc.toml --only lock,design,bench --out build/signoff/ci_top_revc
step rtl-reve make rtl-reve tb-reve
step signoff-pol-reve-function signoff run signoff/ulc_pol_reve.toml --only lock,design,bench --out build/signoff/ci_pol_reve
step signoff-top-reve-function signoff run signoff/ulc_top_reve.toml --only lock,design,bench --out build/signoff/ci_top_reve
step place-pol make place-pol NUM_THREADS="$threads"
step equiv-pol make equiv-pol NUM_THREADS="$threads"
step floorplan-pol make check-floorplan-pol
step early-pol signoff run signoff/ulc_pol.toml --early build/flow/ulc_pol/3_2_place.def --out build/signoff/ci_pol_early
step synth-top make synth-top NUM_THREADS="$threads"
step early-top signoff run signoff/ulc_top.toml --early build/flow/ulc_top/synth/netlist.v --out build/signoff/ci_top_early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
