# ==============================================================================
# antenna_gds.py : tiny GDS with a long Metal1 wire on one gate
# ==============================================================================
#
# Run with a Python that has the klayout module:
#   $PYTHON_EXE tests/cases/antenna_gds.py build/antenna_case/antenna_wire.gds [LENGTH_UM]
#
# One transistor gate of 0.5 um2 is joined through a poly contact to a Metal1
# wire 0.5 um wide with no diode on the net. At the default length of 400 um
# the ratio is about 400 against the kit's 200; at 210 um it is about 210,
# within the tenth over the limit that the stricter deck's check lets stand.

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_wire")


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# Transistor: 0.5 um long, 1.0 um wide
box(ACTIV, 0.0, 0.0, 2.0, 1.0)
box(GATPOLY, 0.75, -0.3, 1.25, 1.8)

# Poly pad and contact above the active area
box(GATPOLY, 0.6, 1.4, 1.4, 2.2)
box(CONT, 0.92, 1.72, 1.08, 1.88)

# Metal1 landing and the wire, 0.5 um wide
length = float(sys.argv[2]) if len(sys.argv) > 2 else 400.0
box(METAL1, 0.8, 1.6, 1.2, 2.0)
box(METAL1, 0.8, 1.6, 1.2 + length, 2.1)

layout.write(sys.argv[1])
print("antenna_gds: wrote %s, gate 0.5 um2, Metal1 about %.0f um2" % (sys.argv[1], 0.5 * length))
