"""Total and per-net capacitance of two SPEF files of one design."""

import re
import sys


def net_caps(path):
    text = open(path).read()
    if "*D_NET" not in text:
        sys.exit(f"{path} has no *D_NET")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
    caps = {}
    for key, value in re.findall(r"^\*D_NET \*?(\S+) ([\d.eE+-]+)", text, re.M):
        caps[names.get(key, key)] = float(value)
    return caps


def main(first, second):
    with_fill, without_fill = net_caps(first), net_caps(second)
    if with_fill.keys() != without_fill.keys():
        sys.exit("the two files hold different nets")
    differences = sorted(((with_fill[name] - without_fill[name], name) for name in with_fill), reverse=True)
    changed = [entry for entry in differences if abs(entry[0]) > 1e-9]
    total_with, total_without = sum(with_fill.values()), sum(without_fill.values())
    print(f"nets: {len(with_fill)}")
    print(f"total capacitance with fill: {total_with:.6f} pF, without: {total_without:.6f} pF, "
          f"difference {total_with - total_without:+.6f} pF ({100 * (total_with - total_without) / total_without:+.3f}%)")
    print(f"nets whose capacitance changed: {len(changed)}")
    for difference, name in changed[:20]:
        print(f"  {name}: {with_fill[name]:.6f} against {without_fill[name]:.6f} pF ({difference:+.6f})")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: compare_spef.py WITH_FILL.spef WITHOUT_FILL.spef")
    main(sys.argv[1], sys.argv[2])
