import argparse
import collections
import re
import sys

import numpy

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_raw(path):
    data = open(path, "rb").read()
    start = data.find(b"Binary:\n")
    if start < 0:
        sys.exit(f"{path}: no binary values")
    header = data[:start].decode()
    count = int(re.search(r"No\. Variables: (\d+)", header).group(1))
    names = [line.split()[1].lower() for line in header.split("Variables:\n", 1)[1].splitlines()[:count]]
    values = numpy.frombuffer(data[start + 8:start + 8 + 8 * count], dtype=numpy.float64)
    if len(values) != count:
        sys.exit(f"{path}: {len(values)} values for {count} variables")
    volts = {}
    for name, value in zip(names, values):
        match = re.fullmatch(r"v\((.*)\)", name)
        if match:
            volts[match.group(1)] = value
    return volts


def read_network(path):
    neighbours = collections.defaultdict(list)
    for line in open(path):
        if line.startswith("R"):
            _, first, second, value = line.split()
            ohms = float(value.split("=")[1])
            first, second = first.lower(), second.lower()
            neighbours[first].append((second, ohms))
            neighbours[second].append((first, ohms))
    return neighbours


def layer_of(node):
    return node.split("_")[1].upper()


def place_of(node):
    parts = node.split("_")
    return int(parts[2]) / 1000.0, int(parts[3]) / 1000.0


def main():
    parser = argparse.ArgumentParser(description="drop per layer along the path of largest current")
    parser.add_argument("--network", required=True)
    parser.add_argument("--raw", required=True)
    parser.add_argument("--net", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--supply", type=float, default=0.63)
    args = parser.parse_args()

    volts = read_raw(args.raw)
    neighbours = read_network(args.network)
    supply = args.supply if args.net == "VDD" else 0.0
    sign = 1.0 if args.net == "VDD" else -1.0
    nodes = [node for node in neighbours if node in volts]
    if not nodes:
        sys.exit("no node of the network has a voltage")
    start = min(nodes, key=lambda node: sign * volts[node])

    # Each step goes to the neighbour that sends the most current into the node, back to a source.
    shares = collections.defaultdict(float)
    node = start
    seen = {start}
    while True:
        best, best_current = None, 0.0
        for other, ohms in neighbours[node]:
            current = sign * (volts[other] - volts[node]) / ohms
            if other not in seen and current > best_current:
                best, best_current = other, current
        if best is None:
            break
        first, second = layer_of(node), layer_of(best)
        if first == second:
            key = first
        else:
            low, high = sorted((first, second), key=LAYER_ORDER.index)
            key = f"{low}-{high}"
        shares[key] += sign * (volts[best] - volts[node])
        node = best
        seen.add(node)

    total = sign * (supply - volts[start])
    print(f"ir-layers: {args.net} worst node {layer_of(start)} at {place_of(start)[0]:.2f} {place_of(start)[1]:.2f} um, "
          f"{total * 1e3:.2f} mV; path ends on {layer_of(node)} at {place_of(node)[0]:.2f} {place_of(node)[1]:.2f} um, "
          f"{sign * (supply - volts[node]) * 1e3:.3f} mV")

    def order(key):
        return [LAYER_ORDER.index(part) for part in key.split("-")]

    for key in sorted(shares, key=order):
        print(f"ir-layers: {args.net} {key:6s} {shares[key] * 1e3:7.3f} mV {100 * shares[key] / total:5.1f}%")
    unexplained = total - sum(shares.values())
    if abs(unexplained) > 1e-3 * abs(total):
        sys.exit(f"the path explains {sum(shares.values()) * 1e3:.3f} of {total * 1e3:.3f} mV")


if __name__ == "__main__":
    main()
