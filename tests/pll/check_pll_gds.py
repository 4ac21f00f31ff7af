#!/usr/bin/env python3
# PLL placeholder against the kit's units and layer map

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
ROUTING = {f"M{index}" for index in range(1, 10)} | {f"V{index}" for index in range(1, 10)}
PURPOSES = {"drawing", "pin", "label", "blockage"}


def read_layer_map(path):
    # "M4  pin  40  251" lines of the kit's layer map
    names = {}
    with open(path) as layer_map:
        for line in layer_map:
            words = line.split()
            if len(words) >= 4 and not words[0].startswith("#") and words[2].isdigit() and words[3].isdigit():
                names[(int(words[2]), int(words[3]))] = (words[0].upper(), words[1].lower())
    return names


def read_lef_pins(path):
    size = None
    pins = []
    pin = None
    layer = None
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
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pins.append((pin, layer, tuple(float(value) for value in words[1:5])))
    return size, pins


def main():
    parser = argparse.ArgumentParser(description="Check the PLL placeholder GDS against the ASAP7 kit.")
    parser.add_argument("gds")
    parser.add_argument("--lef", default="views/pll/tpc_pll.lef")
    parser.add_argument("--technology", default=os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--cells", default=os.path.join(FLOW_HOME, "platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds"))
    parser.add_argument("--layer-map", default=os.path.join(PDK_ROOT, "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"))
    arguments = parser.parse_args()

    faults = []

    def expect(condition, message):
        if not condition:
            faults.append(message)
            print(f"  FAIL  {message}")

    # read the kit's database unit twice, from its technology and its cells
    print(f"kit technology {arguments.technology}")
    technology_dbu = float(ElementTree.parse(arguments.technology).getroot().findtext("dbu"))
    cells = db.Layout()
    cells.read(arguments.cells)
    print(f"kit database unit {technology_dbu} um (technology), {cells.dbu} um (standard cells)")
    expect(abs(technology_dbu - cells.dbu) < 1e-12, "the kit's technology and cells disagree on the database unit")

    # read the kit's layer map
    layer_map = read_layer_map(arguments.layer_map)
    print(f"kit layer map {arguments.layer_map}: {len(layer_map)} entries")
    expect(len(layer_map) > 0, "no entries in the kit's layer map")
    numbers = {name: number for number, name in layer_map.items()}

    # read the placeholder
    placeholder = db.Layout()
    placeholder.read(arguments.gds)
    print(f"placeholder {arguments.gds}: database unit {placeholder.dbu} um")
    expect(abs(placeholder.dbu - technology_dbu) < 1e-12,
           f"database unit {placeholder.dbu} um, the kit's is {technology_dbu} um")
    tops = [cell.name for cell in placeholder.top_cells()]
    expect(tops == ["tpc_pll"], f"top cells {tops}, expected tpc_pll alone")
    if tops != ["tpc_pll"]:
        return 1
    top = placeholder.cell("tpc_pll")

    # every layer must be a routing, boundary or text purpose of the kit
    used = {}
    for index in placeholder.layer_indexes():
        info = placeholder.get_info(index)
        if top.shapes(index).is_empty():
            continue
        name = layer_map.get((info.layer, info.datatype))
        used[(info.layer, info.datatype)] = index
        expect(name is not None, f"layer {info.layer}/{info.datatype} is not in the kit's layer map")
        if name is None:
            continue
        allowed = name == ("BOUNDARY", "drawing") or (name[0] in ROUTING and name[1] in PURPOSES)
        expect(allowed, f"layer {info.layer}/{info.datatype} ({name[0]} {name[1]}) is not allowed in the placeholder")
    print(f"  {len(used)} layers in use")

    def shapes(name, purpose):
        number = numbers.get((name, purpose))
        if number is None or number not in used:
            return []
        return list(top.shapes(used[number]).each())

    # the outline must be the abstract's
    size, pins = read_lef_pins(arguments.lef)
    boundary = [shape.dbox for shape in shapes("BOUNDARY", "drawing") if shape.is_box() or shape.is_polygon()]
    expect(len(boundary) == 1 and boundary[0] == db.DBox(0, 0, *size),
           f"outline {boundary}, the abstract is {size[0]} x {size[1]} um")

    # every pin shape of the abstract must be drawn, marked and labelled
    checked = 0
    for pin, layer, rect in pins:
        box = db.DBox(*rect)
        drawn = [shape.dbox for shape in shapes(layer, "drawing") if shape.is_box() or shape.is_polygon()]
        marked = [shape.dbox for shape in shapes(layer, "pin") if shape.is_box() or shape.is_polygon()]
        labels = [shape for shape in shapes(layer, "label") if shape.is_text() and shape.text_string == pin]
        expect(box in drawn, f"{pin}: no {layer} drawing at {rect}")
        expect(box in marked, f"{pin}: no {layer} pin shape at {rect}")
        expect(any(box.contains(label.dtext.position()) for label in labels), f"{pin}: no {layer} label inside {rect}")
        checked += 1
    print(f"  {checked} pin shapes of {arguments.lef} checked")

    if faults:
        print(f"placeholder check FAILED: {len(faults)} faults")
        return 1
    print("placeholder check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
