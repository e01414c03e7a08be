"""Generated blocks for the density and fill tests, up to full size."""

import pathlib
import random

import klayout.db as kdb

from alruba_fin.snapshot import Net, Snapshot

DBU = 1000
ROW = 3780
SITE = 480
DIRECTIONS = {"Metal1": "H", "Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H",
              "TopMetal1": "V", "TopMetal2": "H"}
PITCH = {"Metal1": 420, "Metal2": 480, "Metal3": 420, "Metal4": 480, "Metal5": 420,
         "TopMetal1": 2280, "TopMetal2": 4000}
WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
         "TopMetal1": 1640, "TopMetal2": 2000}
GDS = {"Activ": (1, 0), "GatPoly": (5, 0), "NWell": (31, 0), "Metal1": (8, 0), "Metal2": (10, 0),
       "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0), "Outline": (189, 4)}


def layers():
    return [{"name": name, "type": "ROUTING", "direction": direction, "pitch": PITCH[name],
             "width": WIDTH[name], "routing_level": level}
            for level, (name, direction) in enumerate(DIRECTIONS.items(), start=1)]


def write_cell_gds(path):
    """A small library: a logic cell, a spacer and a macro with metal up to Metal4.

    The logic cell carries rails, a pin and device layers like a kit cell.
    The macro has no Metal5, so fill may go over it there.
    """
    layout = kdb.Layout()
    layout.dbu = 1.0 / DBU

    def put(cell, layer, *box):
        cell.shapes(layout.layer(*GDS[layer])).insert(kdb.Box(*box))

    logic = layout.create_cell("fl_logic")
    for layer, box in (("Metal1", (0, -220, 2880, 220)), ("Metal1", (0, 3560, 2880, 4000)),
                       ("Metal1", (600, 1000, 900, 2800)), ("Metal1", (1800, 900, 2200, 3000)),
                       ("Activ", (300, 400, 2600, 3300)), ("GatPoly", (1000, 200, 1200, 3500)),
                       ("NWell", (-240, 2100, 3120, 4170)), ("Outline", (0, 0, 2880, ROW))):
        put(logic, layer, *box)
    spacer = layout.create_cell("fl_spacer")
    for layer, box in (("Metal1", (0, -220, 1920, 220)), ("Metal1", (0, 3560, 1920, 4000)),
                       ("Outline", (0, 0, 1920, ROW))):
        put(spacer, layer, *box)
    macro = layout.create_cell("fl_macro")
    put(macro, "Outline", 0, 0, 100000, 80000)
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
        for x in range(1000, 99000, 3000):
            put(macro, layer, x, 1000, x + 1500, 79000)
    put(macro, "Activ", 2000, 2000, 98000, 78000)
    layout.write(str(path))
    return path


def masters():
    rails = [["Metal1", 0, -220, 2880, 220], ["Metal1", 0, 3560, 2880, 4000]]
    return {
        "fl_logic": {"class": "CORE", "filler": False, "width": 2880, "height": ROW, "sites": 6,
                     "origin": [0, 0], "obstructions": [["Metal1", 1800, 900, 2200, 3000]],
                     "pins": {"A": {"direction": "INPUT", "use": "SIGNAL",
                                    "shapes": [["Metal1", 600, 1000, 900, 2800]]},
                              "VDD": {"direction": "INOUT", "use": "POWER", "shapes": rails[1:]},
                              "VSS": {"direction": "INOUT", "use": "GROUND", "shapes": rails[:1]}}},
        "fl_spacer": {"class": "CORE SPACER", "filler": True, "width": 1920, "height": ROW,
                      "sites": 4, "origin": [0, 0], "obstructions": [], "pins": {}},
        "fl_macro": {"class": "BLOCK", "filler": False, "width": 100000, "height": 80000,
                     "sites": 0, "origin": [0, 0],
                     "obstructions": [[layer, 0, 0, 100000, 80000]
                                      for layer in ("Metal1", "Metal2", "Metal3", "Metal4")],
                     "pins": {}},
    }


class Block:
    """A block under construction, turned into a snapshot by ``snapshot()``."""

    def __init__(self, name, width_um, height_um):
        self.name = name
        self.die = [0, 0, int(width_um * DBU), int(height_um * DBU)]
        self.masters = masters()
        self.insts = {}
        self.nets = {}
        self.special = []
        self.fills = []
        self.blockages = []

    def place(self, name, master, x, y, orient="R0"):
        size = self.masters[master]
        width, height = size["width"], size["height"]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        bbox = [x, y, x + width, y + height]
        obstructions = []
        if size["class"] == "BLOCK" and orient == "R0":
            obstructions = [[layer, x + a, y + b, x + c, y + d]
                            for layer, a, b, c, d in size["obstructions"]]
        self.insts[name] = {"name": name, "master": master, "origin": [x, y], "orient": orient,
                            "status": "PLACED", "bbox": bbox, "dont_touch": False, "pins": {},
                            "obstructions": obstructions}

    def wire(self, net, layer, x1, y1, x2, y2, kind="SIGNAL"):
        record = self.nets.setdefault(net, Net(net, kind, False, False, "ROUTED", [], [], [], []))
        record.shapes.append([layer, x1, y1, x2, y2])

    def rows(self, left, bottom, right, top, fill_ratio=0.65, seed=1):
        """Rows of logic cells and spacers, flipped every other row."""
        generator = random.Random(seed)
        count = 0
        for index, y in enumerate(range(bottom, top - ROW + 1, ROW)):
            x = left
            orient = "R0" if index % 2 == 0 else "MX"
            while x + 2880 <= right:
                master = "fl_logic" if generator.random() < fill_ratio else "fl_spacer"
                if x + self.masters[master]["width"] > right:
                    break
                self.place(f"c{count}", master, x, y, orient)
                x += self.masters[master]["width"]
                count += 1
        return count

    def tracks(self, layer, density, area=None, seed=2, net_prefix="n", kind="SIGNAL"):
        """Wires on the layer's tracks, covering about the given share of the area."""
        generator = random.Random(seed)
        left, bottom, right, top = area or self.die
        pitch, width = PITCH[layer], WIDTH[layer]
        horizontal = DIRECTIONS[layer] == "H"
        low, high = (bottom, top) if horizontal else (left, right)
        start, end = (left, right) if horizontal else (bottom, top)
        share = min(density * pitch / width, 0.95)
        number = 0
        for track in range(low + pitch, high - pitch, pitch):
            position = start + generator.randrange(0, 20000)
            while position < end - 1000:
                length = min(generator.randrange(2000, 40000), end - position)
                gap = int(length * (1 - share) / share * generator.uniform(0.5, 1.5)) + 400
                name = f"{net_prefix}{number % 997}"
                if horizontal:
                    self.wire(name, layer, position, track - width // 2, position + length,
                              track + width // 2, kind)
                else:
                    self.wire(name, layer, track - width // 2, position, track + width // 2,
                              position + length, kind)
                number += 1
                position += length + gap
        return number

    def stripes(self, layer, density, width_um=2.0, area=None):
        """Plain stripes of one width across the area, at a pitch giving the density."""
        left, bottom, right, top = area or self.die
        width = int(width_um * DBU)
        pitch = int(round(width / density))
        horizontal = DIRECTIONS[layer] == "H"
        position = (bottom if horizontal else left) + pitch // 2
        while position + width <= (top if horizontal else right):
            if horizontal:
                self.special.append([layer, left, position, right, position + width])
            else:
                self.special.append([layer, position, bottom, position + width, top])
            position += pitch

    def snapshot(self, folder=None):
        special = [{"net": "VDD", "shapes": list(self.special)}] if self.special else []
        return Snapshot(
            folder=pathlib.Path(folder or "."),
            meta={"format": "alruba-fin-snapshot", "version": 1, "block": self.name,
                  "fingerprint": "sha256:generated", "dbu_per_micron": DBU, "die": self.die,
                  "core": self.die, "site": {"name": "CoreSite", "width": SITE, "height": ROW},
                  "rows": [], "layers": layers()},
            layers=layers(), vias={}, masters=self.masters, insts=dict(self.insts),
            nets=dict(self.nets), special=special, bterms={}, fills=list(self.fills),
            blockages=list(self.blockages))


def full_size(cell_gds_folder, seed=3):
    """A block of about 35,000 cells on 1.2 x 1.2 mm with eight macros, for timing the step."""
    block = Block("full", 1200, 1200)
    for index in range(8):
        x = 20000 if index % 2 == 0 else 1080000
        y = 40000 + (index // 2) * 280000
        block.place(f"m{index}", "fl_macro", x, y)
    block.rows(140000, 20160, 1060000, 420000, seed=seed)
    for layer, share in (("Metal2", 0.22), ("Metal3", 0.24), ("Metal4", 0.16), ("Metal5", 0.08)):
        block.tracks(layer, share, area=(140000, 20000, 1060000, 1180000), seed=seed + len(layer))
    block.tracks("Metal4", 0.10, area=(300000, 300000, 500000, 500000), seed=seed, net_prefix="clk",
                 kind="CLOCK")
    block.stripes("TopMetal1", 0.06, width_um=10.0)
    block.stripes("TopMetal2", 0.06, width_um=10.0)
    return block


def tile_violations(built, layer, rects, rules):
    """Rule breaks of fill rectangles on one layer, found with KLayout's own checks.

    Space to the layer's metal covers every shape of the layer's GDS number in
    the layout (wiring, cells, macros). Front-end fill is checked against the
    cell extents instead, since it may not go over a cell.
    """
    from alruba_fin import density, fill

    layout, top = built.layout, built.top
    number = density.LAYERS[layer][0]
    tiles = kdb.Region([kdb.Box(*rect) for rect in rects])
    tiles.merged_semantics = True
    found = {}
    sizes = [(polygon.bbox().width(), polygon.bbox().height()) for polygon in tiles.merged().each()]
    found["max size"] = sum(1 for size in sizes if max(size) > rules.max_length)
    found["min size"] = sum(1 for size in sizes if min(size) < rules.min_width)
    if layer.startswith("TopMetal"):
        found["min size"] += sum(1 for size in sizes if min(size) < rules.min_length)
    found["width"] = tiles.width_check(rules.min_width).count()
    found["space"] = tiles.space_check(rules.space).count()
    found["grid"] = sum(1 for rect in rects if any(value % fill.GRID for value in rect))
    if layer in fill.FRONT_END:
        cells = kdb.Region()
        for _, master, trans in built.instances:
            cells.insert(trans * built.cells[master].bbox())
        others = cells
    else:
        others = kdb.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                others.insert(kdb.Region(top.begin_shapes_rec(index)))
        for shape in built.obstructions:
            if shape[0] == layer:
                others.insert(kdb.Box(*shape[1:5]))
    found["overlap"] = (others & tiles).count()
    found["space to others"] = others.separation_check(tiles, rules.space_to_metal).count()
    return {rule: count for rule, count in found.items() if count}
