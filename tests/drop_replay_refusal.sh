#!/usr/bin/env bash
# imgpipe's own change list on the drop's R0: replay must refuse it and leave the database as it was
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
changes="${DROP_CHANGES:-$root/build/imgpipe-full/fin/changes.jsonl}"
database="${DROP_DB:-$root/build/imgpipe-drop/r0/6_final.odb}"
settings="${DROP_SETTINGS:-$root/tests/cases/imgpipe-drop.toml}"
work="${DROP_WORK:-$root/build/imgpipe-drop/refusal}"
python="${PYTHON:-python3}"
export PYTHONPATH="$root"

fail() {
    echo "drop_replay_refusal: FAIL: $*"
    exit 1
}

for file in "$changes" "$database" "$settings"; do
    [ -f "$file" ] || fail "$file is missing"
done

# fingerprint that the list was made on
listed="$($python -c 'import json, sys; print(json.loads(open(sys.argv[1]).readline())["fingerprint"])' "$changes")" \
    || fail "cannot read the header of $changes"

rm -rf "$work"
mkdir -p "$work"
out="$work/out"
before="$(sha256sum "$database" | cut -d' ' -f1)"
status=0
$python -m alruba_fin replay "$changes" "$database" --out "$out" --config "$settings" > "$work/replay.log" 2>&1 \
    || status=$?
after="$(sha256sum "$database" | cut -d' ' -f1)"
sed 's/^/    /' "$work/replay.log"

# refused as bad input, for the fingerprint
[ "$status" = 2 ] || fail "replay exited with status $status, where a refusal exits with 2"
error="$(grep '^alruba-fin: error: ' "$work/replay.log" | tail -1)"
[ -n "$error" ] || fail "replay printed no error line"
# replay names the database by its resolved path
case "$error" in
    *"made on a database with fingerprint $listed, $(basename "$(readlink -f "$database")") has sha256:"*) ;;
    *) fail "the error does not name the fingerprint mismatch: $error" ;;
esac
found="${error##* has }"
[ "$found" != "$listed" ] || fail "the error names the same fingerprint twice: $error"

# nothing written, database unchanged
if [ -e "$out" ]; then
    left="$(find "$out" -mindepth 1 | head -5)"
    [ -z "$left" ] || fail "replay left files in $out: $left"
fi
[ "$before" = "$after" ] || fail "the sha256 of $database changed from $before to $after"

echo "drop_replay_refusal: pass: exit 2, $error"
echo "drop_replay_refusal: pass: nothing written to $out, $(basename "$database") sha256 $after unchanged"
