#!/usr/bin/env bash
# Diode case of the antenna test block: the net whose jumper is obstructed must take one diode on its own path
set -uo pipefail
block=imgpipe-antenna
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
build="$(realpath -m "${ANTENNA_BUILD:-build/$block}")"
case_folder="$(realpath -m "${DIODE_CASE:-build/$block-diode}")"
python="${PYTHON:-python3}"
openroad_py="openroad -python -exit -no_init -no_splash"
export PYTHONPATH="$root"

# A case that cannot be built says nothing about the tool, so it stops with
# status 2; anything that goes wrong after that is the tool's and gives 1.
cannot_build() { echo "antenna_diode_case: $1"; exit 2; }
fail() { echo "antenna_diode_case: $1"; exit 1; }

[ -f "$build/fin/report.json" ] || cannot_build "$build/fin/report.json not found: run tests/antenna_block.sh first"
rm -rf "$case_folder"
mkdir -p "$case_folder/measure"
measure="$case_folder/measure"

# Case from R0
start=$SECONDS
$openroad_py tests/cases/antenna_diode_case.py build "$build" "tests/cases/$block.toml" "$case_folder" \
    > "$case_folder/build.log" 2>&1 || { tail -5 "$case_folder/build.log"; cannot_build "the case could not be built"; }
grep "^diode case:" "$case_folder/build.log"
read -r net master < <($python -c 'import json, sys; case = json.load(open(sys.argv[1])); print(case["net"], case["diode_cell"])' \
    "$case_folder/case.json") || cannot_build "no net in $case_folder/case.json"
echo "antenna_diode_case: the case took $((SECONDS - start)) s to build"

# tool run
start=$SECONDS
# Exit 5, a view inside the guard's margin of its timing bar, still writes every output.
status=0
$python -m alruba_fin run "$case_folder/settings.toml" > "$case_folder/fin.log" 2>&1 || status=$?
[ "$status" = 0 ] || [ "$status" = 5 ] || { tail -20 "$case_folder/fin.log"; fail "alruba-fin failed on the case (exit $status)"; }
echo "antenna_diode_case: alruba-fin run took $((SECONDS - start)) s"

# The net's diodes and wiring, check_antennas and the kit's deck on the finished case
start=$SECONDS
fin="$case_folder/fin"
$openroad_py tests/cases/antenna_diode_case.py compare "$case_folder/case.odb" "$fin/6_final.odb" "$net" "$master" \
    "$measure/net.json" > "$measure/net.log" 2>&1 || { tail -5 "$measure/net.log"; fail "$net not compared"; }
ODB="$fin/6_final.odb" REPORT="$measure/fin-check_antennas.rpt" \
    openroad -no_init -exit flow/measure/antennas.tcl > "$measure/fin-check_antennas.log" 2>&1 &
check=$!
flow/measure/antenna_deck.sh "$fin/6_final.gds" imgpipe_reduced "$measure/fin-antenna-kit.lyrdb" kit \
    > "$measure/fin-antenna-kit.out" 2>&1 || { tail -5 "$measure/fin-antenna-kit.out"; fail "the kit's deck did not run"; }
wait "$check" || { tail -5 "$measure/fin-check_antennas.log"; fail "check_antennas did not run"; }
$openroad_py flow/measure/antenna_nets.py "$fin/6_final.odb" "$measure/fin-check_antennas.rpt" \
    --deck "kit=$measure/fin-antenna-kit.lyrdb" --out "$measure/fin-antennas.json" \
    > "$measure/fin-antenna-nets.log" 2>&1 || { tail -5 "$measure/fin-antenna-nets.log"; fail "antenna_nets.py failed"; }
echo "antenna_diode_case: judges took $((SECONDS - start)) s"

$python - "$build" "$case_folder" <<'PY' | tee "$case_folder/diode.txt"
import json, pathlib, re, sys

build, case_folder = map(pathlib.Path, sys.argv[1:])
measure = case_folder / "measure"
KEPT = 0.95
failures = []


def read(path):
    if not path.is_file():
        sys.exit(f"antenna_diode_case: {path} not found")
    return json.loads(path.read_text())


def clean(name):
    return name.replace("\\", "")


case = read(case_folder / "case.json")
net = case["net"]
keys = ("violations_before", "repairs", "unfixable", "sessions")
sections = {}
for name, path in (("case", case_folder / "fin" / "report.json"), ("R0", build / "fin" / "report.json")):
    antenna = read(path).get("antenna") or {}
    missing = [key for key in keys if key not in antenna]
    if missing:
        sys.exit(f"antenna_diode_case: the {name} report's antenna section lacks {', '.join(missing)}")
    sections[name] = antenna


def outcome(antenna, name):
    repairs = sorted((entry["gate"], entry["method"]) for entry in antenna["repairs"]
                     if clean(entry["net"]) == name)
    unfixable = sorted(entry["gate"] for entry in antenna["unfixable"] if clean(entry["net"]) == name)
    return repairs, unfixable


# The net
repairs = [entry for entry in sections["case"]["repairs"] if clean(entry["net"]) == net]
unfixable = [entry for entry in sections["case"]["unfixable"] if clean(entry["net"]) == net]
records = [json.loads(line) for line in (case_folder / "fin" / "changes.jsonl").read_text().splitlines()]
diode_records = [record for record in records if record.get("record") == "diode" and clean(record.get("net", "")) == net]
wiring = read(measure / "net.json")
before, after = set(wiring["diodes_before"]), set(wiring["diodes_after"])
print(f"diode case: {net} ({case['pin']} on {case['layer']}), obstructed on {case['cut_layer']} and "
      f"{case['bridge_layer']}")
for entry in repairs:
    print(f"repair: {entry.get('gate')} {entry.get('method')}, path {entry.get('path')}, "
          f"ratio {entry.get('ratio_before')} to {entry.get('ratio_after')} on {entry.get('layer_after')} "
          f"(limit {entry.get('limit_after')})")
for entry in unfixable:
    print(f"unfixable: {entry.get('gate')}: {entry.get('cause')}")
print(f"diode records {len(diode_records)}, diodes on the net {len(before)} in the case, {len(after)} finished")
print(f"former wiring kept {100 * wiring['kept']:.1f}%, new metal at most {wiring['farthest_new_metal_um']} um "
      f"from a new diode")
if len(repairs) != 1:
    failures.append(f"{net} has {len(repairs)} repairs, not one")
for entry in repairs:
    if entry.get("method") != "diode":
        failures.append(f"{net} is repaired by {entry.get('method')}, not a diode")
    if entry.get("path") != "own":
        failures.append(f"{net}'s diode repair reports path {entry.get('path')}, not own")
if unfixable:
    failures.append(f"{net} is listed unfixable")
if len(diode_records) != 1:
    failures.append(f"the change list adds {len(diode_records)} diodes on {net}, not one")
if not before <= after or len(after - before) != 1:
    failures.append(f"the finished case has {len(after - before)} new diodes on {net}, not one")
# A net on its own path keeps its tracks and gains only the short join to its diode.
if wiring["kept"] < KEPT:
    failures.append(f"{net} keeps {100 * wiring['kept']:.1f}% of its former wiring, less than {100 * KEPT:.0f}%")
if wiring["farthest_new_metal_um"] is None or wiring["farthest_new_metal_um"] > wiring["diode_reach_um"]:
    failures.append(f"{net} has new metal {wiring['farthest_new_metal_um']} um from its new diode, "
                    f"beyond the diode reach of {wiring['diode_reach_um']} um")

# A jumper planned over the obstruction and dropped later shows only in the sessions.
planned = sum(session.get("jumpers", 0) for session in sections["case"]["sessions"])
jumpers = sum(1 for entry in sections["case"]["repairs"] if entry["method"] == "jumper")
print(f"jumpers planned in the sessions {planned}, jumper repairs {jumpers}")
if planned != jumpers:
    failures.append(f"the sessions planned {planned} jumpers for {jumpers} jumper repairs")

# check_antennas and the kit's deck on the finished case
nets = read(measure / "fin-antennas.json")
log = (measure / "fin-check_antennas.log").read_text()
found = re.search(r"Found (\d+) net violations", log)
if found is None:
    sys.exit("antenna_diode_case: no violation count in fin-check_antennas.log")
if int(found[1]) != len(nets["check_antennas"]):
    sys.exit(f"antenna_diode_case: check_antennas counts {found[1]} nets, its report gives "
             f"{len(nets['check_antennas'])}")
listed = {clean(entry["net"]) for entry in sections["case"]["unfixable"]}
for name, violating in (("check_antennas", set(nets["check_antennas"])), ("kit deck", set(nets["decks"]["kit"]["nets"]))):
    print(f"{name} on the finished case: {' '.join(sorted(violating)) or 'clean'}")
    if net in violating:
        failures.append(f"{name} still finds {net} on the finished case")
    left = sorted(violating - listed - {net})
    if left:
        failures.append(f"{name} finds nets that the tool does not list unfixable: {' '.join(left)}")

# The other nets as on R0
r0_nets = {clean(entry["net"]) for entry in sections["R0"]["violations_before"]["list"]}
case_nets = {clean(entry["net"]) for entry in sections["case"]["violations_before"]["list"]}
if net not in case_nets:
    failures.append(f"the tool finds no violation on {net} in the case")
if case_nets != r0_nets:
    failures.append("the tool finds other violations in the case than on R0: "
                    + " ".join(sorted(case_nets ^ r0_nets)))
for other in sorted(r0_nets - {net}):
    ours, theirs = outcome(sections["case"], other), outcome(sections["R0"], other)
    print(f"{other}: repairs {ours[0]}, unfixable {ours[1]}")
    if ours != theirs:
        failures.append(f"{other} ends as {ours} in the case, as {theirs} on R0")

for failure in failures:
    print(f"FAIL  {failure}")
more = f" and {len(failures) - 1} more" if len(failures) > 1 else ""
print(f"antenna_diode_case: failed: {failures[0]}{more}" if failures else "antenna_diode_case: passed")
sys.exit(1 if failures else 0)
PY
