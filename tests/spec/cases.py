"""Hand-made layouts for the via and antenna cases of the plan review."""

from layouts import Layout, antennanp, filler, inv_1

OFFSET = {"E": (1, 0), "W": (-1, 0), "N": (0, 1), "S": (0, -1)}


def via2_net(layout, name, x, y, metal2_from="S", metal3_to="E", length=3000, via="Via2_YX",
             **options):
    """A net whose Metal2 wire arrives from one side at a single Via2 and leaves on Metal3."""
    mx, my = OFFSET[metal2_from]
    tx, ty = OFFSET[metal3_to]
    net = layout.net(name, **options)
    net.route("Metal2", (x + mx * length, y + my * length), (x, y), via,
              (x + tx * length, y + ty * length))
    return net


def block_directions(layout, x, y, directions, metal2_from="S", metal3_to="E"):
    """Supply metal that takes the second-cut site of a Via2 in the given directions.

    The shape is 0.36 um from the via centre, so it keeps its spacing to the
    via's own pads and wires and overlaps any extension toward it. It goes on
    the layer on which the via has no wire in that direction.
    """
    for direction in directions:
        dx, dy = OFFSET[direction]
        layer = "Metal3" if direction == metal2_from else "Metal2"
        if dx:
            x1, x2 = sorted((x + dx * 360, x + dx * 660))
            y1, y2 = y - 200, y + 200
        else:
            y1, y2 = sorted((y + dy * 360, y + dy * 660))
            x1, x2 = x - 200, x + 200
        layout.special_shape("VSS", layer, x1, y1, x2, y2)


def l_shaped_via2():
    """One Via2 joining a vertical Metal2 wire from the south and a Metal3 wire to the east."""
    layout = Layout("spec_lshape", die=(0, 0, 40000, 40000))
    via2_net(layout, "lnet", 20000, 20160, metal2_from="S", metal3_to="E")
    return layout, {"net": "lnet", "at": (20000, 20160)}


def adjacent_cuts():
    """The two-component ADJACENTCUTS case.

    Cut X (dont-touch net) has a neighbour Y 0.23 um below it. Vias A and B sit
    0.41 um beyond a and b, their only free second-cut sites, which lie 0.25 um
    from X on either side and 0.69 um apart. Taking both gives X three
    neighbours closer than 0.29 um.
    """
    layout = Layout("spec_adjacent", die=(0, 0, 40000, 40000))
    cx, cy = 20000, 20160

    # X and Y on one dont-touch net, both with pads long in y
    keep = layout.net("keep", dont_touch=True)
    keep.route("Metal2", (cx, cy + 3000), (cx, cy), "Via2_YY", (cx, cy + 3000))
    keep.route("Metal2", (cx, cy - 420 - 3000), (cx, cy - 420), "Via2_YY", (cx, cy - 420 - 3000))
    keep.route("Metal2", (cx, cy - 420), (cx, cy))
    keep.route("Metal3", (cx, cy - 420), (cx, cy))

    # A to the west of X and B to the east, wires leaving away from X. Their pads
    # are long in y too, so the metal of a and b stays 0.23 um or more from X's.
    ax, bx = cx - 850, cx + 850
    via2_net(layout, "net_a", ax, cy, metal2_from="S", metal3_to="W", via="Via2_YY")
    block_directions(layout, ax, cy, ["W", "N", "S"], metal2_from="S", metal3_to="W")
    via2_net(layout, "net_b", bx, cy, metal2_from="N", metal3_to="E", via="Via2_YY")
    block_directions(layout, bx, cy, ["E", "N", "S"], metal2_from="N", metal3_to="E")
    return layout, {"a": ("net_a", (ax, cy), "E"), "b": ("net_b", (bx, cy), "W"),
                    "x": (cx, cy), "y": (cx, cy - 420)}


def coordinate_trap(pairs=6):
    """Pairs of vias where the first in coordinate order takes its partner's only site.

    Via P sits 0.83 um west of via Q, the least distance at which both second
    cuts between them are legal alone. Q can double only to the west, onto the
    site 0.42 um east of P, which overlaps P's east site. P can double east or
    west. The script tries east first, so it doubles one via of each pair. Both
    fit when P goes west.
    """
    layout = Layout("spec_trap", die=(0, 0, 20000 + pairs * 8000, 40000))
    sites = []
    for index in range(pairs):
        px, y = 10000 + index * 8000, 20160
        qx = px + 830
        via2_net(layout, f"p{index}", px, y, metal2_from="S", metal3_to="N", via="Via2_YY")
        block_directions(layout, px, y, ["S", "N"], metal2_from="S", metal3_to="N")
        via2_net(layout, f"q{index}", qx, y, metal2_from="N", metal3_to="S", via="Via2_YY")
        block_directions(layout, qx, y, ["E", "N", "S"], metal2_from="N", metal3_to="S")
        sites.append(((f"p{index}", (px, y)), (f"q{index}", (qx, y))))
    return layout, {"pairs": sites}


def planted_array(rows=4, columns=4, space=220):
    """A cluster of Via2 cuts at the given edge-to-edge space on one dont-touch net."""
    layout = Layout("spec_array", die=(0, 0, 40000, 40000))
    pitch = 190 + space
    net = layout.net("cluster", dont_touch=True)
    x0, y0 = 20000, 20160
    for row in range(rows):
        for column in range(columns):
            x, y = x0 + column * pitch, y0 + row * pitch
            net.route("Metal2", (x, y), "Via2_YX", (x, y))
    return layout, {"origin": (x0, y0), "pitch": pitch}


GATE_AREA_UM2 = 0.2418


def antenna_net(final_um=None, gate_exit="N"):
    """A gate reached on Metal3 by a long wire, its driver joined only through Metal4.

    The gate side holds four single vias below Metal4 (a Via1 on the gate pin
    and three Via2), far apart. Any second cut on them adds at least one stub of
    0.41 x 0.2 um, about 0.34 to the gate's cumulative Metal3 ratio, so only one
    fits under the limit of 200. final_um, the last Metal3 segment, sets the
    ratio; antenna_length() finds it. With gate_exit "W" the Metal2 wire leaves
    the gate's Via1 to the west first, so that via's west second cut adds
    Metal1 alone.
    """
    layout = Layout("spec_antenna", die=(0, 0, 320000, 60000))
    layout.master("sg13g2_inv_1", inv_1())
    layout.master("sg13g2_fill_2", filler(2))
    layout.master("sg13g2_antennanp", antennanp())
    layout.inst("gate", "sg13g2_inv_1", (20000, 7560))
    layout.inst("driver", "sg13g2_inv_1", (40000, 7560))

    final = int(round((final_um if final_um is not None else 40.0) * 1000 / 5)) * 5
    gx, gy = 20465, 9245
    far = 120465
    end = far + final
    top = 49245
    dx = 40970
    net = layout.net("victim")
    net.term("gate", "A").term("driver", "Y")
    if gate_exit == "W":
        tx = gx - 3000
        net.route("Metal1", (gx, gy), "Via1_XX", (tx, gy), (tx, 29245))
    else:
        tx = gx
        net.route("Metal1", (gx, gy), "Via1_XY", (tx, 29245))
    net.route("Metal2", (tx, 29245), "Via2_YX", (far, 29245), "Via2_YX",
              (far, gy), "Via2_YX", (end, gy), "Via3_XY", (end, top), "Via3_XY", (dx, top),
              "Via2_YX", (dx, gy), "Via1_YX")
    gate_side = [("Via1", (gx, gy)), ("Via2", (tx, 29245)), ("Via2", (far, 29245)),
                 ("Via2", (far, gy))]
    return layout, {"net": "victim", "gate": "gate/A", "gate_side": gate_side,
                    "metal4_via": (end, gy), "final": final}


def gate_side_ratio(layout, info, extra_shapes=()):
    """Our cumulative Metal3 ratio of the antenna case's gate, with optional new shapes."""
    from antenna_calc import cumulative_ratios

    _, shapes, _ = layout.encode(layout.nets[info["net"]])
    records = {inst["name"]: layout.inst_record(inst) for inst in layout.insts}
    pins = records["gate"]["pins"]["A"]
    every_pin = [shape for inst, pin in layout.nets[info["net"]].terms
                 for shape in records[inst]["pins"][pin]]
    return cumulative_ratios(list(shapes) + list(extra_shapes), pins, GATE_AREA_UM2,
                             pin_shapes=every_pin)["Metal3"]


def antenna_length(ratio, gate_exit="N"):
    """Length of the last Metal3 segment (um) that puts the gate at the given ratio."""
    short = gate_side_ratio(*antenna_net(final_um=0.0, gate_exit=gate_exit))
    long = gate_side_ratio(*antenna_net(final_um=100.0, gate_exit=gate_exit))
    length = (ratio - short) / ((long - short) / 100.0)
    return round(length * 200) / 200


def scattered_vias(seed=1, count=60):
    """Bare Via2_YY vias scattered over a 6 um square, as close as their pads allow.

    Sites between them are contested in chains and cycles, where picking
    vias one by one falls short of the joint choice. Positions come from a
    fixed linear congruential sequence, so the layout is the same everywhere.
    """
    state = seed

    def draw(limit):
        nonlocal state
        state = (state * 6364136223846793005 + 1442695040888963407) % (1 << 64)
        return (state >> 33) % limit

    layout = Layout("spec_scattered", die=(0, 0, 40000, 40000))
    placed = []
    attempts = 0
    while len(placed) < count:
        attempts += 1
        if attempts > 100000:
            raise ValueError("cannot place that many vias")
        x, y = 10000 + draw(600) * 10, 10000 + draw(600) * 10
        if all(abs(x - a) >= 420 or abs(y - b) >= 500 for a, b in placed):
            placed.append((x, y))
    for index, (x, y) in enumerate(placed):
        layout.net(f"r{index}").route("Metal2", (x, y), "Via2_YY", (x, y))
    return layout
