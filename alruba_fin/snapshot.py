"""Snapshot of a routed block as the exporter wrote it."""

import dataclasses
import fnmatch
import json
import pathlib

from .odb import layout

FORMAT = "alruba-fin-snapshot"
VERSION = 1
FILES = ("meta.json", "vias.json", "masters.json", "insts.jsonl", "nets.jsonl",
         "special.jsonl", "bterms.jsonl", "fills.jsonl", "blockages.jsonl")
EDITABLE_TYPES = ("SIGNAL", "CLOCK")
LOCKED_WIRE_TYPES = ("FIXED", "COVER")


class SnapshotError(ValueError):
    pass


@dataclasses.dataclass
class Net:
    name: str
    type: str
    special: bool
    dont_touch: bool
    wire_type: str
    terms: list
    wire: list
    shapes: list
    vias: list

    @classmethod
    def from_record(cls, record):
        return cls(**{field.name: record[field.name] for field in dataclasses.fields(cls)})

    def record(self):
        return dataclasses.asdict(self)

    def editable(self, patterns=()):
        """Signal or clock net that the tool may change."""
        if self.special or self.dont_touch or self.type not in EDITABLE_TYPES:
            return False
        if self.wire_type in LOCKED_WIRE_TYPES:
            return False
        return not any(fnmatch.fnmatchcase(self.name, pattern) for pattern in patterns)


@dataclasses.dataclass
class Snapshot:
    folder: pathlib.Path
    meta: dict
    layers: list
    vias: dict
    masters: dict
    insts: dict
    nets: dict
    special: list
    bterms: dict
    fills: list
    blockages: list

    @property
    def block(self):
        return self.meta["block"]

    @property
    def fingerprint(self):
        return self.meta["fingerprint"]

    @property
    def dbu(self):
        return self.meta["dbu_per_micron"]

    def layer(self, name):
        for layer in self.layers:
            if layer["name"] == name:
                return layer
        raise KeyError(name)

    def routing_widths(self):
        return {layer["name"]: layer["width"] for layer in self.layers
                if layer["type"] == "ROUTING"}

    def geometry(self):
        """Wire geometry for new wire operations, with this block's layers and vias."""
        return layout.WireGeometry(self.routing_widths(), self.vias, self.meta.get("rules", {}))

    def editable_nets(self, patterns=()):
        return [net for name, net in sorted(self.nets.items()) if net.editable(patterns)]

    def compute_fingerprint(self):
        insts = [(inst["name"], inst["master"], inst["origin"], inst["orient"], inst["status"])
                 for inst in self.insts.values()]
        nets = [(net.name, net.type, net.wire) for net in self.nets.values()]
        return layout.fingerprint(self.block, self.meta["die"], insts, nets, self.fills)


def _read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except FileNotFoundError:
        raise SnapshotError(f"{path}: missing") from None
    except json.JSONDecodeError as error:
        raise SnapshotError(f"{path}: not JSON ({error.msg})") from None


def _read_lines(path):
    records = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                try:
                    records.append(json.loads(line))
                except json.JSONDecodeError as error:
                    raise SnapshotError(f"{path}:{number}: not JSON ({error.msg})") from None
    except FileNotFoundError:
        raise SnapshotError(f"{path}: missing") from None
    return records


def load_snapshot(folder, verify=False):
    """Reads a snapshot folder; verify also recomputes the fingerprint."""
    folder = pathlib.Path(folder)
    meta = _read_json(folder / "meta.json")
    if meta.get("format") != FORMAT or meta.get("version") != VERSION:
        raise SnapshotError(f"{folder / 'meta.json'}: not a {FORMAT} version {VERSION}")
    nets = {}
    for record in _read_lines(folder / "nets.jsonl"):
        try:
            net = Net.from_record(record)
        except KeyError as error:
            raise SnapshotError(f"{folder / 'nets.jsonl'}: net lacks {error}") from None
        nets[net.name] = net
    snapshot = Snapshot(
        folder=folder, meta=meta, layers=meta["layers"],
        vias=_read_json(folder / "vias.json"),
        masters=_read_json(folder / "masters.json"),
        insts={record["name"]: record for record in _read_lines(folder / "insts.jsonl")},
        nets=nets,
        special=_read_lines(folder / "special.jsonl"),
        bterms={record["name"]: record for record in _read_lines(folder / "bterms.jsonl")},
        fills=_read_lines(folder / "fills.jsonl"),
        blockages=_read_lines(folder / "blockages.jsonl"))
    if verify and snapshot.compute_fingerprint() != snapshot.fingerprint:
        raise SnapshotError(f"{folder}: contents do not match the fingerprint in meta.json")
    return snapshot
