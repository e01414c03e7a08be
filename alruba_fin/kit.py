"""Kit rule file: values with their rule names, lengths in database units."""

import dataclasses
import pathlib
import tomllib

CUT_KEYS = ("width", "space", "adjacent_space", "adjacent_cuts", "adjacent_within",
            "array_space", "array_size", "enclosure_below", "enclosure_above", "endcap",
            "resistance_ohm", "pitch")
METAL_KEYS = ("width", "min_area_um2", "min_step", "spacing")
ANTENNA_KEYS = ("metal_cum_ratio", "cut_ratio", "metal_diff_pwl", "cut_diff_pwl",
                "diode_cell", "diode_sites", "jumper_margin")
DENSITY_KEYS = ("window_um", "step_um", "window_min", "window_max", "block_min", "block_max")
FILL_KEYS = {"metal": ("max_size", "min_width", "space", "space_to_metal"),
             "topmetal": ("min_size", "max_size", "space", "space_to_metal")}


class KitError(ValueError):
    pass


def _value(entry):
    return entry["value"] if isinstance(entry, dict) else entry


def _rule(entry):
    return entry.get("rule", "") if isinstance(entry, dict) else ""


@dataclasses.dataclass(frozen=True)
class CutRules:
    layer: str
    below: str
    above: str
    width: int
    space: int
    adjacent_space: int
    adjacent_cuts: int
    adjacent_within: int
    array_space: int
    array_size: int
    enclosure_below: int
    enclosure_above: int
    endcap: int
    resistance_ohm: float
    pitch: int
    names: dict

    def name(self, key):
        """Rule name for reports: the design rule, else the LEF statement."""
        found = self.names.get(key, "")
        if found:
            return found
        if key.startswith("adjacent"):
            return f"{self.layer} ADJACENTCUTS"
        return f"{self.layer} {key}"


@dataclasses.dataclass(frozen=True)
class MetalRules:
    layer: str
    direction: str
    width: int
    min_area: int
    min_step: int
    spacing_widths: tuple
    spacing_prl: tuple
    spacing_table: tuple
    spacing_names: tuple
    names: dict

    @property
    def min_space(self):
        return self.spacing_table[0][0]

    @property
    def max_space(self):
        return max(max(row) for row in self.spacing_table)

    def spacing(self, width, run):
        """Required space and its rule name for the wider shape's width and the parallel run.

        A row or column applies from its own width or run upwards. The LEF
        reads them as strict bounds; taking the bound itself is the safe side.
        """
        row = 0
        for index, bound in enumerate(self.spacing_widths):
            if width >= bound:
                row = index
        column = 0
        for index, bound in enumerate(self.spacing_prl):
            if run >= bound:
                column = index
        return self.spacing_table[row][column], self.spacing_names[row][column]

    def name(self, key):
        return self.names.get(key, "") or f"{self.layer} {key}"


@dataclasses.dataclass(frozen=True)
class DensityRules:
    layer: str
    window: int
    step: int
    window_min: float
    window_max: float
    block_min: float
    block_max: float
    names: dict


@dataclasses.dataclass(frozen=True)
class FillRules:
    min_size: int
    max_size: int
    min_width: int
    space: int
    space_to_metal: int
    names: dict


class Kit:
    def __init__(self, data, path=None):
        self.path = pathlib.Path(path) if path else None
        self.raw = data
        self.name = data["kit"]["name"]
        self.dbu = int(data["kit"]["dbu_per_micron"])
        self.antenna = data["antenna"]
        self._cuts = {name: self._cut(name, table) for name, table in data["cut"].items()}
        self._metals = {name: self._metal(name, table) for name, table in data["metal"].items()}
        self._density = {name: self._density_rules(name, table)
                         for name, table in data.get("density", {}).items()}
        self.fill = {group: self._fill(table) for group, table in data.get("fill", {}).items()}

    def length(self, microns):
        return int(round(float(microns) * self.dbu))

    def _cut(self, layer, table):
        def get(key):
            return _value(table[key])

        lengths = {key: self.length(get(key)) for key in
                   ("width", "space", "adjacent_space", "adjacent_within", "array_space",
                    "enclosure_below", "enclosure_above", "endcap", "pitch")}
        return CutRules(layer=layer, below=table["below"], above=table["above"],
                        adjacent_cuts=int(get("adjacent_cuts")), array_size=int(get("array_size")),
                        resistance_ohm=float(get("resistance_ohm")),
                        names={key: _rule(table[key]) for key in CUT_KEYS}, **lengths)

    def _metal(self, layer, table):
        spacing = table["spacing"]
        values = tuple(tuple(self.length(item) for item in row) for row in _value(spacing))
        names = spacing.get("names") if isinstance(spacing, dict) else None
        if names is None:
            names = [[_rule(spacing)] * len(row) for row in values]
        widths = tuple(self.length(item) for item in table["spacing_widths"])
        runs = tuple(self.length(item) for item in table["spacing_prl"])
        if len(values) != len(widths) or any(len(row) != len(runs) for row in values):
            raise KitError(f"metal.{layer}: spacing table does not match its widths and runs")
        return MetalRules(layer=layer, direction=table["direction"],
                          width=self.length(_value(table["width"])),
                          min_area=int(round(float(_value(table["min_area_um2"])) * self.dbu * self.dbu)),
                          min_step=self.length(_value(table["min_step"])),
                          spacing_widths=widths, spacing_prl=runs, spacing_table=values,
                          spacing_names=tuple(tuple(row) for row in names),
                          names={key: _rule(table[key]) for key in METAL_KEYS})

    def _density_rules(self, layer, table):
        def fraction(key):
            return float(_value(table[key])) if key in table else None

        def length(key):
            return self.length(_value(table[key])) if key in table else None

        return DensityRules(layer=layer, window=length("window_um"), step=length("step_um"),
                            window_min=fraction("window_min"), window_max=fraction("window_max"),
                            block_min=fraction("block_min"), block_max=fraction("block_max"),
                            names={key: _rule(table[key]) for key in DENSITY_KEYS if key in table})

    def _fill(self, table):
        def length(key):
            return self.length(_value(table[key])) if key in table else None

        return FillRules(min_size=length("min_size"), max_size=length("max_size"),
                         min_width=length("min_width"), space=length("space"),
                         space_to_metal=length("space_to_metal"),
                         names={key: _rule(item) for key, item in table.items()})

    # Access
    def cut(self, layer):
        return self._cuts[layer]

    def metal(self, layer):
        return self._metals[layer]

    def density(self, layer):
        return self._density[layer]

    def has_cut(self, layer):
        return layer in self._cuts

    def cut_layers(self):
        return sorted(self._cuts)

    def metal_layers(self):
        return sorted(self._metals)

    def density_layers(self):
        return sorted(self._density)


def check(data, path):
    """Every group and rule the core reads must be there, with rule name and source."""
    missing = []
    for group in ("kit", "cut", "metal", "antenna", "density", "fill"):
        if group not in data:
            missing.append(group)
    if missing:
        raise KitError(f"{path}: kit rule file lacks {', '.join(missing)}")
    for key in ("name", "dbu_per_micron"):
        if key not in data["kit"]:
            missing.append(f"kit.{key}")
    for layer, table in data["cut"].items():
        missing += [f"cut.{layer}.{key}" for key in CUT_KEYS + ("below", "above") if key not in table]
    for layer, table in data["metal"].items():
        missing += [f"metal.{layer}.{key}" for key in METAL_KEYS + ("direction", "spacing_widths", "spacing_prl")
                    if key not in table]
    missing += [f"antenna.{key}" for key in ANTENNA_KEYS if key not in data["antenna"]]
    for group, keys in FILL_KEYS.items():
        table = data["fill"].get(group)
        if table is None:
            missing.append(f"fill.{group}")
        else:
            missing += [f"fill.{group}.{key}" for key in keys if key not in table]
    for layer, table in data["density"].items():
        if "block_min" not in table:
            missing.append(f"density.{layer}.block_min")
    if missing:
        raise KitError(f"{path}: kit rule file lacks {', '.join(missing)}")
    for layer, table in data["cut"].items():
        for metal in (table["below"], table["above"]):
            if metal not in data["metal"]:
                raise KitError(f"{path}: cut.{layer} joins a metal layer that has no rules")

    unsourced = []

    def walk(table, trail):
        for key, item in table.items():
            if isinstance(item, dict) and "value" in item:
                if "rule" not in item or not str(item.get("source", "")).strip():
                    unsourced.append(".".join(trail + [key]))
            elif isinstance(item, dict):
                walk(item, trail + [key])

    for group in ("cut", "metal", "antenna", "density", "fill"):
        walk(data[group], [group])
    if unsourced:
        raise KitError(f"{path}: rules without rule name or source: {', '.join(unsourced)}")


def load_kit(path, expected="ihp-sg13g2"):
    path = pathlib.Path(path)
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except FileNotFoundError:
        raise KitError(f"{path}: kit rule file is missing") from None
    except tomllib.TOMLDecodeError as error:
        raise KitError(f"{path}: {error}") from None
    check(data, path)
    if data["kit"]["name"] != expected:
        raise KitError(f"{path}: kit {data['kit']['name']} is not {expected}")
    try:
        return Kit(data, path)
    except (KeyError, TypeError, ValueError) as error:
        raise KitError(f"{path}: {error}") from None
