#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ("west", "north", "east", "south")
EDGE_TOLERANCE_UM = 1.0


def fail(message):
    print(f"pin order: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    block = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if not units or not die or not block:
        fail(f"{path} has no units, die area or pin section")
    dbu = int(units[1])
    die = [int(value) / dbu for value in die.groups()]

    pins = []
    for entry in re.split(r"^\s*-\s+", block[2], flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        shape = re.search(r"\+\s*LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not shape or not place:
            pins.append({"name": name, "placed": False})
            continue
        if place[3] != "N":
            fail(f"{name} is placed in orientation {place[3]}, and only N is read")
        x, y = int(place[1]) / dbu, int(place[2]) / dbu
        low_x, low_y, high_x, high_y = (int(value) / dbu for value in shape.groups()[1:])
        pins.append({"name": name, "placed": True, "direction": direction[1] if direction else "INOUT",
                     "layer": shape[1], "x": x, "y": y,
                     "box": (x + low_x, y + low_y, x + high_x, y + high_y)})
    return int(block[1]), die, pins


def edge_of(pin, die):
    low_x, low_y, high_x, high_y = pin["box"]
    gaps = {"west": low_x - die[0], "south": low_y - die[1], "east": die[2] - high_x, "north": die[3] - high_y}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= EDGE_TOLERANCE_UM else None


def main():
    parser = argparse.ArgumentParser(description="List the signal pins of a layout by edge and position.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not Path(args.def_path).is_file():
        fail(f"no DEF {args.def_path}")
    declared, die, pins = read_pins(args.def_path)
    unplaced = [pin["name"] for pin in pins if not pin["placed"]]
    if unplaced:
        fail(f"{len(unplaced)} pins without a placed shape ({', '.join(unplaced[:5])})")
    if not pins:
        fail(f"{args.def_path} has no signal pin of the {declared} declared")

    # EDGE AND ORDER
    # Pins run west to east along the north and south edges and south to
    # north along the west and east edges.
    by_edge = {edge: [] for edge in EDGES}
    stray = []
    for pin in pins:
        edge = edge_of(pin, die)
        if edge is None:
            stray.append(pin["name"])
        else:
            by_edge[edge].append(pin)
    if stray:
        fail(f"{len(stray)} pins lie more than {EDGE_TOLERANCE_UM} um inside the outline ({', '.join(stray[:5])})")

    lines = [f"# outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, origin at the south-west corner",
             "# edge index pin direction layer x_um y_um"]
    for edge in EDGES:
        along = "x" if edge in ("north", "south") else "y"
        for index, pin in enumerate(sorted(by_edge[edge], key=lambda pin: (pin[along], pin["name"]))):
            lines.append(f"{edge} {index} {pin['name']} {pin['direction'].lower()} {pin['layer']} "
                         f"{pin['x']:.3f} {pin['y']:.3f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("pin order: " + ", ".join(f"{len(by_edge[edge])} {edge}" for edge in EDGES) + f", written to {args.out}")


if __name__ == "__main__":
    main()
