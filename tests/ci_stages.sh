#!/usr/bin/env bash
# CI stages, each timed: tests, the reduced block end to end, judges, planted faults
set -euo pipefail
cd "$(dirname "$0")/.."
make_="make --no-print-directory"
declare -a summary

stage() {
    local name="$1"; shift
    local start=$SECONDS
    printf '\n=== %s  %s\n' "$(date -u +%H:%M:%S)" "$name"
    if "$@"; then
        summary+=("$(printf '%-28s %5d s  ok' "$name" $((SECONDS - start)))")
    else
        summary+=("$(printf '%-28s %5d s  FAILED' "$name" $((SECONDS - start)))")
        printf '%s\n' "${summary[@]}"
        exit 1
    fi
}

stage "tests without openroad" $make_ test-fast
stage "smoke bench, both sizes" $make_ bench
stage "development block" $make_ dev-block
stage "tests with openroad" $make_ test-openroad
stage "reduced block, stock flow" $make_ imgpipe-reduced
stage "reduced block, alruba-fin" $make_ imgpipe-reduced-fin
stage "reduced block, judges" $make_ imgpipe-reduced-judge
stage "planted faults" $make_ faults

printf '\n=== stage times\n'
printf '%s\n' "${summary[@]}"
