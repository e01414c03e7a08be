#!/usr/bin/env bash
# The make targets on each exit status of alruba-fin, with stand-ins for the tool and the judge
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
scratch="$(mktemp -d "${TMPDIR:-/tmp}/finish-exit.XXXXXX")"
trap 'rm -rf "$scratch"' EXIT

# The targets run in a scratch copy, so that no build folder of the checkout is touched.
mkdir -p "$scratch/flow" "$scratch/tests/faults" "$scratch/tests/cases" "$scratch/bin"
cp "$root/Makefile" "$scratch/"
cp "$root/flow/blocks.mk" "$scratch/flow/"
cp "$root/tests/faults/faults.mk" "$scratch/tests/faults/"
cp "$root/tests/finish_block.sh" "$scratch/tests/"
cp "$root/tests/cases/imgpipe-full.toml" "$root/tests/cases/imgpipe-reduced.toml" "$scratch/tests/cases/"

# stand-in tool, run as $PYTHON -m alruba_fin
cat > "$scratch/bin/python" <<'SH'
#!/usr/bin/env bash
set -eu
command="$3"
if [ "$command" = run ]; then
    block="$(basename "$4" .toml)"
    if [ "$TOOL_WRITES" = yes ]; then
        mkdir -p "build/$block/fin"
        for name in 6_final.odb 6_final.def 6_final.gds changes.jsonl report.json; do
            echo "$name of a stand-in run" > "build/$block/fin/$name"
        done
    fi
    echo "stand-in alruba-fin: exit $TOOL_EXIT"
    exit "$TOOL_EXIT"
fi
if [ "$command" = replay ]; then
    mkdir -p "$7"
    cp "$(dirname "$4")/6_final.def" "$7/6_final.def"
    exit 0
fi
echo "stand-in alruba-fin: no command $command" >&2
exit 1
SH

# stand-in via counter
cat > "$scratch/bin/openroad" <<'SH'
#!/usr/bin/env bash
echo "count_vias signal_doubled=100 signal_single=20"
SH

# stand-in judge, which leaves a mark when it runs
cat > "$scratch/tests/judge_block.sh" <<'SH'
#!/usr/bin/env bash
touch "build/$1/judged"
echo "stand-in judge row: vias met"
echo "stand-in judge row: setup func/slow met"
if [ "$JUDGE_EXIT" = 0 ]; then echo "stand-in judge: bars: 2 met, 0 missed"; else echo "stand-in judge: bars: 1 met, 1 missed"; fi
exit "$JUDGE_EXIT"
SH
chmod +x "$scratch/bin/python" "$scratch/bin/openroad" "$scratch/tests/judge_block.sh"

# R0, the stock start and the start part's outputs, as empty files
for block in imgpipe-full imgpipe-reduced; do
    for folder in r0 stock noedit script-r0 script-stock; do
        mkdir -p "$scratch/build/$block/$folder"
        touch "$scratch/build/$block/$folder/6_final.odb"
    done
    touch "$scratch/build/$block/r0/1_synth.v"
done

failures=0

# check_target NAME TOOL_EXIT TOOL_WRITES JUDGE_EXIT BLOCK EXPECTED TARGET...
# EXPECTED is the status that make reports for the last target, or 0 for a pass.
check_target() {
    local name="$1" tool="$2" writes="$3" judge="$4" block="$5" expected="$6"
    shift 6
    rm -rf "$scratch/build/$block/fin" "$scratch/build/$block/fin.status" "$scratch/build/$block/judged"
    local log="$scratch/$name.log" status=0
    TOOL_EXIT="$tool" TOOL_WRITES="$writes" JUDGE_EXIT="$judge" FINISH_PART=tool PYTHON="$scratch/bin/python" \
        PATH="$scratch/bin:$PATH" make --no-print-directory -C "$scratch" STAGE_RUNNER=true FIGURES=true "$@" \
        > "$log" 2>&1 || status=$?
    local problems=()
    if [ "$expected" = 0 ]; then
        [ "$status" = 0 ] || problems+=("make exited $status")
    else
        [ "$status" != 0 ] || problems+=("make passed")
        grep -q "\] Error $expected\$" "$log" || problems+=("no 'Error $expected' from make")
    fi
    if [ "$writes" = yes ] && [[ "$tool" =~ ^[0345]$ ]]; then
        grep -q "replay gives the same DEF" "$log" || problems+=("no replay")
        grep -q "^tool   count_vias" "$log" || problems+=("no via count")
        [ -f "$scratch/build/$block/judged" ] || problems+=("the judge did not run")
        # the judge's rows come before make's last word
        local row end
        row="$(grep -n "stand-in judge: bars" "$log" | head -1 | cut -d: -f1 || true)"
        end="$(grep -n "\] Error" "$log" | tail -1 | cut -d: -f1 || true)"
        if [ -n "$row" ] && [ -n "$end" ] && [ "$row" -gt "$end" ]; then problems+=("judge rows after the failure"); fi
    else
        [ ! -f "$scratch/build/$block/judged" ] || problems+=("the judge ran")
        ! grep -q "replay gives the same DEF" "$log" || problems+=("a replay ran")
    fi
    if [ ${#problems[@]} = 0 ]; then
        echo "finish_exit_case: pass  $name"
    else
        echo "finish_exit_case: FAIL  $name: $(IFS=';'; echo "${problems[*]}")"
        sed 's/^/    /' "$log"
        failures=$((failures + 1))
    fi
}

# full size: judged, then failed with the tool's status
check_target "exit 0, judge passes"             0 yes 0 imgpipe-full 0 full-imgpipe
check_target "exit 0, judge fails"              0 yes 1 imgpipe-full 1 full-imgpipe
check_target "exit 3 with outputs"              3 yes 0 imgpipe-full 3 full-imgpipe
check_target "exit 4 with outputs"              4 yes 0 imgpipe-full 4 full-imgpipe
check_target "exit 5 with outputs"              5 yes 0 imgpipe-full 5 full-imgpipe
check_target "exit 3 with outputs, judge fails" 3 yes 1 imgpipe-full 3 full-imgpipe
grep -q "alruba-fin exited 3, and the judge failed with 1" "$scratch/exit 3 with outputs, judge fails.log" ||
    { echo "finish_exit_case: FAIL  the message of a double failure names only one"; failures=$((failures + 1)); }

# nothing written: stopped before the judge
check_target "exit 3 without outputs"           3 no  0 imgpipe-full 3 full-imgpipe
check_target "exit 1 with outputs"              1 yes 0 imgpipe-full 1 full-imgpipe
check_target "exit 2 without outputs"           2 no  0 imgpipe-full 2 full-imgpipe

# CI's reduced block, both stages in one make: exit 5 left to the judge
check_target "reduced, exit 5"                  5 yes 0 imgpipe-reduced 0 imgpipe-reduced-fin imgpipe-reduced-judge
check_target "reduced, exit 4"                  4 yes 0 imgpipe-reduced 4 imgpipe-reduced-fin imgpipe-reduced-judge

if [ "$failures" != 0 ]; then
    echo "finish_exit_case: $failures failed"
    exit 1
fi
echo "finish_exit_case: all passed"
