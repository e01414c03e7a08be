"""Draw new fault rows and append them to the table."""

import argparse
import ast
import concurrent.futures
import csv
import os
import pathlib
import random
import shutil
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import operators  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = pathlib.Path(__file__).resolve().parent / "table.csv"
COLUMNS = ["id", "draw", "file", "line", "operator", "mutated", "check", "status"]
SEED = "alruba-fin planted faults"
SETTINGS_CHECK = "tests/unit/test_flow_settings.py"

# Faults named by the design review, planted as given rather than drawn
NAMED = {
    "via2-array": {"file": "tests/faults/via_array.py", "line": "SPACE_NM = 290",
                   "operator": "plant", "mutated": "SPACE_NM = 220",
                   "check": "tests/faults/test_via_array.py"},
}

# Lines of the diode path, whose faults show only on a routed block: the
# placer, the join of the diode and the guide along the net's own path. Their
# check is the antenna lane's diode case, which the runner hands to that lane.
DIODE_PATH = {
    "alruba_fin/antenna.py": ("FillerSites.nearest", "FillerSites.take", "place_diodes"),
    "alruba_fin/odb/route_session.py": ("place_diodes", "guide_own_path"),
}
DIODE_CHECK = "lane antenna: bash tests/antenna_diode_case.sh"

# Every line of alruba_fin is traced in the unit tests, in this process and in
# every Python and openroad -python process that they start.
TRACER = '''
import atexit, os, sys, threading
_out, _root = os.environ.get("ALRUBA_FAULT_TRACE"), os.environ.get("ALRUBA_FAULT_ROOT")
if _out and _root:
    _seen = set()
    def _local(frame, event, arg):
        if event == "line":
            _seen.add((frame.f_code.co_filename, frame.f_lineno))
        return _local
    def _global(frame, event, arg):
        if frame.f_code.co_filename.startswith(_root):
            _seen.add((frame.f_code.co_filename, frame.f_lineno))
            return _local
        return None
    sys.settrace(_global)
    threading.settrace(_global)
    def _write():
        os.makedirs(_out, exist_ok=True)
        with open(os.path.join(_out, "%d.txt" % os.getpid()), "w") as handle:
            handle.writelines("%s\\t%d\\n" % item for item in sorted(_seen))
    atexit.register(_write)
'''


def git_files(*patterns, untracked=False):
    command = ["git", "-C", str(ROOT), "ls-files", "-z", "--cached"]
    if untracked:
        command += ["--others", "--exclude-standard"]
    listed = subprocess.run(command + ["--", *patterns], capture_output=True, text=True, check=True)
    return sorted({name for name in listed.stdout.split("\0") if name and (ROOT / name).is_file()})


def read_table(path):
    if not path.exists():
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        return list(reader)


def append_rows(path, rows):
    new = not path.exists()
    with open(path, "a", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
        if new:
            writer.writeheader()
        writer.writerows(rows)


def unique_lines(lines):
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    return {text for text, count in counts.items() if count == 1}


# Population of lines with their fault sites
def python_population(taken, module=None):
    population = []
    for name in git_files(module or "alruba_fin/*.py"):
        source = (ROOT / name).read_text()
        lines = source.splitlines()
        unique = unique_lines(lines)
        for number, sites in sorted(operators.python_sites(source).items()):
            text = lines[number - 1].strip()
            if text not in unique or (name, text) in taken:
                continue
            building = [site for site in sites if builds(lines, number, site)]
            if building:
                population.append((name, number, text, building))
    return population


def function_lines(source, names):
    """Line numbers of the bodies of the named functions and methods (Class.method)."""
    found = {}

    def visit(node, prefix):
        for child in ast.iter_child_nodes(node):
            if isinstance(child, ast.ClassDef):
                visit(child, f"{prefix}{child.name}.")
            elif isinstance(child, (ast.FunctionDef, ast.AsyncFunctionDef)) and prefix + child.name in names:
                found[prefix + child.name] = range(child.body[0].lineno, child.end_lineno + 1)

    visit(ast.parse(source), "")
    return found


def diode_population(taken):
    population = []
    for name, functions in sorted(DIODE_PATH.items()):
        source = (ROOT / name).read_text()
        bodies = function_lines(source, functions)
        missing = sorted(set(functions) - set(bodies))
        if missing:
            sys.exit(f"{name} has no {', '.join(missing)}: update DIODE_PATH")
        numbers = {number for body in bodies.values() for number in body}
        lines = source.splitlines()
        unique = unique_lines(lines)
        for number, sites in sorted(operators.python_sites(source).items()):
            text = lines[number - 1].strip()
            if number not in numbers or text not in unique or (name, text) in taken:
                continue
            building = [site for site in sites if builds(lines, number, site)]
            if building:
                population.append((name, number, text, building))
    return population


def builds(lines, number, site):
    mutated = list(lines)
    mutated[number - 1] = site.apply(lines[number - 1])
    return operators.python_builds("\n".join(mutated) + "\n")


def settings_population(taken):
    # Flow hooks are scripts whose faults show only in a layout, so only the
    # settings that the stock flow reads for a block are drawn from.
    names = git_files("constraints/*.sdc", "flow/*/config.mk", "flow/ihp/*.mk", untracked=True)
    population = []
    for name in names:
        lines = (ROOT / name).read_text().splitlines()
        unique = unique_lines(lines)
        for number, sites in sorted(operators.settings_sites(name, lines).items()):
            text = lines[number - 1].strip()
            if text in unique and (name, text) not in taken:
                population.append((name, number, text, sites))
    return population


def pick(generator, population, count):
    chosen = []
    for name, number, text, sites in generator.sample(population, min(count, len(population))):
        present = [operator for operator in operators.OPERATORS
                   if any(site.operator == operator for site in sites)]
        operator = generator.choice(present)
        site = generator.choice([site for site in sites if site.operator == operator])
        line = (ROOT / name).read_text().splitlines()[number - 1]
        chosen.append((name, number, text, operator, site.apply(line).strip()))
    return chosen


# Cheapest unit test file that runs a line
def trace_tests(jobs):
    tests = git_files("tests/unit/test_*.py")
    base = pathlib.Path(tempfile.mkdtemp(prefix="alruba-fin-trace-"))
    for version in ("3.11", "3.12", "3.13", f"{sys.version_info[0]}.{sys.version_info[1]}"):
        site = base / "user" / "lib" / f"python{version}" / "site-packages"
        site.mkdir(parents=True, exist_ok=True)
        (site / "usercustomize.py").write_text(TRACER)

    def run(test):
        out = base / pathlib.Path(test).stem
        environment = dict(os.environ, PYTHONUSERBASE=str(base / "user"), ALRUBA_FAULT_TRACE=str(out),
                           ALRUBA_FAULT_ROOT=str(ROOT / "alruba_fin"), PYTHONDONTWRITEBYTECODE="1")
        start = time.monotonic()
        done = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", test],
                              cwd=ROOT, env=environment, capture_output=True, text=True)
        seconds = time.monotonic() - start
        seen = set()
        for trace in out.glob("*.txt"):
            for entry in trace.read_text().splitlines():
                file, number = entry.rsplit("\t", 1)
                seen.add((os.path.relpath(file, ROOT), int(number)))
        return test, done.returncode, seconds, seen

    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(run, tests))
    shutil.rmtree(base, ignore_errors=True)
    for test, status, seconds, seen in results:
        print(f"traced {test}: exit {status}, {seconds:.1f} s, {len(seen)} lines")
        if status:
            sys.exit(f"{test} fails without any fault, so no check can be chosen")
    return results


def statement_span(source, number):
    """Lines of the innermost statement at a line, a compound one by its header."""
    spans = []
    for node in ast.walk(ast.parse(source)):
        if isinstance(node, ast.stmt):
            body = getattr(node, "body", None)
            last = body[0].lineno - 1 if isinstance(body, list) and body else node.end_lineno
            last = max(last, node.lineno)
            if node.lineno <= number <= last:
                spans.append((last - node.lineno, node.lineno, last))
    if not spans:
        return number, number
    _, first, last = min(spans)
    return first, last


def module_name_uses(source, number):
    """Lines that read a name bound by a module-level statement at a line.

    Running a module-level definition only shows that a test imports the
    module, so a test must also run a line that uses the name.
    """
    tree = ast.parse(source)
    bound = set()
    for node in tree.body:
        if node.lineno <= number <= node.end_lineno:
            targets = node.targets if isinstance(node, ast.Assign) else [getattr(node, "target", None)]
            bound = {target.id for target in targets if isinstance(target, ast.Name)}
    return {node.lineno for node in ast.walk(tree)
            if isinstance(node, ast.Name) and node.id in bound and isinstance(node.ctx, ast.Load)}


def choose_check(name, number, traces):
    source = (ROOT / name).read_text()
    first, last = statement_span(source, number)
    lines = module_name_uses(source, number) or set(range(first, last + 1))
    running = sorted((seconds, test) for test, _, seconds, seen in traces
                     if any((name, line) in seen for line in lines))
    if running:
        return running[0][1], f"runs it: {', '.join(test for _, test in running)}"
    stem = pathlib.Path(name).stem
    named = sorted(test for test, *_ in traces if pathlib.Path(test).stem.startswith(f"test_{stem}"))
    fallback = named[0] if named else min(traces, key=lambda item: item[2])[0]
    return fallback, "no unit test runs it"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--python", type=int, default=0, help="rows to draw from alruba_fin")
    parser.add_argument("--settings", type=int, default=0,
                        help="rows to draw from constraints and flow settings")
    parser.add_argument("--diode", type=int, default=0,
                        help="rows to draw from the diode path, checked by the antenna lane")
    parser.add_argument("--module", help="draw the Python rows from this one module of alruba_fin")
    parser.add_argument("--named", action="append", default=[], choices=sorted(NAMED))
    parser.add_argument("--table", type=pathlib.Path, default=TABLE)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_CORES", os.cpu_count())))
    parser.add_argument("--dry-run", action="store_true", help="print the rows, append nothing")
    arguments = parser.parse_args()

    if arguments.module is not None:
        if not arguments.python:
            sys.exit("--module restricts the Python rows, so it needs --python")
        if not (arguments.module.startswith("alruba_fin/") and arguments.module.endswith(".py")
                and git_files(arguments.module) == [arguments.module]):
            sys.exit(f"{arguments.module} is not a module of alruba_fin that git lists")

    rows = read_table(arguments.table)
    taken = {(row["file"], row["line"]) for row in rows}
    # Each draw is seeded by the number of rows before it, so a given table
    # always draws the same rows next. Lines already in the table are skipped.
    draw = str(len(rows))
    generator = random.Random(f"{SEED}/{draw}")
    python = (pick(generator, python_population(taken, arguments.module), arguments.python)
              if arguments.python else [])
    settings = pick(generator, settings_population(taken), arguments.settings) if arguments.settings else []
    diode = pick(generator, diode_population(taken), arguments.diode) if arguments.diode else []

    traces = trace_tests(arguments.jobs) if python else []
    new = []
    for name, number, text, operator, mutated in python + settings + diode:
        if (name, number, text, operator, mutated) in diode:
            check, reason = DIODE_CHECK, "diode path"
        elif name.endswith(".py"):
            check, reason = choose_check(name, number, traces)
        else:
            check, reason = SETTINGS_CHECK, "settings"
        new.append({"draw": draw, "file": name, "line": text, "operator": operator,
                    "mutated": mutated, "check": check, "status": "open"})
        print(f"{name}:{number} {operator}\n    {text}\n    {mutated}\n    check {check} ({reason})")
    for key in arguments.named:
        fault = NAMED[key]
        if (fault["file"], fault["line"]) in taken:
            print(f"{key} is in the table already")
            continue
        new.append(dict(fault, draw="named", status="open"))
    for index, row in enumerate(new, start=len(rows) + 1):
        row["id"] = f"F{index:02d}"
    if arguments.dry_run:
        return
    append_rows(arguments.table, new)
    print(f"{len(new)} rows appended to {arguments.table}")


if __name__ == "__main__":
    main()
