"""Timing view files of the specification, made up for core tests."""

import json
import pathlib


def endpoint(pin, setup, hold, data=(), launch=(), capture=(), hold_data=None):
    """One endpoint entry: pin, slacks and the nets of its worst paths by role."""
    hold_data = list(data) if hold_data is None else list(hold_data)
    return [pin, setup, hold, {
        "setup": {"data": list(data), "launch": list(launch), "capture": list(capture)},
        "hold": {"data": hold_data, "launch": list(launch), "capture": list(capture)}}]


def view(mode, corner, period, nets, endpoints):
    setup = [item[1] for item in endpoints if item[1] is not None]
    hold = [item[2] for item in endpoints if item[2] is not None]
    return {
        "view": f"{mode}_{corner}", "mode": mode, "corner": corner, "period_ns": period,
        "setup_wns_ns": min(min(setup, default=0.0), 0.0),
        "setup_tns_ns": sum(value for value in setup if value < 0),
        "hold_wns_ns": min(min(hold, default=0.0), 0.0),
        "hold_tns_ns": sum(value for value in hold if value < 0),
        "setup_worst_ns": min(setup, default=None),
        "hold_worst_ns": min(hold, default=None),
        "nets": nets, "endpoints": endpoints,
    }


def write_views(folder, views):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for item in views:
        (folder / f"{item['view']}.json").write_text(json.dumps(item, indent=1, sort_keys=True))
    return folder


class LinearModel:
    """Stand-in cost model: a fixed delay per femtofarad and per ohm, the same at every corner."""

    def __init__(self, corners, ns_per_ff, ns_per_ohm=0.0):
        self.corner_names = list(corners)
        self.ns_per_ff = ns_per_ff
        self.ns_per_ohm = ns_per_ohm

    def corners(self):
        return list(self.corner_names)

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        change = added_cap_ff * self.ns_per_ff + series_ohm * self.ns_per_ohm
        return {corner: change for corner in self.corner_names}

    def edit_delay(self, edit):
        return {net: self.delay(net, edit.caps.get(net, 0.0), edit.ohms.get(net, 0.0))
                for net in set(edit.caps) | set(edit.ohms)}
