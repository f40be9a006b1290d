"""Writes the antenna check's test layout (generated; run, not committed as GDS).

Three top cells of one transistor gate each, drawn on the layers of the
SG13G2 antenna rule deck (Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0,
Via1 19/0, Metal2 10/0, Via2 29/0, Metal3 30/0):

  GOOD        the gate with a small Metal1 pad: ratio about 5, passes.
  PLATE       the gate joined to a 40 um by 39 um Metal2 plate with no diode:
              ratio about 40,000, fails every deck.
  LATE_DIODE  the gate joined to 60 um of Metal2 (ratio about 310 on Metal2),
              and a diode that only Metal3 joins: the kit's deck counts the
              diode at every layer and passes it, the strict deck counts it
              from Metal3 upwards only and fails Metal2.

usage: $PYTHON_EXE tests/cases/ownchecks/antenna_cases.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0))

layout = db.Layout()
layout.dbu = 0.001


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def gate(cell):
    """A gate of 0.13 um by 0.3 um, its poly contacted to a Metal1 pad
    (0.3, 0.85)-(0.8, 1.25)."""
    box(cell, ACTIV, 0, 0, 1.0, 0.3)
    box(cell, GATPOLY, 0.45, -0.5, 0.58, 0.8)
    box(cell, GATPOLY, 0.3, 0.8, 0.73, 1.3)
    box(cell, CONT, 0.425, 0.955, 0.585, 1.115)
    box(cell, METAL1, 0.3, 0.85, 0.8, 1.25)


def up_to_metal2(cell, x, y):
    box(cell, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


good = layout.create_cell("GOOD")
gate(good)

plate = layout.create_cell("PLATE")
gate(plate)
up_to_metal2(plate, 0.545, 1.05)
box(plate, METAL2, 0.0, 0.85, 40.0, 40.0)

late = layout.create_cell("LATE_DIODE")
gate(late)
up_to_metal2(late, 0.545, 1.05)
box(late, METAL2, 0.445, 0.85, 0.645, 61.0)
# up to Metal3 at the strip's far end, across, and down to the diode
box(late, VIA2, 0.45, 60.7, 0.64, 60.89)
box(late, METAL3, 0.3, 60.6, 6.0, 61.0)
box(late, VIA2, 5.5, 60.7, 5.69, 60.89)
box(late, METAL2, 5.4, 58.0, 5.8, 61.0)
box(late, VIA1, 5.5, 58.2, 5.69, 58.39)
box(late, METAL1, 5.0, 57.0, 6.2, 58.5)
box(late, ACTIV, 5.0, 57.0, 6.2, 58.2)
box(late, CONT, 5.5, 57.5, 5.66, 57.66)

layout.write(sys.argv[1])
