"""GDS writing around the flow's def2stream.py (runs in the core, with KLayout's module)."""

import os
import pathlib
import re
import subprocess

from ..context import InputError, StepError

DEF2STREAM = "util/def2stream.py"


def flow_home():
    home = os.environ.get("FLOW_HOME")
    if not home or not (pathlib.Path(home) / DEF2STREAM).is_file():
        raise StepError("FLOW_HOME is not set to an OpenROAD-flow-scripts flow folder "
                        f"with {DEF2STREAM}")
    return pathlib.Path(home)


def map_file(layer_map):
    """Layer map file of a .lyt: the one it names, else a .map file beside it."""
    layer_map = pathlib.Path(layer_map)
    text = layer_map.read_text()
    for found in re.findall(r"<map-file>([^<]+)</map-file>", text):
        path = pathlib.Path(found.strip())
        if not path.is_absolute():
            path = layer_map.parent / path
        if path.is_file():
            return path
    beside = sorted(layer_map.parent.glob("*.map"))
    if not beside:
        raise InputError(f"{layer_map}: names no layer map file and has none beside it")
    return beside[0]


def write_technology(layer_map, lef_files, target):
    """Run-time copy of the .lyt whose LEF paths are absolute.

    The .lyt's LEF paths count from the DEF's folder, and a DEF streamed with
    LEFs that are not found loses its vias with warnings only.
    """
    text = pathlib.Path(layer_map).read_text()
    lefs = "".join(f"<lef-files>{pathlib.Path(path).resolve()}</lef-files>" for path in lef_files)
    text, count = re.subn(r"<lef-files>.*?</lef-files>|<lef-files\s*/>", lambda _: "", text,
                          flags=re.S)
    if count == 0:
        raise InputError(f"{layer_map}: has no <lef-files> entry to point at the LEF files")
    text = re.sub(r"(<lefdef>)", lambda match: match.group(1) + lefs, text, count=1)
    mapping = f"<map-file>{map_file(layer_map).resolve()}</map-file>"
    text = re.sub(r"<map-file>.*?</map-file>|<map-file\s*/>", lambda _: mapping, text, flags=re.S)
    pathlib.Path(target).write_text(text)
    return pathlib.Path(target)


def allow_empty(layer_map):
    """Cells that may be empty in the GDS, as the platform beside the .lyt lists them."""
    if os.environ.get("GDS_ALLOW_EMPTY"):
        return os.environ["GDS_ALLOW_EMPTY"]
    config = pathlib.Path(layer_map).parent / "config.mk"
    if config.is_file():
        match = re.search(r"^\s*export\s+GDS_ALLOW_EMPTY\s*\??=\s*(.+)$", config.read_text(),
                          re.M)
        if match:
            return match.group(1).strip()
    return ""


def stream(definition, design, cell_gds, technology, target, log, layer_map, timeout=None):
    command = ["klayout", "-zz", "-rd", f"design_name={design}", "-rd", f"in_def={definition}",
               "-rd", "in_files=" + " ".join(str(path) for path in cell_gds),
               "-rd", "seal_file=", "-rd", f"out_file={target}",
               "-rd", f"tech_file={technology}", "-rd", "layer_map=",
               "-r", str(flow_home() / DEF2STREAM)]
    environment = dict(os.environ, GDS_ALLOW_EMPTY=allow_empty(layer_map))
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise StepError(f"def2stream.py timed out after {timeout} s, see {log}") from None
    errors = [line for line in pathlib.Path(log).read_text(errors="replace").splitlines()
              if line.startswith("[ERROR]")]
    if done.returncode != 0 or errors or not pathlib.Path(target).is_file():
        detail = errors[0] if errors else f"status {done.returncode}"
        raise StepError(f"def2stream.py failed ({detail}), see {log}")


def layer_numbers(layer_map):
    """GDS layer and datatype of each LEF layer's routing and via shapes."""
    numbers = {}
    for line in map_file(layer_map).read_text().splitlines():
        parts = line.split()
        if len(parts) != 4 or line.lstrip().startswith("#"):
            continue
        name, purposes, layer, datatype = parts
        if {"NET", "VIA"} & set(purposes.split(",")) and layer.isdigit() and datatype.isdigit():
            numbers.setdefault(name, (int(layer), int(datatype)))
    return numbers


def fill_layer(layer_map, name):
    """GDS layer of a front-end fill record, from the kit's layer properties beside the .lyt."""
    if re.fullmatch(r"\d+/\d+", name):
        return tuple(int(part) for part in name.split("/"))
    wanted = {name, f"{name}.filler"}
    for properties in sorted(pathlib.Path(layer_map).parent.glob("*.lyp")):
        text = properties.read_text()
        for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            label = re.search(r"<name>\s*([^<]*?)\s*</name>", entry)
            source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
            if label and source and label.group(1) in wanted:
                return int(source.group(1)), int(source.group(2))
    raise InputError(f"gds_fill layer {name} is not in the layer properties beside {layer_map}")


def add_fill(target, records, layer_map):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(target))
    top = layout.top_cell()
    for record in records:
        layer, datatype = fill_layer(layer_map, record["layer"])
        index = layout.layer(layer, datatype)
        for x1, y1, x2, y2 in record["rects"]:
            top.shapes(index).insert(kdb.Box(x1, y1, x2, y2))
    layout.write(str(target))


def routed_cuts(target, layer_map, cut_layers):
    """Cut shapes of the top cell and its via cells, by LEF cut layer."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(target))
    top = layout.top_cell()
    numbers = layer_numbers(layer_map)
    placed = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_"):
            placed[cell.cell_index()] = placed.get(cell.cell_index(), 0) + instance.size()
    counts = {}
    for name in cut_layers:
        if name not in numbers:
            raise InputError(f"{map_file(layer_map)}: no GDS layer for cut layer {name}")
        index = layout.find_layer(*numbers[name])
        if index is None:
            counts[name] = 0
            continue
        total = top.shapes(index).size()
        for cell_index, count in placed.items():
            shapes = layout.begin_shapes(cell_index, index)
            inside = 0
            while not shapes.at_end():
                inside += 1
                shapes.next()
            total += inside * count
        counts[name] = total
    return counts
