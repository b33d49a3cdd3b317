#!/usr/bin/env python3
"""Write the pin map of a placed DEF."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);\s*$", re.S | re.M)


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not area or not section:
        raise SystemExit(f"write_pin_map: no UNITS, DIEAREA or PINS in {path}")
    scale = float(units.group(1))
    die = [int(value) / scale for value in area.groups()]
    pins = []
    for name, body in PIN.findall(section.group(2)):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        origin = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        shapes = re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if not direction or not origin or not shapes:
            raise SystemExit(f"write_pin_map: pin {name} has no direction, location or shape")
        x0, y0 = (int(value) / scale for value in origin.groups())
        boxes = [(layer, x0 + int(a) / scale, y0 + int(b) / scale, x0 + int(c) / scale, y0 + int(d) / scale)
                 for layer, a, b, c, d in shapes]
        pins.append({"name": name.replace("\\", ""), "direction": direction.group(1).lower(),
                     "use": use.group(1).lower() if use else "signal", "x": x0, "y": y0, "boxes": boxes})
    if len(pins) != int(section.group(1)):
        raise SystemExit(f"write_pin_map: {path} declares {section.group(1)} pins, read {len(pins)}")
    return die, pins


def side_of(pin, die):
    left, bottom, right, top = die
    distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    side = min(distances, key=distances.get)
    if distances[side] > 1.0:
        raise SystemExit(f"write_pin_map: {pin['name']} at ({pin['x']}, {pin['y']}) is on no edge")
    return side


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--commit", required=True, help="commit that built the layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    signals = [pin for pin in pins if pin["use"] not in ("power", "ground")]
    supplies = [pin for pin in pins if pin["use"] in ("power", "ground")]
    lines = [f"# Pins of jericho_pke in {args.def_file}, layout of {args.commit}",
             "# West and east pins are listed from south to north, north and south pins from west to east.",
             "# side order pin direction layer x_um y_um"]
    counts = {}
    for side in ("west", "north", "east", "south"):
        placed = [pin for pin in signals if side_of(pin, die) == side]
        placed.sort(key=lambda pin: pin["y"] if side in ("west", "east") else pin["x"])
        counts[side] = len(placed)
        for order, pin in enumerate(placed, 1):
            layer = pin["boxes"][0][0]
            lines.append(f"{side} {order} {pin['name']} {pin['direction']} {layer} {pin['x']:.2f} {pin['y']:.2f}")

    lines.append("# supply layer straps width_um x_first_um x_last_um pitch_um y_bottom_um y_top_um")
    for pin in supplies:
        layers = sorted({box[0] for box in pin["boxes"]})
        centres = sorted((box[1] + box[3]) / 2 for box in pin["boxes"])
        widths = sorted({round(box[3] - box[1], 3) for box in pin["boxes"]})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        bottom = min(box[2] for box in pin["boxes"])
        top = max(box[4] for box in pin["boxes"])
        lines.append(f"{pin['name']} {','.join(layers)} {len(pin['boxes'])} {','.join(f'{w:g}' for w in widths)} "
                     f"{centres[0]:.2f} {centres[-1]:.2f} {','.join(f'{p:g}' for p in pitches) or '-'} "
                     f"{bottom:.2f} {top:.2f}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"write_pin_map: {args.out}: " + ", ".join(f"{count} {side}" for side, count in counts.items())
          + f", {len(supplies)} supplies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
