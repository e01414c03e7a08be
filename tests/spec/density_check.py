"""Our own density measurement, the way the kit's density deck makes its windows.

Windows of 800 um step by 400 um from the chip's lower left corner. Where the
last stepped window falls short of the top or right edge, one more row or
column ends exactly on that edge. Only windows inside the chip count, so a
chip smaller than a window has none. A window's density counts drawing and fill
datatypes inside the chip, less metal slits, and Activ its mask datatype too.
"""

import klayout.db as kdb

GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
              "TopMetal1": 126, "TopMetal2": 134, "Activ": 1, "GatPoly": 5}
DRAWING, FILLER, MASK, SLIT = 0, 22, 20, 24
BOUNDARY = (189, 0)


def window_starts(low, high, size, step):
    if high - low < size:
        return []
    starts = []
    start = low
    while start + size <= high:
        starts.append(start)
        start += step
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def windows(chip, size, step):
    x1, y1, x2, y2 = chip
    return [(x, y, x + size, y + size)
            for x in window_starts(x1, x2, size, step) for y in window_starts(y1, y2, size, step)]


def layer_region(layout, top, layer):
    def read(datatype):
        index = layout.find_layer(GDS_LAYERS[layer], datatype)
        return kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()

    region = read(DRAWING) + read(FILLER)
    if layer == "Activ":
        region += read(MASK)
    elif layer.startswith(("Metal", "TopMetal")):
        region -= read(SLIT)
    region.merge()
    return region


def chip_box(layout, top):
    index = layout.find_layer(*BOUNDARY)
    if index is not None:
        boundary = kdb.Region(top.begin_shapes_rec(index))
        if not boundary.is_empty():
            box = boundary.bbox()
            return (box.left, box.bottom, box.right, box.top)
    box = top.bbox()
    return (box.left, box.bottom, box.right, box.top)


def measure_regions(regions, chip, size_um=800.0, step_um=400.0, dbu=0.001):
    """Block density and window densities of merged regions by layer name."""
    size, step = int(round(size_um / dbu)), int(round(step_um / dbu))
    chip_region = kdb.Region(kdb.Box(*chip))
    chip_area = chip_region.area()
    result = {}
    for layer, region in regions.items():
        inside = region & chip_region
        entry = {"block": inside.area() / chip_area, "windows": []}
        for window in windows(chip, size, step):
            box = kdb.Region(kdb.Box(*window))
            entry["windows"].append((window, (inside & box).area() / box.area()))
        result[layer] = entry
    return result


def measure_gds(path, layers=tuple(GDS_LAYERS), top_name=None):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise ValueError(f"{path}: no top cell")
    chip = chip_box(layout, top)
    regions = {layer: layer_region(layout, top, layer) for layer in layers}
    return measure_regions(regions, chip, dbu=layout.dbu), chip
