"""Run a command and report the peak resident memory of its whole process tree.

usage: python3 flow/measure/peak_memory.py OUT.json -- COMMAND [ARGS...]

The tool runs several openroad processes side by side and forks workers
that share their parent's pages, so the peak is the largest sum of the
proportional set size (each shared page split among the processes that map
it) over the tree at one sample, taken every two seconds. A process that
lives between two samples is not seen.
"""

import json
import os
import pathlib
import subprocess
import sys
import time

INTERVAL_S = 2.0


def parents():
    found = {}
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            fields = pathlib.Path(entry.path, "stat").read_text().rsplit(")", 1)[1].split()
            found[int(entry.name)] = int(fields[1])
        except (OSError, IndexError, ValueError):
            continue
    return found


def pss_bytes(pid):
    try:
        for line in pathlib.Path(f"/proc/{pid}/smaps_rollup").read_text().splitlines():
            if line.startswith("Pss:"):
                return int(line.split()[1]) * 1024
    except (OSError, ValueError, IndexError):
        pass
    return 0


def tree_bytes(root):
    below = {}
    for pid, parent in parents().items():
        below.setdefault(parent, []).append(pid)
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += pss_bytes(pid)
        stack.extend(below.get(pid, ()))
    return total


def main(argv):
    if len(argv) < 3 or argv[1] != "--":
        raise SystemExit(__doc__)
    out, command = pathlib.Path(argv[0]), argv[2:]
    started = time.monotonic()
    process = subprocess.Popen(command)
    peak = peak_at = 0
    while process.poll() is None:
        rss = tree_bytes(process.pid)
        if rss > peak:
            peak, peak_at = rss, time.monotonic() - started
        time.sleep(INTERVAL_S)
    result = {"command": command, "status": process.returncode, "seconds": round(time.monotonic() - started, 1),
              "peak_pss_gib": round(peak / 2**30, 2), "peak_at_s": round(peak_at, 1),
              "sample_interval_s": INTERVAL_S}
    out.write_text(json.dumps(result, indent=1) + "\n")
    print(f"peak_memory: {result['peak_pss_gib']} GiB at {result['peak_at_s']} s, exit {process.returncode}")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
