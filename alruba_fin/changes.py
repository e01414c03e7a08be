"""Change list: header, records, and their checks."""

import json
import pathlib

from . import __version__
from .odb.layout import ORIENTATIONS, PATH_OPERATIONS, WIRE_TYPES

FORMAT = "alruba-fin-changes"
VERSION = 1
KIT = "ihp-sg13g2"
TOOL = f"alruba-fin {__version__}"
DIRECTIONS = ("E", "W", "N", "S")
REASONS = ("jumper", "diode", "swap")
RECORD_KINDS = ("diode", "swap", "wiring", "via", "fill", "gds_fill")


class ChangeError(ValueError):
    pass


def header(block, fingerprint, dbu_per_micron=1000):
    return {"record": "header", "format": FORMAT, "version": VERSION, "block": block,
            "fingerprint": fingerprint, "kit": KIT, "dbu_per_micron": dbu_per_micron,
            "tool": TOOL}


# Record constructors
def via_record(net, at, old, direction, name, cut_layer, bottom, top, shapes):
    return {"record": "via", "net": net, "at": [int(at[0]), int(at[1])], "old": old,
            "direction": direction,
            "new": {"name": name, "cut_layer": cut_layer, "bottom": bottom, "top": top,
                    "shapes": [list(shape) for shape in shapes]}}


def wiring_record(net, reason, wire):
    return {"record": "wiring", "net": net, "reason": reason,
            "wire": [list(operation) for operation in wire]}


def diode_record(inst, master, origin, orient, net, pin, replaces, fillers):
    return {"record": "diode", "inst": inst, "master": master, "origin": list(origin),
            "orient": orient, "net": net, "pin": pin, "replaces": list(replaces),
            "fillers": [dict(filler, origin=list(filler["origin"])) for filler in fillers]}


def swap_record(inst, old_master, master, old_origin, origin, orient, replaces, fillers):
    return {"record": "swap", "inst": inst, "old_master": old_master, "master": master,
            "old_origin": list(old_origin), "origin": list(origin), "orient": orient,
            "replaces": list(replaces),
            "fillers": [dict(filler, origin=list(filler["origin"])) for filler in fillers]}


def fill_record(layer, rects):
    return {"record": "fill", "layer": layer, "rects": [list(rect) for rect in rects]}


def gds_fill_record(layer, rects):
    return {"record": "gds_fill", "layer": layer, "rects": [list(rect) for rect in rects]}


# Checks of form
def _is_int(value):
    return isinstance(value, int) and not isinstance(value, bool)


def _name(record, key):
    value = record.get(key)
    if not isinstance(value, str) or not value:
        raise ChangeError(f"{key} must be a name, not {value!r}")
    return value


def _point(value, key):
    if not (isinstance(value, list) and len(value) == 2 and all(map(_is_int, value))):
        raise ChangeError(f"{key} must be [x, y] in database units, not {value!r}")


def _rect(value, key):
    if not (isinstance(value, list) and len(value) == 4 and all(map(_is_int, value))):
        raise ChangeError(f"{key} must be [x1, y1, x2, y2], not {value!r}")
    if not (value[0] < value[2] and value[1] < value[3]):
        raise ChangeError(f"{key} {value} is empty or inverted")


def _shape(value, key):
    if not (isinstance(value, list) and len(value) == 5 and isinstance(value[0], str)):
        raise ChangeError(f"{key} must be [layer, x1, y1, x2, y2], not {value!r}")
    _rect(value[1:], key)


def _orient(value, key):
    if value not in ORIENTATIONS:
        raise ChangeError(f"{key} {value!r} is not an orientation")


def _cell_list(record, allow_empty):
    replaces = record.get("replaces")
    if not isinstance(replaces, list) or not (replaces or allow_empty) or not all(
            isinstance(name, str) and name for name in replaces):
        raise ChangeError("replaces must list the filler cells removed")
    if len(set(replaces)) != len(replaces):
        raise ChangeError("replaces names a filler twice")
    fillers = record.get("fillers")
    if not isinstance(fillers, list):
        raise ChangeError("fillers must be a list")
    for filler in fillers:
        if not isinstance(filler, dict):
            raise ChangeError("a filler must be an object")
        _name(filler, "inst")
        _name(filler, "master")
        _point(filler.get("origin"), "filler origin")
        _orient(filler.get("orient"), "filler orient")


OPERATION_ARGUMENTS = {
    "PATH": (str, str), "JUNCTION": (int, str, str), "SHORT": (int, str, str),
    "VWIRE": (int, str, str), "POINT": (int, int), "POINT_EXT": (int, int, int),
    "VIA": (str,), "TECH_VIA": (str,), "RECT": (int, int, int, int), "ITERM": (str, str),
    "BTERM": (str,), "RULE": (str,),
}


def check_wire(wire):
    if not isinstance(wire, list) or not wire:
        raise ChangeError("wire must be a non-empty list of operations")
    for position, operation in enumerate(wire):
        if not isinstance(operation, list) or not operation:
            raise ChangeError(f"wire operation {position} is not a list")
        kind = operation[0]
        if kind not in OPERATION_ARGUMENTS:
            raise ChangeError(f"wire operation {position}: unknown operation {kind!r}")
        expected = OPERATION_ARGUMENTS[kind]
        arguments = operation[1:]
        if len(arguments) != len(expected) or not all(
                _is_int(value) if kind_of is int else isinstance(value, str)
                for value, kind_of in zip(arguments, expected)):
            raise ChangeError(f"wire operation {position}: bad arguments {operation!r}")
        if kind in PATH_OPERATIONS and operation[-1] not in WIRE_TYPES:
            raise ChangeError(f"wire operation {position}: unknown wire type {operation[-1]!r}")
    if wire[0][0] not in PATH_OPERATIONS:
        raise ChangeError("wire must begin with a path")


def check_record(record):
    """Raises ChangeError when a record is malformed; says nothing of the database."""
    if not isinstance(record, dict):
        raise ChangeError("record is not an object")
    kind = record.get("record")
    if kind not in RECORD_KINDS:
        raise ChangeError(f"unknown record {kind!r}")

    if kind == "via":
        _name(record, "net")
        _point(record.get("at"), "at")
        _name(record, "old")
        if record.get("direction") not in DIRECTIONS:
            raise ChangeError(f"direction {record.get('direction')!r} is not one of E, W, N, S")
        new = record.get("new")
        if not isinstance(new, dict):
            raise ChangeError("new must describe the block via")
        for key in ("name", "cut_layer", "bottom", "top"):
            _name(new, key)
        shapes = new.get("shapes")
        if not isinstance(shapes, list) or not shapes:
            raise ChangeError("new via has no shapes")
        for shape in shapes:
            _shape(shape, "new via shape")
        cuts = sum(1 for shape in shapes if shape[0] == new["cut_layer"])
        if cuts < 2:
            raise ChangeError(f"new via {new['name']} has {cuts} cut, a doubled via needs two")
        for layer in (new["bottom"], new["top"]):
            if not any(shape[0] == layer for shape in shapes):
                raise ChangeError(f"new via {new['name']} has no shape on {layer}")

    elif kind == "wiring":
        _name(record, "net")
        if record.get("reason") not in REASONS:
            raise ChangeError(f"reason {record.get('reason')!r} is not one of "
                              f"{', '.join(REASONS)}")
        check_wire(record.get("wire"))

    elif kind == "diode":
        for key in ("inst", "master", "net", "pin"):
            _name(record, key)
        _point(record.get("origin"), "origin")
        _orient(record.get("orient"), "orient")
        _cell_list(record, allow_empty=False)

    elif kind == "swap":
        for key in ("inst", "old_master", "master"):
            _name(record, key)
        if record["old_master"] == record["master"]:
            raise ChangeError(f"swap of {record['inst']} keeps master {record['master']}")
        _point(record.get("old_origin"), "old_origin")
        _point(record.get("origin"), "origin")
        _orient(record.get("orient"), "orient")
        # An empty replaces list is judged at replay, where the widths are known
        _cell_list(record, allow_empty=True)

    else:
        _name(record, "layer")
        rects = record.get("rects")
        if not isinstance(rects, list) or not rects:
            raise ChangeError(f"{kind} record has no rects")
        for rect in rects:
            _rect(rect, "rect")


def check_header(data):
    if not isinstance(data, dict) or data.get("record") != "header":
        raise ChangeError("the first line is not a header")
    if data.get("format") != FORMAT or data.get("version") != VERSION:
        raise ChangeError(f"format {data.get('format')!r} version {data.get('version')!r} "
                          f"is not {FORMAT} version {VERSION}")
    if data.get("kit") != KIT:
        raise ChangeError(f"kit {data.get('kit')!r} is not {KIT}")
    for key in ("block", "fingerprint"):
        _name(data, key)
    if not str(data["fingerprint"]).startswith("sha256:"):
        raise ChangeError("fingerprint is not a sha256 digest")


# Files
def dumps(record):
    return json.dumps(record, sort_keys=True, separators=(",", ":"))


def write_changes(path, head, records):
    check_header(head)
    for number, record in enumerate(records, start=2):
        try:
            check_record(record)
        except ChangeError as error:
            raise ChangeError(f"record {number}: {error}") from None
    with open(path, "w") as handle:
        handle.write(dumps(head) + "\n")
        for record in records:
            handle.write(dumps(record) + "\n")


def read_changes(path):
    """Returns (header, records); every fault names the file and line."""
    path = pathlib.Path(path)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ChangeError(f"{path}: cannot read ({error.strerror})") from None
    if not lines:
        raise ChangeError(f"{path}: empty change list")
    items = []
    for number, line in enumerate(lines, start=1):
        if not line.strip():
            raise ChangeError(f"{path}:{number}: empty line")
        try:
            items.append(json.loads(line))
        except json.JSONDecodeError as error:
            raise ChangeError(f"{path}:{number}: not JSON ({error.msg})") from None
    try:
        check_header(items[0])
    except ChangeError as error:
        raise ChangeError(f"{path}:1: {error}") from None
    for number, record in enumerate(items[1:], start=2):
        try:
            check_record(record)
        except ChangeError as error:
            raise ChangeError(f"{path}:{number}: {error}") from None
    return items[0], items[1:]


def count_by_kind(records):
    counts = {kind: 0 for kind in RECORD_KINDS}
    for record in records:
        counts[record["record"]] += 1
    return counts
