"""Checks the LEF abstract's pins against the pin shapes and labels of the GDS.

Usage: $PYTHON_EXE scripts/check_views_pins.py LEF GDS LAYER_MAP
"""
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_layer_map(path):
    pins = {}
    labels = {}
    drawn = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = fields
        key = (int(number), int(datatype))
        if name == "NAME":
            labels[key] = purposes.split("/")[0]
        elif purposes == "PIN,LEFPIN":
            pins[name] = key
        elif purposes.startswith("NET,"):
            drawn[name] = key
    return pins, labels, drawn


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "shapes": []}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and in_obstruction:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "RECT" and pin:
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    if macro is None or size is None:
        fail(f"no MACRO with a SIZE in {path}")
    return macro, size, pins, obstructions


def main():
    lef_path, gds_path, map_path = sys.argv[1:4]
    pin_layers, label_layers, drawn_layers = read_layer_map(map_path)
    macro, size, lef_pins, obstructions = read_lef(lef_path)

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(macro)
    if top is None:
        fail(f"no cell {macro} in {gds_path}")
    dbu = layout.dbu
    outline = top.dbbox()
    if abs(outline.width() - size[0]) > dbu or abs(outline.height() - size[1]) > dbu:
        fail(f"LEF size {size[0]} by {size[1]} um, GDS {outline.width():.3f} by {outline.height():.3f} um")

    # GDS PINS
    # Each label names the pin shape under it on the same layer.
    gds_pins = {}
    for (number, datatype), layer in label_layers.items():
        label_index = layout.find_layer(number, datatype)
        pin_index = layout.find_layer(*pin_layers[layer]) if layer in pin_layers else None
        if label_index is None:
            continue
        shapes = db.Region(top.begin_shapes_rec(pin_index)) if pin_index is not None else db.Region()
        for text in top.shapes(label_index).each():
            if not text.is_text():
                continue
            position = text.text_pos
            under = [polygon.bbox() for polygon in shapes.each() if polygon.bbox().contains(position)]
            if not under:
                fail(f"label {text.text_string} on {layer} at {position.x * dbu:.3f} {position.y * dbu:.3f} has no pin shape")
            for box in under:
                gds_pins.setdefault(text.text_string, []).append((layer, box))

    # COMPARISON
    # A signal pin's LEF shape must equal its GDS pin shape. A supply pin's LEF shapes must lie on drawn
    # metal of its layer and cover every GDS pin shape of that layer, with its label inside its own shapes.
    errors = []
    drawn = {}
    supply_shapes = {}
    checked_layers = []
    for name in sorted(set(lef_pins) | set(gds_pins)):
        if name not in gds_pins:
            errors.append(f"{name} is in the LEF but has no labelled pin in the GDS")
            continue
        if name not in lef_pins:
            errors.append(f"{name} is labelled in the GDS but not in the LEF")
            continue
        lef_shapes = lef_pins[name]["shapes"]
        if lef_pins[name]["use"] in ("POWER", "GROUND"):
            for layer, box in lef_shapes:
                if layer not in drawn:
                    drawn[layer] = db.Region(top.begin_shapes_rec(layout.find_layer(*drawn_layers[layer])))
                    drawn[layer].merge()
                if not (db.Region(db.DBox(*box).to_itype(dbu)) - drawn[layer]).is_empty():
                    errors.append(f"{name} LEF shape {box} on {layer} is not all drawn metal")
            for layer, box in lef_shapes:
                supply_shapes.setdefault(layer, db.Region()).insert(db.DBox(*box).to_itype(dbu))
            for layer, gds_box in gds_pins[name]:
                own = db.Region([db.DBox(*box).to_itype(dbu) for shape_layer, box in lef_shapes if shape_layer == layer])
                if not (db.Region(gds_box) - own).is_empty():
                    errors.append(f"{name} label's pin shape at {gds_box.to_dtype(dbu)} on {layer} is not in its LEF shapes")
            continue
        lef_set = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in lef_shapes)
        gds_set = sorted((layer, tuple(round(value, 3) for value in
                          (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))) for layer, box in gds_pins[name])
        if lef_set != gds_set:
            errors.append(f"{name} LEF {lef_set} against GDS {gds_set}")

    supply_pin_shapes = 0
    for layer, key in pin_layers.items():
        index = layout.find_layer(*key)
        if index is None:
            continue
        count = top.shapes(index).size()
        if layer in supply_shapes:
            supply_pin_shapes += count
            outside = db.Region(top.shapes(index)) - supply_shapes[layer]
            if not outside.is_empty():
                errors.append(f"{outside.count()} GDS pin shapes on {layer} lie outside the LEF supply pins")
            continue
        labelled = sum(1 for pins in gds_pins.values() for shape_layer, _ in pins if shape_layer == layer)
        if count != labelled:
            errors.append(f"{count - labelled} pin shapes on {layer} in the GDS have no label")

    # OBSTRUCTIONS
    # Every drawn shape of a layer that the LEF obstructs lies under its obstructions or pins, so an opening
    # in them, such as a reserved track, is free in the layout. An obstruction of the whole outline needs
    # no look at the layout.
    whole = (0.0, 0.0, size[0], size[1])
    for layer, boxes in sorted(obstructions.items()):
        if whole in boxes:
            continue
        if layer not in drawn_layers:
            errors.append(f"no drawn layer {layer} in {map_path}")
            continue
        covered = db.Region([db.DBox(*box).to_itype(dbu) for box in boxes])
        for pin in lef_pins.values():
            for shape_layer, box in pin["shapes"]:
                if shape_layer == layer:
                    covered.insert(db.DBox(*box).to_itype(dbu))
        if layer not in drawn:
            drawn[layer] = db.Region(top.begin_shapes_rec(layout.find_layer(*drawn_layers[layer])))
            drawn[layer].merge()
        uncovered = drawn[layer] - covered
        if not uncovered.is_empty():
            box = uncovered.bbox().to_dtype(dbu)
            errors.append(f"{uncovered.count()} drawn {layer} shapes lie outside the LEF's obstructions and pins, "
                          f"within {box}")
        checked_layers.append(layer)

    for error in errors[:20]:
        print(error)
    if errors:
        fail(f"{len(errors)} mismatches between {lef_path} and {gds_path}")
    signal = sum(1 for pin in lef_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"ok   {signal} signal pins equal in LEF and GDS, {len(lef_pins) - signal} supply pins over "
          f"{supply_pin_shapes} GDS pin shapes, drawn {' and '.join(checked_layers)} under obstructions and pins")


if __name__ == "__main__":
    main()
