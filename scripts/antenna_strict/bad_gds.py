#!/usr/bin/env python3
"""usage: bad_gds.py OUT_DIR

Writes long_wire.gds, high_diode.gds, metal1_diode.gds and margin.gds, each with one top cell of the
same name that holds an sg13g2_inv_1 with a long Metal2 wire on its input."""
import os
import sys

import klayout.db as db

WIRE_LENGTH_UM = 1000.0
WIRE_WIDTH_UM = 0.25
VIA_UM = 0.19
ENCLOSURE_UM = 0.05
MARGIN_RATIO = 210.0
CASES = ("long_wire", "high_diode", "metal1_diode", "margin")


def read_layers(tech):
    """drawing and pin label layers from the kit's stream map, device and boundary layers from its layer properties"""
    layers = {}
    with open(os.path.join(tech, "sg13g2.map")) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, number, datatype = words
            if name == "NAME" and purposes == "Metal1/PIN":
                layers["Metal1.label"] = (int(number), int(datatype))
            elif name in ("Metal1", "Metal2", "Metal3") and purposes.startswith("NET,"):
                layers[name] = (int(number), int(datatype))
            elif name == "Metal1" and purposes == "PIN,LEFPIN":
                layers["Metal1.pin"] = (int(number), int(datatype))
            elif name in ("Via1", "Via2") and purposes == "VIA":
                layers[name] = (int(number), int(datatype))

    name = None
    with open(os.path.join(tech, "sg13g2.lyp")) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("<name>"):
                name = line[len("<name>"):-len("</name>")]
            elif line.startswith("<source>") and name in ("Activ.drawing", "GatPoly.drawing", "prBoundary.boundary"):
                number, datatype = line[len("<source>"):-len("</source>")].split("@")[0].split("/")
                layers[name.split(".")[0]] = (int(number), int(datatype))

    wanted = ["Metal1", "Metal1.pin", "Metal1.label", "Via1", "Metal2", "Via2", "Metal3",
              "Activ", "GatPoly", "prBoundary"]
    missing = [name for name in wanted if name not in layers]
    if missing:
        sys.exit(f"bad_gds.py: {', '.join(missing)} not found in the layer tables of {tech}")
    return layers


def pin_box(library, cell, layers, pin):
    """the Metal1 pin shape under the pin's label"""
    label_layer = library.find_layer(*layers["Metal1.label"])
    pin_layer = library.find_layer(*layers["Metal1.pin"])
    for label in cell.shapes(label_layer).each(db.Shapes.STexts):
        if label.text.string != pin:
            continue
        for shape in cell.shapes(pin_layer).each():
            if shape.bbox().contains(label.text.trans.disp):
                return shape.bbox()
    sys.exit(f"bad_gds.py: no Metal1 pin {pin} in {cell.name}")


def region(library, cell, layers, name):
    return db.Region(cell.begin_shapes_rec(library.find_layer(*layers[name])))


def build(library, layers, case):
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(case)
    um = round(1 / layout.dbu)
    via = round(VIA_UM * um)
    enclosure = round(ENCLOSURE_UM * um)
    width = round(WIRE_WIDTH_UM * um)

    def draw(name, box):
        top.shapes(layout.layer(*layers[name])).insert(box)

    def place(source, x):
        target = layout.create_cell(source.name)
        target.copy_tree(source)
        top.insert(db.CellInstArray(target.cell_index(), db.Trans(x, 0)))

    def cut(x, y):
        return db.Box(x - via // 2, y - via // 2, x + via - via // 2, y + via - via // 2)

    inverter = library.cell("sg13g2_inv_1")
    diode = library.cell("sg13g2_antennanp")
    gate_pin = pin_box(library, inverter, layers, "A")
    place(inverter, 0)

    # wire length for the margin case, from the deck's ratio of metal to gate area
    length = round(WIRE_LENGTH_UM * um)
    if case == "margin":
        gate = (region(library, inverter, layers, "Activ") & region(library, inverter, layers, "GatPoly")).area()
        length = round((MARGIN_RATIO * gate - gate_pin.area()) / width)

    # long Metal2 wire from a via on the inverter input
    middle = gate_pin.center().y
    draw("Via1", cut(gate_pin.center().x, middle))
    draw("Metal2", db.Box(gate_pin.left, middle - width // 2, gate_pin.left + length, middle + width // 2))

    if case not in ("high_diode", "metal1_diode"):
        return layout

    # antenna diode abutted on the west
    cell_width = region(library, diode, layers, "prBoundary").bbox().width()
    place(diode, -cell_width)
    diode_pin = pin_box(library, diode, layers, "A").moved(-cell_width, 0)

    # the diode reaches the Metal2 wire only through a Metal3 bridge
    if case == "high_diode":
        stack = cut(diode_pin.center().x, middle)
        landing = cut(gate_pin.right + um, middle)
        draw("Via1", stack)
        draw("Metal2", stack.enlarged(enclosure, enclosure))
        draw("Via2", stack)
        draw("Via2", landing)
        draw("Metal3", (stack + landing).enlarged(enclosure, enclosure))

    # diode strapped to the gate pin on Metal1
    if case == "metal1_diode":
        draw("Metal1", db.Box(diode_pin.right - enclosure, middle - width // 2,
                              gate_pin.left + enclosure, middle + width // 2))

    return layout


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    out = sys.argv[1]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    layers = read_layers(os.path.join(kit, "libs.tech", "klayout", "tech"))
    library = db.Layout()
    library.read(os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))

    os.makedirs(out, exist_ok=True)
    for case in CASES:
        path = os.path.join(out, case + ".gds")
        build(library, layers, case).write(path)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
