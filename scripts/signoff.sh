#!/usr/bin/env bash
# Sign-off of both levels from a clean checkout: the layouts, signoff at each level and the
# project's own checks. Each step runs even when an earlier one failed, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS="${SIGNOFF_JOBS:-8}"
OPENROAD=(openroad -exit -no_init -threads 4)
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Layouts and views: release 1.2's slice from that release's commit, then the top from its RTL
step "release 1.2's slice and its views" make --no-print-directory slice-link NUM_CORES="$JOBS"
# The slice's sign-off, every check and mode, runs beside the top's layout on SLICE_JOBS (about 40
# minutes at 4 jobs), with its messages in build/signoff/zfe_slice.log. The top's check 'levels'
# reads the slice's verdict on the same GDS when the top's sign-off starts, so that starts only once
# the slice's has ended ('levels' fails while the slice's verdict is not yet written).
mkdir -p build/signoff
signoff run signoff/zfe_slice.toml -j "${SLICE_JOBS:-4}" --out build/signoff/zfe_slice \
    > build/signoff/zfe_slice.log 2>&1 &
slice_signoff=$!
step "top to GDS and its views" make --no-print-directory top-final top-views NUM_CORES="$JOBS"
# The pictures build no layout: after a failed layout step they fail at once, where make would
# start that layout again (an older final.odb may still stand in build/ after a failed stage)
if [ "$failed" -eq 0 ]; then
    step "layout pictures" sh -c '[ -f build/zfe_top/final.odb ] && [ -f build/zfe_slice/final.gds ] &&
        make --no-print-directory runs/zfe_slice_routed.png runs/zfe_top_routed.png'
else
    step "layout pictures (not made: a layout step failed)" false
fi

step "signoff zfe_slice" wait "$slice_signoff"
cat build/signoff/zfe_slice.log

# The top's sign-off, every check and mode, in the background beside the own checks below, on JOBS
# (about 75 minutes at 11), with its messages in build/signoff/zfe_top.log. SIGNOFF_RECORD=1 renews
# the top's recorded figures (runs/signoff.csv) in the same run, after a change of its layout.
signoff run signoff/zfe_top.toml -j "$JOBS" ${SIGNOFF_RECORD:+--record} --out build/signoff/zfe_top \
    > build/signoff/zfe_top.log 2>&1 &
top_signoff=$!

# Own checks: targets that signoff does not measure
step "slice utilization" env LEVEL=zfe_slice DB=build/zfe_slice/final.odb \
    "${OPENROAD[@]}" scripts/targets/utilization.tcl
for level in zfe_slice zfe_top; do
    step "SLVT share ($level)" env LEVEL=$level DB=build/$level/final.odb \
        "${OPENROAD[@]}" scripts/targets/vt_share.tcl
    step "hold-buffer area ($level)" env LEVEL=$level DB=build/$level/final.odb \
        "${OPENROAD[@]}" scripts/targets/hold_area.tcl
done
for level in zfe_slice zfe_top; do
    for mode in func shift; do
        step "static IR drop at 1.25 x peak ($level, $mode)" env LEVEL=$level MODE=$mode \
            DB=build/$level/final.odb SPEF=build/$level/final.spef \
            "${OPENROAD[@]}" scripts/targets/ir_drop.tcl
    done
done
step "flat timing across the hierarchy" python3 scripts/timing/flat.py timing
step "flat clock skew" python3 scripts/timing/flat.py skew

# Own checks: scan and reset state
step "chain-and-phase description" python3 scripts/scan/chain_description.py \
    --slice-db build/zfe_slice/final.odb --top-db build/zfe_top/final.odb
step "chain balance and phase share" python3 scripts/scan/chain_check.py
step "shift simulation (zfe_slice)" python3 scripts/scan/shift_sim.py slice \
    --slice-db build/zfe_slice/final.odb --top-db build/zfe_top/final.odb
step "shift simulation (zfe_top)" python3 scripts/scan/shift_sim.py top \
    --slice-db build/zfe_slice/final.odb --top-db build/zfe_top/final.odb
step "four-state simulation after reset" scripts/scan/four_state.sh

step "signoff zfe_top" wait "$top_signoff"
cat build/signoff/zfe_top.log
step "worst paths of each level" sh -c \
    'python3 scripts/timing/path_excerpts.py build/signoff/zfe_slice build/signoff/zfe_top > build/signoff/paths.rst'

if [ "$failed" -ne 0 ]; then
    printf 'failed: %s\n' "${failures[@]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
