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

# rev C: the clock-gate ECO on rev B's routed databases, partition first, each proved against the patched RTL and
# signed off at 0.96969 ns
step revc-pol make revc-pol NUM_THREADS="$threads"
step revc-arrivals-pol make revc-arrivals-pol
step equiv-revc-pol make equiv-revc-pol NUM_THREADS="$threads"
step signoff-pol-revc signoff_level signoff/ulc_pol_revc.toml
step revc-top make revc-top NUM_THREADS="$threads"
step revc-arrivals-top make revc-arrivals-top
step equiv-revc-top make equiv-revc-top NUM_THREADS="$threads"
step signoff-top-revc signoff_level signoff/ulc_top_revc.toml

# the own checks on rev C, with the four-state check of the patched RTL and of the routed netlists
step flat-timing-revc make flat-timing-revc
step port-clocks-revc make port-clocks-revc
step scan-flush-revc make scan-flush-revc
step x-check-revc make x-check-revc
step x-check-netlist-revc make x-check-netlist-revc
step vt-share-revc make vt-share-revc
step ir-split-revc make ir-split-revc

# rev D: spare clusters and decap fill on rev C's routed databases, partition first, each proved against rev C's
# netlist and the patched RTL and signed off at 0.96969 ns
step revd-pol make revd-pol NUM_THREADS="$threads"
step revd-arrivals-pol make revd-arrivals-pol
step equiv-revd-pol make equiv-revd-pol NUM_THREADS="$threads"
step signoff-pol-revd signoff_level signoff/ulc_pol_revd.toml
step revd-top make revd-top NUM_THREADS="$threads"
step revd-arrivals-top make revd-arrivals-top
step equiv-revd-top make equiv-revd-top NUM_THREADS="$threads"
step signoff-top-revd signoff_level signoff/ulc_top_revd.toml

# the own checks on rev D, with the lattice, the decap count and their bad cases
step flat-timing-revd make flat-timing-revd
step port-clocks-revd make port-clocks-revd
step scan-flush-revd make scan-flush-revd
step scan-flush-revd-rejects-bad make scan-flush-revd-rejects-bad
step x-check-netlist-revd make x-check-netlist-revd
step vt-share-revd make vt-share-revd
step ir-split-revd make ir-split-revd
step spare-lattice-pol make spare-lattice-pol
step spare-lattice-top make spare-lattice-top
step spare-lattice-rejects-bad make spare-lattice-rejects-bad
step decap-count-pol make decap-count-pol
step decap-count-top make decap-count-top
step decap-count-rejects-bad make decap-count-rejects-bad

# rev E: the metal revision register on rev D's spares, a metal-only stage on rev D's routed databases, partition
# first, each proved against the rev E patched RTL and signed off at 0.96969 ns
step reve-pol make reve-pol NUM_THREADS="$threads"
step reve-arrivals-pol make reve-arrivals-pol
step reve-wires-pol make reve-wires-pol
step reve-views-pol make reve-views-pol
step equiv-reve-pol make equiv-reve-pol NUM_THREADS="$threads"
step signoff-pol-reve signoff_level signoff/ulc_pol_reve.toml
step reve-top make reve-top NUM_THREADS="$threads"
step reve-arrivals-top make reve-arrivals-top
step reve-wires-top make reve-wires-top
step reve-views-top make reve-views-top
step equiv-reve-top make equiv-reve-top NUM_THREADS="$threads"
step signoff-top-reve signoff_level signoff/ulc_top_reve.toml

# the own checks on rev E, with the lattice read from the nets, the decap count held to rev D's and the bad case
step flat-timing-reve make flat-timing-reve
step port-clocks-reve make port-clocks-reve
step scan-flush-reve make scan-flush-reve
step x-check-netlist-reve make x-check-netlist-reve
step vt-share-reve make vt-share-reve
step ir-split-reve make ir-split-reve
step spare-lattice-reve-pol make spare-lattice-reve-pol
step spare-lattice-reve-top make spare-lattice-reve-top
step spare-lattice-reve-rejects-bad make spare-lattice-reve-rejects-bad
step decap-count-reve-pol make decap-count-reve-pol
step decap-count-reve-top make decap-count-reve-top

# hand-off packages of the five revisions, and the builder on bad inputs
step handoff make handoff NUM_THREADS="$threads"
step handoff-rejects-bad make handoff-rejects-bad

for name in "${failures[@]}"; do
    echo "open: $name"
done
echo "signoff: $passed steps passed, $failed open"
[ "$failed" -eq 0 ]
