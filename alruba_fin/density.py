"""Layer density measured as the kit's density deck measures it."""

import argparse
import dataclasses
import os
import pathlib
import sys
import tomllib

import klayout.db as kdb

# GDS layer, the datatypes that count and the datatypes cut out, as the deck reads them
LAYERS = {
    "Activ": (1, (0, 20, 22), ()),
    "GatPoly": (5, (0, 22), ()),
    "Metal1": (8, (0, 22), (24,)),
    "Metal2": (10, (0, 22), (24,)),
    "Metal3": (30, (0, 22), (24,)),
    "Metal4": (50, (0, 22), (24,)),
    "Metal5": (67, (0, 22), (24,)),
    "TopMetal1": (126, (0, 22), (24,)),
    "TopMetal2": (134, (0, 22), (24,)),
}
DRAWING = 0
FILL = 22
PR_BOUNDARY = (189, 0)
EDGE_SEAL = (39, 4)
DIE_AREA = (189, 4)

TILE_UM = 50.0


class DensityError(RuntimeError):
    pass


@dataclasses.dataclass
class DensityRule:
    layer: str
    window: int = None
    step: int = None
    window_min: float = None
    window_max: float = None
    block_min: float = None
    block_max: float = None
    names: dict = dataclasses.field(default_factory=dict)

    def target(self, margin):
        """Density to fill to: the larger minimum plus the margin."""
        minimums = [value for value in (self.window_min, self.block_min) if value is not None]
        return max(minimums) + margin if minimums else None


@dataclasses.dataclass
class Window:
    box: kdb.Box
    area: float
    metal: dict = dataclasses.field(default_factory=dict)

    def density(self, layer):
        return self.metal.get(layer, 0.0) / self.area if self.area else 0.0

    def um(self, dbu=0.001):
        return [round(value * dbu, 3) for value in (self.box.left, self.box.bottom,
                                                     self.box.right, self.box.top)]


@dataclasses.dataclass
class Measurement:
    chip: kdb.Box
    chip_area: float
    dbu: float
    area: dict
    windows: list
    source: str = "extent"
    bin_boxes: list = dataclasses.field(default_factory=list)
    bin_metal: dict = dataclasses.field(default_factory=dict)
    bin_area: list = dataclasses.field(default_factory=list)

    def block(self, layer):
        return self.area.get(layer, 0.0) / self.chip_area

    def worst(self, layer):
        """The window of lowest density, or None on a chip too small for windows."""
        if not self.windows:
            return None
        return min(self.windows, key=lambda window: (window.density(layer),
                                                     window.box.left, window.box.bottom))

    def violations(self, rules):
        """Rule breaks as (rule, layer, window or None, density, limit)."""
        found = []
        for layer, rule in rules.items():
            if layer not in self.area:
                continue
            density = self.block(layer)
            if rule.block_min is not None and density < rule.block_min:
                found.append((rule.names.get("block_min", "block minimum"), layer, None, density,
                              rule.block_min))
            if rule.block_max is not None and density > rule.block_max:
                found.append((rule.names.get("block_max", "block maximum"), layer, None, density,
                              rule.block_max))
            if rule.window is None:
                continue
            for window in self.windows:
                value = window.density(layer)
                if rule.window_min is not None and value < rule.window_min:
                    found.append((rule.names.get("window_min", "window minimum"), layer, window,
                                  value, rule.window_min))
                if rule.window_max is not None and value > rule.window_max:
                    found.append((rule.names.get("window_max", "window maximum"), layer, window,
                                  value, rule.window_max))
        return found


# Kit rules

def kit_tables(kit):
    """The kit rule file as a dictionary, from a path, a dictionary or a loaded kit."""
    if isinstance(kit, (str, os.PathLike)):
        with open(kit, "rb") as handle:
            return tomllib.load(handle)
    if isinstance(kit, dict):
        return kit
    for name in ("tables", "data", "raw"):
        value = getattr(kit, name, None)
        if isinstance(value, dict) and "density" in value:
            return value
    for name in ("path", "source", "file"):
        value = getattr(kit, name, None)
        if value and pathlib.Path(value).is_file():
            return kit_tables(value)
    raise DensityError("cannot read the density and fill groups of the kit rule file")


def _value(entry):
    if isinstance(entry, dict):
        return entry.get("value")
    return entry


def density_rules(kit, dbu_per_micron=1000):
    tables = kit_tables(kit).get("density")
    if not tables:
        raise DensityError("the kit rule file has no density group")
    rules = {}
    for layer, table in tables.items():
        if layer not in LAYERS:
            raise DensityError(f"density rule for unknown layer {layer}")
        names = {key: table[key].get("rule", key) for key in
                 ("window_min", "window_max", "block_min", "block_max")
                 if isinstance(table.get(key), dict)}
        window = table.get("window_um")
        step = table.get("step_um")
        rules[layer] = DensityRule(
            layer,
            round(_value(window) * dbu_per_micron) if window is not None else None,
            round(_value(step) * dbu_per_micron) if step is not None else None,
            _value(table.get("window_min")), _value(table.get("window_max")),
            _value(table.get("block_min")), _value(table.get("block_max")), names)
        if rules[layer].block_min is None and rules[layer].window_min is None:
            raise DensityError(f"density rule of {layer} has no minimum")
        if rules[layer].window is not None and not rules[layer].step:
            raise DensityError(f"density rule of {layer} has a window but no step")
    return rules


# Windows

def density_windows(chip, size, step):
    """Windows of the deck's window check, which keeps only windows inside the chip box.

    The deck steps windows from the lower left and adds a row along the top
    edge, a column along the right edge and a corner pair where the stepping
    falls short of them. A chip narrower or lower than one window has none.
    """
    width, height = chip.width(), chip.height()
    if width < size or height < size:
        return []
    count_x = 1 + (width - size) // step
    count_y = 1 + (height - size) // step
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top = chip.bottom + height - size
    right = chip.left + width - size
    corners = [(chip.left + i * step, chip.bottom + j * step)
               for j in range(count_y) for i in range(count_x)]
    if need_top:
        corners += [(chip.left + i * step, top) for i in range(max(2, count_x))]
    if need_right:
        corners += [(right, chip.bottom + j * step) for j in range(max(2, count_y))]
    if (need_top and width > size) or (need_right and height > size):
        corners += [(right, top + j * step) for j in range(2)]
    windows = []
    for x, y in corners:
        box = kdb.Box(x, y, x + size, y + size)
        if chip.contains(box.p1) and chip.contains(box.p2) and box not in windows:
            windows.append(box)
    return windows


# Measurement

def chip_of(layout, top):
    """Chip region as the deck picks it: prBoundary, else EdgeSeal, else the layout extent."""
    for (layer, datatype), source in ((PR_BOUNDARY, "prBoundary"), (EDGE_SEAL, "EdgeSeal")):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            region.merge()
            return region, source
    box = top.bbox()
    if box.empty():
        raise DensityError(f"cell {top.name} is empty")
    return kdb.Region(box), "extent"


@dataclasses.dataclass
class Bins:
    """A grid of equal square bins from the chip's lower left, covering the chip."""

    left: int
    bottom: int
    size: int
    columns: int
    rows: int

    @classmethod
    def over(cls, chip, size):
        return cls(chip.left, chip.bottom, size, max(1, -(-chip.width() // size)),
                   max(1, -(-chip.height() // size)))

    def boxes(self):
        return [kdb.Box(self.left + i * self.size, self.bottom + j * self.size,
                        self.left + (i + 1) * self.size, self.bottom + (j + 1) * self.size)
                for j in range(self.rows) for i in range(self.columns)]


class _Sums(kdb.TileOutputReceiver):
    def __init__(self, count, bins):
        self.sums = [0.0] * count
        self.bins = bins
        self.per_bin = [0.0] * (bins.columns * bins.rows) if bins else []

    def put(self, ix, iy, tile, value, dbu, clip):
        for index, area in enumerate(value):
            self.sums[index] += area
        if self.bins:
            self.per_bin[iy * self.bins.columns + ix] += value[0]


def _box_literal(box):
    return f"Box.new({box.left},{box.bottom},{box.right},{box.top})"


def _iterator(cell, index, excluded=(), box=None):
    iterator = cell.begin_shapes_rec(index) if box is None else cell.begin_shapes_rec_touching(index, box)
    if excluded:
        iterator.unselect_cells(sorted(excluded))
    return iterator


def layer_areas(layout, top, layer, boxes, threads=4, excluded=(), extra=None, bins=None):
    """Merged area of one density layer: in total, within each box and within each bin.

    Each tile merges only its own clipped shapes, so no global merge builds
    polygons with thousands of holes. The tiles are the bins when bins are
    given. ``excluded`` cells are left out and ``extra`` (such as new fill)
    is added to the layer.
    """
    number, counted, cut = LAYERS[layer]
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    if bins:
        processor.tile_size(bins.size * layout.dbu, bins.size * layout.dbu)
        processor.tile_origin(bins.left * layout.dbu, bins.bottom * layout.dbu)
        processor.tiles(bins.columns, bins.rows)
    else:
        processor.tile_size(TILE_UM, TILE_UM)
    names, cuts = [], []
    for kind, datatypes in (("d", counted), ("c", cut)):
        for datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is not None:
                processor.input(f"{kind}{datatype}", _iterator(top, index, excluded))
                (names if kind == "d" else cuts).append(f"{kind}{datatype}")
    if extra is not None and not extra.is_empty():
        processor.input("extra", extra)
        names.append("extra")
    if not names:
        return 0.0, [0.0] * len(boxes), [0.0] * (bins.columns * bins.rows if bins else 0)
    material = "(" + " + ".join(names) + ")"
    if cuts:
        material = f"({material} - ({' + '.join(cuts)}))"
    areas = ", ".join(["clipped.area"] + [f"clipped.area({_box_literal(box)})" for box in boxes])
    receiver = _Sums(len(boxes) + 1, bins)
    processor.output("sums", receiver)
    # A layout smaller than one tile runs untiled, with no _tile. A boolean with
    # a box only clips, so the clipped shapes are merged again.
    processor.queue(f"var clipped = (_tile ? ({material} & _tile) : {material}).merged; "
                    f"_output(sums, [{areas}])")
    processor.execute(f"density of {layer}")
    return receiver.sums[0], receiver.sums[1:], receiver.per_bin


class Macros:
    """Large cells measured once per master, hierarchically, and placed by arithmetic.

    A memory holds millions of shapes, which a flat merge would repeat for
    every placement. Top-level shapes over a macro (pin access) are counted
    once by taking off their overlap with the macro's own metal. Block and
    window areas are exact. A bin gets the macro's mean density over the part
    of the macro it covers, since bins only steer where fill goes.
    """

    def __init__(self, layout, top, cells, threads=4):
        self.layout = layout
        self.top = top
        self.cells = set(cells)
        self.store = kdb.DeepShapeStore()
        self.store.threads = threads
        self.merged = {}
        self.placements = [(instance.cell_index, trans) for instance in top.each_inst()
                           if instance.cell_index in self.cells
                           for trans in instance.cell_inst.each_trans()]

    def _merged(self, cell_index, layer):
        key = (cell_index, layer)
        if key not in self.merged:
            number, counted, cut = LAYERS[layer]
            cell = self.layout.cell(cell_index)
            material = kdb.Region()
            slits = kdb.Region()
            for datatypes, target in ((counted, "material"), (cut, "slits")):
                for datatype in datatypes:
                    index = self.layout.find_layer(number, datatype)
                    if index is None:
                        continue
                    region = kdb.Region(cell.begin_shapes_rec(index), self.store)
                    if target == "material":
                        material = region if material.is_empty() else material + region
                    else:
                        slits = region if slits.is_empty() else slits + region
            if not slits.is_empty() and not material.is_empty():
                material = material - slits
            if material.is_empty():
                self.merged[key] = (kdb.Region(), 0.0)
            else:
                merged = material.merged()
                flat = kdb.Region()
                flat.insert(list(merged.each()))
                flat.merged_semantics = False
                self.merged[key] = (flat, merged.area())
        return self.merged[key]

    def _near(self, index, outline):
        """Shapes of the top cell and of its small cells (vias) that touch a macro's outline.

        A recursive iterator would walk through the macro's own hierarchy even
        with the macro unselected, so the instances are visited one level deep.
        """
        found = kdb.Region()
        for shape in self.top.shapes(index).each_touching(outline):
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                found.insert(shape.polygon)
        for instance in self.top.each_touching_inst(outline):
            if instance.cell_index in self.cells:
                continue
            shapes = kdb.Region(instance.cell.begin_shapes_rec(index))
            if shapes.is_empty():
                continue
            for trans in instance.cell_inst.each_trans():
                found.insert(shapes.transformed(trans))
        return found

    def areas(self, layer, boxes, bins=None, extra=None):
        total = 0.0
        inside = [0.0] * len(boxes)
        per_bin = [0.0] * (bins.columns * bins.rows if bins else 0)
        number, counted, _ = LAYERS[layer]
        bin_boxes = bins.boxes() if bins else []
        for cell_index, trans in self.placements:
            merged, area = self._merged(cell_index, layer)
            if not area:
                continue
            back = trans.inverted()
            outline = trans * self.layout.cell(cell_index).bbox()
            above = kdb.Region()
            for datatype in counted:
                index = self.layout.find_layer(number, datatype)
                if index is not None:
                    above.insert(self._near(index, outline))
            if extra is not None:
                above.insert(extra)
            above = above & kdb.Region(outline)
            overlap = kdb.Region()
            if not above.is_empty():
                local = above.transformed(back)
                overlap = merged.interacting(local) & local
            total += area - overlap.area()
            for position, box in enumerate(boxes):
                if box.contains(outline.p1) and box.contains(outline.p2):
                    inside[position] += area - overlap.area()
                elif box.overlaps(outline):
                    local = back * box
                    inside[position] += merged.area(local) - overlap.area(local)
            mean = (area - overlap.area()) / outline.area()
            for position, box in enumerate(bin_boxes):
                if box.overlaps(outline):
                    per_bin[position] += mean * (box & outline).area()
        return total, inside, per_bin


def macro_cells(layout, top, min_area_um2=2500.0):
    """Cells placed in the top cell whose extent passes a size, as in a memory."""
    limit = min_area_um2 / (layout.dbu * layout.dbu)
    return {instance.cell_index for instance in top.each_inst()
            if instance.cell.bbox().area() > limit}


def measure(layout, top, rules=None, layers=None, threads=4, extra=None, bins=None, macros=None):
    """Block and window densities of the layers, as the deck computes them.

    With ``bins`` the metal area of every bin is returned too. ``macros``
    names the cells that are measured once per master (found by size when
    not given).
    """
    layers = list(layers or LAYERS)
    chip_region, source = chip_of(layout, top)
    chip = chip_region.bbox()
    chip_area = chip_region.area()
    window_boxes = []
    if rules:
        for layer in layers:
            rule = rules.get(layer)
            if rule is not None and rule.window:
                for box in density_windows(chip, rule.window, rule.step):
                    if box not in window_boxes:
                        window_boxes.append(box)
    windows = [Window(box, float((chip_region & kdb.Region(box)).area())) for box in window_boxes]
    boxes = [window.box for window in windows]
    bin_boxes = bins.boxes() if bins else []
    bin_area = [float((chip_region & kdb.Region(box)).area()) for box in bin_boxes]
    large = Macros(layout, top, macro_cells(layout, top) if macros is None else macros, threads)
    area = {}
    bin_metal = {}
    for layer in layers:
        added = (extra or {}).get(layer)
        total, inside, per_bin = layer_areas(layout, top, layer, boxes, threads, large.cells, added,
                                             bins)
        macro_total, macro_inside, macro_bins = large.areas(layer, boxes, bins, added)
        area[layer] = total + macro_total
        for window, value, more in zip(windows, inside, macro_inside):
            window.metal[layer] = value + more
        bin_metal[layer] = [a + b for a, b in zip(per_bin, macro_bins)]
    return Measurement(chip, float(chip_area), layout.dbu, area, windows, source, bin_boxes,
                       bin_metal, bin_area)


# Layout of a snapshot

# OpenDB orientation as KLayout's rotation and mirror about the x axis
ORIENTATIONS = {"R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
                "MX": (0, True), "MY": (2, True), "MXR90": (1, True), "MYR90": (3, True)}


def _get(item, key, default=None):
    if isinstance(item, dict):
        return item.get(key, default)
    return getattr(item, key, default)


def _values(collection):
    return list(collection.values()) if isinstance(collection, dict) else list(collection or ())


def placement(master_box, orient, bbox):
    """Transformation that puts a master (LEF size, origin at 0) onto an instance's box."""
    if orient not in ORIENTATIONS:
        raise DensityError(f"unknown orientation {orient}")
    rotation, mirror = ORIENTATIONS[orient]
    turned = kdb.Trans(rotation, mirror, 0, 0) * master_box
    if (turned.width(), turned.height()) != (bbox[2] - bbox[0], bbox[3] - bbox[1]):
        raise DensityError(f"orientation {orient} of a {master_box.width()} x {master_box.height()} "
                           f"master does not give the instance box {bbox}")
    return kdb.Trans(rotation, mirror, bbox[0] - turned.left, bbox[1] - turned.bottom)


class SnapshotLayout:
    """The block as the flow streams it: cells from their GDS, wiring from the snapshot.

    Wires, vias, supply wiring and block pins go on the drawing datatype and
    fill shapes on the fill datatype, as the flow's layer map writes them.
    Top-level shapes are also kept as arrays by layer for the fill step.
    """

    def __init__(self, snapshot, cell_gds):
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / snapshot.meta["dbu_per_micron"]
        for path in cell_gds:
            try:
                self.layout.read(str(path))
            except RuntimeError as error:
                raise DensityError(f"{path}: {error}")
        self.top = self.layout.create_cell(snapshot.meta["block"])
        die = snapshot.meta["die"]
        self.die = kdb.Box(*die)
        self.top.shapes(self.layout.layer(*DIE_AREA)).insert(self.die)
        self.masters = snapshot.masters
        self.cells = {}
        self.instances = []
        self.obstructions = []
        self._place(snapshot)
        self.shapes = {}
        self._wiring(snapshot)

    def _place(self, snapshot):
        for inst in sorted(_values(snapshot.insts), key=lambda item: _get(item, "name")):
            name = _get(inst, "master")
            master = self.masters.get(name)
            if master is None:
                raise DensityError(f"instance {_get(inst, 'name')}: no master {name} in the snapshot")
            if name not in self.cells:
                cell = self.layout.cell(name)
                if cell is None:
                    raise DensityError(f"master {name} is in none of the cell GDS files")
                if list(master.get("origin", [0, 0])) != [0, 0]:
                    raise DensityError(f"master {name} has a LEF origin, which is not supported")
                self.cells[name] = cell
            box = kdb.Box(0, 0, master["width"], master["height"])
            trans = placement(box, _get(inst, "orient"), _get(inst, "bbox"))
            self.instances.append((_get(inst, "name"), name, trans))
            self.obstructions += [list(shape) for shape in _get(inst, "obstructions", ())]
            self.top.insert(kdb.CellInstArray(self.cells[name].cell_index(), trans))

    def _add(self, layer, datatype, rect):
        self.shapes.setdefault((layer, datatype), []).append(rect)

    def _wiring(self, snapshot):
        numbers = {name: spec[0] for name, spec in LAYERS.items()}
        for net in _values(snapshot.nets):
            for shape in _get(net, "shapes", ()):
                if shape[0] in numbers:
                    self._add(numbers[shape[0]], DRAWING, shape[1:5])
        for record in _values(snapshot.special):
            for shape in _get(record, "shapes", ()):
                if shape[0] in numbers:
                    self._add(numbers[shape[0]], DRAWING, shape[1:5])
        for record in _values(snapshot.bterms):
            for shape in _get(record, "shapes", ()):
                if shape[0] in numbers:
                    self._add(numbers[shape[0]], DRAWING, shape[1:5])
        for shape in _values(snapshot.fills):
            if shape[0] not in numbers:
                raise DensityError(f"fill shape on layer {shape[0]}, which the deck does not measure")
            self._add(numbers[shape[0]], FILL, shape[1:5])
        for (layer, datatype), rects in sorted(self.shapes.items()):
            target = self.top.shapes(self.layout.layer(layer, datatype))
            for x1, y1, x2, y2 in rects:
                target.insert(kdb.Box(x1, y1, x2, y2))

    def add_fill(self, layer, rects):
        """Fill shapes of earlier change records, on the layer's fill datatype."""
        if layer not in LAYERS:
            raise DensityError(f"fill record on layer {layer}, which the deck does not measure")
        number = LAYERS[layer][0]
        target = self.top.shapes(self.layout.layer(number, FILL))
        for rect in rects:
            self._add(number, FILL, list(rect))
            target.insert(kdb.Box(*rect))

    def macro_cells(self):
        return {cell.cell_index() for name, cell in self.cells.items()
                if str(self.masters[name].get("class", "")).startswith("BLOCK")}

    def measure(self, rules=None, layers=None, threads=4, extra=None, bins=None):
        return measure(self.layout, self.top, rules, layers, threads, extra, bins, self.macro_cells())


def read_gds(path, top_name=None):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise DensityError(f"{path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise DensityError(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise DensityError(f"{path}: {len(tops)} top cells, name the one to measure")
        top = tops[0]
    return layout, top


def measure_density(gds, layers=None, kit=None, top_name=None, threads=4):
    """Measure a GDS file; with the kit, its windows are measured too."""
    layout, top = read_gds(gds, top_name)
    rules = density_rules(kit) if kit is not None else None
    return measure(layout, top, rules, layers, threads)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m alruba_fin.density",
                                     description="Block and window density of a GDS file")
    parser.add_argument("gds")
    parser.add_argument("top", nargs="?")
    parser.add_argument("--kit", default=str(pathlib.Path(__file__).parents[1] / "kit" / "ihp-sg13g2.toml"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args(argv)
    try:
        rules = density_rules(arguments.kit)
        result = measure_density(arguments.gds, None, arguments.kit, arguments.top, arguments.threads)
    except (DensityError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    dbu = result.dbu
    print(f"chip {result.source} {result.chip.width() * dbu:.3f} x {result.chip.height() * dbu:.3f} um, "
          f"{len(result.windows)} windows")
    print(f"{'layer':<10} {'block %':>8} {'worst window %':>15}  window (um)")
    for layer in LAYERS:
        worst = result.worst(layer)
        text = f"{worst.density(layer) * 100:15.3f}  {worst.um(dbu)}" if worst else f"{'-':>15}"
        print(f"{layer:<10} {result.block(layer) * 100:8.3f} {text}")
    breaks = result.violations(rules)
    for name, layer, window, value, limit in breaks:
        where = window.um(dbu) if window else "block"
        print(f"violation {name} {layer} {where}: {value * 100:.3f}% against {limit * 100:.2f}%")
    # 1 for a broken density rule, 2 for a layout or kit that cannot be measured
    if breaks:
        print(f"{len(breaks)} density violations", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
