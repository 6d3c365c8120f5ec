#!/bin/bash
# every level rebuilt to its GDS, the sign-off command on each, then the project's own checks;
# each step runs whatever the others gave, and the summary lists every result
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
summary=build/signoff/summary.txt
mkdir -p build/signoff
: > $summary.new

step() {
    local name=$1
    shift
    local log=build/signoff/$name.log
    local start=$(date +%s)
    echo "=== $name"
    if "$@" > $log 2>&1; then
        result=pass
    else
        result=FAIL
    fi
    tail -3 $log
    printf '%-28s %-5s %6d s  %s\n' "$name" "$result" $(( $(date +%s) - start )) "$log" | tee -a $summary.new
}

step layout-bank make gds-bank route-bank views-bank
step layout-top make gds-top route-top bumps-top views-top
step signoff-bank bash -c "signoff run signoff/dmem_bank.toml -j $jobs --out build/signoff/dmem_bank | tee build/signoff/dmem_bank.out; grep -q '^SIGNOFF PASS' build/signoff/dmem_bank.out"
step signoff-top bash -c "signoff run signoff/dmem.toml -j $jobs --out build/signoff/dmem | tee build/signoff/dmem.out; grep -q '^SIGNOFF PASS' build/signoff/dmem.out"
for check in flat-timing check-floorplan check-floorplan-top check-scan-bank check-scan-top check-reset-x \
    check-reset-x-netlist check-bist-netlist; do
    step $check make $check
done

mv $summary.new $summary
echo "summary in $summary"
cat $summary
! grep -q " FAIL " $summary
