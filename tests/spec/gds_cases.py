"""Generated layouts larger than a density window, as GDS files and as snapshots."""

import klayout.db as kdb

from density_check import BOUNDARY, GDS_LAYERS
from layouts import Layout

CHIP_UM = (1700, 1300)
PITCH_UM = 10


def stripe_widths(left_share=0.28, right_share=0.26):
    """Metal4 stripe widths (nm) across the chip: the left half denser than the right."""
    columns = CHIP_UM[0] // PITCH_UM
    widths = []
    for column in range(columns):
        share = left_share if column < columns // 2 else right_share
        widths.append(int(round(share * PITCH_UM * 1000 / 10)) * 10)
    return widths


def stripes(layer="Metal4", left_share=0.28, right_share=0.26):
    """Vertical stripes, one per 10 um column, centred in their column."""
    height = CHIP_UM[1] * 1000
    found = []
    for column, width in enumerate(stripe_widths(left_share, right_share)):
        centre = column * PITCH_UM * 1000 + PITCH_UM * 500
        found.append([layer, centre - width // 2, 0, centre + width // 2, height])
    return found


def write_gds(path, shapes, top_name="spec_top"):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    boundary = layout.layer(*BOUNDARY)
    top.shapes(boundary).insert(kdb.Box(0, 0, CHIP_UM[0] * 1000, CHIP_UM[1] * 1000))
    for layer, x1, y1, x2, y2 in shapes:
        top.shapes(layout.layer(GDS_LAYERS[layer], 0)).insert(kdb.Box(x1, y1, x2, y2))
    layout.write(str(path))
    return path


def stripe_layout(shapes):
    """The stripes as supply wiring of a snapshot, so that the fill step sees them as metal."""
    layout = Layout("spec_top", die=(0, 0, CHIP_UM[0] * 1000, CHIP_UM[1] * 1000))
    for shape in shapes:
        layout.special_shape("VDD", *shape)
    return layout
