"""Writes a small GDS for the failing case of checks/antenna_gds.py.

Three gates, each with 50 um2 of Metal2 over 0.2 um2 of gate (a ratio of
250 against the limit of 200):
- bare: nothing else on the net;
- late: a driver's diffusion that only Metal3 joins, which the kit's deck
  counts as a diode for every layer and the check counts from Metal3 only;
- guarded: a diode that Metal1 joins, which protects it.
The check must report bare and late and pass guarded.

    python3 tests/checks/antenna_gds_fault.py OUT.gds   (klayout's Python)
"""
import sys

import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0))


def main(out):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_fault")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(
            kdb.DBox(x1, y1, x2, y2))

    def gate_with_wire(x0, name):
        # gate 0.2 x 1.0 um, poly taken up to a contact pad
        box(ACTIV, x0, 0.0, x0 + 2.0, 1.0)
        box(GATPOLY, x0 + 0.9, -0.3, x0 + 1.1, 1.8)
        box(GATPOLY, x0 + 0.8, 1.3, x0 + 1.2, 1.8)
        box(CONT, x0 + 0.92, 1.47, x0 + 1.08, 1.63)
        box(METAL1, x0 + 0.8, 1.4, x0 + 1.2, 1.7)
        box(VIA1, x0 + 0.905, 1.455, x0 + 1.095, 1.645)
        # 0.5 x 100 um of Metal2
        box(METAL2, x0 + 0.75, 1.3, x0 + 1.25, 101.3)
        top.shapes(layout.layer(63, 0)).insert(
            kdb.DText(name, kdb.DTrans(x0 + 1.0, 50.0)))

    gate_with_wire(0.0, "bare")

    # a diffusion of 1 um2 joined through Metal3 only
    gate_with_wire(20.0, "late")
    box(VIA2, 20.905, 100.905, 21.095, 101.095)
    box(METAL3, 20.8, 100.8, 25.2, 101.2)
    box(VIA2, 24.905, 100.905, 25.095, 101.095)
    box(METAL2, 24.8, 100.8, 25.2, 101.2)
    box(VIA1, 24.905, 100.905, 25.095, 101.095)
    box(METAL1, 24.8, 100.8, 25.2, 101.2)
    box(ACTIV, 24.5, 100.5, 25.5, 101.5)
    box(CONT, 24.92, 100.92, 25.08, 101.08)

    # a diffusion of 1 um2 beside the gate, joined through Metal1
    gate_with_wire(40.0, "guarded")
    box(METAL1, 40.8, 1.4, 43.2, 1.7)
    box(ACTIV, 42.5, 2.0, 43.5, 3.0)
    box(METAL1, 42.8, 1.4, 43.2, 2.7)
    box(CONT, 42.92, 2.42, 43.08, 2.58)

    layout.write(out)


if __name__ == "__main__":
    main(sys.argv[1])
