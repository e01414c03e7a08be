#!/usr/bin/env python3
"""Proof that a patched netlist equals the synthesis of the changed RTL.

Registers and macros are matched by instance name and cut, so every point to prove is an input of a
register or macro, or an output port, and its cone ends at registers, macros and ports. Yosys merges
the structurally equal points, and ABC proves the rest as one miter. A difference or an undecided
miter fails."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, plain_name  # noqa: E402

HERE = Path(__file__).resolve().parent


def registers(netlist, masters):
    return {name: instance.master for name, instance in netlist.instances.items() if instance.master in masters}


def pairs(gold, gate):
    """Registers of one vector that the two syntheses kept under different bits, as when a sign bit
    and its copy were merged the other way round. They are paired one to one within their vector,
    and the proof then shows that the pair has one next state."""
    def vector(name):
        return re.sub(r"\\\[\d+\\\](\$[^.]*)?$", "", name)

    gold_only, gate_only = {}, {}
    for name in set(gold) - set(gate):
        gold_only.setdefault(vector(name), []).append(name)
    for name in set(gate) - set(gold):
        gate_only.setdefault(vector(name), []).append(name)
    found, unpaired = [], []
    for key in sorted(set(gold_only) | set(gate_only)):
        ours, theirs = sorted(gold_only.get(key, [])), sorted(gate_only.get(key, []))
        if len(ours) == len(theirs):
            found += list(zip(theirs, ours))
        else:
            unpaired += ours + theirs
    return found, unpaired


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gold", required=True, help="the synthesis of the changed RTL")
    parser.add_argument("--gate", required=True, help="the patched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--std-lib", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--registers", required=True,
                        help="the kit's register masters, sizes of one register in a group: 'a_1 a_2,b_1 b_2'")
    parser.add_argument("--work", required=True, help="folder for the miter and the logs")
    parser.add_argument("--seconds", type=int, default=3600, help="time allowed to ABC")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    masters = set(arguments.registers.replace(",", " ").split())
    try:
        gold = registers(Netlist(arguments.gold), masters)
        gate = registers(Netlist(arguments.gate), masters)
    except (NetlistError, OSError) as error:
        print(f"equiv: {error}", file=sys.stderr)
        return 2
    found, unpaired = pairs(gold, gate)
    lines = [f"yosys rename {{{plain_name(old)}}} {{{plain_name(new)}}}" for old, new in found]
    (work / "pairs.tcl").write_text("\n".join(lines) + "\n")

    environment = dict(os.environ, GOLD=arguments.gold, GATE=arguments.gate, TOP=arguments.top,
                       STD_LIB=arguments.std_lib, MACRO_LIBS=" ".join(arguments.macro_libs),
                       SEQUENTIAL=arguments.registers, PAIRS=str(work / "pairs.tcl"), WORK=str(work))
    miter = work / "miter.aig"
    miter.unlink(missing_ok=True)
    status = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-c", str(HERE / "equiv.tcl")],
                            env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    if status or not miter.is_file():
        print(f"equiv: Yosys failed; see {work / 'yosys.log'}", file=sys.stderr)
        return 2
    struct = (work / "struct.txt").read_text()
    counts = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven", struct, re.S)
    if not counts:
        print(f"equiv: no status in {work / 'struct.txt'}", file=sys.stderr)
        return 2

    try:
        abc = subprocess.run(["yosys-abc", "-c", f"read_aiger {miter}; print_stats; iprove -v"],
                             capture_output=True, text=True, timeout=arguments.seconds)
        output = abc.stdout + abc.stderr
    except subprocess.TimeoutExpired:
        output = f"time-out after {arguments.seconds} s"
    (work / "abc.log").write_text(output)
    size = re.search(r"i/o\s*=\s*(\d+)/\s*(\d+).*?and\s*=\s*(\d+)", output)
    if not size or size.group(2) != "1":
        verdict = "undecided"
    elif "UNSATISFIABLE" in output:
        verdict = "proved"
    elif "SATISFIABLE" in output:
        verdict = "different"
    else:
        verdict = "undecided"

    result = {"points": int(counts.group(1)), "structural": int(counts.group(2)), "to_abc": int(counts.group(3)),
              "registers_by_name": len(set(gold) & set(gate)), "registers_paired": len(found),
              "registers_unpaired": unpaired, "miter_inputs": int(size.group(1)) if size else None,
              "miter_ands": int(size.group(3)) if size else None, "verdict": verdict}
    (work / "equiv.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"equiv: {result['points']} points, {result['structural']} equal in structure, {result['to_abc']} "
          f"in a miter of {result['miter_ands']} and-gates; {result['registers_by_name']} registers by name, "
          f"{len(found)} paired, {len(unpaired)} unpaired")
    print(f"equiv: {verdict}")
    return 0 if verdict == "proved" else 1


if __name__ == "__main__":
    sys.exit(main())
