#!/usr/bin/env bash
# every step runs, so that one miss hides no other; the design is signed off only when all pass
set -u
cd "$(dirname "$0")/.."
threads=${NUM_THREADS:-8}
step_logs=build/signoff_run
mkdir -p "$step_logs"
source scripts/steps.sh

# an open verdict exits 0, so only a verdict of PASS in the report counts as passed
signoff_level() {
    signoff run "$1" --record || return 1
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
        "build/signoff/$(basename "$1" .toml)/report.json"
}

# layouts, partition first, since the top is built on its routed views
step layout-pol make gds-pol views-pol picture-pol NUM_THREADS="$threads"
step layout-top make gds-top views-top picture-top NUM_THREADS="$threads"

# the sign-off command, one level at a time
step signoff-pol signoff_level signoff/ulc_pol.toml
step signoff-top signoff_level signoff/ulc_top.toml

# the project's own checks
step floorplan-pol make check-floorplan-pol
step floorplan-top make check-floorplan-top
step flat-timing make flat-timing
step port-clocks make port-clocks
step scan-flush make scan-flush
step x-check make x-check
step vt-share make vt-share
step ir-split make ir-split

# rev B: the ECO rounds on rev A's routed databases, partition first, each proved and signed off at 0.96969 ns
step revb-pol make revb-pol NUM_THREADS="$threads"
step equiv-revb-pol make equiv-revb-pol NUM_THREADS="$threads"
step signoff-pol-revb signoff_level signoff/ulc_pol_revb.toml
step revb-top make revb-top NUM_THREADS="$threads"
step equiv-revb-top make equiv-revb-top NUM_THREADS="$threads"
step signoff-top-revb signoff_level signoff/ulc_top_revb.toml

# the own checks on rev B, and the four-state check of both revisions' netlists
step flat-timing-revb make flat-timing-revb
step port-clocks-revb make port-clocks-revb
step scan-flush-revb make scan-flush-revb
step x-check-netlist make x-check-netlist
step x-check-netlist-revb make x-check-netlist-revb
step vt-share-revb make vt-share-revb
step ir-split-revb make ir-split-revb

# hand-off packages of both revisions, and the builder on bad inputs
step handoff make handoff NUM_THREADS="$threads"
step handoff-rejects-bad make handoff-rejects-bad

for name in "${failures[@]}"; do
    echo "open: $name"
done
echo "signoff: $passed steps passed, $failed open"
[ "$failed" -eq 0 ]
