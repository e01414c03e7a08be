"""Hand-made snapshots in the exporter's format, for tests without a database."""

import json
import pathlib

from alruba_fin.odb import layout

LAYERS = [
    {"name": "Metal1", "type": "ROUTING", "routing_level": 1, "direction": "H", "pitch": 420,
     "width": 160},
    {"name": "Via1", "type": "CUT", "routing_level": 0, "direction": None, "pitch": None,
     "width": 190},
    {"name": "Metal2", "type": "ROUTING", "routing_level": 2, "direction": "V", "pitch": 480,
     "width": 200},
    {"name": "Via2", "type": "CUT", "routing_level": 0, "direction": None, "pitch": None,
     "width": 190},
    {"name": "Metal3", "type": "ROUTING", "routing_level": 3, "direction": "H", "pitch": 420,
     "width": 200},
]
VIAS = {
    "Via1_YY": {"kind": "tech", "cut_layer": "Via1", "bottom": "Metal1", "top": "Metal2",
                "cuts": 1, "shapes": [["Metal1", -105, -145, 105, 145],
                                      ["Metal2", -100, -145, 100, 145],
                                      ["Via1", -95, -95, 95, 95]]},
    "Via2_YX": {"kind": "tech", "cut_layer": "Via2", "bottom": "Metal2", "top": "Metal3",
                "cuts": 1, "shapes": [["Metal2", -105, -145, 105, 145],
                                      ["Metal3", -145, -100, 145, 100],
                                      ["Via2", -95, -95, 95, 95]]},
}
SITE = {"name": "CoreSite", "width": 480, "height": 3780}


def inverter():
    return {"class": "CORE", "width": 1440, "height": 3780, "filler": False, "sites": 3,
            "origin": [0, 0], "obstructions": [],
            "pins": {"A": {"direction": "INPUT", "use": "SIGNAL",
                           "shapes": [["Metal1", 310, 1520, 625, 1850]],
                           "gate_area_um2": {"Metal1": 0.2418}, "diff_area_um2": {}},
                     "Y": {"direction": "OUTPUT", "use": "SIGNAL",
                           "shapes": [["Metal1", 855, 610, 1085, 3175]],
                           "gate_area_um2": {}, "diff_area_um2": {"Metal1": 0.6324}}}}


def filler(sites):
    return {"class": "CORE SPACER", "width": sites * 480, "height": 3780, "filler": True,
            "sites": sites, "origin": [0, 0], "obstructions": [], "pins": {}}


def two_cell_block():
    """Two inverters in one row joined by a wire over Metal1 to Metal3, and a filler."""
    insts = [
        {"name": "u1", "master": "sg13g2_inv_1", "origin": [960, 0], "orient": "R0"},
        {"name": "u2", "master": "sg13g2_inv_1", "origin": [3840, 0], "orient": "R0"},
        {"name": "f1", "master": "sg13g2_fill_2", "origin": [2400, 0], "orient": "R0"},
    ]
    wire = [["PATH", "Metal1", "ROUTED"], ["POINT", 1930, 1890], ["TECH_VIA", "Via1_YY"],
            ["POINT", 1930, 5000], ["TECH_VIA", "Via2_YX"], ["POINT", 4310, 5000],
            ["TECH_VIA", "Via2_YX"], ["POINT", 4310, 1685], ["TECH_VIA", "Via1_YY"]]
    nets = [{"name": "n1", "type": "SIGNAL", "terms": [["u1", "Y"], ["u2", "A"]], "wire": wire},
            {"name": "VDD", "type": "POWER", "special": True, "terms": [], "wire": []}]
    return insts, nets


def write_snapshot(folder, insts, nets, block="hand", die=(0, 0, 20000, 20000), fills=()):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    masters = {"sg13g2_inv_1": inverter(), "sg13g2_fill_2": filler(2),
               "sg13g2_fill_1": filler(1)}
    geometry = layout.WireGeometry({layer["name"]: layer["width"] for layer in LAYERS
                                    if layer["type"] == "ROUTING"}, VIAS)
    inst_records = []
    for inst in insts:
        master = masters[inst["master"]]
        origin, orient = inst["origin"], inst["orient"]
        inst_records.append(dict(
            inst, status=inst.get("status", "PLACED"), dont_touch=inst.get("dont_touch", False),
            bbox=layout.transform_rect(orient, origin, [0, 0, master["width"], master["height"]]),
            pins={name: layout.transform_shapes(orient, origin, pin["shapes"])
                  for name, pin in master["pins"].items()},
            obstructions=[]))
    net_records = []
    for net in nets:
        shapes, vias = geometry.walk(net["wire"])
        net_records.append({"name": net["name"], "type": net["type"],
                            "special": net.get("special", False),
                            "dont_touch": net.get("dont_touch", False),
                            "wire_type": net.get("wire_type", "ROUTED"),
                            "terms": sorted(net["terms"]), "wire": net["wire"],
                            "shapes": sorted(shapes), "vias": vias})
    fingerprint = layout.fingerprint(
        block, list(die),
        [(item["name"], item["master"], item["origin"], item["orient"], item["status"])
         for item in inst_records],
        [(net["name"], net["type"], net["wire"]) for net in net_records], list(fills))
    meta = {"format": "alruba-fin-snapshot", "version": 1, "block": block,
            "fingerprint": fingerprint, "dbu_per_micron": 1000, "die": list(die),
            "core": list(die), "site": SITE,
            "rows": [{"name": "ROW_0", "origin": [0, 0], "orientation": "R0",
                      "site_count": die[2] // 480, "site": "CoreSite", "spacing": 480}],
            "layers": LAYERS, "rules": {}}
    (folder / "meta.json").write_text(json.dumps(meta, sort_keys=True, indent=1) + "\n")
    (folder / "vias.json").write_text(json.dumps(VIAS, sort_keys=True, indent=1) + "\n")
    (folder / "masters.json").write_text(json.dumps(masters, sort_keys=True, indent=1) + "\n")
    for name, records, key in (("insts.jsonl", inst_records, "name"),
                               ("nets.jsonl", net_records, "name")):
        lines = [json.dumps(record, sort_keys=True, separators=(",", ":"))
                 for record in sorted(records, key=lambda record: record[key])]
        (folder / name).write_text("".join(line + "\n" for line in lines))
    (folder / "fills.jsonl").write_text("".join(json.dumps(list(fill)) + "\n"
                                                for fill in sorted(fills)))
    for name in ("special.jsonl", "bterms.jsonl", "blockages.jsonl"):
        (folder / name).write_text("")
    return folder
