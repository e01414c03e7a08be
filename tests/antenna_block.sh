#!/usr/bin/env bash
# Antenna test block: R0 must break antenna rules, and the finished block may keep only what alruba-fin lists unfixable
set -euo pipefail
block=imgpipe-antenna
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
build="$(realpath -m "${ANTENNA_BUILD:-build/$block}")"
cores="${ANTENNA_CORES:-4}"
python="${PYTHON:-python3}"
openroad_py="openroad -python -exit -no_init -no_splash"
export PYTHONPATH="$root"

# R0 from the stock flow; the stock start is not needed here
rm -f "$build/antennas.txt"
start=$SECONDS
$python flow/stage.py --config flow/imgpipe_antenna/config.mk --build "$build" --name "$block" \
    --cores "$cores" --stages platform,synth,floorplan,place,cts,r0
echo "antenna_block: stock flow to R0 took $((SECONDS - start)) s"

# The settings name build/imgpipe-antenna, so another build folder gets a run-time copy.
settings="tests/cases/$block.toml"
if [ "$build" != "$root/build/$block" ]; then
    copy="$(mktemp --suffix=.toml "tests/cases/.$block-XXXXXX")"
    sed "s#\.\./\.\./build/$block#$build#" "$settings" > "$copy"
    trap 'rm -f "$copy"' EXIT
    settings="$copy"
fi

measure="$build/measure"
mkdir -p "$measure"

# check_antennas, the kit's deck and the nets of both on one stage
antennas() {
    local stage="$1"
    ODB="$build/$stage/6_final.odb" REPORT="$measure/$stage-check_antennas.rpt" \
        openroad -no_init -exit flow/measure/antennas.tcl > "$measure/$stage-check_antennas.log" 2>&1 || return 1
    flow/measure/antenna_deck.sh "$build/$stage/6_final.gds" imgpipe_reduced "$measure/$stage-antenna-kit.lyrdb" kit \
        > "$measure/$stage-antenna-kit.out" 2>&1 || { tail -5 "$measure/$stage-antenna-kit.out"; return 1; }
    $openroad_py flow/measure/antenna_nets.py "$build/$stage/6_final.odb" "$measure/$stage-check_antennas.rpt" \
        --deck "kit=$measure/$stage-antenna-kit.lyrdb" --out "$measure/$stage-antennas.json" \
        > "$measure/$stage-antenna-nets.log" 2>&1 || { tail -5 "$measure/$stage-antenna-nets.log"; return 1; }
}

# R0 is judged while the tool runs
rm -f "$measure"/r0-*
antennas r0 > "$measure/r0-antennas.out" 2>&1 &
r0_judge=$!

# tool run
rm -rf "$build/fin"
start=$SECONDS
# Exit 5, a view inside the guard's margin of its timing bar, still writes every output, and this
# lane judges antennas only.
status=0
$python -m alruba_fin run "$settings" || status=$?
echo "antenna_block: alruba-fin run took $((SECONDS - start)) s, exit $status" | tee "$build/fin.time"
[ "$status" = 0 ] || [ "$status" = 5 ] || { echo "antenna_block: alruba-fin failed with exit $status"; exit "$status"; }

# replay on a fresh copy must give the same layout
rm -rf "$build/replay"
$python -m alruba_fin replay "$build/fin/changes.jsonl" "$build/r0/6_final.odb" --out "$build/replay" \
    --config "$settings"
cmp "$build/fin/6_final.def" "$build/replay/6_final.def"
echo "antenna_block: replay gives the same DEF"

# finished block: our two judges, and signoff's routing and antenna checks beside them
wait "$r0_judge" || { cat "$measure/r0-antennas.out"; echo "antenna_block: R0 could not be judged"; exit 1; }
rm -f "$measure"/fin-*
signoff_out="$build/signoff-fin"
cp "$build/r0/1_synth.v" "$build/fin/1_synth.v"
# signoff exits non-zero on a failed check, so its report is read below
signoff run signoff/imgpipe_antenna.toml -D stage=fin -D "build=$build" --only routing,antenna \
    --out "$signoff_out" -j 1 > "$measure/signoff-fin.log" 2>&1 &
signoff_run=$!
antennas fin || { echo "antenna_block: the finished block could not be judged"; exit 1; }
wait "$signoff_run" || true

$python - "$build" "$signoff_out" <<'PY' | tee "$build/antennas.txt"
import json, pathlib, re, sys

build, signoff_out = map(pathlib.Path, sys.argv[1:])
measure = build / "measure"
failures = []


def judged(stage):
    nets = json.loads((measure / f"{stage}-antennas.json").read_text())
    log = (measure / f"{stage}-check_antennas.log").read_text()
    found = re.search(r"Found (\d+) net violations", log)
    if found is None:
        sys.exit(f"antenna_block: no violation count in {stage}-check_antennas.log")
    # A report that the parser misreads would otherwise look clean.
    if int(found[1]) != len(nets["check_antennas"]):
        sys.exit(f"antenna_block: check_antennas counts {found[1]} nets on {stage}, "
                 f"its report gives {len(nets['check_antennas'])}")
    kit = nets["decks"]["kit"]
    return sorted(nets["check_antennas"]), sorted(kit["nets"]), kit["markers"]


report = json.loads((build / "fin" / "report.json").read_text())
antenna = report.get("antenna") or {}
keys = ("violations_before", "violations_after", "repairs", "sessions", "moved_nets", "unfixable")
complete = all(key in antenna for key in keys)
if not complete:
    failures.append("the tool's report has no full antenna section")
    antenna = {"violations_before": {"nets": 0, "list": []}, "violations_after": {"nets": 0},
               "repairs": [], "sessions": [], "moved_nets": [], "unfixable": [], **antenna}
unfixable = {entry["net"].replace("\\", ""): entry for entry in antenna["unfixable"]}
for net, entry in unfixable.items():
    if not entry.get("cause"):
        failures.append(f"{net} is listed unfixable without a cause")

r0_check, r0_deck, r0_markers = judged("r0")
fin_check, fin_deck, fin_markers = judged("fin")
methods = {}
for repair in antenna["repairs"]:
    methods[repair["method"]] = methods.get(repair["method"], 0) + 1
before = antenna["violations_before"]

print("antenna block            R0        finished")
print(f"check_antennas nets      {len(r0_check):<9} {len(fin_check)}")
print(f"kit deck nets            {len(r0_deck):<9} {len(fin_deck)}")
print(f"kit deck markers         {r0_markers:<9} {fin_markers}")
print(f"tool: {before['nets']} nets before, {antenna['violations_after']['nets']} after, repairs "
      + (", ".join(f"{count} {method}" for method, count in sorted(methods.items())) or "none")
      + f", {len(antenna['sessions'])} sessions, {len(antenna['moved_nets'])} moved nets, "
      + f"{len(unfixable)} unfixable")
print("R0 check_antennas: " + " ".join(r0_check))
print("R0 kit deck:       " + " ".join(r0_deck))
for net, entry in sorted(unfixable.items()):
    print(f"unfixable: {net}: {entry['cause']}")

# R0 without a violation would let the lane pass on a tool that repairs nothing.
if not r0_check:
    failures.append("check_antennas finds no violation on R0")
if not r0_deck:
    failures.append("the kit's deck finds no violation on R0")
if not antenna["repairs"]:
    failures.append("the tool made no antenna repair")
missed = sorted(set(r0_check) - {entry["net"].replace("\\", "") for entry in before["list"]})
if complete and missed:
    failures.append("the tool's calculator misses nets that check_antennas reports on R0: " + " ".join(missed))
for name, nets in (("check_antennas", fin_check), ("kit deck", fin_deck)):
    left = [net for net in nets if net not in unfixable]
    if left:
        failures.append(f"{name} still finds {len(left)} nets on the finished block: " + " ".join(left))

# signoff's antenna check may fail only on nets that the tool lists unfixable
signoff_report = signoff_out / "report.json"
checks = json.loads(signoff_report.read_text()).get("checks", {}) if signoff_report.is_file() else {}
for check in ("routing", "antenna"):
    status = checks.get(check, {}).get("status")
    print(f"signoff {check}: {status or 'not run'}")
    if status != "pass" and not (check == "antenna" and unfixable):
        failures.append(f"signoff {check} on the finished block: {status or 'not run'}")

for failure in failures:
    print(f"FAIL  {failure}")
print("antenna_block: " + ("failed" if failures else "passed"))
sys.exit(1 if failures else 0)
PY

# Diode case, then the planted faults whose check it is
start=$SECONDS
DIODE_CASE="$build-diode" bash tests/antenna_diode_case.sh
echo "antenna_block: diode case took $((SECONDS - start)) s"
start=$SECONDS
ANTENNA_BUILD="$build" $python tests/faults/run.py --lane antenna
echo "antenna_block: planted faults of the lane took $((SECONDS - start)) s"
