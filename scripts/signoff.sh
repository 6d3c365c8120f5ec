#!/bin/bash
# every level rebuilt to its GDS, the sign-off command on each, then the project's own checks;
# each step runs whatever the others gave, and the summary lists every result.
# The bank's sign-off runs beside the top's layout and the own checks, none of which reads what
# it writes. The top's sign-off waits for it, since its levels check reads the bank's report.
# SIGNOFF_JOBS: cores for each sign-off run (default 8); SIGNOFF_BESIDE_JOBS: cores for the bank's
# sign-off beside the top's layout (default 4); SIGNOFF_RECORD=1 writes each level's figures to
# runs/signoff.csv (the sign-off's --record).
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
beside_jobs=${SIGNOFF_BESIDE_JOBS:-4}
record=
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=--record
summary=build/signoff/summary.txt
mkdir -p build/signoff/steps
rm -f build/signoff/steps/*

step() {
    local name=$1
    shift
    local log=build/signoff/$name.log
    local start=$(date +%s)
    echo "=== $name started $(date -u +%H:%M:%S)"
    if "$@" > $log 2>&1; then
        result=pass
    else
        result=FAIL
    fi
    tail -3 $log
    printf '%-28s %-5s %6d s  %s\n' "$name" "$result" $(( $(date +%s) - start )) "$log" \
        | tee build/signoff/steps/$name
}

signoff_level() {
    local level=$1 cores=$2
    signoff run signoff/$level.toml -j $cores $record --out build/signoff/$level | tee build/signoff/$level.out
    grep -q '^SIGNOFF PASS' build/signoff/$level.out
}

checks="flat-timing check-floorplan check-floorplan-top check-scan-bank check-scan-top check-scan-inputs check-reset-x
    check-reset-x-netlist check-reset-edge check-bist-netlist check-vt-share"

step layout-bank make gds-bank route-bank views-bank
step signoff-bank signoff_level dmem_bank $beside_jobs &
bank_signoff=$!
step layout-top make gds-top route-top bumps-top views-top
(for check in $checks; do step $check make $check; done) &
own_checks=$!
wait $bank_signoff
step signoff-top signoff_level dmem $jobs
wait $own_checks

# the summary in a fixed order, whatever order the steps ended in
: > $summary.new
for name in layout-bank layout-top signoff-bank signoff-top $checks; do
    if [ -f build/signoff/steps/$name ]; then
        cat build/signoff/steps/$name >> $summary.new
    else
        printf '%-28s %-5s %6s    %s\n' "$name" FAIL - "no result" >> $summary.new
    fi
done
mv $summary.new $summary
echo "summary in $summary"
cat $summary
! grep -q " FAIL " $summary
