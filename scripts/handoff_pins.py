# ============================================================================
# handoff_pins.py  Block LEF pins against the pin layers of the GDS
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

import pya


def read_lef(path):
    """Outline and pins of the one macro: {name: {use, direction, shapes}}."""
    pins = {}
    size = None
    pin = None
    layer = None
    in_port = False
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN" and pin is None:
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "direction": "", "shapes": []}
            elif pin is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END":
                in_port = False
            elif key == "PORT":
                in_port = True
            elif key == "USE":
                pins[pin]["use"] = words[1]
            elif key == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif key in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                         "ANTENNAMODEL", "TAPERRULE", "NETEXPR", "MUSTJOIN"):
                continue
            elif in_port and key == "LAYER":
                layer = words[1]
            elif in_port and key == "RECT":
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                pins[pin]["shapes"].append((layer, box))
            else:
                faults.append(f"{path}:{number}: line not understood in pin {pin}: {line.strip()}")
    if size is None:
        faults.append(f"{path}: no SIZE")
    return size, pins, faults


def read_map(path):
    """GDS layer and datatype of the pin shapes and of the labels, by layer name."""
    shapes = {}
    labels = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, number, datatype = words
            if name == "NAME" and purposes.endswith("/PIN"):
                labels[purposes.split("/")[0]] = (int(number), int(datatype))
            elif purposes.split(",") == ["PIN", "LEFPIN"]:
                shapes[name] = (int(number), int(datatype))
    return shapes, labels


def read_gds(path, cell_name, shape_layers, label_layers):
    """Boxes and labels of the cell's own pin layers, by layer name."""
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        return None, None, [f"{path}: no cell {cell_name}"]
    scale = round(layout.dbu * 1000, 6)
    faults = []
    boxes = defaultdict(list)
    texts = defaultdict(list)
    for name, (number, datatype) in shape_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                box = shape.bbox()
                boxes[name].append(tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)))
            elif not shape.is_text():
                faults.append(f"{path}: {name} pin layer holds a shape that is not a box: {shape}")
    for name, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each(pya.Shapes.STexts):
            text = shape.text
            texts[name].append((text.string, round(text.x * scale), round(text.y * scale)))
    return boxes, texts, faults


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def edge_of(box, width, height):
    """Die edge nearest to a pin shape."""
    distances = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
    return min(distances, key=distances.get)


def edge_summary(pins, size):
    """Signal pins grouped by edge, port and layer, with their span along the edge."""
    width, height = (round(value * 1000) for value in size)
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            edge = edge_of(box, width, height)
            port = re.sub(r"\[\d+\]$", "", name)
            along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
            groups[(edge, port, layer)].append(along / 1000)
    print(f"{'edge':6s} {'port':16s} {'layer':9s} {'pins':>5s} {'from um':>9s} {'to um':>9s}")
    for (edge, port, layer), places in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]))):
        print(f"{edge:6s} {port:16s} {layer:9s} {len(places):5d} {min(places):9.2f} {max(places):9.2f}")
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        straps = [box for _, box in pin["shapes"] if box[2] - box[0] > width / 2]
        full = [box for box in straps if box[0] == 0 and box[2] == width]
        heights = sorted({(box[3] - box[1]) / 1000 for box in straps})
        print(f"{name}: {' '.join(layers)}, {len(straps)} straps {heights} um wide, {len(full)} reach both edges, "
              f"first at y = {min(box[1] for box in straps) / 1000:.2f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--edges", action="store_true")
    options = parser.parse_args()

    size, pins, faults = read_lef(options.lef)
    shape_layers, label_layers = read_map(options.map)
    boxes, texts, gds_faults = read_gds(options.gds, options.cell, shape_layers, label_layers)
    faults += gds_faults
    if boxes is None or not pins:
        faults.append("nothing to compare")
        for fault in faults:
            print(f"FAIL  {fault}")
        print("pins: FAIL")
        return 1

    # LEF to GDS: each shape on the same layer at the same place, and the
    # pin's label inside one of its shapes on that layer
    lef_boxes = defaultdict(set)
    shape_count = 0
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            faults.append(f"LEF pin {name} has no shape")
        for layer, box in pin["shapes"]:
            shape_count += 1
            lef_boxes[layer].add(box)
            if layer not in shape_layers:
                faults.append(f"LEF pin {name} is on {layer}, which has no pin datatype in the map")
            elif box not in boxes[layer]:
                faults.append(f"LEF pin {name} {layer} {[value / 1000 for value in box]} has no GDS pin shape")
        labelled = any(text == name and inside((x, y), box)
                       for layer, box in pin["shapes"] for text, x, y in texts.get(layer, []))
        if not labelled:
            faults.append(f"LEF pin {name} has no GDS label inside its shapes")

    # GDS to LEF: each pin shape and label belongs to a LEF pin
    for layer, found in sorted(boxes.items()):
        for box in found:
            if box not in lef_boxes[layer]:
                faults.append(f"GDS pin shape {layer} {[value / 1000 for value in box]} is in no LEF pin")
    for layer, found in sorted(texts.items()):
        for text, x, y in found:
            pin = pins.get(text)
            if pin is None:
                faults.append(f"GDS label {text} on {layer} names no LEF pin")
            elif not any(shape_layer == layer and inside((x, y), box) for shape_layer, box in pin["shapes"]):
                faults.append(f"GDS label {text} on {layer} at ({x / 1000}, {y / 1000}) lies outside its LEF pin")

    if options.edges:
        edge_summary(pins, size)
    for fault in faults[:40]:
        print(f"FAIL  {fault}")
    if len(faults) > 40:
        print(f"FAIL  ... {len(faults) - 40} more")
    gds_shapes = sum(len(found) for found in boxes.values())
    gds_labels = sum(len(found) for found in texts.values())
    verdict = "FAIL" if faults else "PASS"
    print(f"pins: {verdict}, {options.cell}: {len(pins)} LEF pins with {shape_count} shapes, "
          f"{gds_shapes} GDS pin shapes and {gds_labels} labels, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
