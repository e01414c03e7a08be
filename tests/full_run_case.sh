#!/usr/bin/env bash
# make full's order and exit status, with stand-ins for the starts, the tool and the judge
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
scratch="$(mktemp -d "${TMPDIR:-/tmp}/full-run.XXXXXX")"
trap 'rm -rf "$scratch"' EXIT
blocks="imgpipe-full entropy-full imgpipe-drop"

# Everything runs in a scratch copy, so that no build folder of the checkout is touched.
mkdir -p "$scratch/flow" "$scratch/tests/faults" "$scratch/tests/cases" "$scratch/bin"
cp "$root/Makefile" "$scratch/"
cp "$root/flow/blocks.mk" "$scratch/flow/"
cp "$root/tests/faults/faults.mk" "$scratch/tests/faults/"
cp "$root/tests/full_run.sh" "$root/tests/finish_block.sh" "$root/tests/drop_replay_refusal.sh" "$scratch/tests/"
for block in $blocks; do
    cp "$root/tests/cases/$block.toml" "$scratch/tests/cases/"
done

# stand-in stage runner and figures, for the start targets
cat > "$scratch/bin/stage" <<'SH'
#!/usr/bin/env bash
echo "stage $*" >> "$EVENTS"
SH
cat > "$scratch/bin/figures" <<'SH'
#!/usr/bin/env bash
echo "figures $1" >> "$EVENTS"
[ "$1" != "$START_FAILS" ] || { echo "stand-in figures: $1 failed"; exit 1; }
SH

# stand-in tool, run as $PYTHON -m alruba_fin
cat > "$scratch/bin/python" <<'SH'
#!/usr/bin/env bash
set -eu
[ "$1" != -c ] || exec python3 "$@"
[ "$1" != flow/scripts/coordinate_vias.py ] || exit 0
command="$3"

if [ "$command" = run ]; then
    settings="$(basename "$4" .toml)"
    if [[ "$settings" == .*-noedit ]]; then
        block="${settings#.}"
        block="${block%-noedit}"
        [ "$block" != "$NOEDIT_FAILS" ] || { echo "stand-in no-edit rerun: $block failed"; exit 1; }
        mkdir -p "build/$block/noedit/snapshot"
        touch "build/$block/noedit/6_final.odb"
        exit 0
    fi
    block="$settings"
    echo "tool start $block" >> "$EVENTS"
    mkdir -p "build/$block/fin"
    for name in 6_final.odb 6_final.def 6_final.gds report.json; do
        echo "$name of a stand-in run" > "build/$block/fin/$name"
    done
    echo "{\"block\": \"$block\", \"fingerprint\": \"sha256:$block\"}" > "build/$block/fin/changes.jsonl"
    status="$(tr ' ' '\n' <<< "$TOOL_EXITS" | sed -n "s/^$block=//p")"
    echo "tool end $block ${status:-0}" >> "$EVENTS"
    exit "${status:-0}"
fi

# The block a list was made on and the block of the database are the folders under build/.
if [ "$command" = replay ]; then
    changes="$4" database="$5" out="$7"
    made_on="$(basename "$(dirname "$(dirname "$changes")")")"
    target="$(basename "$(dirname "$(dirname "$database")")")"
    if [ "$made_on" != "$target" ] && [ "$REFUSAL" = refuse ]; then
        echo "replay refused $made_on on $target" >> "$EVENTS"
        echo "alruba-fin: error: changes.jsonl: made on a database with fingerprint sha256:$made_on," \
            "$(basename "$database") has sha256:$target" >&2
        exit 2
    fi
    mkdir -p "$out"
    touch "$out/6_final.odb"
    [ ! -f "$(dirname "$changes")/6_final.def" ] || cp "$(dirname "$changes")/6_final.def" "$out/6_final.def"
    echo "replay $made_on on $target" >> "$EVENTS"
    exit 0
fi
echo "stand-in alruba-fin: no command $command" >&2
exit 1
SH

# stand-in via counter and database export
cat > "$scratch/bin/openroad" <<'SH'
#!/usr/bin/env bash
echo "count_vias signal_doubled=100 signal_single=20"
SH

# The stand-in judge waits a few seconds for the next block's tool run, so that a judge that
# holds up the next run shows as one that ran alone.
cat > "$scratch/tests/judge_block.sh" <<'SH'
#!/usr/bin/env bash
set -eu
block="$1"
echo "judge start $block nice $(nice)" >> "$EVENTS"
case "$block" in
    imgpipe-full) next=entropy-full ;;
    entropy-full) next=imgpipe-drop ;;
    *) next= ;;
esac
if [ -n "$next" ]; then
    for _ in $(seq 50); do
        ! grep -q "^tool start $next\$" "$EVENTS" || break
        sleep 0.1
    done
    ! grep -q "^tool start $next\$" "$EVENTS" || echo "judge $block beside $next" >> "$EVENTS"
fi
status="$(tr ' ' '\n' <<< "$JUDGE_EXITS" | sed -n "s/^$block=//p")"
echo "stand-in bars of $block: judge ${status:-0}" > "build/$block/bars.txt"
echo "judge end $block ${status:-0}" >> "$EVENTS"
exit "${status:-0}"
SH
chmod +x "$scratch/bin/"* "$scratch/tests/judge_block.sh"

base_nice="$(nice)"
judge_nice=$((base_nice + 10 > 19 ? 19 : base_nice + 10))
failures=0

# run_full NAME VARIABLE=VALUE...
# R0, the stock start and the synthesis of each block as empty files, then make full's script.
run_full() {
    name="$1"
    local block
    shift
    rm -rf "$scratch/build" "$scratch/events"
    touch "$scratch/events"
    for block in $blocks; do
        mkdir -p "$scratch/build/$block/r0" "$scratch/build/$block/stock"
        touch "$scratch/build/$block/r0/6_final.odb" "$scratch/build/$block/r0/1_synth.v" \
            "$scratch/build/$block/stock/6_final.odb"
    done
    if [ -n "${STALE:-}" ]; then
        echo 3 > "$scratch/build/$STALE/fin.status"
        echo "stale bars row of $STALE" > "$scratch/build/$STALE/bars.txt"
    fi

    log="$scratch/$name.log"
    status=0
    env TOOL_EXITS= JUDGE_EXITS= START_FAILS= NOEDIT_FAILS= REFUSAL=refuse "$@" \
        EVENTS="$scratch/events" PYTHON="$scratch/bin/python" PATH="$scratch/bin:$PATH" \
        MAKEFLAGS="STAGE_RUNNER=$scratch/bin/stage FIGURES=$scratch/bin/figures" \
        bash "$scratch/tests/full_run.sh" > "$log" 2>&1 || status=$?
    problems=()
}

# checks on the last run
expect_exit() {
    [ "$status" = "$1" ] || problems+=("exit $status, not $1")
}

expect_line() {
    grep -Eq "$1" "$log" || problems+=("no line '$1'")
}

expect_no_line() {
    ! grep -Eq "$1" "$log" || problems+=("a line '$1'")
}

# a block's line at the end, with the tool's and the judge's status, and its bars row
expect_block() {
    local block="$1" tool="$2" judge="$3"
    expect_line "^full: [0-9:]+ $block: alruba-fin exit $tool, judge $judge "
    if [ "$judge" = skipped ]; then
        expect_no_line "^stand-in bars of $block"
    else
        expect_line "^stand-in bars of $block: judge $judge\$"
    fi
}

# the judge after its block's tool run, at a lower priority
expect_judged() {
    local block="$1" tool judge
    tool="$(grep -n "^tool end $block " "$scratch/events" | head -1 | cut -d: -f1 || true)"
    judge="$(grep -n "^judge start $block " "$scratch/events" | head -1 | cut -d: -f1 || true)"
    if [ -z "$judge" ]; then
        problems+=("$block not judged")
    elif [ -z "$tool" ] || [ "$judge" -lt "$tool" ]; then
        problems+=("$block judged before its tool run")
    fi
    grep -q "^judge start $block nice $judge_nice\$" "$scratch/events" ||
        problems+=("$block not judged at nice $judge_nice")
}

expect_not_judged() {
    ! grep -q "^judge start $1 " "$scratch/events" || problems+=("$1 judged")
}

verdict() {
    if [ ${#problems[@]} = 0 ]; then
        echo "full_run_case: pass  $name"
    else
        echo "full_run_case: FAIL  $name: $(IFS=';'; echo "${problems[*]}")"
        sed 's/^/    log: /' "$log"
        sed 's/^/    event: /' "$scratch/events"
        failures=$((failures + 1))
    fi
}

# every block passes
run_full "all pass"
expect_exit 0
for block in $blocks; do
    expect_block "$block" 0 0
    expect_judged "$block"
done
grep -q "^judge imgpipe-full beside entropy-full\$" "$scratch/events" ||
    problems+=("imgpipe-full's judge held up entropy-full's tool run")
expect_line "imgpipe-drop: imgpipe's change list refused on the drop's R0"
grep -q "^replay refused imgpipe-full on imgpipe-drop\$" "$scratch/events" || problems+=("no refusal replay")
expect_line "done, exit 0\$"
verdict

# tool exits 3 with its outputs: every block finished and judged, the tool's status kept
run_full "entropy exits 3, judge passes" TOOL_EXITS="entropy-full=3"
expect_exit 3
expect_block imgpipe-full 0 0
expect_block entropy-full 3 0
expect_block imgpipe-drop 0 0
for block in $blocks; do
    expect_judged "$block"
done
verdict

run_full "entropy exits 3, judge fails" TOOL_EXITS="entropy-full=3" JUDGE_EXITS="entropy-full=1"
expect_exit 3
expect_block entropy-full 3 1
for block in $blocks; do
    expect_judged "$block"
done
verdict

# a failed start: nothing finished
for block in entropy-full imgpipe-drop; do
    run_full "$block start fails" START_FAILS="$block"
    expect_exit 1
    expect_line "start failed"
    ! grep -q "^tool start " "$scratch/events" || problems+=("a tool run after a failed start")
    ! ls "$scratch"/build/*/fin.status > /dev/null 2>&1 || problems+=("a finished block")
    for judged in $blocks; do
        expect_not_judged "$judged"
    done
    verdict
done

# a no-edit rerun that fails before the tool run, over an earlier run's status and bars
STALE=entropy-full run_full "entropy no-edit rerun fails" NOEDIT_FAILS=entropy-full
expect_exit 1
expect_block entropy-full missing skipped
expect_no_line "stale bars row"
expect_not_judged entropy-full
expect_judged imgpipe-full
expect_judged imgpipe-drop
verdict

# imgpipe's list taken on the drop's R0
run_full "drop refusal fails" REFUSAL=accept
expect_exit 1
expect_line "imgpipe-drop: the refusal check failed"
for block in $blocks; do
    expect_judged "$block"
done
verdict

# tool passes, judge fails
run_full "entropy judge fails" JUDGE_EXITS="entropy-full=1"
expect_exit 1
expect_block imgpipe-full 0 0
expect_block entropy-full 0 1
expect_block imgpipe-drop 0 0
for block in $blocks; do
    expect_judged "$block"
done
verdict

if [ "$failures" != 0 ]; then
    echo "full_run_case: $failures failed"
    exit 1
fi
echo "full_run_case: all passed"
