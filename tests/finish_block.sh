#!/usr/bin/env bash
# The no-edit rerun and the coordinate-order via script on R0 and on the stock start,
# then alruba-fin on the block and the replay of its change list on a fresh copy of R0
set -euo pipefail
block="$1"
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
build="build/$block"
settings="tests/cases/$block.toml"
python="${PYTHON:-python3}"
openroad_py="openroad -python -exit -no_init -no_splash"
export PYTHONPATH="$root"

for file in "$build/r0/6_final.odb" "$build/stock/6_final.odb" "$settings"; do
    [ -f "$file" ] || { echo "finish_block: $file is missing"; exit 1; }
done

# FINISH_PART=start stops before the tool run, so that the start records come first;
# FINISH_PART=tool then starts from the tool run and keeps the no-edit rerun and the scripts.
part="${FINISH_PART:-all}"
case "$part" in all|start|tool) ;; *) echo "finish_block: FINISH_PART must be all, start or tool"; exit 1 ;; esac
trap 'rm -f "tests/cases/.$block-noedit.toml"' EXIT

count_scripts() {
    echo "script $($openroad_py flow/scripts/count_vias.py "$build/r0/6_final.odb" "$build/script-r0/6_final.odb" | grep '^count_vias')"
    echo "stock  $($openroad_py flow/scripts/count_vias.py "$build/stock/6_final.odb" "$build/script-stock/6_final.odb" | grep '^count_vias')"
}

if [ "$part" != tool ]; then
# no-edit rerun, for the spread of timing
rm -rf "$build/noedit"
sed -e 's/^steps = .*/steps = []/' -e "s#/fin\"#/noedit\"#" "$settings" > "tests/cases/.$block-noedit.toml"
$python -m alruba_fin run "tests/cases/.$block-noedit.toml"
cp "$build/r0/1_synth.v" "$build/noedit/1_synth.v"

# coordinate-order script on R0 and on the stock start
for start in r0 stock; do
    out="$build/script-$start"
    rm -rf "$out" "$out-snapshot"
    mkdir -p "$out-work"
    if [ "$start" = r0 ]; then
        snapshot="$build/noedit/snapshot"
    else
        snapshot="$out-snapshot"
        $openroad_py alruba_fin/odb/export.py "$build/stock/6_final.odb" "$snapshot" > "$out-work/export.log" 2>&1 \
            || { tail -20 "$out-work/export.log"; exit 1; }
    fi
    $python flow/scripts/coordinate_vias.py "$snapshot" "$out-work/changes.jsonl" \
        --report "$out-work/script.json"
    $python -m alruba_fin replay "$out-work/changes.jsonl" "$build/$start/6_final.odb" \
        --out "$out" --config "$settings"
done

fi
if [ "$part" = start ]; then
    count_scripts | tee "$build/start-vias.txt"
    [ "$(grep -c 'signal_doubled=' "$build/start-vias.txt")" = 2 ] || { echo "finish_block: a via count is missing"; exit 1; }
    exit 0
fi
for folder in noedit script-r0 script-stock; do
    [ -f "$build/$folder/6_final.odb" ] || { echo "finish_block: $build/$folder is missing; run the start part first"; exit 1; }
done

# tool run
rm -rf "$build/fin" "$build/fin.status"
start=$SECONDS
status=0
$python -m alruba_fin run "$settings" || status=$?
echo "finish_block: alruba-fin run took $((SECONDS - start)) s, exit $status" | tee "$build/fin.time"
echo "$status" > "$build/fin.status"

# Exits 3 (a view over the guard's bar), 4 (density windows under their minimum) and 5 (a view
# inside the guard's margin) come after every output is written. We still replay, count and judge
# such a run, and the make target fails with the tool's status after the judge (fin.status).
case "$status" in
    0) ;;
    3|4|5)
        for name in 6_final.odb 6_final.def 6_final.gds changes.jsonl report.json; do
            [ -f "$build/fin/$name" ] ||
                { echo "finish_block: alruba-fin exited $status without writing $build/fin/$name"; exit "$status"; }
        done
        echo "finish_block: alruba-fin exited $status with its outputs written; replayed and counted for the judge" ;;
    *)
        echo "finish_block: alruba-fin failed with exit $status"
        exit "$status" ;;
esac
cp "$build/r0/1_synth.v" "$build/fin/1_synth.v"

# replay on a fresh copy must give the same layout
rm -rf "$build/replay"
$python -m alruba_fin replay "$build/fin/changes.jsonl" "$build/r0/6_final.odb" \
    --out "$build/replay" --config "$settings"
cmp "$build/fin/6_final.def" "$build/replay/6_final.def"
echo "finish_block: replay gives the same DEF"

# one counter, fresh processes, on every written database
{
    echo "tool   $($openroad_py flow/scripts/count_vias.py "$build/r0/6_final.odb" "$build/fin/6_final.odb" | grep '^count_vias')"
    count_scripts
} | tee "$build/vias.txt"
[ "$(grep -c 'signal_doubled=' "$build/vias.txt")" = 3 ] || { echo "finish_block: a via count is missing"; exit 1; }
if [ "$status" != 0 ]; then
    echo "finish_block: alruba-fin's exit $status is kept in $build/fin.status for the judge target"
fi
