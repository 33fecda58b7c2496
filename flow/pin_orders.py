import argparse
import re
import sys

EDGES = ("north", "south", "west", "east")

# Orientation of a placed pin: (x, y) of the shape goes to these multiples of x and y.
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class DefError(Exception):
    pass


def read_pins(path):
    units = die = declared = None
    pins = []
    statement = []
    in_pins = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise DefError(f"line {number}: the die is not one rectangle")
                    die = numbers
                elif words[0] == "PINS":
                    declared = int(words[1])
                    in_pins = True
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    if declared is not None:
                        break
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                in_pins = False
                if statement:
                    raise DefError(f"line {number}: the last pin has no closing ';'")
                continue
            statement.extend(words)
            if words[-1] == ";":
                pins.append(parse_pin(statement, number))
                statement = []
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA")
    if declared is None:
        raise DefError("no PINS section")
    if in_pins:
        raise DefError("the PINS section has no END")
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins and holds {len(pins)}")
    return units, die, pins


def parse_pin(words, number):
    if words[0] != "-":
        raise DefError(f"line {number}: a pin does not start with '-'")
    name = words[1].replace("\\", "")
    direction = layer = rect = place = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "LAYER":
            if layer is not None:
                raise DefError(f"line {number}: pin {name} has more than one shape")
            layer = words[index + 1]
            rect = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
        elif word in ("FIXED", "PLACED", "COVER"):
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        index += 1
    if layer is None or place is None:
        raise DefError(f"line {number}: pin {name} is not placed with a shape")
    if place[2] not in ORIENTATIONS:
        raise DefError(f"line {number}: pin {name} has orientation {place[2]}")
    a, b, c, d = ORIENTATIONS[place[2]]
    xs = [a * x + b * y + place[0] for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    ys = [c * x + d * y + place[1] for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    return {"name": name, "direction": direction, "layer": layer,
            "box": (min(xs), min(ys), max(xs), max(ys))}


def edge_of(box, die):
    touching = [edge for edge, hit in (
        ("north", box[3] == die[3]), ("south", box[1] == die[1]),
        ("west", box[0] == die[0]), ("east", box[2] == die[2])) if hit]
    return touching


def main():
    parser = argparse.ArgumentParser(description="Pins of the block edge by edge, from a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"pin orders: cannot read {args.def_file}: {error}", file=sys.stderr)
        return 1

    by_edge = {edge: [] for edge in EDGES}
    for pin in pins:
        edges = edge_of(pin["box"], die)
        if len(edges) != 1:
            where = "no edge" if not edges else "a corner"
            print(f"pin orders: pin {pin['name']} lies on {where}", file=sys.stderr)
            return 1
        by_edge[edges[0]].append(pin)

    def um(value):
        return f"{value / units:.3f}"

    lines = [
        f"# Pins of popayan_pd by edge, written by flow/pin_orders.py from {args.def_file}.",
        "# North and south run west to east, west and east run south to north.",
        "# x and y are the pin centre in um from the die's lower left corner.",
        f"die {um(die[2] - die[0])} {um(die[3] - die[1])}",
    ]
    for edge in EDGES:
        horizontal = edge in ("north", "south")
        ordered = sorted(by_edge[edge], key=lambda pin: (
            pin["box"][0] + pin["box"][2] if horizontal else pin["box"][1] + pin["box"][3], pin["name"]))
        lines.append("")
        lines.append(f"edge {edge} pins {len(ordered)}")
        lines.append(f"{'order':>5}  {'pin':<24} {'direction':<9} {'layer':<5} {'x':>8} {'y':>8}")
        for order, pin in enumerate(ordered, 1):
            box = pin["box"]
            lines.append(f"{order:>5}  {pin['name']:<24} {pin['direction'] or '-':<9} {pin['layer']:<5} "
                         f"{um((box[0] + box[2]) / 2):>8} {um((box[1] + box[3]) / 2):>8}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{edge} {len(by_edge[edge])}" for edge in EDGES)
    print(f"pin orders: {len(pins)} pins, {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
