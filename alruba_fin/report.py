"""Run report as JSON for scripts and as text for people."""

import json
import math
import pathlib

SECTIONS = ("inputs", "order", "steps", "recovery", "antenna", "vias", "fill", "timing")
TITLES = {"inputs": "Inputs", "order": "Order of the steps", "steps": "Steps", "recovery": "Timing recovery",
          "antenna": "Antenna repair", "vias": "Via doubling", "fill": "Fill",
          "timing": "Timing"}
TABLE_ROWS = 200


def _clean(value):
    """JSON-safe copy: paths as text, non-finite numbers as null."""
    if isinstance(value, dict):
        return {str(key): _clean(item) for key, item in value.items()}
    if isinstance(value, (list, tuple, set)):
        items = sorted(value, key=str) if isinstance(value, set) else value
        return [_clean(item) for item in items]
    if isinstance(value, pathlib.PurePath):
        return str(value)
    if isinstance(value, float) and not math.isfinite(value):
        return None
    if hasattr(value, "__dataclass_fields__"):
        return _clean({name: getattr(value, name) for name in value.__dataclass_fields__})
    if hasattr(value, "item") and hasattr(value, "dtype"):
        return _clean(value.item())
    return value


def write_report(folder, report):
    folder = pathlib.Path(folder)
    data = _clean(report)
    for section in SECTIONS:
        data.setdefault(section, {})
    with open(folder / "report.json", "w") as handle:
        json.dump(data, handle, indent=1, sort_keys=True)
        handle.write("\n")
    (folder / "report.txt").write_text(render(data))


def render(data):
    lines = []
    for section in list(SECTIONS) + sorted(key for key in data if key not in SECTIONS):
        lines.append(TITLES.get(section, section.replace("_", " ").capitalize()))
        lines.append("=" * len(lines[-1]))
        body = data.get(section)
        if body in (None, {}, []):
            lines.append("(not run)")
        else:
            _render(body, lines, "")
        lines.append("")
    return "\n".join(lines)


def _scalar(value):
    if isinstance(value, float):
        return f"{value:.4g}"
    if value is None:
        return "-"
    if value == {}:
        return "none"
    if isinstance(value, bool):
        return "yes" if value else "no"
    if isinstance(value, list) and all(not isinstance(item, (dict, list)) for item in value):
        return ", ".join(_scalar(item) for item in value) if value else "none"
    return str(value)


def _simple(value):
    """A value shown on its label's line; lists of sentences get a line each."""
    return not isinstance(value, (dict, list)) or value == {} or (
        isinstance(value, list) and all(not isinstance(item, (dict, list)) and
                                        len(str(item)) <= 60 for item in value))


def _render(value, lines, indent):
    if isinstance(value, dict):
        width = max((len(str(key)) for key in value), default=0)
        for key, item in value.items():
            label = str(key).replace("_", " ")
            if _simple(item):
                lines.append(f"{indent}{label.ljust(width)}  {_scalar(item)}")
            else:
                lines.append(f"{indent}{label}:")
                _render(item, lines, indent + "  ")
    elif isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
        _table(value, lines, indent)
    elif isinstance(value, list):
        for item in value:
            if _simple(item):
                lines.append(f"{indent}- {_scalar(item)}")
            else:
                lines.append(f"{indent}-")
                _render(item, lines, indent + "  ")
    else:
        lines.append(f"{indent}{_scalar(value)}")


def _table(rows, lines, indent):
    columns = []
    for row in rows:
        for key in row:
            if key not in columns:
                columns.append(key)
    shown = rows[:TABLE_ROWS]
    cells = [[_cell(row.get(column)) for column in columns] for row in shown]
    widths = [max([len(str(column))] + [len(row[index]) for row in cells])
              for index, column in enumerate(columns)]
    lines.append(indent + "  ".join(str(column).replace("_", " ").ljust(width)
                                    for column, width in zip(columns, widths)).rstrip())
    for row in cells:
        lines.append(indent + "  ".join(cell.ljust(width)
                                        for cell, width in zip(row, widths)).rstrip())
    if len(rows) > TABLE_ROWS:
        lines.append(f"{indent}... {len(rows) - TABLE_ROWS} more rows in report.json")


def _cell(value):
    if isinstance(value, dict):
        return "; ".join(f"{key} {_cell(item)}" for key, item in value.items())
    if isinstance(value, list) and any(isinstance(item, (dict, list)) for item in value):
        return json.dumps(value, separators=(",", ":"))
    return _scalar(value)
