#!/usr/bin/env bash
# make full: every full-size block built, finished and judged in one command
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
logs=build/full
mkdir -p "$logs"
stamp() { date -u +%H:%M:%S; }
say() { echo "full: $(stamp) $*" | tee -a "$logs/full.log"; }

# The drop reuses imgpipe's clock tree stage, so it follows imgpipe; entropy goes beside them
say "starts: imgpipe, then the drop; entropy beside them"
( make imgpipe-full-figures && make imgpipe-drop-figures ) > "$logs/starts-imgpipe.log" 2>&1 &
imgpipe_starts=$!
make entropy-full-figures > "$logs/starts-entropy.log" 2>&1 &
entropy_starts=$!
starts=0
wait "$imgpipe_starts" || { say "imgpipe or drop start failed, see $logs/starts-imgpipe.log"; starts=1; }
wait "$entropy_starts" || { say "entropy start failed, see $logs/starts-entropy.log"; starts=1; }
[ "$starts" = 0 ] || exit 1
say "starts built"

# One tool run at a time, so that each run time is the block's own; each judge runs beside the
# next tool run at a lower priority
declare -A judge_pid tool_status
for block in imgpipe-full entropy-full imgpipe-drop; do
    say "$block: no-edit rerun, via script and alruba-fin"
    # An earlier run's status and bars are removed first. finish_block.sh keeps them when it
    # stops before the tool run, and they would then stand for this run.
    rm -f "build/$block/fin.status" "build/$block/bars.txt"
    status=0
    bash tests/finish_block.sh "$block" > "$logs/$block-fin.log" 2>&1 || status=$?
    tool_status[$block]=$(cat "build/$block/fin.status" 2>/dev/null || echo missing)
    say "$block: finish_block exit $status, alruba-fin exit ${tool_status[$block]}"
    if [ "$status" != 0 ]; then
        continue
    fi
    if [ "$block" = imgpipe-drop ]; then
        if bash tests/drop_replay_refusal.sh > "$logs/drop-refusal.log" 2>&1; then
            say "imgpipe-drop: imgpipe's change list refused on the drop's R0"
        else
            say "imgpipe-drop: the refusal check failed, see $logs/drop-refusal.log"
            tool_status[$block]=refusal
        fi
    fi
    nice -n 10 bash tests/judge_block.sh "$block" > "$logs/$block-judge.log" 2>&1 &
    judge_pid[$block]=$!
done

final=0
for block in imgpipe-full entropy-full imgpipe-drop; do
    judge=skipped
    if [ -n "${judge_pid[$block]:-}" ]; then
        judge=0
        wait "${judge_pid[$block]}" || judge=$?
    fi
    tool=${tool_status[$block]:-missing}
    say "$block: alruba-fin exit $tool, judge $judge (rows in build/$block/bars.txt)"
    [ -f "build/$block/bars.txt" ] && tail -3 "build/$block/bars.txt" | tee -a "$logs/full.log"
    if [ "$final" = 0 ]; then
        case "$tool" in
            0) [ "$judge" = 0 ] || final=1 ;;
            3|4|5) final=$tool ;;
            *) final=1 ;;
        esac
    fi
done
say "done, exit $final"
exit "$final"
