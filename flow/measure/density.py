"""Density of each layer in every window and over the block, measured from the merged GDS."""

import argparse
import json
import math
import sys

import klayout.db as db

# GDS layer, the datatypes that count, and the datatype that is cut out (slits)
LAYERS = {
    "Activ": (1, (0, 20, 22), None),
    "GatPoly": (5, (0, 22), None),
    "Metal1": (8, (0, 22), 24),
    "Metal2": (10, (0, 22), 24),
    "Metal3": (30, (0, 22), 24),
    "Metal4": (50, (0, 22), 24),
    "Metal5": (67, (0, 22), 24),
    "TopMetal1": (126, (0, 22), 24),
    "TopMetal2": (134, (0, 22), 24),
}
BOUNDARY = (189, 0)


def windows(box, size, step):
    """A stepped grid from the lower left, and extra rows on the top and right edges where the grid falls short, as we read the kit's density deck.

    On the full block the deck marked the top, right and top-right windows but not the lower-left one, so its grid may start elsewhere.
    """
    count_x = max(1 + math.floor((box.width() - size) / step), 1)
    count_y = max(1 + math.floor((box.height() - size) / step), 1)
    origins = {(box.left + i * step, box.bottom + j * step) for i in range(count_x) for j in range(count_y)}
    top = box.bottom + max(box.height() - size, 0)
    right = box.left + max(box.width() - size, 0)
    need_top = box.height() > size + (count_y - 1) * step
    need_right = box.width() > size + (count_x - 1) * step
    if need_top:
        origins |= {(box.left + i * step, top) for i in range(max(2, count_x))}
    if need_right:
        origins |= {(right, box.bottom + j * step) for j in range(max(2, count_y))}
    if (need_top and box.width() > size) or (need_right and box.height() > size):
        origins |= {(right, top), (right, top + step)}
    found = []
    for x, y in sorted(origins):
        window = db.Box(x, y, x + size, y + size) & box
        if not window.empty() and window.area() > 0 and (window.width(), window.height()) != (0, 0):
            found.append(window)
    return sorted(set(found), key=lambda window: (window.left, window.bottom, window.right, window.top))


def layer_region(layout, top, number, datatypes, slit):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    region.merge()
    if slit is not None and layout.find_layer(number, slit) is not None:
        region -= db.Region(top.begin_shapes_rec(layout.find_layer(number, slit)))
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--window", type=float, default=800.0)
    parser.add_argument("--step", type=float, default=400.0)
    parser.add_argument("--json")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell for cell in layout.top_cells() if arguments.top in (None, cell.name)]
    if len(tops) != 1:
        sys.exit(f"{arguments.gds}: expected one top cell{' named ' + arguments.top if arguments.top else ''}, found {len(tops)}")
    top = tops[0]
    dbu = layout.dbu

    boundary_index = layout.find_layer(*BOUNDARY)
    boundary = db.Region(top.begin_shapes_rec(boundary_index)) if boundary_index is not None else db.Region()
    chip = boundary.bbox() if not boundary.is_empty() else top.bbox()
    chip_region = db.Region(chip)
    size, step = round(arguments.window / dbu), round(arguments.step / dbu)
    frames = windows(chip, size, step)

    result = {"gds": arguments.gds, "top": top.name, "chip_um": [chip.left * dbu, chip.bottom * dbu, chip.right * dbu, chip.top * dbu],
              "windows_um": [[w.left * dbu, w.bottom * dbu, w.right * dbu, w.top * dbu] for w in frames], "layers": {}}
    for name, (number, datatypes, slit) in LAYERS.items():
        region = layer_region(layout, top, number, datatypes, slit) & chip_region
        if region.is_empty():
            sys.exit(f"{arguments.gds}: no shape on {name} ({number})")
        block = region.area() / chip.area()
        local = [(region & db.Region(frame)).area() / frame.area() for frame in frames]
        result["layers"][name] = {"block_pct": round(100 * block, 3), "windows_pct": [round(100 * value, 3) for value in local],
                                  "min_window_pct": round(100 * min(local), 3), "max_window_pct": round(100 * max(local), 3)}
        print(f"{name:10s} block {100 * block:6.2f}%  windows {100 * min(local):6.2f}% to {100 * max(local):6.2f}%"
              f"  ({len(frames)} windows)", flush=True)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")


if __name__ == "__main__":
    main()
