#!/usr/bin/env python3
# PLL placeholder layout

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The placeholder takes its database unit from the kit's technology file and
# its layer numbers from the kit's layer properties, never from constants
# typed here. A merged GDS whose cells disagree on either is read with shifted
# or misnamed shapes, and the DRC deck then checks empty layers or wrong sizes
# without saying so ("Data Preparation for Manufacturing Rule Diagnosis",
# section "Layer map mismatch"; "Rule File Skeleton and Execution Order",
# section "Units and precision").
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")


def kit_dbu(technology):
    dbu = ElementTree.parse(technology).getroot().findtext("dbu")
    if dbu is None:
        sys.exit(f"error: no <dbu> in {technology}")
    return float(dbu)


def kit_layers(properties):
    # "40   / 251   M4 pin" gives ("M4", "pin") -> (40, 251)
    layers = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*$", name)
        if match:
            number, datatype, layer, purpose = match.groups()
            layers[(layer.upper(), purpose.lower())] = (int(number), int(datatype))
    if not layers:
        sys.exit(f"error: no layers read from {properties}")
    return layers


def read_lef(path):
    # size, pin shapes and obstructed layers of the one macro in the file
    size = None
    pins = []
    obstructed = []
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstructed.append(layer)
            elif words[0] == "RECT" and pin is not None:
                pins.append((pin, layer, tuple(float(value) for value in words[1:5])))
    if size is None or not pins:
        sys.exit(f"error: {path} has no SIZE or no pins")
    return size, pins, obstructed


def main():
    parser = argparse.ArgumentParser(description="Write the PLL placeholder GDS from its LEF.")
    parser.add_argument("--lef", default="views/pll/tpc_pll.lef")
    parser.add_argument("--output", default="build/pll/tpc_pll.gds")
    parser.add_argument("--technology", default=os.path.join(KIT, "asap7.lyt"))
    parser.add_argument("--properties", default=os.path.join(KIT, "asap7.lyp"))
    parser.add_argument("--dbu", type=float, help="database unit in um, in place of the kit's (wrong inputs only)")
    parser.add_argument("--pin-datatype", type=int, help="datatype of pin shapes, in place of the kit's (wrong inputs only)")
    arguments = parser.parse_args()

    # read the kit and the abstract
    dbu = arguments.dbu if arguments.dbu else kit_dbu(arguments.technology)
    layers = kit_layers(arguments.properties)
    (width, height), pins, obstructed = read_lef(arguments.lef)
    print(f"database unit {dbu} um, {len(pins)} pin shapes, {len(obstructed)} obstructed layers")

    layout = db.Layout()
    layout.dbu = dbu
    cell = layout.create_cell("tpc_pll")

    def layer_index(name, purpose):
        if (name, purpose) not in layers:
            sys.exit(f"error: the kit has no layer {name} {purpose}")
        number, datatype = layers[(name, purpose)]
        if purpose == "pin" and arguments.pin_datatype is not None:
            datatype = arguments.pin_datatype
        return layout.layer(number, datatype)

    # draw the outline
    outline = db.DBox(0, 0, width, height)
    cell.shapes(layer_index("BOUNDARY", "drawing")).insert(outline)

    # draw each pin as metal, pin shape and label
    for name, layer, (x1, y1, x2, y2) in pins:
        box = db.DBox(x1, y1, x2, y2)
        cell.shapes(layer_index(layer, "drawing")).insert(box)
        cell.shapes(layer_index(layer, "pin")).insert(box)
        cell.shapes(layer_index(layer, "label")).insert(db.DText(name, db.DTrans(box.center().x, box.center().y)))

    # mark the obstruction by its outline alone
    for layer in obstructed:
        cell.shapes(layer_index(layer, "blockage")).insert(outline)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    layout.write(arguments.output)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
