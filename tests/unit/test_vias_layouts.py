"""Hand-made routed layouts for the rule and via tests, and checks of the builder itself."""

import json
import pathlib

from alruba_fin.snapshot import Net, Snapshot

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = ROOT / "kit" / "ihp-sg13g2.toml"

LAYERS = [
    ("Metal1", "ROUTING", "H", 160), ("Via1", "CUT", None, 190), ("Metal2", "ROUTING", "V", 200),
    ("Via2", "CUT", None, 190), ("Metal3", "ROUTING", "H", 200), ("Via3", "CUT", None, 190),
    ("Metal4", "ROUTING", "V", 200), ("Via4", "CUT", None, 190), ("Metal5", "ROUTING", "H", 200),
]
WIDTH = {name: width for name, kind, _, width in LAYERS if kind == "ROUTING"}
BELOW_ABOVE = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"),
               "Via3": ("Metal3", "Metal4"), "Via4": ("Metal4", "Metal5")}


def tech_via(name):
    """A single-cut via of the technology LEF, such as Via2_XY.

    The letters give the long axis of the bottom and the top pad. Pads are
    0.29 um long, 0.21 um wide below and 0.20 um wide above.
    """
    cut, letters = name.split("_")
    below, above = BELOW_ABOVE[cut]

    def pad(letter, half):
        return [-145, -half, 145, half] if letter == "X" else [-half, -145, half, 145]

    return {"kind": "tech", "cut_layer": cut, "bottom": below, "top": above, "cuts": 1,
            "shapes": [[below, *pad(letters[0], 105)], [cut, -95, -95, 95, 95],
                       [above, *pad(letters[1], 100)]]}


def wire_rect(layer, x1, y1, x2, y2):
    """A wire between two centre points with half-width extensions, as the router draws it."""
    half = WIDTH[layer] // 2
    return [min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half]


class NetBuilder:
    def __init__(self, layout, name, kind, dont_touch, wire_type):
        self.layout = layout
        self.net = Net(name=name, type=kind, special=False, dont_touch=dont_touch,
                       wire_type=wire_type, terms=[], wire=[], shapes=[], vias=[])

    def wire(self, layer, x1, y1, x2, y2):
        self.net.wire += [["PATH", layer, self.net.wire_type], ["POINT", x1, y1], ["POINT", x2, y2]]
        self.net.shapes.append([layer, *wire_rect(layer, x1, y1, x2, y2)])
        return self

    def via(self, name, x, y, definition=None):
        definition = definition or tech_via(name)
        self.layout.vias[name] = definition
        self.net.wire += [["PATH", definition["bottom"], self.net.wire_type], ["POINT", x, y]]
        self.net.wire.append(["TECH_VIA" if definition["kind"] == "tech" else "VIA", name])
        self.net.vias.append({"op": len(self.net.wire) - 1, "name": name, "x": x, "y": y,
                              "cut_layer": definition["cut_layer"], "cuts": definition["cuts"]})
        for layer, x1, y1, x2, y2 in definition["shapes"]:
            self.net.shapes.append([layer, x + x1, y + y1, x + x2, y + y2])
        return self

    def pin(self, inst, pin, layer, rect):
        self.layout.pin(inst, pin, self.net.name, layer, rect)
        return self


class Layout:
    def __init__(self, die=(0, 0, 40000, 40000), name="unit"):
        self.die = list(die)
        self.name = name
        self.nets = {}
        self.builders = {}
        self.vias = {}
        self.insts = {}
        self.special = {}
        self.fills = []
        self.blockages = []

    def net(self, name, kind="SIGNAL", dont_touch=False, wire_type="ROUTED"):
        """A new net, or more wiring for one made before."""
        if name not in self.builders:
            self.builders[name] = NetBuilder(self, name, kind, dont_touch, wire_type)
            self.nets[name] = self.builders[name].net
        return self.builders[name]

    def inst(self, name):
        if name not in self.insts:
            self.insts[name] = {"name": name, "master": "block", "origin": [0, 0], "orient": "R0",
                                "status": "FIXED", "bbox": list(self.die), "dont_touch": False,
                                "pins": {}, "obstructions": []}
        return self.insts[name]

    def pin(self, inst, pin, net, layer, rect):
        self.inst(inst)["pins"].setdefault(pin, []).append([layer, *rect])
        if net is not None:
            self.nets[net].terms.append([inst, pin])

    def obstruction(self, layer, rect, inst="macro"):
        self.inst(inst)["obstructions"].append([layer, *rect])

    def supply(self, net, layer, rect):
        self.special.setdefault(net, []).append([layer, *rect])

    def fill(self, layer, rect):
        self.fills.append([layer, *rect])

    def meta(self):
        return {"format": "alruba-fin-snapshot", "version": 1, "block": self.name,
                "fingerprint": "sha256:" + "0" * 64, "dbu_per_micron": 1000, "die": self.die,
                "core": self.die, "site": {"name": "CoreSite", "width": 480, "height": 3780}, "rows": [],
                "layers": [{"name": name, "type": kind, "routing_level": 0, "direction": direction,
                            "pitch": None, "width": width} for name, kind, direction, width in LAYERS]}

    def snapshot(self):
        meta = self.meta()
        return Snapshot(folder=None, meta=meta, layers=meta["layers"], vias=dict(self.vias), masters={},
                        insts=dict(self.insts), nets=dict(self.nets),
                        special=[{"net": net, "shapes": shapes} for net, shapes in sorted(self.special.items())],
                        bterms={}, fills=list(self.fills), blockages=list(self.blockages))

    def write(self, folder):
        """The snapshot folder as the exporter writes it."""
        folder = pathlib.Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "meta.json").write_text(json.dumps(self.meta(), sort_keys=True))
        (folder / "vias.json").write_text(json.dumps(self.vias, sort_keys=True))
        (folder / "masters.json").write_text("{}")

        def lines(name, records):
            (folder / name).write_text("".join(json.dumps(record, sort_keys=True) + "\n" for record in records))

        lines("nets.jsonl", [net.record() for _, net in sorted(self.nets.items())])
        lines("insts.jsonl", [inst for _, inst in sorted(self.insts.items())])
        lines("special.jsonl", [{"net": net, "shapes": shapes} for net, shapes in sorted(self.special.items())])
        lines("bterms.jsonl", [])
        lines("fills.jsonl", self.fills)
        lines("blockages.jsonl", self.blockages)
        return folder


def load_test_kit():
    from alruba_fin.kit import load_kit
    return load_kit(KIT)


# The builder
def test_tech_via_matches_the_lef_pads():
    via = tech_via("Via2_XY")
    assert via["shapes"] == [["Metal2", -145, -105, 145, 105], ["Via2", -95, -95, 95, 95],
                             ["Metal3", -100, -145, 100, 145]]


def test_snapshot_holds_the_via_and_its_shapes():
    layout = Layout()
    layout.net("a").wire("Metal2", 5000, 3000, 5000, 5000).via("Via2_XY", 5000, 5000)
    snapshot = layout.snapshot()
    net = snapshot.nets["a"]
    assert net.vias == [{"op": 5, "name": "Via2_XY", "x": 5000, "y": 5000, "cut_layer": "Via2", "cuts": 1}]
    assert ["Via2", 4905, 4905, 5095, 5095] in net.shapes
    assert net.wire[5] == ["TECH_VIA", "Via2_XY"]


def test_written_snapshot_loads(tmp_path):
    from alruba_fin.snapshot import load_snapshot

    layout = Layout()
    layout.net("a").wire("Metal2", 5000, 3000, 5000, 5000).via("Via2_XY", 5000, 5000)
    snapshot = load_snapshot(layout.write(tmp_path / "snapshot"))
    assert snapshot.nets["a"].vias[0]["name"] == "Via2_XY"
