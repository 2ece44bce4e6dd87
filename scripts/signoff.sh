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

# rev A's hand-off package, and its builder on bad inputs
step handoff-reva make handoff-reva NUM_THREADS="$threads"
step handoff-rejects-bad make handoff-rejects-bad

for name in "${failures[@]}"; do
    echo "open: $name"
done
echo "signoff: $passed steps passed, $failed open"
[ "$failed" -eq 0 ]
