#!/usr/bin/env bash
# Judge a finished test block with other tools, each in a fresh process, then read the bars
set -euo pipefail
block="$1"
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
build="build/$block"
case "$block" in
    imgpipe-full) config=signoff/imgpipe.toml; top=imgpipe; strict=--strict; bars= ;;
    # CI's block: a missed bar fails the judge
    imgpipe-reduced) config=signoff/imgpipe_reduced.toml; top=imgpipe_reduced; strict=; bars=--fail-on-miss ;;
    *) echo "judge_block: no signoff configuration for $block"; exit 1 ;;
esac
cores="${JUDGE_CORES:-4}"
python="${PYTHON:-python3}"

# R0 once, the finished block and the no-edit rerun, side by side;
# the no-edit rerun only gives the spread of timing
pids=()
if ! $python -c "import json,sys; d=json.load(open('$build/figures-r0.json')); sys.exit(0 if 'tns' in d and 'antennas' in d and not d['failed'] else 1)" 2>/dev/null; then
    $python flow/figures.py "$block" "$config" --top "$top" --stages r0 --skip fill --cores "$cores" $strict &
    pids+=($!)
fi
$python flow/figures.py "$block" "$config" --top "$top" --stages fin --skip vias,fill --cores "$cores" $strict &
pids+=($!)
$python flow/figures.py "$block" "$config" --top "$top" --stages noedit --skip vias,fill,drc,density,antennas \
    --cores "$cores" &
pids+=($!)
# logic of the finished block; signoff exits non-zero on a failed check, so its report is read below
out="$build/signoff/fin-equiv"
mkdir -p "$build/measure"
signoff run "$config" -D stage=fin --only equiv --out "$out" -j "$cores" > "$build/measure/signoff-fin-equiv.log" 2>&1 &
equiv=$!
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
wait "$equiv" || true
[ "$status" = 0 ] || { echo "judge_block: a figures run could not run all its steps"; exit 1; }

$python - "$build" "$out" <<'PY'
import json, pathlib, sys
build, out = map(pathlib.Path, sys.argv[1:])
sys.path.insert(0, "flow")
from figures import summary
checks = summary(json.loads((out / "report.json").read_text()))
if "equiv" not in checks:
    sys.exit(f"judge_block: signoff wrote no equiv check into {out}/report.json")
path = build / "figures-fin.json"
figures = json.loads(path.read_text())
figures["signoff_equiv"] = {"checks": {"equiv": checks["equiv"]}}
path.write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")
PY

# timing with fill as grounded metal, which signoff's extraction leaves out, in signoff's own sessions
stages=fin
[ -f "$build/measure/r0-grounded-fill.json" ] || stages="r0 fin"
$python flow/measure/grounded_fill.py "$build" "tests/cases/$block.toml" $stages

$python flow/scripts/bars.py "$block" $bars | tee "$build/bars.txt"
