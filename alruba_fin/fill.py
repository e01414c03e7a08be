"""Density fill of every layer that the kit's density deck finds short."""

import dataclasses
import math
import os
import time
import types

import klayout.db as kdb
import numpy as np

from . import density
from .context import StepError, StepResult
from .density import DensityError, measure_density  # noqa: F401
from .geometry import GridIndex
from .timing import coupling_cap_ff

# Fill stops one point above the binding minimum. The guard may take fill off
# nets that miss timing and fills the window again elsewhere, and the point
# keeps the window legal in between.
MARGIN = 0.01
BIN_UM = 100.0
GRID = 5

# Keep-outs of clock and setup-critical nets. On their own layer they reach
# as far as the cost model counts side coupling (2 um); on the layers above
# and below they cover the wire with 1 um to spare.
KEEP_OUT_UM = 2.0
KEEP_OUT_ADJACENT_UM = 1.0
# Where a layer is still short once every data keep-out is narrowed, the clock
# keep-outs narrow in these steps (own layer, layers above and below), last of
# all. Fill never lies over or under a clock wire.
CLOCK_NARROWING_UM = ((1.0, 1.0), (0.5, 0.5))
# Data nets on the paths of endpoints that R0 leaves within the setup share of
# zero in the planning views. Every femtofarad there adds to TNS, and on a
# path of forty slow-corner stages fill beyond the 2 um keep-out still cost
# such endpoints about 0.1 ns, so their keep-outs are wider, and they narrow
# only where a layer would otherwise stay short.
TIGHT_KEEP_OUT_UM = 4.0
TIGHT_KEEP_OUT_ADJACENT_UM = 2.0
DISTANCE_CELL_UM = 2.0
DISTANCE_STEPS = 16

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FRONT_END = ["Activ", "GatPoly"]
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
TRANS_SPACE = {"metal": 1000, "topmetal": 4900}  # MFil.d, TM1Fil.d and TM2Fil.d

# Front-end filler rules of SG13G2 Layout Rules 5.6 (AFil) and 5.9 (GFil),
# used where the kit rule file has no [fill.activ] or [fill.gatpoly] group.
# Space to cells is the largest space to any device layer (AFil.c, GFil.d).
FRONT_END_RULES = {
    "Activ": {"min_width": 1.0, "max_size": 5.0, "space": 0.42, "space_to_cells": 1.1,
              "names": {"min_width": "AFil.a1", "max_size": "AFil.a", "space": "AFil.b",
                        "space_to_cells": "AFil.c"}},
    "GatPoly": {"min_width": 0.7, "max_size": 5.0, "space": 0.8, "space_to_cells": 1.1,
                "names": {"min_width": "GFil.b", "max_size": "GFil.a", "space": "GFil.c",
                          "space_to_cells": "GFil.d"}},
}


@dataclasses.dataclass
class TileRules:
    layer: str
    bands: tuple
    min_length: int
    max_length: int
    space: int
    space_to_metal: int
    horizontal: bool
    names: dict = dataclasses.field(default_factory=dict)

    @property
    def min_width(self):
        return min(self.bands)


def _value(entry):
    return entry.get("value") if isinstance(entry, dict) else entry


def _rule_name(entry, default):
    return entry.get("rule", default) if isinstance(entry, dict) else default


def _length(microns, dbu):
    return int(round(float(microns) * dbu / GRID)) * GRID


def _bands(smallest, largest, dbu):
    """Band widths, widest first: the largest tile, then narrower ones for the gaps left."""
    steps = [largest, 0.75 * largest, 3.0 * dbu, 2.0 * dbu, 1.5 * dbu, smallest]
    return tuple(sorted({_length(step / dbu, dbu) for step in steps if smallest <= step <= largest},
                        reverse=True))


def tile_rules(kit, directions, dbu=1000):
    """Tile rules by layer: metal and top-metal groups of the kit, front-end rules above."""
    tables = density.kit_tables(kit).get("fill", {})
    rules = {}
    for group, layers in (("metal", METALS[:5]), ("topmetal", METALS[5:])):
        table = tables.get(group)
        if not table:
            raise DensityError(f"the kit rule file has no [fill.{group}] group")
        try:
            largest = _length(_value(table["max_size"]), dbu)
            smallest = _length(_value(table["min_width" if group == "metal" else "min_size"]), dbu)
            space = _length(_value(table["space"]), dbu)
            to_metal = _length(_value(table["space_to_metal"]), dbu)
        except KeyError as error:
            raise DensityError(f"[fill.{group}] of the kit rule file lacks {error}") from None
        names = {key: _rule_name(entry, key) for key, entry in table.items()}
        bands = _bands(smallest, largest, dbu)
        for layer in layers:
            if layer not in directions:
                raise DensityError(f"no routing direction for {layer}")
            rules[layer] = TileRules(layer, bands, smallest, largest, space, to_metal,
                                     directions[layer] == "H", names)
    for layer, default in FRONT_END_RULES.items():
        table = tables.get(layer.lower(), {})
        values = {key: _value(table[key]) if key in table else default[key]
                  for key in ("min_width", "max_size", "space", "space_to_cells")}
        smallest = _length(values["min_width"], dbu)
        largest = _length(values["max_size"], dbu)
        bands = _bands(smallest, largest, dbu)
        rules[layer] = TileRules(layer, bands, smallest, largest, _length(values["space"], dbu),
                                 _length(values["space_to_cells"], dbu), True,
                                 {key: _rule_name(table.get(key), name)
                                  for key, name in default["names"].items()})
    return rules


# Rectangle arrays

def _rects(items):
    array = np.asarray(items, dtype=np.int64).reshape(-1, 4)
    return array


def _grow(rects, amount):
    if not len(rects):
        return rects
    return rects + np.array([-amount, -amount, amount, amount], dtype=np.int64)


def _ceil_grid(values):
    return -((-values) // GRID) * GRID


def _floor_grid(values):
    return (values // GRID) * GRID


def band_tiles(zones, domain, band, space, min_length, max_length, horizontal=True):
    """Tiles in bands of one width laid across the domain, clear of every zone.

    A zone is a rectangle that no tile may overlap (touching is allowed), such
    as a shape grown by the space it needs. Every zone must be grown by at
    least the tile space, since tiles on either side of it would otherwise
    come closer than that. Bands are stepped by their width plus the tile
    space, and each free run of a band is cut into tiles of equal length
    between the two length bounds, the space apart.
    """
    if not horizontal:
        tiles = band_tiles(zones[:, [1, 0, 3, 2]], (domain[1], domain[0], domain[3], domain[2]),
                           band, space, min_length, max_length, True)
        return tiles[:, [1, 0, 3, 2]]
    left, bottom, right, top = domain
    width = right - left
    pitch = band + space
    count = (top - bottom - band) // pitch + 1
    if count <= 0 or width < min_length:
        return np.zeros((0, 4), dtype=np.int64)
    stride = width + 3

    # Bands each zone blocks
    if len(zones):
        first = (zones[:, 1] - bottom - band) // pitch + 1
        last = -((bottom - zones[:, 3]) // pitch) - 1
        first = np.maximum(first, 0)
        last = np.minimum(last, count - 1)
        start = np.clip(zones[:, 0] - left, -1, width + 1)
        end = np.clip(zones[:, 2] - left, -1, width + 1)
        keep = (first <= last) & (end > 0) & (start < width)
        first, last, start, end = first[keep], last[keep], start[keep], end[keep]
        repeats = last - first + 1
        offsets = np.repeat(np.cumsum(repeats) - repeats, repeats)
        bands = np.repeat(first, repeats) + np.arange(int(repeats.sum())) - offsets
        starts = np.repeat(start, repeats)
        ends = np.repeat(end, repeats)
    else:
        bands = starts = ends = np.zeros(0, dtype=np.int64)

    # Both domain edges close every band
    every = np.arange(count, dtype=np.int64)
    bands = np.concatenate([bands, every, every])
    starts = np.concatenate([starts, np.full(count, -1), np.full(count, width)])
    ends = np.concatenate([ends, np.zeros(count, dtype=np.int64), np.full(count, width + 1)])
    key_start = bands * stride + starts + 1
    key_end = bands * stride + ends + 1
    order = np.argsort(key_start)
    key_start, key_end = key_start[order], key_end[order]
    reach = np.maximum.accumulate(key_end)

    # Free runs between the zones
    gap_start = reach[:-1]
    gap_end = key_start[1:]
    valid = (gap_end > gap_start) & (gap_start // stride == gap_end // stride)
    gap_start, gap_end = gap_start[valid], gap_end[valid]
    band_index = gap_start // stride
    x_start = _ceil_grid(left + gap_start - band_index * stride - 1)
    x_end = _floor_grid(left + gap_end - band_index * stride - 1)
    length = x_end - x_start
    keep = length >= min_length
    x_start, length, band_index = x_start[keep], length[keep], band_index[keep]

    # Equal tiles per run
    count_in_run = -((-(length + space)) // (max_length + space))
    size = _floor_grid((length - (count_in_run - 1) * space) // count_in_run)
    short = size < min_length
    count_in_run = np.where(short, count_in_run - 1, count_in_run)
    size = np.where(short, max_length, size)
    keep = count_in_run > 0
    x_start, size, band_index, count_in_run = (x_start[keep], size[keep], band_index[keep],
                                               count_in_run[keep])
    offsets = np.repeat(np.cumsum(count_in_run) - count_in_run, count_in_run)
    position = np.arange(int(count_in_run.sum())) - offsets
    x1 = np.repeat(x_start, count_in_run) + position * (np.repeat(size, count_in_run) + space)
    x2 = x1 + np.repeat(size, count_in_run)
    y1 = bottom + np.repeat(band_index, count_in_run) * pitch
    return np.stack([x1, y1, x2, y1 + band], axis=1).astype(np.int64)


def tile_layer(zones, domain, rules):
    """Tiles of every band width, widest first, each pass clear of the ones before.

    Each width runs first in bands across the layer's wires, so that a tile
    spans a whole gap between two wires, and then along them.
    """
    found = []
    for band in rules.bands:
        for horizontal in (not rules.horizontal, rules.horizontal):
            blocked = np.concatenate([zones] + [_grow(tiles, rules.space) for tiles in found])
            found.append(band_tiles(blocked, domain, band, rules.space, rules.min_length,
                                    rules.max_length, horizontal))
    return np.concatenate(found) if found else np.zeros((0, 4), dtype=np.int64)


# Distance to clock and critical nets

class Distance:
    """Coarse distance, in cells of 2 um, from each point to the nearest kept-out net."""

    def __init__(self, chip, rects):
        self.cell = int(DISTANCE_CELL_UM * 1000)
        self.left, self.bottom = chip.left, chip.bottom
        self.columns = max(1, -(-chip.width() // self.cell))
        self.rows = max(1, -(-chip.height() // self.cell))
        marked = np.zeros((self.rows, self.columns), dtype=bool)
        if len(rects):
            x1 = np.clip((rects[:, 0] - self.left) // self.cell, 0, self.columns - 1)
            x2 = np.clip((rects[:, 2] - 1 - self.left) // self.cell, 0, self.columns - 1)
            y1 = np.clip((rects[:, 1] - self.bottom) // self.cell, 0, self.rows - 1)
            y2 = np.clip((rects[:, 3] - 1 - self.bottom) // self.cell, 0, self.rows - 1)
            for a, b, c, d in zip(x1.tolist(), y1.tolist(), x2.tolist(), y2.tolist()):
                marked[b:d + 1, a:c + 1] = True
        self.steps = np.full((self.rows, self.columns), DISTANCE_STEPS + 1, dtype=np.int16)
        reached = marked
        for step in range(DISTANCE_STEPS + 1):
            self.steps[reached & (self.steps > step)] = step
            grown = reached.copy()
            grown[1:, :] |= reached[:-1, :]
            grown[:-1, :] |= reached[1:, :]
            grown[:, 1:] |= grown[:, :-1].copy()
            grown[:, :-1] |= grown[:, 1:].copy()
            reached = grown

    def of(self, tiles):
        if not len(tiles):
            return np.zeros(0, dtype=np.int16)
        column = np.clip(((tiles[:, 0] + tiles[:, 2]) // 2 - self.left) // self.cell, 0, self.columns - 1)
        row = np.clip(((tiles[:, 1] + tiles[:, 3]) // 2 - self.bottom) // self.cell, 0, self.rows - 1)
        return self.steps[row, column]


def _scatter(tiles):
    """A fixed pseudo-random rank by position, so ties spread over a bin."""
    x = (tiles[:, 0] // GRID) & 0xFFFFFFFF
    y = (tiles[:, 1] // GRID) & 0xFFFFFFFF
    return ((x * 2654435761) ^ (y * 40503) ^ (x >> 7)) & 0xFFFFFFFF


# The fill of one block

@dataclasses.dataclass
class LayerPlan:
    layer: str
    target: float
    window_target: float
    cap: float
    tiles: np.ndarray
    taken: np.ndarray
    spare: np.ndarray = None
    narrowed: list = dataclasses.field(default_factory=list)
    state: object = None
    zones: np.ndarray = None
    in_keep_out: np.ndarray = None
    domain: tuple = None
    clock_narrowed_um: float = None


class Filler:
    """Places fill tiles on the short layers of one block.

    ``nets`` maps a net name to its shapes (layer, x1, y1, x2, y2); ``clocks``
    and ``critical`` name the nets that get keep-outs. ``cost`` orders the
    critical nets whose keep-outs may be narrowed, cheapest first, from the
    capacitance that the fill in the keep-out would add to the net.
    """

    def __init__(self, built, rules, tiles, nets=None, clocks=(), critical=(), cost=None,
                 threads=4, log=None, keep_away=(), charge=None, tight=()):
        self.built = built
        self.layout = built.layout
        self.rules = rules
        self.tile_rules = tiles
        self.nets = nets or {}
        # Nets kept away (those that lost fill to the guard) keep the full
        # keep-out of a clock net, and theirs is never narrowed.
        self.keep_away = set(keep_away) & set(self.nets)
        self.clocks = (set(clocks) & set(self.nets)) | self.keep_away
        self.tight = (set(tight) - self.clocks) & set(self.nets)
        self.critical = ((set(critical) | self.tight) - self.clocks) & set(self.nets)
        self.cost = cost
        # charge(net, cap_ff) -> bool: whether the run's endpoint budget takes the
        # fill that a narrowed keep-out lets beside the net. A net it refuses
        # keeps its keep-out.
        self.charge = charge
        self.refused = {}
        self.past_budget = {}
        # The cost model's delay of the fill that each keep-out narrowed past
        # the budget could let in, measured and not charged: (layer, net, fF, ns)
        self.past_budget_delays = []
        self.ring_taken = {}
        self.threads = threads
        self.log = log or (lambda message: None)
        self._cell_rects = {}
        self.front_end_tiles = {}

    # Geometry of the layers

    def _master_rects(self, master, number, grow):
        """A cell's own GDS shapes on one layer number (any datatype), grown and merged.

        Growing and merging once per master leaves a few rectangles per cell
        in place of every pin and wire piece, which keeps the bands quick.
        """
        key = (master, number, grow)
        if key not in self._cell_rects:
            cell = self.built.cells[master]
            region = kdb.Region()
            for index in self.layout.layer_indexes():
                if self.layout.get_info(index).layer == number:
                    region.insert(kdb.Region(cell.begin_shapes_rec(index)))
            found = []
            for polygon in region.sized(grow).each():
                for part in polygon.decompose_trapezoids():
                    box = part.bbox()
                    found.append((box.left, box.bottom, box.right, box.top))
            self._cell_rects[key] = _rects(sorted(found))
        return self._cell_rects[key]

    def _is_macro(self, master):
        return str(self.built.masters[master].get("class", "")).startswith("BLOCK")

    def _instance_rects(self, number, layer_name, grow):
        """Shapes of placed cells on a layer, grown; a macro with any shape there counts whole."""
        groups = {}
        for _, master, trans in self.built.instances:
            groups.setdefault(master, []).append(trans)
        found = []
        for master, placements in sorted(groups.items()):
            obstructed = any(shape[0] == layer_name
                             for shape in self.built.masters[master].get("obstructions", ()))
            if self._is_macro(master):
                cell = self.built.cells[master]
                drawn = any(not cell.bbox_per_layer(index).empty()
                            for index in self.layout.layer_indexes()
                            if self.layout.get_info(index).layer == number)
                if not drawn and not obstructed:
                    continue
                cell_box = (self.built.cells[master].bbox() + kdb.Box(
                    0, 0, self.built.masters[master]["width"], self.built.masters[master]["height"])
                    ).enlarged(grow, grow)
                local = _rects([(cell_box.left, cell_box.bottom, cell_box.right, cell_box.top)])
            else:
                local = self._master_rects(master, number, grow)
            if not len(local):
                continue
            by_turn = {}
            for trans in placements:
                by_turn.setdefault((trans.rot, trans.is_mirror()), []).append(
                    (trans.disp.x, trans.disp.y))
            for (rotation, mirror), moves in sorted(by_turn.items()):
                turn = kdb.Trans(rotation, mirror, 0, 0)
                turned = []
                for x1, y1, x2, y2 in local.tolist():
                    box = turn * kdb.Box(x1, y1, x2, y2)
                    turned.append((box.left, box.bottom, box.right, box.top))
                turned = _rects(turned)
                moves = np.asarray(moves, dtype=np.int64)
                shift = np.concatenate([moves, moves], axis=1)
                found.append((turned[None, :, :] + shift[:, None, :]).reshape(-1, 4))
        return np.concatenate(found) if found else np.zeros((0, 4), dtype=np.int64)

    def _top_rects(self, number, datatypes=None):
        found = [_rects(rects) for (layer, datatype), rects in sorted(self.built.shapes.items())
                 if layer == number and (datatypes is None or datatype in datatypes)]
        return np.concatenate(found) if found else np.zeros((0, 4), dtype=np.int64)

    def _cell_boxes(self):
        """Each placed cell's GDS extent, for front-end fill that stays off cells."""
        found = []
        for _, master, trans in self.built.instances:
            box = trans * (self.built.cells[master].bbox()
                           + kdb.Box(0, 0, self.built.masters[master]["width"],
                                     self.built.masters[master]["height"]))
            found.append((box.left, box.bottom, box.right, box.top))
        return _rects(found)

    def _net_rects(self, names, layer):
        found = []
        for name in sorted(names):
            for shape in self.nets[name]:
                if shape[0] == layer:
                    found.append(shape[1:5])
        return _rects(found)

    def zones(self, layer):
        """Where no tile of the layer may go, before any keep-out."""
        rules = self.tile_rules[layer]
        number = density.LAYERS[layer][0]
        if layer in FRONT_END:
            parts = [_grow(self._cell_boxes(), rules.space_to_metal),
                     _grow(self._top_rects(number), rules.space_to_metal)]
            # GatPoly fill keeps the cells' space from Activ fill, so no end-cap rule applies
            for other, tiles in self.front_end_tiles.items():
                if other != layer:
                    parts.append(_grow(tiles, rules.space_to_metal))
            return np.concatenate(parts)
        parts = [_grow(self._top_rects(number), rules.space_to_metal),
                 self._instance_rects(number, layer, rules.space_to_metal)]
        trans_space = TRANS_SPACE["topmetal" if layer.startswith("Top") else "metal"]
        for special, space in ((NO_METAL_FILL, rules.space), (TRANS, trans_space)):
            if self.layout.find_layer(*special) is not None:
                parts.append(self._instance_rects(special[0], None, space))
        # A fill shape in a cell's obstruction is a short to the router's checker
        fenced = [shape[1:5] for shape in list(getattr(self.built, "blockages", ()))
                  + self.built.obstructions if shape[0] == layer]
        parts.append(_grow(_rects(fenced), rules.space_to_metal))
        return np.concatenate(parts)

    def keep_outs(self, layer, names, same_um=KEEP_OUT_UM, adjacent_um=KEEP_OUT_ADJACENT_UM):
        if layer not in METALS or not names:
            return np.zeros((0, 4), dtype=np.int64)
        index = METALS.index(layer)
        parts = [_grow(self._net_rects(names, layer), int(same_um * 1000))]
        for other in METALS[max(index - 1, 0):index + 2]:
            if other != layer:
                parts.append(_grow(self._net_rects(names, other), int(adjacent_um * 1000)))
        return np.concatenate(parts)

    def _tight_zones(self, layer):
        return self.keep_outs(layer, self.tight, TIGHT_KEEP_OUT_UM, TIGHT_KEEP_OUT_ADJACENT_UM)

    def near_rects(self, layer, names):
        if layer not in METALS:
            return np.zeros((0, 4), dtype=np.int64)
        index = METALS.index(layer)
        return np.concatenate([self._net_rects(names, other)
                               for other in METALS[max(index - 1, 0):index + 2]])

    # Selection

    def run(self, layers=None):
        started = time.monotonic()
        layers = [layer for layer in (layers or density.LAYERS) if layer in self.rules]
        chip = self.built.die
        domain_inset = {layer: self.tile_rules[layer].space // 2 for layer in layers}
        self.bins = density.Bins.over(chip, int(BIN_UM * 1000))
        before = self.built.measure(self.rules, layers, self.threads, bins=self.bins)
        self.log(f"fill: measured {len(layers)} layers in {time.monotonic() - started:.1f} s")
        chip = before.chip
        plans = {}
        for layer in layers:
            rule = self.rules[layer]
            target = rule.target(MARGIN)
            short = before.block(layer) < target or any(
                window.density(layer) < rule.window_min + MARGIN
                for window in before.windows if rule.window_min is not None and rule.window)
            if not short:
                continue
            layer_started = time.monotonic()
            inset = domain_inset[layer]
            domain = (_ceil_grid(np.int64(chip.left + inset)), _ceil_grid(np.int64(chip.bottom + inset)),
                      _floor_grid(np.int64(chip.right - inset)), _floor_grid(np.int64(chip.top - inset)))
            domain = tuple(int(value) for value in domain)
            plans[layer] = self._fill_layer(layer, rule, before, domain)
            if layer in FRONT_END:
                self.front_end_tiles[layer] = plans[layer].tiles[plans[layer].taken]
            self.log(f"fill: {layer} {len(plans[layer].taken)} tiles in "
                     f"{time.monotonic() - layer_started:.1f} s")
        return before, plans

    def _bin_of(self, tiles):
        bins = self.bins
        column = np.clip(((tiles[:, 0] + tiles[:, 2]) // 2 - bins.left) // bins.size, 0, bins.columns - 1)
        row = np.clip(((tiles[:, 1] + tiles[:, 3]) // 2 - bins.bottom) // bins.size, 0, bins.rows - 1)
        return row * bins.columns + column

    def _fill_layer(self, layer, rule, before, domain):
        tile = self.tile_rules[layer]
        target = rule.target(MARGIN)
        window_target = rule.window_min + MARGIN if rule.window_min is not None and rule.window else None
        highest = rule.window_max if rule.window_max is not None else rule.block_max
        cap = (highest - MARGIN) if highest is not None else 1.0
        zones = self.zones(layer)
        guarded = sorted(self.clocks | self.critical)
        clock_zones = self.keep_outs(layer, self.clocks)
        data_zones = self.keep_outs(layer, self.critical)
        ring_zones = self._tight_zones(layer)

        # Candidates clear of every keep-out, then those inside data keep-outs.
        # A keep-out can be narrower than the tile space (2.2 um across a
        # Metal5 wire on TopMetal1, against 3 um), so tiles on its two sides
        # would stand too close: it is grown by half the space first.
        half = (tile.space + 1) // 2
        base = tile_layer(np.concatenate([zones, _grow(clock_zones, half), _grow(data_zones, half),
                                          _grow(ring_zones, half)]), domain, tile)
        # The ring between the tight keep-outs and the usual 2 um ones
        ring = np.zeros((0, 4), dtype=np.int64)
        if self.tight:
            ring = tile_layer(np.concatenate([zones, _grow(clock_zones, half), _grow(data_zones, half),
                                              _grow(base, tile.space)]), domain, tile)
        spare = np.zeros((0, 4), dtype=np.int64)
        if self.critical:
            spare = tile_layer(np.concatenate([zones, _grow(clock_zones, half),
                                               _grow(np.concatenate([base, ring]), tile.space)]), domain, tile)
        # Tiles of the narrowed clock keep-outs, one group per step, clear of
        # every tile before them and of the data keep-outs.
        clock_steps = []
        narrowable = self.clocks - self.keep_away
        if narrowable and layer in METALS:
            earlier = np.concatenate([base, ring, spare])
            kept = self.keep_outs(layer, self.keep_away)
            for same_um, adjacent_um in CLOCK_NARROWING_UM:
                narrow = np.concatenate([self.keep_outs(layer, narrowable, same_um, adjacent_um), kept])
                step = tile_layer(np.concatenate([zones, _grow(narrow, half), _grow(data_zones, half),
                                                  _grow(earlier, tile.space)]), domain, tile)
                clock_steps.append(step)
                earlier = np.concatenate([earlier, step])
        tiles = np.concatenate([base, ring, spare] + clock_steps)
        in_ring = np.zeros(len(tiles), dtype=bool)
        in_ring[len(base):len(base) + len(ring)] = True
        in_keep_out = np.zeros(len(tiles), dtype=bool)
        in_keep_out[len(base) + len(ring):len(base) + len(ring) + len(spare)] = True
        clock_step = np.full(len(tiles), -1, dtype=np.int64)
        start = len(base) + len(ring) + len(spare)
        for number, step in enumerate(clock_steps):
            clock_step[start:start + len(step)] = number
            start += len(step)
        distance = Distance(before.chip, self.near_rects(layer, guarded)).of(tiles)
        area = (tiles[:, 2] - tiles[:, 0]) * (tiles[:, 3] - tiles[:, 1])
        order = np.lexsort((_scatter(tiles), -area, -distance))
        tiles, area, in_keep_out, clock_step = tiles[order], area[order], in_keep_out[order], clock_step[order]
        in_ring = in_ring[order]
        bin_index = self._bin_of(tiles)

        block_cap = rule.block_max - MARGIN if rule.block_max is not None else None
        state = _Selection(layer, tiles, area, bin_index, before, target, window_target, cap, block_cap)
        usable = ~in_keep_out & ~in_ring & (clock_step < 0)
        state.fill_bins(usable)
        state.fill_block(usable)
        state.fill_windows(usable)

        # Narrowing of data keep-outs, cheapest net first. Timing is judged
        # afterwards by the guard, which takes fill off nets that miss.
        narrowed = []
        owners = None
        if state.short() and in_keep_out.any():
            owners = self._owners(layer, tiles, in_keep_out)
            state.take_freed(np.asarray(owners.free, dtype=np.int64))
            refused = []
            for net in self._narrowing_order(layer, owners):
                if not state.short():
                    break
                if net in self.tight:
                    continue
                if self.charge is not None and not self.charge(net, owners.caps.get(net, 0.0)):
                    self.refused[layer] = self.refused.get(layer, 0) + 1
                    refused.append(net)
                    continue
                narrowed.append(net)
                freed = owners.release(net)
                if len(freed):
                    state.take_freed(freed)
        # A short layer breaks a foundry rule, so the tight keep-outs narrow to
        # 2 um next, then the keep-outs that the budget refused, and the tight
        # ones last, each in the same order. The guard times what they add.
        if state.short() and in_ring.any():
            self.ring_taken[layer] = True
            state.take_freed(np.flatnonzero(in_ring))
        if owners is not None:
            tight = [net for net in self._narrowing_order(layer, owners) if net in self.tight]
            for net in refused + tight:
                if not state.short():
                    break
                narrowed.append(net)
                self.past_budget[layer] = self.past_budget.get(layer, 0) + 1
                cap = owners.caps.get(net, 0.0)
                delay = self.cost(net, cap) if self.cost is not None else None
                self.past_budget_delays.append((layer, net, round(cap, 3),
                                                None if delay is None else round(delay, 6)))
                freed = owners.release(net)
                if len(freed):
                    state.take_freed(freed)
        # Clock keep-outs last, one step at a time. The guard times what they add.
        clock_narrowed_um = None
        for number, (same_um, _) in enumerate(CLOCK_NARROWING_UM):
            if not state.short():
                break
            group = np.flatnonzero(clock_step == number)
            if not len(group):
                continue
            clock_narrowed_um = same_um
            state.take_freed(group)
        return LayerPlan(layer, target, window_target, cap, tiles, np.flatnonzero(state.taken),
                         np.flatnonzero(in_keep_out & ~state.taken), narrowed, state, zones,
                         in_keep_out, domain, clock_narrowed_um)

    def _owners(self, layer, tiles, in_keep_out):
        """Critical nets whose keep-out each spare tile enters, and the capacitance it adds them."""
        index = GridIndex(int(10 * 1000))
        position = METALS.index(layer) if layer in METALS else None
        reach = {}
        if position is not None:
            for other in METALS[max(position - 1, 0):position + 2]:
                reach[other] = int((KEEP_OUT_UM if other == layer else KEEP_OUT_ADJACENT_UM) * 1000)
        for name in sorted(self.critical):
            for shape in self.nets[name]:
                if shape[0] in reach:
                    index.add(shape[0], shape[1:5], name)
        owners = _Owners()
        for number in np.flatnonzero(in_keep_out).tolist():
            rect = tuple(tiles[number].tolist())
            names = set()
            for other, margin in reach.items():
                for found in index.query(other, rect, margin):
                    _, shape, name, _ = index.shape(found)
                    names.add(name)
                    owners.caps[name] = owners.caps.get(name, 0.0) + coupling_cap_ff(other, shape, layer, rect)
            owners.add(number, names)
        return owners

    def _narrowing_order(self, layer, owners):
        names = sorted(owners.by_net)
        if self.cost is None:
            return sorted(names, key=lambda name: (owners.caps.get(name, 0.0), name))
        slack = getattr(self.cost, "setup_slack", None)
        if slack is None:
            return sorted(names, key=lambda name: (self.cost(name, owners.caps.get(name, 0.0)), name))
        # A long path loses a little on each of its nets, so the nets that keep
        # the most setup slack after the fill's delay give up their keep-outs first
        return sorted(names, key=lambda name: (self.cost(name, owners.caps.get(name, 0.0)) - slack(name), name))


class _Owners:
    def __init__(self):
        self.by_net = {}
        self.pending = {}
        self.caps = {}
        self.free = []

    def add(self, number, names):
        if not names:
            self.free.append(number)
            return
        self.pending[number] = len(names)
        for name in names:
            self.by_net.setdefault(name, []).append(number)

    def release(self, net):
        freed = []
        for number in self.by_net.get(net, ()):
            self.pending[number] -= 1
            if self.pending[number] == 0:
                freed.append(number)
        return np.asarray(sorted(freed), dtype=np.int64)


class _Selection:
    """Tiles taken so far on one layer, with the metal they add to each bin and window."""

    def __init__(self, layer, tiles, area, bin_index, before, target, window_target, cap, block_cap):
        self.layer = layer
        self.tiles = tiles
        self.area = area.astype(np.float64)
        self.bin_index = bin_index
        self.taken = np.zeros(len(tiles), dtype=bool)
        self.bin_area = np.asarray(before.bin_area, dtype=np.float64)
        self.bin_metal = np.asarray(before.bin_metal[layer], dtype=np.float64)
        self.chip_area = before.chip_area
        self.metal = before.area[layer]
        self.target = target
        self.window_target = window_target
        self.cap = cap
        self.windows = before.windows if window_target is not None else []
        self.window_metal = np.asarray([window.metal[layer] for window in self.windows], dtype=np.float64)
        self.window_area = np.asarray([window.area for window in self.windows], dtype=np.float64)
        self.window_boxes = np.asarray([[w.box.left, w.box.bottom, w.box.right, w.box.top]
                                        for w in self.windows], dtype=np.int64).reshape(-1, 4)
        self.bin_room = np.maximum(cap * self.bin_area - self.bin_metal, 0.0)
        self.block_cap = block_cap
        self.window_cap = cap

    def _overlap(self, numbers):
        """Tile area inside each window, tiles by windows."""
        tiles = self.tiles[numbers]
        boxes = self.window_boxes
        width = np.minimum(tiles[:, None, 2], boxes[None, :, 2]) - np.maximum(tiles[:, None, 0], boxes[None, :, 0])
        height = np.minimum(tiles[:, None, 3], boxes[None, :, 3]) - np.maximum(tiles[:, None, 1], boxes[None, :, 1])
        return (np.maximum(width, 0) * np.maximum(height, 0)).astype(np.float64)

    def _take(self, numbers):
        if not len(numbers):
            return
        self.taken[numbers] = True
        self.metal += self.area[numbers].sum()
        np.add.at(self.bin_metal, self.bin_index[numbers], self.area[numbers])
        np.subtract.at(self.bin_room, self.bin_index[numbers], self.area[numbers])
        if len(self.windows):
            self.window_metal += self._overlap(numbers).sum(axis=0)

    def fill_bins(self, usable):
        """Raise the emptiest bins first, to one level that brings the block to its target.

        The level is found by bisection. A bin already above it gets nothing, so
        dense areas add no fill that the block does not need. Within a bin the
        tiles farthest from kept-out nets go first.
        """
        numbers = np.flatnonzero(usable & ~self.taken)
        deficit = self.target * self.chip_area - self.metal
        if not len(numbers) or deficit <= 0:
            return
        order = numbers[np.argsort(self.bin_index[numbers], kind="stable")]
        bins = self.bin_index[order]
        areas = self.area[order]
        available = np.minimum(np.bincount(bins, weights=areas, minlength=len(self.bin_area)),
                               self.bin_room)

        def added(level):
            return np.clip(level * self.bin_area - self.bin_metal, 0.0, available)

        low, high = 0.0, 1.0
        if added(high).sum() > deficit:
            for _ in range(50):
                middle = (low + high) / 2
                if added(middle).sum() >= deficit:
                    high = middle
                else:
                    low = middle
        need = added(high)
        total = np.cumsum(areas)
        first = np.searchsorted(bins, bins, side="left")
        start = np.concatenate([[0.0], total])[first]
        before_tile = total - areas - start
        after_tile = total - start
        chosen = (before_tile < need[bins]) & (after_tile <= self.bin_room[bins])
        self._take(order[chosen])
        self._trim_windows()

    def _trim_windows(self):
        """Give back the last tiles of any window over its maximum.

        Bins at the maximum keep a window under it on average, but a window
        edge that cuts a bin could still catch the bin's denser part.
        """
        if not len(self.windows):
            return
        over = self.window_metal - self.window_cap * self.window_area
        if not (over > 0).any():
            return
        numbers = np.flatnonzero(self.taken)[::-1]
        inside = self._overlap(numbers)
        dropped = []
        for position, number in enumerate(numbers.tolist()):
            if ((inside[position] > 0) & (over > 0)).any():
                dropped.append(number)
                over = over - inside[position]
                if not (over > 0).any():
                    break
        dropped = np.asarray(dropped, dtype=np.int64)
        self.taken[dropped] = False
        self.metal -= self.area[dropped].sum()
        np.subtract.at(self.bin_metal, self.bin_index[dropped], self.area[dropped])
        np.add.at(self.bin_room, self.bin_index[dropped], self.area[dropped])
        self.window_metal -= self._overlap(dropped).sum(axis=0)

    def _limits(self):
        """Room left under the block maximum and under each window's maximum."""
        block = (self.block_cap * self.chip_area - self.metal) if self.block_cap is not None else math.inf
        windows = self.window_cap * self.window_area - self.window_metal if len(self.windows) else None
        return block, windows

    def _pick(self, numbers, wanted, account):
        """Tiles in the given order that the maximums allow, while ``wanted`` says they help."""
        if not len(numbers):
            return
        block_room, window_room = self._limits()
        inside = self._overlap(numbers) if len(self.windows) else None
        chosen = []
        for position, number in enumerate(numbers.tolist()):
            row = inside[position] if inside is not None else None
            if not wanted(row):
                continue
            area = self.area[number]
            if area > block_room or (row is not None and ((row > 0) & (row > window_room)).any()):
                continue
            block_room -= area
            if row is not None:
                window_room -= row
            chosen.append(number)
            account(row, area)
        self._take(np.asarray(chosen, dtype=np.int64))

    def fill_block(self, usable):
        """Any bin, farthest tiles first, until the block reaches the target."""
        self.deficit = self.target * self.chip_area - self.metal
        if self.deficit <= 0:
            return
        self._pick(np.flatnonzero(usable & ~self.taken), lambda row: self.deficit > 0,
                   self._count_block)

    def _count_block(self, row, area):
        self.deficit -= area

    def _window_deficit(self):
        if not len(self.windows):
            return np.zeros(0)
        return self.window_target * self.window_area - self.window_metal

    def fill_windows(self, usable):
        """Tiles inside windows under their minimum, until each reaches its target."""
        self.window_short = self._window_deficit()
        if not (self.window_short > 0).any():
            return
        self._pick(np.flatnonzero(usable & ~self.taken),
                   lambda row: ((row > 0) & (self.window_short > 0)).any(), self._count_windows)

    def _count_windows(self, row, area):
        self.window_short = self.window_short - row

    def take_freed(self, numbers):
        """Tiles freed by a narrowed keep-out, while the block or a window is short."""
        numbers = numbers[~self.taken[numbers]]
        self.deficit = self.target * self.chip_area - self.metal
        self.window_short = self._window_deficit()

        def wanted(row):
            if self.deficit > 0:
                return True
            return row is not None and ((row > 0) & (self.window_short > 0)).any()

        self._pick(numbers, wanted, self._count_both)

    def _count_both(self, row, area):
        self.deficit -= area
        if row is not None:
            self.window_short = self.window_short - row

    def short(self):
        if self.metal < self.target * self.chip_area:
            return True
        return bool((self._window_deficit() > 0).any())

    def block_density(self):
        return float(self.metal / self.chip_area)

    def window_densities(self):
        return self.window_metal / self.window_area if len(self.windows) else np.zeros(0)


# Report and records

def _um(box, dbu):
    return [round(float(value) * dbu, 3) for value in box]


def _cause(filler, plan, window_box, shortfall):
    """Why a window or the block stays short: the first reason that would cover the shortfall."""
    layer = plan.layer
    if layer in FRONT_END:
        return "front-end fill may not go over cells, and the area outside them is full"
    tiles = plan.tiles
    if window_box is None:
        inside = np.ones(len(tiles), dtype=bool)
    else:
        inside = ((tiles[:, 0] < window_box[2]) & (tiles[:, 2] > window_box[0])
                  & (tiles[:, 1] < window_box[3]) & (tiles[:, 3] > window_box[1]))
    area = (tiles[:, 2] - tiles[:, 0]) * (tiles[:, 3] - tiles[:, 1])
    left_over = inside & ~plan.state.taken
    if left_over.any() and area[left_over].sum() >= shortfall:
        return "window maximum reached in the bins with free area"
    if filler.clocks:
        rules = filler.tile_rules[layer]
        clock_only = tile_layer(np.concatenate([plan.zones, _grow(tiles, rules.space)]),
                                plan.domain, rules)
        if window_box is not None and len(clock_only):
            clock_only = clock_only[(clock_only[:, 0] < window_box[2]) & (clock_only[:, 2] > window_box[0])
                                    & (clock_only[:, 1] < window_box[3]) & (clock_only[:, 3] > window_box[1])]
        extra = ((clock_only[:, 2] - clock_only[:, 0]) * (clock_only[:, 3] - clock_only[:, 1])).sum()
        if extra >= shortfall:
            return (f"clock net keep-outs, narrowed to {CLOCK_NARROWING_UM[-1][0]} um on the layer and "
                    "never over or under a clock wire")
    return "no free area left beside metal, macros and blockages"


def summarize(filler, before, plans):
    dbu = before.dbu
    records = []
    layers = {}
    short = []
    moved = 0.0
    for layer in filler.rules:
        if layer not in before.area:
            continue
        rule = filler.rules[layer]
        plan = plans.get(layer)
        entry = {"before": round(before.block(layer), 5), "target": round(rule.target(MARGIN), 5),
                 "block_min": rule.block_min, "window_min": rule.window_min}
        worst = before.worst(layer)
        if worst is not None and rule.window:
            entry["worst_window_before"] = round(worst.density(layer), 5)
        if plan is None:
            entry.update({"after": entry["before"], "tiles": 0, "fill_um2": 0.0,
                          "filled": False})
            if worst is not None and rule.window:
                entry["worst_window_after"] = entry["worst_window_before"]
            layers[layer] = entry
            continue
        state = plan.state
        taken = plan.tiles[np.sort(plan.taken)]
        order = np.lexsort((taken[:, 0], taken[:, 1]))
        rects = taken[order].tolist()
        if rects:
            kind = "gds_fill" if layer in FRONT_END else "fill"
            records.append({"record": kind, "layer": layer, "rects": rects})
        fill_area = float(state.area[plan.taken].sum())
        spare_area = float(state.area[plan.spare].sum()) if plan.spare is not None else 0.0
        moved += spare_area * dbu * dbu
        entry.update({"after": round(state.block_density(), 5), "tiles": len(rects),
                      "fill_um2": round(fill_area * dbu * dbu, 1), "filled": True,
                      "keep_out_area_left_um2": round(spare_area * dbu * dbu, 1),
                      "narrowed_nets": len(plan.narrowed), "clock_narrowed_um": plan.clock_narrowed_um})
        if plan.narrowed:
            entry["narrowed"] = plan.narrowed
        densities = state.window_densities()
        if len(densities):
            entry["worst_window_after"] = round(float(densities.min()), 5)
        layers[layer] = entry

        # What stays short
        if state.block_density() < plan.target:
            shortfall = float(plan.target * state.chip_area - state.metal)
            short.append({"layer": layer, "window": "block", "density": round(state.block_density(), 5),
                          "target": round(plan.target, 5), "limit": rule.block_min,
                          "violation": bool(rule.block_min is not None
                                            and state.block_density() < rule.block_min),
                          "cause": _cause(filler, plan, None, shortfall)})
        for window, value in zip(state.windows, densities.tolist()):
            if value >= plan.window_target:
                continue
            box = (window.box.left, window.box.bottom, window.box.right, window.box.top)
            shortfall = plan.window_target * window.area - value * window.area
            short.append({"layer": layer, "window": _um(box, dbu), "density": round(value, 5),
                          "target": round(plan.window_target, 5), "limit": rule.window_min,
                          "violation": bool(value < rule.window_min),
                          "cause": _cause(filler, plan, box, shortfall)})
    # Fill never adds over a maximum, so a layer over one was over it before
    over = []
    for name, layer, window, value, limit in before.violations(filler.rules):
        if value > limit:
            over.append({"layer": layer, "rule": name, "window": window.um(dbu) if window else "block",
                         "density": round(value, 5), "limit": limit,
                         "cause": "the block's own metal, which fill cannot take away"})
    report = {
        "source": "snapshot wiring with the cells' GDS, measured as the kit's density deck does",
        "over_maximum": over,
        "margin": MARGIN,
        "windows": len(before.windows),
        "keep_outs": {"clock_nets": len(filler.clocks), "critical_nets": len(filler.critical),
                      "same_layer_um": KEEP_OUT_UM, "adjacent_layer_um": KEEP_OUT_ADJACENT_UM,
                      "clock_narrowing_um": [list(step) for step in CLOCK_NARROWING_UM]},
        "layers": layers,
        "short": short,
        "moved_out_of_keep_outs": f"{moved:.0f} um2 of free area inside keep-outs left unfilled",
    }
    return records, report


class _TimingCost:
    """Delay that fill adds to a net, from the cost model of the reference views.

    The model reads Liberty, so it is built when a keep-out is first narrowed.
    Where the run has an endpoint budget, the fill that a narrowed keep-out
    lets beside a net is charged to it (all the keep-out's spare tiles, of
    which fewer may be taken), in the all-metal view alone: sign-off's
    extractor does not read fill.
    """

    def __init__(self, context):
        self.context = context
        self.model = None
        self.refused = 0
        self.charged = 0

    def _model(self):
        if self.model is None:
            from . import timing

            settings = self.context.settings
            try:
                libraries = {corner.name: corner.liberty for corner in settings.corners}
                self.model = timing.CostModel(libraries, self.context.snapshot, self.context.reference)
            except (OSError, ValueError, AttributeError) as error:
                raise StepError(f"fill: cannot build the timing cost model ({error})") from None
        return self.model

    def charge(self, net, cap_ff):
        from . import timing

        budget = getattr(self.context, "budget", None)
        if budget is None:
            return True
        model = self._model()
        budget.model = model
        plain = budget.delays_by_view(model.delay(net, 0.0))
        metal = budget.delays_by_view(model.delay(net, cap_ff))
        delays = {name: timing.Extractions(plain[name], metal[name]) for name in plain}
        if budget.try_charge(net, delays):
            self.charged += 1
            return True
        self.refused += 1
        return False

    def __call__(self, net, cap_ff):
        return max(self._model().delay(net, cap_ff).values(), default=0.0)

    def setup_slack(self, net):
        """The net's worst setup slack in the planning views (ns)."""
        views = getattr(self.context, "planning", None) or self.context.reference
        net_slack = getattr(views, "net_slack", None)
        if net_slack is None:
            return 0.0
        setup, _ = net_slack(net)
        return setup if math.isfinite(setup) else 1e9


def place_fill(context):
    """Fill step: fill records for the database, gds_fill records for front-end layers.

    Fill records already in the context count as existing fill. Nets named
    in ``context.fill_keep_away`` (as the guard may give after taking fill off
    them) get the full keep-out of clock nets, which is never narrowed for them.
    """
    started = time.monotonic()
    snapshot = context.snapshot
    settings = context.settings
    cell_gds = list(getattr(settings, "cell_gds", None) or [])
    if not cell_gds:
        raise StepError("fill: the settings give no cell GDS, so density cannot be measured")
    directions = {layer["name"]: layer.get("direction") for layer in snapshot.layers
                  if layer.get("type") == "ROUTING"}
    try:
        rules = density.density_rules(context.kit, snapshot.dbu)
        tiles = tile_rules(context.kit, directions, snapshot.dbu)
        built = density.SnapshotLayout(snapshot, cell_gds)
    except DensityError as error:
        raise StepError(f"fill: {error}") from None
    built.blockages = [[item["layer"], *item["rect"]] for item in snapshot.blockages
                       if item.get("kind") == "routing" and item.get("layer")]

    # Fill of earlier records stays, so a second call only tops the layers up
    for record in getattr(context, "records", None) or ():
        if record.get("record") in ("fill", "gds_fill"):
            try:
                built.add_fill(record["layer"], record["rects"])
            except DensityError as error:
                raise StepError(f"fill: {error}") from None

    nets = {name: net.shapes for name, net in snapshot.nets.items() if not net.special}
    clocks = {name for name, net in snapshot.nets.items() if net.type == "CLOCK" and not net.special}
    # Nets that lost their fill to the guard are kept out like clock nets, and
    # their keep-outs are never narrowed
    keep_away = set(getattr(context, "fill_keep_away", None) or ()) & set(nets)
    critical = set()
    cost = None
    views = getattr(context, "planning", None) or context.reference
    if views is not None:
        critical = set(views.setup_critical())
        cost = _TimingCost(context)
    charge = cost.charge if cost is not None and getattr(context, "budget", None) is not None else None
    tight = tight_nets(views, clocks) & set(nets) if views is not None else set()
    workers = int(getattr(settings, "workers", 4) or 4)
    threads = max(1, min(workers, os.cpu_count() or 1))

    filler = Filler(built, rules, tiles, nets, clocks, critical, cost, threads,
                    log=lambda message: print(message, flush=True), keep_away=keep_away, charge=charge,
                    tight=tight)
    before, plans = filler.run()
    records, report = summarize(filler, before, plans)
    report["keep_outs_refused_by_budget"] = dict(sorted(filler.refused.items()))
    report["keep_outs_narrowed_past_budget"] = dict(sorted(filler.past_budget.items()))
    # What that fill could cost, as the cost model sees all its spare tiles (the upper bound)
    delays = [item for item in filler.past_budget_delays if item[3] is not None]
    report["narrowed_past_budget_delay_ns"] = {
        layer: {"nets": sum(1 for item in delays if item[0] == layer),
                "largest": max((item[3] for item in delays if item[0] == layer), default=0.0),
                "sum": round(sum(item[3] for item in delays if item[0] == layer), 6)}
        for layer in sorted({item[0] for item in delays})}
    report["narrowed_past_budget_nets"] = [list(item) for item in
                                           sorted(delays, key=lambda item: -item[3])[:20]]
    report["tight_keep_outs"] = {"nets": len(filler.tight), "same_layer_um": TIGHT_KEEP_OUT_UM,
                                 "adjacent_layer_um": TIGHT_KEEP_OUT_ADJACENT_UM,
                                 "narrowed_to_the_usual_on": sorted(filler.ring_taken)}
    seconds = time.monotonic() - started
    report["seconds"] = round(seconds, 1)
    return StepResult(records=records, report=report, seconds=seconds)


def tight_nets(views, clocks=()):
    """Data nets on the listed setup paths of endpoints within the setup share of zero in some view."""
    from . import timing

    found = set()
    if not isinstance(views, timing.TimingViews):
        return found
    for view in views:
        share = timing.GUARD_SHARE * view.period_ns
        for end in view.endpoints:
            if end.setup < share:
                found.update(net for net, role in end.nets("setup").items() if role == "data")
    return found - set(clocks)


# Refill after the guard

def refill(context, records, avoid, removed):
    """Fill again after the guard took the ``removed`` rectangles off, away from the nets in ``avoid``.

    ``removed`` maps a layer to the rectangles taken off. Returns the records
    with the new fill added, and a report of every window that lost fill,
    measured before the undo and after the new fill.
    """
    started = time.monotonic()
    again = types.SimpleNamespace(settings=context.settings, kit=context.kit, snapshot=context.snapshot,
                                  reference=getattr(context, "reference", None), records=list(records),
                                  planning=getattr(context, "planning", None),
                                  budget=getattr(context, "budget", None), fill_keep_away=set(avoid))
    added = place_fill(again).records
    refilled = list(records) + added
    check = _lost_windows(context, records, refilled, removed)
    report = {"nets_kept_away": len(avoid), "tiles_removed": sum(len(rects) for rects in removed.values()),
              "tiles_added": sum(len(record["rects"]) for record in added)}

    # A window under its minimum breaks a foundry rule, while the next round
    # times the block against the guard's bars. Such a window is filled again
    # without the keep-outs of the nets that lost fill.
    if check["violations"]:
        again.records = refilled
        again.fill_keep_away = set()
        more = place_fill(again).records
        refilled += more
        check = _lost_windows(context, records, refilled, removed)
        report["tiles_added_near_those_nets"] = sum(len(record["rects"]) for record in more)
    report.update(check)
    report["seconds"] = round(time.monotonic() - started, 1)
    return refilled, report


def _lost_windows(context, undone, refilled, removed):
    """Density of each window and block that lost fill: before the undo and after the refill."""
    snapshot = context.snapshot
    layers = sorted(removed)
    workers = int(getattr(context.settings, "workers", 4) or 4)
    threads = max(1, min(workers, os.cpu_count() or 1))
    try:
        rules = density.density_rules(context.kit, snapshot.dbu)
        built = density.SnapshotLayout(snapshot, list(getattr(context.settings, "cell_gds", None) or []))
    except DensityError as error:
        raise StepError(f"refill: {error}") from None

    def fill_of(records, extra):
        regions = {}
        for layer in layers:
            rects = [rect for record in records if record.get("record") in ("fill", "gds_fill")
                     and record["layer"] == layer for rect in record["rects"]]
            regions[layer] = kdb.Region([kdb.Box(*rect) for rect in rects + list(extra.get(layer, ()))])
        return regions

    before = built.measure(rules, layers, threads, extra=fill_of(undone, removed))
    after = built.measure(rules, layers, threads, extra=fill_of(refilled, {}))
    summary = {}
    not_restored = []
    violations = []
    for layer in layers:
        rule = rules[layer]
        taken = _rects(removed[layer])
        entry = {"block_before": round(before.block(layer), 5), "block_after": round(after.block(layer), 5)}
        block_target = rule.target(MARGIN)
        if block_target is not None and after.block(layer) < min(before.block(layer), block_target) - 1e-9:
            not_restored.append({"layer": layer, "window": "block", "before": entry["block_before"],
                                 "after": entry["block_after"], "target": round(block_target, 5)})
        if rule.block_min is not None and after.block(layer) < rule.block_min:
            violations.append({"layer": layer, "window": "block", "density": entry["block_after"],
                               "limit": rule.block_min, "rule": rule.names.get("block_min", "block minimum")})
        lost = []
        if rule.window and rule.window_min is not None:
            for number, window in enumerate(before.windows):
                box = window.box
                if ((taken[:, 0] < box.right) & (taken[:, 2] > box.left)
                        & (taken[:, 1] < box.top) & (taken[:, 3] > box.bottom)).any():
                    lost.append(number)
        window_target = rule.window_min + MARGIN if lost else None
        for number in lost:
            was = before.windows[number].density(layer)
            now = after.windows[number].density(layer)
            where = after.windows[number].um(before.dbu)
            if now < min(was, window_target) - 1e-9:
                not_restored.append({"layer": layer, "window": where, "before": round(was, 5),
                                     "after": round(now, 5), "target": round(window_target, 5)})
            if now < rule.window_min:
                violations.append({"layer": layer, "window": where, "density": round(now, 5),
                                   "limit": rule.window_min, "rule": rule.names.get("window_min", "window minimum")})
        entry["windows_that_lost_fill"] = len(lost)
        if lost:
            entry["lowest_window_before"] = round(min(before.windows[n].density(layer) for n in lost), 5)
            entry["lowest_window_after"] = round(min(after.windows[n].density(layer) for n in lost), 5)
        summary[layer] = entry
    return {"layers": summary, "not_restored": not_restored, "violations": violations}
