"""Draws the metal spacing check's test layouts: bad.gds, good.gds, empty.gds.

Each holds the same four arrangements; in bad.gds each gap is under its
layer's limit, in good.gds each is exactly at it. Units are nm.
"""
import sys

import klayout.db as db


def draw(path, m1_gap, m3_gap, notch, m5_gap):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    m1 = layout.layer(19, 0)
    m3 = layout.layer(30, 0)
    m5 = layout.layer(50, 0)
    # M1: two 18 nm wires end to end, line ends facing (short edges)
    top.shapes(m1).insert(db.Box(0, 0, 18, 200))
    top.shapes(m1).insert(db.Box(0, 200 + m1_gap, 18, 400 + m1_gap))
    # M3: two 30 nm stubs side by side, their long sides 30 nm long
    top.shapes(m3).insert(db.Box(1000, 0, 1030, 18))
    top.shapes(m3).insert(db.Box(1000, 18 + m3_gap, 1030, 36 + m3_gap))
    # M3: a U shape whose notch is narrower than the limit
    top.shapes(m3).insert(db.Polygon([
        db.Point(2000, 0), db.Point(2100, 0), db.Point(2100, 100),
        db.Point(2050 + notch, 100), db.Point(2050 + notch, 40),
        db.Point(2050, 40), db.Point(2050, 100), db.Point(2000, 100)]))
    # M5: two squares corner to corner, the gap along the diagonal
    top.shapes(m5).insert(db.Box(3000, 0, 3100, 100))
    d = round(m5_gap / 2 ** 0.5)
    top.shapes(m5).insert(db.Box(3100 + d, 100 + d, 3200 + d, 200 + d))
    # M2: a cell with one box, placed twice side by side so that the boxes
    # of the two copies stand m1_gap apart; and a cell with an M1 gap of its
    # own, placed twice
    edge = layout.create_cell("EDGE")
    edge.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 95, 18))
    top.insert(db.CellInstArray(edge.cell_index(), db.Trans(4000, 0)))
    top.insert(db.CellInstArray(edge.cell_index(), db.Trans(4095 + m1_gap, 0)))
    inner = layout.create_cell("INNER")
    inner.shapes(m1).insert(db.Box(0, 0, 18, 100))
    inner.shapes(m1).insert(db.Box(18 + m1_gap, 0, 36 + m1_gap, 100))
    for x in (5000, 6000):
        top.insert(db.CellInstArray(inner.cell_index(), db.Trans(x, 0)))
    layout.write(path)


out = sys.argv[1]
draw(f"{out}/bad.gds", 14, 16, 12, 17)
draw(f"{out}/good.gds", 18, 18, 18, 24)
# A layout with M4 only
empty = db.Layout()
empty.create_cell("TOP").shapes(empty.layer(40, 0)).insert(db.Box(0, 0, 100, 24))
empty.write(f"{out}/empty.gds")
