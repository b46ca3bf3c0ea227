#!/usr/bin/env python3
"""Usage: antenna_gate.py [--diode Metal1|Metal2] LAYER_PROPERTIES OUT_GDS"""

import argparse
import xml.etree.ElementTree as tree

import klayout.db as db

LAYERS = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "Metal1.drawing", "Via1.drawing", "Metal2.drawing", "Recog.diode"]


def kit_layers(path):
    found = {}
    for properties in tree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        if name in LAYERS:
            layer, datatype = properties.findtext("source").split("@")[0].split("/")
            found[name] = (int(layer), int(datatype))
    missing = [name for name in LAYERS if name not in found]
    if missing:
        raise SystemExit("%s defines no %s" % (path, ", ".join(missing)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--diode", choices=["Metal1", "Metal2"])
    parser.add_argument("layer_properties")
    parser.add_argument("out_gds")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_gate")
    numbers = kit_layers(args.layer_properties)

    def box(name, left, bottom, right, top_edge):
        index = layout.layer(*numbers[name])
        top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))

    # gate
    box("Activ.drawing", -0.5, 0.0, 0.63, 1.0)
    box("GatPoly.drawing", 0.0, -0.18, 0.13, 1.4)

    # poly contact off the active area
    box("GatPoly.drawing", -0.1, 1.22, 0.23, 1.58)
    box("Cont.drawing", -0.015, 1.32, 0.145, 1.48)

    # a Metal1 ratio of about 12300, far above the kit's 200 without a diode and below its 20000 with one
    box("Metal1.drawing", -20.0, 1.25, 20.0, 41.25)

    # n+ diode as in the kit's antenna cell, under the plate or beside it and joined only by Metal2
    if args.diode:
        left = 2.0 if args.diode == "Metal1" else 25.0
        box("Activ.drawing", left, 10.0, left + 1.0, 11.0)
        box("Cont.drawing", left + 0.42, 10.42, left + 0.58, 10.58)
        box("Recog.diode", left - 0.1, 9.9, left + 1.1, 11.1)
    if args.diode == "Metal2":
        box("Metal1.drawing", 24.9, 9.9, 26.1, 11.1)
        box("Via1.drawing", 25.405, 10.405, 25.595, 10.595)
        box("Metal2.drawing", 14.9, 10.2, 25.8, 10.8)
        box("Via1.drawing", 15.005, 10.405, 15.195, 10.595)

    layout.write(args.out_gds)


if __name__ == "__main__":
    main()
