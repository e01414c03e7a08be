#!/usr/bin/env python3
"""Placement picture of an OpenROAD database as a PNG, with the cells of a netlist drop marked."""

import argparse
import json
import struct
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
SUPPLY_TYPES = {"POWER", "GROUND"}
MARK_KEYS = ("added_cells", "removed_cells", "remastered_cells")

DIE = (0, 0, 0)
CORE = (190, 190, 190)
PHYSICAL = (236, 236, 236)
CELL_SHADES = ((214, 214, 214), (186, 186, 186), (158, 158, 158), (130, 130, 130))
MACRO_FILL = (222, 226, 234)
MACRO_EDGE = (60, 60, 70)
ADDED = (220, 0, 0)
REMOVED = (0, 70, 230)
SUPERSAMPLE = 4
MARGIN = 4
SMALLEST_MARK = 3


class Failed(Exception):
    pass


# Instance listing (openroad -python)
def dump(database_path, target):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, database_path) is None or database.getChip() is None \
            or database.getChip().getBlock() is None:
        sys.exit(f"{database_path}: not a database with a block")
    block = database.getChip().getBlock()

    def rect(box):
        return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]

    instances = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getPlacementStatus() == "NONE":
            kind = "unplaced"
        elif master.isBlock() or master.getType().startswith("PAD"):
            kind = "macro"
        elif master.isFiller() or master.getType() in PHYSICAL_TYPES:
            kind = "physical"
        elif not any(iterm.getNet() is not None and iterm.getNet().getSigType() not in SUPPLY_TYPES
                     for iterm in inst.getITerms()):
            kind = "physical"
        else:
            kind = "cell"
        instances.append([inst.getName(), master.getName(), kind, *rect(inst.getBBox())])
    with open(target, "w") as handle:
        json.dump({"database": database_path, "dbu": block.getDbUnitsPerMicron(),
                   "die": rect(block.getDieArea()), "core": rect(block.getCoreArea()),
                   "instances": instances}, handle)


def read_layout(database, listing):
    if not Path(database).is_file():
        raise Failed(f"{database}: database not found")
    done = subprocess.run(["openroad", "-python", "-exit", "-no_init", "-no_splash", str(Path(__file__).resolve()),
                           "--dump", str(database), str(listing)], capture_output=True, text=True, timeout=1800)
    if done.returncode or not listing.is_file():
        raise Failed(f"reading {database} under openroad failed (exit {done.returncode}):\n"
                     + (done.stdout + done.stderr).strip())
    layout = json.loads(listing.read_text())
    if not layout["instances"]:
        raise Failed(f"{database}: block has no instances")
    return layout


# Canvas
class Canvas:
    def __init__(self, die, width):
        # The listing runs under openroad, whose Python need not have numpy, so it is imported only here.
        import numpy

        self.numpy = numpy
        self.x0, self.y0, x1, self.y1 = die
        if x1 <= self.x0 or self.y1 <= self.y0:
            raise Failed(f"empty die area {die}")
        inner = width - 2 * MARGIN
        if inner < 16:
            raise Failed(f"width {width} px is too small")
        self.scale = inner / (x1 - self.x0)
        self.inner_width = inner
        self.inner_height = max(1, round((self.y1 - self.y0) * self.scale))
        self.width, self.height = inner + 2 * MARGIN, self.inner_height + 2 * MARGIN
        self.image = numpy.full((self.height, self.width, 3), 255, dtype=numpy.uint8)

    def columns(self, x, factor=1):
        return (self.numpy.asarray(x, dtype=float) - self.x0) * self.scale * factor

    def rows(self, y, factor=1):
        return (self.y1 - self.numpy.asarray(y, dtype=float)) * self.scale * factor

    def coverage(self, boxes):
        """Covered share of each pixel, from the boxes drawn on a finer grid."""
        numpy = self.numpy
        high, wide = self.inner_height * SUPERSAMPLE, self.inner_width * SUPERSAMPLE
        share = numpy.zeros((self.inner_height, self.inner_width))
        if not boxes:
            return share
        boxes = numpy.asarray(boxes, dtype=float)
        left = numpy.clip(numpy.rint(self.columns(boxes[:, 0], SUPERSAMPLE)), 0, wide).astype(int)
        right = numpy.clip(numpy.rint(self.columns(boxes[:, 2], SUPERSAMPLE)), 0, wide).astype(int)
        top = numpy.clip(numpy.rint(self.rows(boxes[:, 3], SUPERSAMPLE)), 0, high).astype(int)
        bottom = numpy.clip(numpy.rint(self.rows(boxes[:, 1], SUPERSAMPLE)), 0, high).astype(int)
        right = numpy.maximum(right, numpy.minimum(left + 1, wide))
        bottom = numpy.maximum(bottom, numpy.minimum(top + 1, high))

        # Box counts by corner steps
        steps = numpy.zeros((high + 1, wide + 1), dtype=numpy.int32)
        numpy.add.at(steps, (top, left), 1)
        numpy.add.at(steps, (top, right), -1)
        numpy.add.at(steps, (bottom, left), -1)
        numpy.add.at(steps, (bottom, right), 1)
        covered = steps.cumsum(0).cumsum(1)[:high, :wide] > 0
        covered = covered.reshape(self.inner_height, SUPERSAMPLE, self.inner_width, SUPERSAMPLE)
        return covered.sum(axis=(1, 3)) / SUPERSAMPLE ** 2

    def shade(self, share, colours):
        inner = self.image[MARGIN:MARGIN + self.inner_height, MARGIN:MARGIN + self.inner_width]
        levels = self.numpy.ceil(share * len(colours)).astype(int)
        for level, colour in enumerate(colours, start=1):
            inner[levels == level] = colour

    def pixel_box(self, box, smallest=1):
        left, right = self.columns([box[0], box[2]])
        top, bottom = self.rows([box[3], box[1]])
        left, top = int(self.numpy.floor(left)) + MARGIN, int(self.numpy.floor(top)) + MARGIN
        right, bottom = int(self.numpy.ceil(right)) + MARGIN, int(self.numpy.ceil(bottom)) + MARGIN
        if right - left < smallest:
            left = (left + right - smallest) // 2
            right = left + smallest
        if bottom - top < smallest:
            top = (top + bottom - smallest) // 2
            bottom = top + smallest
        return (max(left, 0), max(top, 0), min(right, self.width), min(bottom, self.height))

    def fill(self, box, colour, smallest=1):
        left, top, right, bottom = self.pixel_box(box, smallest)
        self.image[top:bottom, left:right] = colour

    def outline(self, box, colour, thickness=1):
        left, top, right, bottom = self.pixel_box(box, 2 * thickness)
        self.image[top:top + thickness, left:right] = colour
        self.image[bottom - thickness:bottom, left:right] = colour
        self.image[top:bottom, left:left + thickness] = colour
        self.image[top:bottom, right - thickness:right] = colour


def png_bytes(image):
    """Eight-bit truecolor PNG, no filtering, so that flat areas compress to almost nothing."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_marks(path):
    try:
        marks = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failed(f"{path}: {error}")
    for key in MARK_KEYS:
        if not isinstance(marks.get(key), list) or not all(isinstance(name, str) for name in marks[key]):
            raise Failed(f"{path}: {key} is missing or not a list of cell names")
    return marks


def find(layout, names):
    placed = {record[0]: record for record in layout["instances"] if record[2] != "unplaced"}
    found = [placed[name] for name in names if name in placed]
    missing = [name for name in names if name not in placed]
    return found, missing


def draw(arguments, work):
    layout = read_layout(arguments.database, Path(work) / "new.json")
    canvas = Canvas(layout["die"], arguments.width)
    kinds = {}
    for record in layout["instances"]:
        kinds.setdefault(record[2], []).append(record)

    # Cells and macros
    if arguments.physical == "light":
        canvas.shade(canvas.coverage([record[3:] for record in kinds.get("physical", [])]), [PHYSICAL])
    canvas.shade(canvas.coverage([record[3:] for record in kinds.get("cell", [])]), CELL_SHADES)
    for record in kinds.get("macro", []):
        canvas.fill(record[3:], MACRO_FILL)
        canvas.outline(record[3:], MACRO_EDGE, 2)
    canvas.outline(layout["core"], CORE)
    canvas.outline(layout["die"], DIE)
    physical_drawn = len(kinds.get("physical", [])) if arguments.physical == "light" else 0
    lines = [f"database  {arguments.database}: {len(layout['instances'])} instances",
             f"drawn     {len(kinds.get('cell', []))} standard cells, {physical_drawn} physical-only cells "
             f"of {len(kinds.get('physical', []))}, {len(kinds.get('macro', []))} macros, "
             f"{len(kinds.get('unplaced', []))} unplaced left out"]

    # Netlist drop
    missing = []
    if arguments.mark:
        marks = read_marks(arguments.mark)

        # Removed cells go first, so that added cells in their places stay visible on top.
        if arguments.removed_from:
            old = read_layout(arguments.removed_from, Path(work) / "old.json")
            if old["die"] != layout["die"]:
                raise Failed(f"die areas differ: {old['die']} in {arguments.removed_from}, {layout['die']} here")
            found, lost = find(old, marks["removed_cells"])
            for record in found:
                canvas.fill(record[3:], REMOVED, SMALLEST_MARK)
            missing += [f"{name} (removed, in {arguments.removed_from})" for name in lost]
            removed_line = (f"marked    {len(found)} removed cells found in blue at their places in "
                            f"{arguments.removed_from}, {len(lost)} not found")
        else:
            removed_line = f"marked    {len(marks['removed_cells'])} removed cells not drawn, no --removed-from"

        names = marks["added_cells"] + marks["remastered_cells"]
        found, lost = find(layout, names)
        for record in found:
            canvas.fill(record[3:], ADDED, SMALLEST_MARK)
        missing += [f"{name} (added or remastered, in {arguments.database})" for name in lost]
        lines.append(f"marked    {len(found)} added and remastered cells found in red, {len(lost)} not found "
                     f"({len(marks['added_cells'])} added, {len(marks['remastered_cells'])} remastered)")
        lines.append(removed_line)

    # A picture with marks missing would pass for a complete one, so none is written.
    if missing:
        lines += [f"NOT FOUND {name}" for name in missing[:20]]
        if len(missing) > 20:
            lines.append(f"NOT FOUND ... {len(missing) - 20} more")
        lines.append(f"picture   {arguments.picture} not written")
        return lines, missing
    data = png_bytes(canvas.image)
    Path(arguments.picture).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.picture).write_bytes(data)
    lines.append(f"picture   {arguments.picture}: {canvas.width} x {canvas.height} px, {len(data) / 1000:.0f} kB")
    return lines, missing


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of an OpenROAD database as a PNG.")
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--physical", choices=("light", "omit"), default="light",
                        help="draw fillers, taps and decaps lightly or leave them out")
    parser.add_argument("--mark", help="changed cells of a netlist drop (added_cells, removed_cells, "
                                       "remastered_cells)")
    parser.add_argument("--removed-from", help="database before the drop, where the removed cells are placed")
    arguments = parser.parse_args()
    if arguments.removed_from and not arguments.mark:
        parser.error("--removed-from needs --mark")

    try:
        with tempfile.TemporaryDirectory(prefix="placement_picture.") as work:
            lines, missing = draw(arguments, work)
    except Failed as error:
        print(f"FAIL {error}")
        return 1
    print("\n".join(lines))
    if missing:
        print(f"FAIL {len(missing)} marked cells not found")
        return 1
    return 0


if __name__ == "__main__":
    if "--dump" in sys.argv:
        listing_arguments = [item for item in sys.argv[sys.argv.index("--dump") + 1:] if item != "--"]
        if len(listing_arguments) != 2:
            sys.exit("usage: openroad -python placement_picture.py --dump DATABASE LISTING.json")
        dump(*listing_arguments)
    else:
        sys.exit(main())
