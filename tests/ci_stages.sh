#!/usr/bin/env bash
# CI stages in five lanes that run side by side, each stage timed; a lane stops at its first
# failure, and CI fails if any lane failed.
#   block:   the reduced block through the stock flow, alruba-fin, and the judges
#   tests:   tests without OpenROAD, the smoke bench of both sizes, the planted faults
#   dev:     the development block, then the tests that need OpenROAD
#   antenna: the antenna test block from the stock flow's R0 to its judged antenna repair
#   entropy: the reduced entropy block through the stock flow, alruba-fin, and the judges
set -uo pipefail
cd "$(dirname "$0")/.."
make_="make --no-print-directory"
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

stage() {
    local lane="$1" name="$2"; shift 2
    local start=$SECONDS status=ok
    printf '\n=== %s  %s\n' "$(date -u +%H:%M:%S)" "$name"
    "$@" || status=FAILED
    printf '%-8s %-28s %5d s  %s\n' "$lane" "$name" $((SECONDS - start)) "$status" >> "$logs/$lane.times"
    [ "$status" = ok ]
}

lane_block() {
    stage block "reduced block, stock flow" $make_ imgpipe-reduced &&
    stage block "reduced block, alruba-fin" $make_ imgpipe-reduced-fin &&
    stage block "reduced block, judges" $make_ imgpipe-reduced-judge
}

lane_tests() {
    stage tests "tests without openroad" $make_ test-fast &&
    stage tests "reset domains" $make_ reset-domains &&
    stage tests "smoke bench, both sizes" $make_ bench &&
    stage tests "planted faults" $make_ faults
}

lane_dev() {
    stage dev "development block" $make_ dev-block &&
    stage dev "tests with openroad" $make_ test-openroad
}

lane_antenna() {
    stage antenna "antenna block, end to end" $make_ antenna-block
}

lane_entropy() {
    stage entropy "reduced entropy, stock flow" $make_ entropy-reduced &&
    stage entropy "reduced entropy, alruba-fin" $make_ entropy-reduced-fin &&
    stage entropy "reduced entropy, judges" $make_ entropy-reduced-judge
}

start=$SECONDS
declare -A pids
for lane in block entropy tests dev antenna; do
    printf '=== %s  lane %s started, log %s/%s.log\n' "$(date -u +%H:%M:%S)" "$lane" "$logs" "$lane"
    "lane_$lane" > "$logs/$lane.log" 2>&1 &
    pids[$lane]=$!
done

failed=()
for lane in block entropy tests dev antenna; do
    if wait "${pids[$lane]}"; then
        printf '=== %s  lane %s passed\n' "$(date -u +%H:%M:%S)" "$lane"
    else
        printf '=== %s  lane %s FAILED\n' "$(date -u +%H:%M:%S)" "$lane"
        failed+=("$lane")
    fi
done

for lane in "${failed[@]}"; do
    printf '\n=== the end of lane %s\n' "$lane"
    tail -60 "$logs/$lane.log"
done
if [ -f build/imgpipe-reduced/bars.txt ]; then
    printf '\n=== bars of the reduced block\n'
    cat build/imgpipe-reduced/bars.txt
fi
if [ -f build/entropy-reduced/bars.txt ]; then
    printf '\n=== bars of the reduced entropy block\n'
    cat build/entropy-reduced/bars.txt
fi
if [ -f build/imgpipe-antenna/antennas.txt ]; then
    printf '\n=== antennas of the antenna block\n'
    cat build/imgpipe-antenna/antennas.txt
fi
printf '\n=== stage times (lanes run side by side; %d s in all)\n' $((SECONDS - start))
cat "$logs"/block.times "$logs"/entropy.times "$logs"/tests.times "$logs"/dev.times "$logs"/antenna.times 2>/dev/null
[ ${#failed[@]} -eq 0 ]
