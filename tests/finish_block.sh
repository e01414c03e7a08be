#!/usr/bin/env bash
# Finish a test block with alruba-fin, replay its change list on a fresh copy of R0,
# and run the coordinate-order via script on R0 and on the stock start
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

# tool run
rm -rf "$build/fin"
start=$SECONDS
$python -m alruba_fin run "$settings"
echo "finish_block: alruba-fin run took $((SECONDS - start)) s" | tee "$build/fin.time"
cp "$build/r0/1_synth.v" "$build/fin/1_synth.v"

# replay on a fresh copy must give the same layout
rm -rf "$build/replay"
$python -m alruba_fin replay "$build/fin/changes.jsonl" "$build/r0/6_final.odb" \
    --out "$build/replay" --config "$settings"
cmp "$build/fin/6_final.def" "$build/replay/6_final.def"
echo "finish_block: replay gives the same DEF"

# no-edit rerun, for the spread of timing
rm -rf "$build/noedit"
sed -e 's/^steps = .*/steps = []/' -e "s#/fin\"#/noedit\"#" "$settings" > "tests/cases/.$block-noedit.toml"
trap 'rm -f "tests/cases/.$block-noedit.toml"' EXIT
$python -m alruba_fin run "tests/cases/.$block-noedit.toml"
cp "$build/r0/1_synth.v" "$build/noedit/1_synth.v"

# coordinate-order script on R0 and on the stock start
for start in r0 stock; do
    out="$build/script-$start"
    rm -rf "$out" "$out-snapshot"
    mkdir -p "$out-work"
    if [ "$start" = r0 ]; then
        snapshot="$build/fin/snapshot"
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

# one counter, fresh processes, on every written database
{
    echo "tool   $($openroad_py flow/scripts/count_vias.py "$build/r0/6_final.odb" "$build/fin/6_final.odb" | grep '^count_vias')"
    echo "script $($openroad_py flow/scripts/count_vias.py "$build/r0/6_final.odb" "$build/script-r0/6_final.odb" | grep '^count_vias')"
    echo "stock  $($openroad_py flow/scripts/count_vias.py "$build/stock/6_final.odb" "$build/script-stock/6_final.odb" | grep '^count_vias')"
} | tee "$build/vias.txt"
[ "$(grep -c 'signal_doubled=' "$build/vias.txt")" = 3 ] || { echo "finish_block: a via count is missing"; exit 1; }
