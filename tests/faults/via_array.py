"""Via2 array between two wide straps, drawn at the array space of rule Vn.b1."""

WIDTH_NM = 190
SPACE_NM = 290
COUNT = 4


def cut_boxes(x=10000, y=10000):
    pitch = WIDTH_NM + SPACE_NM
    return [(x + column * pitch, y + row * pitch, x + column * pitch + WIDTH_NM, y + row * pitch + WIDTH_NM)
            for row in range(COUNT) for column in range(COUNT)]
