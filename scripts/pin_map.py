#!/usr/bin/env python3
import argparse
import re
import sys


def read_macro(path, name):
    """Size and pins (name, direction, use, [(layer, x0, y0, x1, y1)]) of one LEF macro."""
    size = None
    pins = []
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", name]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", name]:
                break
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins.append(pin)
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif words[0] == "OBS":
                pin = None
    return size, pins


def edge_of(shape, size):
    layer, x0, y0, x1, y1 = shape
    width, height = size
    if x0 <= 0.0:
        return "west", (y0 + y1) / 2
    if x1 >= width:
        return "east", (y0 + y1) / 2
    if y0 <= 0.0:
        return "south", (x0 + x1) / 2
    if y1 >= height:
        return "north", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("macro")
    args = parser.parse_args()

    size, pins = read_macro(args.lef, args.macro)
    if size is None or not pins:
        print(f"error: no macro {args.macro} with pins in {args.lef}", file=sys.stderr)
        return 1
    print(f"{args.macro}: {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins")

    # SIGNAL PINS BY BUS, EDGE AND LAYER
    groups = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            print(f"error: pin {pin['name']} has {len(pin['shapes'])} shapes", file=sys.stderr)
            return 1
        edge, position = edge_of(pin["shapes"][0], size)
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        key = (bus, pin["direction"], edge, pin["shapes"][0][0])
        groups.setdefault(key, []).append(position)
    print(f"{'port':<20} {'dir':<7} {'edge':<6} {'layer':<6} {'pins':>5}  span (um)")
    for (bus, direction, edge, layer), positions in sorted(groups.items(), key=lambda item: (item[0][2], min(item[1]))):
        print(f"{bus:<20} {direction:<7} {edge:<6} {layer:<6} {len(positions):>5}  {min(positions):.3f} to {max(positions):.3f}")

    # SUPPLY PINS
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        print(f"{pin['name']:<20} {pin['use'].lower():<7} {' '.join(layers)}, {len(pin['shapes'])} shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
