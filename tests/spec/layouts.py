"""Hand-made layouts written in the snapshot format of the specification."""

import hashlib
import json
import pathlib

# Layer stack of the technology LEF (pitch and width in nm)
LAYERS = [
    ("GatPoly", "MASTERSLICE", 0, None, None, None),
    ("Cont", "CUT", 0, None, None, 160),
    ("Metal1", "ROUTING", 1, "H", 420, 160),
    ("Via1", "CUT", 0, None, None, 190),
    ("Metal2", "ROUTING", 2, "V", 480, 200),
    ("Via2", "CUT", 0, None, None, 190),
    ("Metal3", "ROUTING", 3, "H", 420, 200),
    ("Via3", "CUT", 0, None, None, 190),
    ("Metal4", "ROUTING", 4, "V", 480, 200),
    ("Via4", "CUT", 0, None, None, 190),
    ("Metal5", "ROUTING", 5, "H", 420, 200),
    ("TopVia1", "CUT", 0, None, None, 420),
    ("TopMetal1", "ROUTING", 6, "V", 3280, 1640),
    ("TopVia2", "CUT", 0, None, None, 900),
    ("TopMetal2", "ROUTING", 7, "H", 4000, 2000),
]
WIDTH = {name: width for name, kind, _, _, _, width in LAYERS if kind == "ROUTING"}
CUT_BELOW_ABOVE = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"),
                   "Via3": ("Metal3", "Metal4"), "Via4": ("Metal4", "Metal5")}

SITE = {"name": "CoreSite", "width": 480, "height": 3780}


def tech_via(name):
    """Single-cut tech via of the technology LEF, such as Via2_YX.

    The letters give the long direction of the bottom and top pads. Pads are
    0.29 um long, and 0.21 um wide below (0.20 um on Metal2 and up above).
    """
    cut, letters = name.split("_")
    below, above = CUT_BELOW_ABOVE[cut]

    def pad(letter, short):
        return [-145, -short, 145, short] if letter == "X" else [-short, -145, short, 145]

    return {
        "kind": "tech", "cut_layer": cut, "bottom": below, "top": above, "cuts": 1,
        "shapes": [[below, *pad(letters[0], 105)], [cut, -95, -95, 95, 95],
                   [above, *pad(letters[1], 100)]],
    }


def double_via(name, direction):
    """Two-cut via made from a single-cut tech via, second cut at 0.41 um."""
    single = tech_via(name)
    dx, dy = {"E": (410, 0), "W": (-410, 0), "N": (0, 410), "S": (0, -410)}[direction]
    shapes = []
    for layer, x1, y1, x2, y2 in single["shapes"]:
        if layer == single["cut_layer"]:
            shapes.append([layer, x1, y1, x2, y2])
            shapes.append([layer, x1 + dx, y1 + dy, x2 + dx, y2 + dy])
        else:
            shapes.append([layer, min(x1, x1 + dx), min(y1, y1 + dy),
                           max(x2, x2 + dx), max(y2, y2 + dy)])
    return {"kind": "block", "cut_layer": single["cut_layer"], "bottom": single["bottom"],
            "top": single["top"], "cuts": 2, "shapes": shapes}


# Masters with the antenna data of the cell LEF
def inv_1():
    return {
        "class": "CORE", "width": 1440, "height": 3780, "filler": False, "sites": 3,
        "pins": {
            "A": {"direction": "INPUT", "use": "SIGNAL",
                  "shapes": [["Metal1", 310, 1520, 625, 1850]],
                  "gate_area_um2": {"Metal1": 0.2418}, "diff_area_um2": {}},
            "Y": {"direction": "OUTPUT", "use": "SIGNAL",
                  "shapes": [["Metal1", 855, 610, 1085, 3175]],
                  "gate_area_um2": {}, "diff_area_um2": {"Metal1": 0.6324}},
            "VDD": {"direction": "INOUT", "use": "POWER",
                    "shapes": [["Metal1", 0, 3560, 1440, 4000], ["Metal1", 330, 2235, 590, 4000]],
                    "gate_area_um2": {}, "diff_area_um2": {}},
            "VSS": {"direction": "INOUT", "use": "GROUND",
                    "shapes": [["Metal1", 0, -220, 1440, 220], ["Metal1", 330, -220, 590, 1210]],
                    "gate_area_um2": {}, "diff_area_um2": {}},
        },
    }


def filler(sites):
    width = sites * SITE["width"]
    return {"class": "CORE SPACER", "width": width, "height": 3780, "filler": True,
            "sites": sites, "pins": {
                "VDD": {"direction": "INOUT", "use": "POWER",
                        "shapes": [["Metal1", 0, 3560, width, 4000]],
                        "gate_area_um2": {}, "diff_area_um2": {}},
                "VSS": {"direction": "INOUT", "use": "GROUND",
                        "shapes": [["Metal1", 0, -220, width, 220]],
                        "gate_area_um2": {}, "diff_area_um2": {}}}}


def antennanp():
    return {"class": "CORE ANTENNACELL", "width": 1440, "height": 3780, "filler": False,
            "sites": 3, "pins": {
                "A": {"direction": "INPUT", "use": "SIGNAL",
                      "shapes": [["Metal1", 405, 570, 1050, 1160],
                                 ["Metal1", 380, 2080, 980, 2680],
                                 ["Metal1", 380, 1130, 630, 2680]],
                      "gate_area_um2": {}, "diff_area_um2": {"Metal1": 2.0154}}}}


class Net:
    def __init__(self, name, kind="SIGNAL", dont_touch=False, wire_type="ROUTED"):
        self.name = name
        self.kind = kind
        self.dont_touch = dont_touch
        self.wire_type = wire_type
        self.terms = []
        self.routes = []

    def route(self, layer, *items):
        """One path: points (x, y) and via names, a via sits at the last point."""
        self.routes.append((layer, items))
        return self

    def term(self, inst, pin):
        self.terms.append([inst, pin])
        return self


class Layout:
    def __init__(self, name="spec_block", die=(0, 0, 100000, 100000)):
        self.name = name
        self.die = list(die)
        self.masters = {}
        self.insts = []
        self.nets = {}
        self.special = []
        self.bterms = []
        self.fills = []
        self.blockages = []
        self.extra_vias = {}

    def master(self, name, definition):
        self.masters[name] = {"origin": [0, 0], "obstructions": [], **definition}

    def inst(self, name, master, origin, orient="R0", status="PLACED", dont_touch=False):
        self.insts.append({"name": name, "master": master, "origin": list(origin),
                           "orient": orient, "status": status, "dont_touch": dont_touch})

    def net(self, name, **options):
        self.nets[name] = Net(name, **options)
        return self.nets[name]

    def special_shape(self, net, layer, x1, y1, x2, y2):
        self.special.append((net, [layer, x1, y1, x2, y2]))

    # Writing
    def via_definition(self, name):
        if name in self.extra_vias:
            return self.extra_vias[name]
        return tech_via(name)

    def encode(self, net):
        """Wire operations, shapes and vias of a net as the exporter writes them."""
        operations, shapes, vias = [], [], []
        for layer, items in net.routes:
            operations.append(["PATH", layer, net.wire_type])
            current = layer
            last = None
            for item in items:
                if isinstance(item, str):
                    definition = self.via_definition(item)
                    operations.append(["VIA" if definition["kind"] == "block" else "TECH_VIA",
                                       item])
                    x, y = last
                    vias.append({"op": len(operations) - 1, "name": item, "x": x, "y": y,
                                 "cut_layer": definition["cut_layer"],
                                 "cuts": definition["cuts"]})
                    for shape_layer, x1, y1, x2, y2 in definition["shapes"]:
                        shapes.append([shape_layer, x + x1, y + y1, x + x2, y + y2])
                    current = (definition["top"] if current == definition["bottom"]
                               else definition["bottom"])
                else:
                    x, y = item
                    operations.append(["POINT", x, y])
                    if last is not None and tuple(last) != (x, y):
                        half = WIDTH[current] // 2
                        shapes.append([current, min(x, last[0]) - half, min(y, last[1]) - half,
                                       max(x, last[0]) + half, max(y, last[1]) + half])
                    last = (x, y)
        return operations, sorted(shapes), vias

    def inst_record(self, inst):
        master = self.masters[inst["master"]]
        ox, oy = inst["origin"]
        if inst["orient"] not in ("R0", "N"):
            raise ValueError("hand-made layouts place cells in R0 only")
        pins = {name: [[layer, ox + x1, oy + y1, ox + x2, oy + y2]
                       for layer, x1, y1, x2, y2 in pin["shapes"]]
                for name, pin in master["pins"].items()}
        return {**inst, "bbox": [ox, oy, ox + master["width"], oy + master["height"]],
                "pins": pins, "obstructions": []}

    def write(self, folder):
        folder = pathlib.Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        net_records = []
        used_vias = {}
        for name in sorted(self.nets):
            net = self.nets[name]
            operations, shapes, vias = self.encode(net)
            for via in vias:
                used_vias[via["name"]] = self.via_definition(via["name"])
            net_records.append({
                "name": name, "type": net.kind, "special": False,
                "dont_touch": net.dont_touch, "wire_type": net.wire_type,
                "terms": sorted(net.terms), "wire": operations, "shapes": shapes,
                "vias": vias})
        inst_records = [self.inst_record(inst)
                        for inst in sorted(self.insts, key=lambda item: item["name"])]
        special_nets = {}
        for net, shape in self.special:
            special_nets.setdefault(net, []).append(shape)
        special_records = [{"net": net, "shapes": sorted(shapes)}
                           for net, shapes in sorted(special_nets.items())]
        canonical = json.dumps([self.name, self.die, inst_records, net_records,
                                special_records, self.fills], sort_keys=True)
        rows = []
        row_count = (self.die[3] - self.die[1]) // SITE["height"]
        for index in range(row_count):
            rows.append({"name": f"ROW_{index}", "origin": [0, index * SITE["height"]],
                         "orientation": "R0" if index % 2 == 0 else "MX", "site": SITE["name"],
                         "site_count": (self.die[2] - self.die[0]) // SITE["width"],
                         "spacing": SITE["width"]})
        meta = {
            "format": "alruba-fin-snapshot", "version": 1, "block": self.name,
            "fingerprint": "sha256:" + hashlib.sha256(canonical.encode()).hexdigest(),
            "dbu_per_micron": 1000, "die": self.die, "core": self.die, "site": SITE,
            "rows": rows,
            "layers": [{"name": name, "type": kind, "routing_level": level,
                        "direction": direction, "pitch": pitch, "width": width}
                       for name, kind, level, direction, pitch, width in LAYERS],
        }
        write_json(folder / "meta.json", meta)
        write_json(folder / "vias.json", dict(sorted(used_vias.items())))
        write_json(folder / "masters.json", dict(sorted(self.masters.items())))
        write_lines(folder / "insts.jsonl", inst_records)
        write_lines(folder / "nets.jsonl", net_records)
        write_lines(folder / "special.jsonl", special_records)
        write_lines(folder / "bterms.jsonl", sorted(self.bterms, key=lambda item: item["name"]))
        write_lines(folder / "fills.jsonl", sorted(self.fills))
        write_lines(folder / "blockages.jsonl", self.blockages)
        return folder


def write_json(path, data):
    path.write_text(json.dumps(data, sort_keys=True, indent=1) + "\n")


def write_lines(path, records):
    with open(path, "w") as handle:
        for record in records:
            handle.write(json.dumps(record, sort_keys=True) + "\n")
