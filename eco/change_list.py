#!/usr/bin/env python3
"""Read a hand-written change list for a metal-only change and write it as stage commands."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def fail(line_number, message):
    where = f"line {line_number}: " if line_number else ""
    print(f"FAIL {where}{message}")
    sys.exit(1)


def read_spares(path):
    spares = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(0, f"cannot read the spare list line: {line}")
        spares[fields[0]] = fields[1]
    if not spares:
        fail(0, f"{path} lists no spare cells")
    return spares


def pin_reference(text, line_number):
    if text.count("/") < 1:
        fail(line_number, f"{text} is not INSTANCE/PIN")
    instance, pin = text.rsplit("/", 1)
    if not instance or not pin:
        fail(line_number, f"{text} is not INSTANCE/PIN")
    return instance, pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--gds", required=True, help="the rebuilt base GDS")
    parser.add_argument("--spares", required=True, help="spare list of the base layout")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--override", help="entries that replace the base digest or taps of the same name, "
                                           "or are added to the list")
    parser.add_argument("--spares-out", help="the spare list with each spare given as free or used")
    args = parser.parse_args()

    spares = read_spares(args.spares)
    base_digest = None
    taps = {}
    clocks = {}
    cells = {}
    moves = {}
    drivers = {}
    loads = {}
    order = []

    entries = list(enumerate(Path(args.changes).read_text().splitlines(), start=1))
    if args.override:
        for raw in Path(args.override).read_text().splitlines():
            fields = raw.split("#", 1)[0].split()
            if not fields:
                continue
            key = fields[:1] if fields[0] == "base_gds" else fields[:2] if fields[0] in ("tap", "clock") else None
            if key:
                entries = [(number, text) for number, text in entries
                           if text.split("#", 1)[0].split()[:len(key)] != key]
            entries.append((0, raw))

    for number, raw in entries:
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        kind = fields[0]

        if kind == "base_gds" and len(fields) == 2:
            if base_digest is not None:
                fail(number, "a second base digest")
            if not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
                fail(number, f"{fields[1]} is not a sha256 digest")
            base_digest = fields[1]

        elif kind in ("tap", "clock") and len(fields) == 3:
            name = fields[1]
            if name in taps or name in clocks or name == "tie":
                fail(number, f"the tap name {name} is given twice")
            instance, pin = pin_reference(fields[2], number)
            if instance in spares:
                fail(number, f"{name} taps the spare cell {instance}, which drives nothing yet")
            (taps if kind == "tap" else clocks)[name] = (instance, pin)
            order.append((kind, name, instance, pin))

        elif kind == "cell" and len(fields) >= 3:
            spare = fields[1]
            if spare not in spares:
                fail(number, f"{spare} is not a spare cell of the base layout")
            if spare in cells:
                fail(number, f"the spare cell {spare} is used twice")
            connections = {}
            for item in fields[2:]:
                if "=" not in item:
                    fail(number, f"{item} is not PIN=NET")
                pin, net = item.split("=", 1)
                if pin in connections:
                    fail(number, f"{spare} pin {pin} is given twice")
                connections[pin] = net
            cells[spare] = (number, connections)
            order.append(("cell", spare, spares[spare], connections))

        elif kind == "move" and len(fields) == 3:
            instance, pin = pin_reference(fields[1], number)
            if instance in spares:
                fail(number, f"a move of the spare pin {fields[1]}: list its connection on its cell line")
            if (instance, pin) in moves:
                fail(number, f"{fields[1]} is moved twice")
            moves[(instance, pin)] = fields[2]
            order.append(("move", instance, pin, fields[2]))

        else:
            fail(number, f"cannot read: {raw.strip()}")

    if base_digest is None:
        fail(0, "the change list gives no digest of the base GDS")

    # NETS
    # A new net is the output of exactly one spare cell, and something must read it. The output
    # pins are known only from the database, so an output is the pin named Y, Q or QN here, and the
    # stage checks the direction of every pin.
    outputs = {"Y", "Q", "QN"}
    for spare, (number, connections) in cells.items():
        for pin, net in connections.items():
            if pin in outputs:
                if net in taps or net in clocks or net == "tie":
                    fail(number, f"{spare}/{pin} would drive the existing net {net}")
                if net in drivers:
                    fail(number, f"the new net {net} has a second driver {spare}/{pin}")
                drivers[net] = f"{spare}/{pin}"
            else:
                loads.setdefault(net, []).append(f"{spare}/{pin}")
    for (instance, pin), net in moves.items():
        loads.setdefault(net, []).append(f"{instance}/{pin}")
    for net, readers in loads.items():
        if net == "tie" or net in taps or net in clocks:
            continue
        if net not in drivers:
            fail(0, f"{net} is read by {readers[0]} but is neither a tap nor the output of a spare cell")
    for net, driver in drivers.items():
        if net not in loads:
            fail(0, f"the new net {net} from {driver} is read by nothing")
    for (instance, pin), net in moves.items():
        if net not in drivers:
            fail(0, f"{instance}/{pin} moves to {net}, which is not a new net")
    for name in clocks:
        readers = loads.get(name, [])
        if not readers:
            fail(0, f"the clock tap {name} clocks nothing")
        for reader in readers:
            if not reader.endswith("/CLK"):
                fail(0, f"the clock tap {name} reaches {reader}, which is not a clock pin")
    for name in taps:
        if name not in loads:
            fail(0, f"the tap {name} is read by nothing")

    # RELEASED BASE
    digest = hashlib.sha256(Path(args.gds).read_bytes()).hexdigest()
    if digest != base_digest:
        fail(0, f"the base GDS {args.gds} has sha256 {digest}, not the released {base_digest}")

    # STAGE COMMANDS
    def net_word(net):
        if net == "tie":
            return "tie"
        if net in taps or net in clocks:
            return f"tap:{net}"
        return f"new:{net}"

    lines = [f"eco_base {base_digest}"]
    for entry in order:
        if entry[0] in ("tap", "clock"):
            lines.append(f"eco_{entry[0]} {entry[1]} {{{entry[2]}}} {entry[3]}")
        elif entry[0] == "cell":
            pairs = " ".join(f"{pin} {net_word(net)}" for pin, net in entry[3].items())
            lines.append(f"eco_cell {entry[1]} {entry[2]} {{{pairs}}}")
        else:
            lines.append(f"eco_move {{{entry[1]}}} {entry[2]} {net_word(entry[3])}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # SPARE LIST OF THE CHANGED LAYOUT
    if args.spares_out:
        rows = []
        for line in Path(args.spares).read_text().splitlines():
            if line.startswith("#"):
                rows.append("# spare cells of popayan_pd: instance, master, lower-left x and y in um, free or used")
            elif line.strip():
                rows.append(f"{line} {'used' if line.split()[0] in cells else 'free'}")
        Path(args.spares_out).write_text("\n".join(rows) + "\n")
    print(f"change list: base GDS sha256 {digest} is the released one, {len(taps)} taps, {len(clocks)} clock taps, "
          f"{len(cells)} spare cells, {len(moves)} moved pins, {len(drivers)} new nets")


if __name__ == "__main__":
    main()
