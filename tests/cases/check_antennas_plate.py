"""Writes a GDS with two gates, each under a 20 x 20 um Metal4 plate joined to its poly by a via stack.

One gate has a driver's diffusion beside it, joined on Metal1; the other's diffusion is joined only by
Metal5, above the plate. The strict antenna deck must flag the second gate at Metal4 (ratio about 3,000)
and pass the first.

Usage: $PYTHON_EXE tests/cases/check_antennas_plate.py OUTPUT.gds
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, PSD = (1, 0), (5, 0), (6, 0), (14, 0)
METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4, VIA4, METAL5 = \
    (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_plate")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def stack(x, y, layers):
    """A via stack at (x, y) through the given metal and via layers."""
    for layer in layers:
        size = 0.19 if layer in (VIA1, VIA2, VIA3, VIA4) else 0.5
        box(layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def gate(x0, diode_on_metal5):
    # n-channel gate: 0.13 um poly across a 1 um active, the poly's contact on field oxide
    box(ACTIV, x0, 0, x0 + 1.0, 1.0)
    box(GATPOLY, x0 + 0.435, -0.3, x0 + 0.565, 1.8)
    box(GATPOLY, x0 + 0.3, 1.4, x0 + 0.7, 1.8)
    box(CONT, x0 + 0.41, 1.51, x0 + 0.59, 1.69)
    stack(x0 + 0.5, 1.6, [METAL1, VIA1, METAL2, VIA2, METAL3, VIA3])
    box(METAL4, x0 - 10, 5, x0 + 10, 25)
    box(METAL4, x0 + 0.25, 1.35, x0 + 0.75, 5)
    # A driver's diffusion 3 um east, its contact and Metal1
    box(ACTIV, x0 + 3, 0, x0 + 4, 1.0)
    box(CONT, x0 + 3.41, 0.41, x0 + 3.59, 0.59)
    box(METAL1, x0 + 3.25, 0.25, x0 + 3.75, 0.75)
    if diode_on_metal5:
        # joined to the plate only through Metal5
        stack(x0 + 3.5, 0.5, [VIA1, METAL2, VIA2, METAL3, VIA3, METAL4, VIA4, METAL5])
        stack(x0 + 3.5, 10.0, [METAL4, VIA4, METAL5])
        box(METAL5, x0 + 3.25, 0.25, x0 + 3.75, 10.25)
    else:
        # joined on Metal1
        box(METAL1, x0 + 0.25, 0.25, x0 + 3.75, 0.75)
        box(METAL1, x0 + 0.25, 0.25, x0 + 0.75, 1.85)


gate(0.0, diode_on_metal5=False)
gate(60.0, diode_on_metal5=True)
layout.write(sys.argv[1])
