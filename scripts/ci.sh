#!/usr/bin/env bash
# Landing checks: each step runs even when an earlier one failed, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS="${CI_JOBS:-8}"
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

# Function: bench on RTL, then mutants of both levels
step "signoff lock, design, bench, coverage (zfe_top)" \
    signoff run signoff/zfe_top.toml --only lock,design,bench,coverage --out build/signoff/ci_bench
step "signoff mutants (zfe_top)" \
    signoff run signoff/zfe_top.toml --only mutants -j "$JOBS" --out build/signoff/ci_mutants_top
step "signoff mutants (zfe_slice)" \
    signoff run signoff/zfe_slice.toml --only mutants -j "$JOBS" --out build/signoff/ci_mutants_slice

# Own checks of the model, the reset state and the collector
step "reference model properties" python3 model/test_model.py
step "four-state simulation after reset" scripts/scan/four_state.sh
step "formal proofs: the collector's owed marks and window spacing, LINE_COUNT's split counter" make --no-print-directory formal

# Slice flow through global placement, its checks, and the early sign-off of both levels
step "slice flow to stitched placement with flow checks" make --no-print-directory slice-ci
step "floorplan and scan targets" make --no-print-directory check-ci
step "top synthesis" make --no-print-directory top
step "signoff early (zfe_slice)" \
    signoff run signoff/zfe_slice.toml --early build/zfe_slice/stitched.odb --out build/signoff/ci_early_slice
step "signoff early (zfe_top)" \
    signoff run signoff/zfe_top.toml --early build/zfe_top/synth.v --out build/signoff/ci_early_top

if [ "$failed" -ne 0 ]; then
    printf 'failed: %s\n' "${failures[@]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
