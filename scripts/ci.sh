#!/bin/bash
# checks of every landing: sign-off of the sources at both levels, the bank's flow through
# placement with its equivalence, early sign-off of every level, the reset structure of the
# synthesized netlists, and the floorplan check
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=""

check() {
    local name=$1
    shift
    echo "=== $name"
    local start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($(( $(date +%s) - start )) s)"
    fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL; anything else fails
signoff_check() {
    local log=build/ci/$1.log
    shift
    mkdir -p build/ci
    signoff run "$@" -j "$jobs" > "$log" 2>&1
    local status=$?
    tail -40 "$log"
    return $status
}

check cases-current python3 model/dmem_ref.py --check
check bank-sources signoff_check bank_sources signoff/dmem_bank.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci_bank
check top-sources signoff_check top_sources signoff/dmem.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci_top
check bank-placement make place-bank
check bank-constraints make check-constraints-bank
check bank-constraints-fail-on-bad-input make check-constraints-bad
check bank-equivalence make equiv-bank-placed
check bank-early signoff_check bank_early signoff/dmem_bank.toml --early build/dmem_bank/6_detail_place.def \
    --out build/signoff/early_bank
check top-synthesis make synth-top
check top-early signoff_check top_early signoff/dmem.toml --early build/dmem/synth/dmem.v \
    --out build/signoff/early_top
check reset-edge make check-reset-edge RESET_EDGE_TOP_NETLIST=build/dmem/synth/dmem.v \
    RESET_EDGE_BANK_NETLIST=build/dmem_bank/synth/dmem_bank.v
check reset-edge-fails-on-bad-input make check-reset-edge-bad
check floorplan make check-floorplan
check floorplan-fails-on-bad-input make check-floorplan-bad

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
