#!/usr/bin/env bash
# Judge a finished test block with other tools, each in a fresh process, then read the bars
set -euo pipefail
block="$1"
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
build="build/$block"
case "$block" in
    imgpipe-full) config=signoff/imgpipe.toml; top=imgpipe; strict=--strict; bars=; planted=; stretched= ;;
    # The drop's config takes the drop revision's synthesis as the reference for equiv.
    imgpipe-drop) config=signoff/imgpipe_drop.toml; top=imgpipe; strict=--strict; bars=; planted=; stretched= ;;
    # CI's block: a missed bar fails the judge, and so does a planted fill short or via patch that gets through
    imgpipe-reduced) config=signoff/imgpipe_reduced.toml; top=imgpipe_reduced; strict=; bars=--fail-on-miss
        planted="one:routing two:lvs"; stretched=fault-via-stretch ;;
    entropy-full) config=signoff/entropy.toml; top=entropy; strict=--strict; bars=; planted=; stretched= ;;
    # Its misses are listed in the known issues; a check that cannot run still fails the lane.
    entropy-reduced) config=signoff/entropy_reduced.toml; top=entropy_reduced; strict=; bars=
        planted=; stretched=; agreement=--listed ;;
    *) echo "judge_block: no signoff configuration for $block"; exit 1 ;;
esac
agreement="${agreement:-}"
cores="${JUDGE_CORES:-4}"
python="${PYTHON:-python3}"

# R0, the finished block and the no-edit rerun, side by side; R0's figures are kept while
# their content stamp holds, and the no-edit rerun only gives the spread of timing
pids=()
$python flow/figures.py "$block" "$config" --top "$top" --stages r0 --skip fill --cores "$cores" $strict &
pids+=($!)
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
# connections extracted from the GDS (lvs) and supply pins on the grid, of R0 and the finished block;
# R0's run every time, since its figures may be kept from an R0 that has since been rebuilt
judged=()
for stage in r0 fin; do
    rm -rf "$build/signoff/$stage-lvsgrid"
    signoff run "$config" -D stage=$stage --only lvs,grid --out "$build/signoff/$stage-lvsgrid" -j "$cores" \
        > "$build/measure/signoff-$stage-lvsgrid.log" 2>&1 &
    judged+=($!)
done
# A fill tile on one signal wire only adds metal to its net, so lvs passes it and signoff routing
# (which traces fill apart from the nets) must catch it; a tile across two nets must fail lvs.
for entry in $planted; do
    fault=fault-fill-${entry%%:*}
    rm -rf "${build:?}/$fault" "$build/signoff/$fault"
    ( openroad -python -exit -no_init -no_splash flow/measure/fill_short.py "$build/fin" "$build/$fault" "${entry%%:*}" &&
      signoff run "$config" -D stage=$fault --only "${entry#*:}" --out "$build/signoff/$fault" -j 1
    ) > "$build/measure/$fault.log" 2>&1 &
    judged+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
wait "$equiv" || true
for pid in "${judged[@]}"; do wait "$pid" || true; done
[ "$status" = 0 ] || { echo "judge_block: a figures run could not run all its steps"; exit 1; }

$python - "$build" "$out" "$planted" <<'PY'
import json, pathlib, sys
build, out = map(pathlib.Path, sys.argv[1:3])
planted = [entry.split(":") for entry in sys.argv[3].split()]
sys.path.insert(0, "flow")
from figures import summary


def read(path):
    return summary(json.loads(path.read_text())) if path.is_file() else {}


def add(stage, key, checks):
    path = build / f"figures-{stage}.json"
    figures = json.loads(path.read_text())
    figures[key] = {"checks": checks}
    path.write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")


checks = read(out / "report.json")
if "equiv" not in checks:
    sys.exit(f"judge_block: signoff wrote no equiv check into {out}/report.json")
add("fin", "signoff_equiv", {"equiv": checks["equiv"]})

# a check that signoff did not report stays in the figures as missing, which bars.py counts as a miss
for stage in ("r0", "fin"):
    report = build / "signoff" / f"{stage}-lvsgrid" / "report.json"
    checks = read(report)
    add(stage, "signoff_lvs_grid", {name: checks.get(name) or {"status": "missing", "failing": [f"no {name} in {report}"]}
                                    for name in ("lvs", "grid")})

for case, check in planted:
    report = build / "signoff" / f"fault-fill-{case}" / "report.json"
    tile = build / f"fault-fill-{case}" / "planted.json"
    nets = json.loads(tile.read_text())["nets"] if tile.is_file() else []
    shorts = [item for item in read(report).get(check, {}).get("failing", [])
              if item.startswith("shorts:") and any(net in item for net in nets)]
    if not shorts:
        sys.exit(f"judge_block: no short from signoff {check} on the planted fill tile ({case}); "
                 f"see {build}/measure/fault-fill-{case}.log")
    print(f"judge_block: planted fill tile ({case}) caught by {check}: {shorts[0]}")
PY

# Long router patches on the worst setup path of the finished block. Signoff's extraction drops
# router patches, so only the all-metal view can see them, and it must miss a setup row.
stages="r0 fin"
if [ -n "$stretched" ]; then
    rm -rf "${build:?}/$stretched"
    openroad -python -exit -no_init -no_splash flow/measure/via_stretch.py "$build/fin" "$build/$stretched" \
        "$build/signoff/fin-layout/timing/func/slow_1p08V_125C/setup.rpt" > "$build/measure/$stretched.log" 2>&1 ||
        { echo "judge_block: planting via patches failed, see $build/measure/$stretched.log"; exit 1; }
    # same netlist and sessions as the finished block
    ln -sfn fin-layout "$build/signoff/$stretched-layout"
    stages="$stages $stretched"
fi

# timing with all the metal that signoff's extraction leaves out, in signoff's own sessions
$python flow/measure/metal_view.py "$build" "tests/cases/$block.toml" $stages

if [ -n "$stretched" ]; then
    $python - "$build" "$stretched" <<'PY'
import json, pathlib, sys
build, stage = pathlib.Path(sys.argv[1]), sys.argv[2]
sys.path.insert(0, "flow/scripts")
from bars import metal_rows
figures = {name: json.loads((build / f"figures-{name}.json").read_text()) for name in ("r0", "noedit")}
# a row that the finished block itself misses proves nothing about the patches
finished = {row["bar"]: row["met"] for row in metal_rows(build, figures["r0"], figures["noedit"], "fin")}
missed = [row for row in metal_rows(build, figures["r0"], figures["noedit"], stage)
          if row["bar"].startswith("setup") and not row["met"] and finished[row["bar"]]]
if not missed:
    sys.exit(f"judge_block: the all-metal view let the planted via patches ({stage}) through")
print(f"judge_block: planted via patches caught by {missed[0]['bar']}: {missed[0]['figure']}")
PY
fi

$python flow/scripts/bars.py "$block" $bars | tee "$build/bars.txt"

# The guard's change from R0 against the judge's in every view, and the tool's exit status
# against the judge's timing rows
$python flow/measure/agreement.py $agreement "$build" | tee "$build/agreement.txt"
