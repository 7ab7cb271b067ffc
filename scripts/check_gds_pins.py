#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db


class PinError(Exception):
    pass


def read_layer_map(path):
    """{(LEF layer, purpose): (GDS layer, datatype)} from a KLayout technology file."""
    if not path.is_file():
        raise PinError(f"{path}: no technology file")
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", path.read_text()):
        found[(name, purpose.lstrip(".") or "drawing")] = (int(layer), int(datatype))
    if not found:
        raise PinError(f"{path}: no layer map")
    return found


def read_lef(path):
    """Macro name, size and {pin: [(layer, (x1, y1, x2, y2))]} of an abstract."""
    if not path.is_file():
        raise PinError(f"{path}: no LEF")
    macro = size = None
    pins = {}
    pin = layer = None
    in_port = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins.setdefault(pin, [])
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            values = words[3:] if words[1] == "MASK" else words[1:]
            try:
                coordinates = [float(value) for value in values]
            except ValueError:
                coordinates = []
            if len(coordinates) != 4:
                raise PinError(f"{path}:{number}: cannot read '{line.strip()}'")
            pins[pin].append((layer, tuple(coordinates)))
        elif words[0] in ("POLYGON", "VIA") and in_port:
            raise PinError(f"{path}:{number}: {words[0]} in a pin port is not checked")
        elif words[0] == "END" and len(words) == 1 and in_port:
            in_port = False
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if macro is None or size is None:
        raise PinError(f"{path}: no MACRO with a SIZE")
    if not pins:
        raise PinError(f"{path}: no pins")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("--tech", type=pathlib.Path, required=True, help="KLayout technology file with the LEF layer map")
    parser.add_argument("--boundary", default="DIEAREA", help="layer of the outline in the GDS")
    args = parser.parse_args()

    try:
        layers = read_layer_map(args.tech)
        macro, size, pins = read_lef(args.lef)
        if not args.gds.is_file():
            raise PinError(f"{args.gds}: no GDS")
        layout = db.Layout()
        layout.read(str(args.gds))
        cell = layout.cell(macro)
        if cell is None:
            raise PinError(f"{args.gds}: no cell {macro}")
        dbu = layout.dbu

        def index(name, purpose):
            if (name, purpose) not in layers:
                raise PinError(f"no GDS layer for {name} {purpose}")
            return layout.find_layer(*layers[(name, purpose)])

        # Outline
        outline = index(args.boundary, "drawing")
        if outline is None:
            raise PinError(f"{args.gds}: nothing on the {args.boundary} layer")
        box = db.Region(cell.begin_shapes_rec(outline)).bbox()
        drawn = (round(box.width() * dbu, 3), round(box.height() * dbu, 3))
        if drawn != size:
            raise PinError(f"{macro} is {drawn[0]} by {drawn[1]} um in the GDS and {size[0]} by {size[1]} in the LEF")

        # Pins
        shapes = {}
        labels = {}
        failures = []
        rectangles = 0
        for pin, ports in sorted(pins.items()):
            if not ports:
                failures.append(f"{pin}: no port in the LEF")
                continue
            labelled = False
            for layer, (x1, y1, x2, y2) in ports:
                rectangles += 1
                if layer not in shapes:
                    pin_layer = index(layer, "PIN")
                    shapes[layer] = db.Region(cell.shapes(pin_layer)) if pin_layer is not None else db.Region()
                    labels[layer] = []
                    for purpose in ("LABEL", "PIN"):
                        text_layer = index(layer, purpose)
                        if text_layer is not None:
                            labels[layer] += [shape.text for shape in cell.shapes(text_layer).each() if shape.is_text()]
                rectangle = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
                if not (db.Region(rectangle) - shapes[layer]).is_empty():
                    failures.append(f"{pin}: {layer} ({x1} {y1} {x2} {y2}) has no pin shape over it in the GDS")
                if any(text.string == pin and rectangle.contains(db.Point(text.x, text.y)) for text in labels[layer]):
                    labelled = True
            if not labelled:
                failures.append(f"{pin}: no label '{pin}' on any of its LEF rectangles in the GDS")
    except PinError as error:
        sys.exit(f"check_gds_pins: FAIL {error}")

    print(f"check_gds_pins: {macro} {size[0]} x {size[1]} um, {len(pins)} LEF pins with {rectangles} rectangles "
          f"on {', '.join(sorted(shapes))}")
    for failure in failures[:20]:
        print(f"check_gds_pins: FAIL {failure}")
    if failures:
        sys.exit(f"check_gds_pins: FAIL {len(failures)} faults between {args.lef.name} and {args.gds.name}")
    print(f"check_gds_pins: passed, every LEF pin has its shapes and a label in {args.gds.name}")


if __name__ == "__main__":
    main()
