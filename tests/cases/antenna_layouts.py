"""Hand-made snapshots for the antenna tests: one gate fed over a long Metal2 wire."""

import json
import pathlib

from alruba_fin.odb import layout

# Layers, vias and cells as the ihp-sg13g2 technology and cell LEFs give them
LAYERS = [
    {"name": "GatPoly", "type": "MASTERSLICE", "routing_level": 0, "direction": None, "pitch": None,
     "width": None},
    {"name": "Cont", "type": "CUT", "routing_level": 0, "direction": None, "pitch": None, "width": 160},
    {"name": "Metal1", "type": "ROUTING", "routing_level": 1, "direction": "H", "pitch": 420, "width": 160},
    {"name": "Via1", "type": "CUT", "routing_level": 0, "direction": None, "pitch": None, "width": 190},
    {"name": "Metal2", "type": "ROUTING", "routing_level": 2, "direction": "V", "pitch": 480, "width": 200},
    {"name": "Via2", "type": "CUT", "routing_level": 0, "direction": None, "pitch": None, "width": 190},
    {"name": "Metal3", "type": "ROUTING", "routing_level": 3, "direction": "H", "pitch": 420, "width": 200},
    {"name": "Via3", "type": "CUT", "routing_level": 0, "direction": None, "pitch": None, "width": 190},
    {"name": "Metal4", "type": "ROUTING", "routing_level": 4, "direction": "V", "pitch": 480, "width": 200},
]


def _via(cut, bottom, top, low, high):
    return {"kind": "tech", "cut_layer": cut, "bottom": bottom, "top": top, "cuts": 1,
            "shapes": [[bottom, *low], [cut, -95, -95, 95, 95], [top, *high]]}


ALONG_Y = [-105, -145, 105, 145]
ALONG_X = [-145, -105, 145, 105]
VIAS = {
    "Via1_YY": _via("Via1", "Metal1", "Metal2", ALONG_Y, [-100, -145, 100, 145]),
    "Via2_YX": _via("Via2", "Metal2", "Metal3", ALONG_Y, [-145, -100, 145, 100]),
    "Via2_YY": _via("Via2", "Metal2", "Metal3", ALONG_Y, [-100, -145, 100, 145]),
    "Via2_XX": _via("Via2", "Metal2", "Metal3", ALONG_X, [-145, -100, 145, 100]),
    "Via3_XY": _via("Via3", "Metal3", "Metal4", ALONG_X, [-100, -145, 100, 145]),
    "Via3_XX": _via("Via3", "Metal3", "Metal4", ALONG_X, [-145, -100, 145, 100]),
}
SITE = {"name": "CoreSite", "width": 480, "height": 3780}
GATE_AREA_UM2 = 0.2418
DRIVER_DIFF_UM2 = 0.6324
DIODE_DIFF_UM2 = 2.0154


def inverter():
    return {"class": "CORE", "width": 1440, "height": 3780, "filler": False, "sites": 3,
            "origin": [0, 0], "obstructions": [],
            "pins": {"A": {"direction": "INPUT", "use": "SIGNAL",
                           "shapes": [["Metal1", 310, 1520, 625, 1850]],
                           "gate_area_um2": {"Metal1": GATE_AREA_UM2}, "diff_area_um2": {}},
                     "Y": {"direction": "OUTPUT", "use": "SIGNAL",
                           "shapes": [["Metal1", 855, 610, 1085, 3175]],
                           "gate_area_um2": {}, "diff_area_um2": {"Metal1": DRIVER_DIFF_UM2}}}}


def diode():
    return {"class": "CORE ANTENNACELL", "width": 1440, "height": 3780, "filler": False, "sites": 3,
            "origin": [0, 0], "obstructions": [],
            "pins": {"A": {"direction": "INPUT", "use": "SIGNAL",
                           "shapes": [["Metal1", 405, 570, 1050, 1160], ["Metal1", 380, 2080, 980, 2680],
                                      ["Metal1", 380, 1130, 630, 2680]],
                           "gate_area_um2": {}, "diff_area_um2": {"Metal1": DIODE_DIFF_UM2}},
                     "VDD": {"direction": "INOUT", "use": "POWER",
                             "shapes": [["Metal1", 0, 3560, 1440, 4000]], "gate_area_um2": {},
                             "diff_area_um2": {}},
                     "VSS": {"direction": "INOUT", "use": "GROUND",
                             "shapes": [["Metal1", 0, -220, 1440, 220]], "gate_area_um2": {},
                             "diff_area_um2": {}}}}


def filler(sites):
    return {"class": "CORE SPACER", "width": sites * 480, "height": 3780, "filler": True,
            "sites": sites, "origin": [0, 0], "obstructions": [], "pins": {}}


MASTERS = {"sg13g2_inv_1": inverter(), "sg13g2_antennanp": diode(), "sg13g2_fill_1": filler(1),
           "sg13g2_fill_2": filler(2), "sg13g2_fill_4": filler(4)}
GEOMETRY = layout.WireGeometry({layer["name"]: layer["width"] for layer in LAYERS
                                if layer["type"] == "ROUTING"}, VIAS)


def pin_point(inst, pin):
    """On-grid point in the middle of an R0 cell's pin."""
    _, x1, y1, x2, y2 = MASTERS[inst["master"]]["pins"][pin]["shapes"][0]
    x = inst["origin"][0] + (x1 + x2) // 2
    y = inst["origin"][1] + (y1 + y2) // 2
    return x - x % 5, y - y % 5


def long_net(metal2_um, fillers=True, row_orient="R0", gate_x=40320):
    """Driver and gate in one row, the gate fed over a vertical Metal2 wire of metal2_um.

    The driver's pin goes up to Metal3 at once, so on Metal2 the gate sees its
    own wire alone and on Metal3 the driver's diffusion.
    """
    driver = {"name": "u_drv", "master": "sg13g2_inv_1", "origin": [4800, 0], "orient": "R0"}
    gate = {"name": "u_gate", "master": "sg13g2_inv_1", "origin": [gate_x, 0], "orient": "R0"}
    insts = [driver, gate]
    if fillers:
        # Sites left and right of the gate: 2 + 2 on the left, 4 on the right
        for name, master, x in (("f_left_a", "sg13g2_fill_2", gate_x - 1920),
                                ("f_left_b", "sg13g2_fill_2", gate_x - 960),
                                ("f_right", "sg13g2_fill_4", gate_x + 1440)):
            insts.append({"name": name, "master": master, "origin": [x, 0], "orient": "R0"})
    gx, gy = pin_point(gate, "A")
    dx, dy = pin_point(driver, "Y")
    top = gy + int(round(metal2_um * 1000))
    top -= top % 5
    wire = [["PATH", "Metal2", "ROUTED"], ["POINT", gx, gy], ["POINT", gx, top],
            ["PATH", "Metal3", "ROUTED"], ["POINT", dx, top], ["POINT", gx, top],
            ["PATH", "Metal1", "ROUTED"], ["POINT", gx, gy], ["TECH_VIA", "Via1_YY"],
            ["PATH", "Metal2", "ROUTED"], ["POINT", gx, top], ["TECH_VIA", "Via2_YX"],
            ["PATH", "Metal1", "ROUTED"], ["POINT", dx, dy], ["TECH_VIA", "Via1_YY"],
            ["PATH", "Metal2", "ROUTED"], ["POINT", dx, dy], ["TECH_VIA", "Via2_YX"],
            ["PATH", "Metal3", "ROUTED"], ["POINT", dx, dy], ["POINT", dx, top]]
    # The last path is a wrong-way Metal3 stub up from the driver, kept simple on purpose
    nets = [{"name": "n1", "type": "SIGNAL", "terms": [["u_drv", "Y"], ["u_gate", "A"]], "wire": wire}]
    return insts, nets, {"gate": "u_gate/A", "net": "n1", "entry": (gx, gy), "top": top,
                         "row_orient": row_orient}


def write(folder, insts, nets, die=(0, 0, 100000, 400000), row_orient="R0"):
    """Writes a snapshot folder in the exporter's format."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    inst_records = []
    for inst in insts:
        master = MASTERS[inst["master"]]
        origin, orient = inst["origin"], inst["orient"]
        inst_records.append(dict(
            inst, status="PLACED", dont_touch=False,
            bbox=layout.transform_rect(orient, origin, [0, 0, master["width"], master["height"]]),
            pins={name: layout.transform_shapes(orient, origin, pin["shapes"])
                  for name, pin in master["pins"].items()},
            obstructions=[]))
    net_records = []
    for net in nets:
        shapes, vias = GEOMETRY.walk(net["wire"])
        net_records.append({"name": net["name"], "type": net["type"], "special": False,
                            "dont_touch": net.get("dont_touch", False),
                            "wire_type": net.get("wire_type", "ROUTED"),
                            "terms": sorted(net["terms"]), "wire": net["wire"],
                            "shapes": sorted(shapes), "vias": vias})
    fingerprint = layout.fingerprint(
        "antenna", list(die),
        [(item["name"], item["master"], item["origin"], item["orient"], item["status"])
         for item in inst_records],
        [(net["name"], net["type"], net["wire"]) for net in net_records], [])
    meta = {"format": "alruba-fin-snapshot", "version": 1, "block": "antenna",
            "fingerprint": fingerprint, "dbu_per_micron": 1000, "die": list(die), "core": list(die),
            "site": SITE, "layers": LAYERS, "rules": {},
            "rows": [{"name": "ROW_0", "origin": [0, 0], "orientation": row_orient,
                      "site_count": die[2] // 480, "site": "CoreSite", "spacing": 480}]}
    (folder / "meta.json").write_text(json.dumps(meta, sort_keys=True, indent=1) + "\n")
    (folder / "vias.json").write_text(json.dumps(VIAS, sort_keys=True, indent=1) + "\n")
    (folder / "masters.json").write_text(json.dumps(MASTERS, sort_keys=True, indent=1) + "\n")
    for name, records in (("insts.jsonl", inst_records), ("nets.jsonl", net_records)):
        lines = [json.dumps(record, sort_keys=True, separators=(",", ":"))
                 for record in sorted(records, key=lambda record: record["name"])]
        (folder / name).write_text("".join(line + "\n" for line in lines))
    for name in ("fills.jsonl", "special.jsonl", "bterms.jsonl", "blockages.jsonl"):
        (folder / name).write_text("")
    return folder


def union_area(rects):
    """Area of a union of rectangles by brute force over the coordinate grid."""
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({r[1] for r in rects} | {r[3] for r in rects})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(r[0] <= x1 and x2 <= r[2] and r[1] <= y1 and y2 <= r[3] for r in rects):
                area += (x2 - x1) * (y2 - y1)
    return area


def length_for(ratio, fillers=True):
    """Metal2 length (um) that puts the gate's cumulative Metal2 ratio at ratio, by bisection."""
    low, high = 1.0, 400.0
    for _ in range(60):
        middle = (low + high) / 2
        if metal2_ratio(middle, fillers) < ratio:
            low = middle
        else:
            high = middle
    return high


def metal2_ratio(metal2_um, fillers=True):
    """Our own cumulative Metal2 ratio of the gate: its Metal1 outside the pin and its Metal2."""
    insts, nets, info = long_net(metal2_um, fillers)
    shapes = GEOMETRY.shapes(nets[0]["wire"])
    gx, gy = info["entry"]
    pin_shapes = MASTERS["sg13g2_inv_1"]["pins"]["A"]["shapes"]
    gate_pin = layout.transform_shapes("R0", insts[1]["origin"], pin_shapes)[0]
    metal1 = [s[1:] for s in shapes if s[0] == "Metal1" and s[1] < gx + 1000 and s[3] > gx - 1000]
    metal1_area = union_area(metal1 + [gate_pin[1:]]) - union_area([gate_pin[1:]])
    metal2 = [s[1:] for s in shapes if s[0] == "Metal2" and s[1] < gx + 1000 and s[3] > gx - 1000]
    return (metal1_area + union_area(metal2)) / 1e6 / GATE_AREA_UM2
