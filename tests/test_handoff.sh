#!/usr/bin/env bash
# the hand-off builder on bad inputs, after make signoff; every case must fail and leave no package
set -u
cd "$(dirname "$0")/.."
: "${HANDOFF_TIMER:?}" "${HANDOFF_READER:?}" "${PLATFORM_DIR:?}"
python=${KLAYOUT_PYTHON:-python3}
cases=tests/cases/handoff_bad
work=build/handoff_bad
rm -rf "$work"
mkdir -p "$work"
common=(--revision reva --platform "$PLATFORM_DIR" --timer "$HANDOFF_TIMER" --reader "$HANDOFF_READER"
        --pin-table "python3 scripts/pin_table.py")
failed=0

# a folder of links to another, with one file replaced
shadow() {
    local source=$1 target=$2 file=$3 replacement=$4
    mkdir -p "$target"
    (cd "$source" && find . -type f) | while read -r name; do
        mkdir -p "$target/$(dirname "$name")"
        ln -s "$(realpath "$source/$name")" "$target/$name"
    done
    rm -f "$target/$file"
    cp "$replacement" "$target/$file"
}

# each case must fail for its own reason, which the last line of its log names
expect_fail() {
    local name=$1 reason=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "handoff-bad: $name passed, expected to fail"
        failed=1
    elif ! tail -1 "$work/$name.log" | grep -q -- "$reason"; then
        echo "handoff-bad: $name failed for another reason: $(tail -1 "$work/$name.log")"
        failed=1
    else
        echo "handoff-bad: $name failed as expected: $(tail -1 "$work/$name.log")"
    fi
}

package() {
    local name=$1 reason=$2
    shift 2
    expect_fail "$name" "$reason" "$python" scripts/handoff.py "${common[@]}" "$@" --out "$work/out_$name" --work "$work/work_$name"
}

# missing inputs
mkdir -p "$work/empty"
package missing "missing $work/empty/final.def" --level ulc_pol --config signoff/ulc_pol.toml --flow "$work/empty" --signoff build/signoff/ulc_pol

# constraints that differ from those the sign-off read
cp flow/sdc/ulc_pol.sdc "$work/changed.sdc"
echo "# changed after sign-off" >> "$work/changed.sdc"
sed "s|flow/sdc/ulc_pol.sdc|$work/changed.sdc|" signoff/ulc_pol.toml > "$work/changed_sdc.toml"
package stale_sdc "changed.sdc differs from every constraint file" --level ulc_pol --config "$work/changed_sdc.toml" --flow build/flow/ulc_pol --signoff build/signoff/ulc_pol

# a timing report without a slack line
shadow build/signoff/ulc_pol "$work/signoff_report" timing/func/SS/setup.rpt "$cases/no_slack.rpt"
package no_slack "has no group or slack" --level ulc_pol --config signoff/ulc_pol.toml --flow build/flow/ulc_pol --signoff "$work/signoff_report"

# a LEF whose size is not the GDS's
shadow build/flow/ulc_pol "$work/flow_lef" views/ulc_pol.lef "$cases/size.lef"
package lef_size "the LEF's SIZE is 100.000 x 100.000 um" --level ulc_pol --config signoff/ulc_pol.toml --flow "$work/flow_lef" --signoff build/signoff/ulc_pol

# a partition view that the top's sign-off did not read
shadow build/flow/ulc_pol/views "$work/views_stale" ulc_pol_fast.lib "$cases/stale_view.lib"
sed "s|^pol_views = .*|pol_views = \"$work/views_stale\"|" signoff/ulc_top.toml > "$work/stale_view.toml"
package stale_view "ulc_pol_fast.lib differs from every view of ulc_pol" --level ulc_top --config "$work/stale_view.toml" --flow build/flow/ulc_top --signoff build/signoff/ulc_top

# constraints naming a port that does not exist, in the writer and in the read-back
spef=build/signoff/ulc_pol/parasitics
lib=$PLATFORM_DIR/lib/NLDM/fakeram7_64x256.lib
expect_fail writer_unmatched "port 'fe_payload' not found" env PLATFORM_DIR="$PLATFORM_DIR" HANDOFF_LEVEL=ulc_pol HANDOFF_LEFS="$PLATFORM_DIR/lef/fakeram7_64x256.lef" \
    HANDOFF_LIBS_slow="$lib" HANDOFF_LIBS_typical="$lib" HANDOFF_LIBS_fast="$lib" \
    HANDOFF_SPEF_slow=$spef/SS.spef HANDOFF_SPEF_typical=$spef/TT.spef HANDOFF_SPEF_fast=$spef/FF.spef \
    HANDOFF_DEF=build/flow/ulc_pol/final.def HANDOFF_VARS="ulc_mode func" HANDOFF_SDC="$cases/unmatched.sdc" \
    HANDOFF_OUT="$work/unmatched.sdc" $HANDOFF_TIMER scripts/handoff_sdc.tcl
expect_fail readback_unmatched "port 'fe_payload' not found" env PLATFORM_DIR="$PLATFORM_DIR" HANDOFF_LEVEL=ulc_pol HANDOFF_LEFS="$PLATFORM_DIR/lef/fakeram7_64x256.lef" \
    HANDOFF_LIBS_slow="$lib" HANDOFF_LIBS_typical="$lib" HANDOFF_LIBS_fast="$lib" \
    HANDOFF_SPEF_slow=$spef/SS.spef HANDOFF_SPEF_typical=$spef/TT.spef HANDOFF_SPEF_fast=$spef/FF.spef \
    HANDOFF_NETLIST=build/flow/ulc_pol/final.v HANDOFF_SDC="$cases/unmatched.sdc" $HANDOFF_READER scripts/handoff_readback.tcl

left=$(find "$work" -maxdepth 1 -name 'out_*' | wc -l)
if [ "$left" -ne 0 ]; then
    echo "handoff-bad: $left package folders left behind"
    failed=1
fi
[ "$failed" -eq 0 ] && echo "handoff-bad: every bad input was refused"
exit "$failed"
