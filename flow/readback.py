import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_definition import cell_role, read_lef_cells


class ReadbackError(Exception):
    pass


def passed(message):
    print(f"readback: {message}")


# GATE-LEVEL NETLIST
# Only the flat form that the layout tool writes: port and wire declarations, assigns between
# nets, and cell instances with named connections.
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S)
        if len(modules) != 1:
            raise ReadbackError(f"{path} holds {len(modules)} modules, not one")
        self.name, _, body = modules[0]
        self.ports = {}
        self.aliases = {}
        self.instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words, statement)
            elif words[0] == "assign":
                found = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
                if not found:
                    raise ReadbackError(f"cannot read '{statement[:80]}'")
                self.aliases[net_name(found.group(1))] = net_name(found.group(2))
            else:
                self.instance(statement)

    def declare(self, words, statement):
        if words[0] == "wire":
            return
        found = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
        if not found:
            raise ReadbackError(f"cannot read '{statement[:80]}'")
        direction, high, low, names = found.groups()
        for name in names.split(","):
            name = net_name(name)
            if high is None:
                self.ports[name] = direction
            else:
                step = 1 if int(low) >= int(high) else -1
                for index in range(int(high), int(low) + step, step):
                    self.ports[f"{name}[{index}]"] = direction

    def instance(self, statement):
        found = re.fullmatch(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)", statement, flags=re.S)
        if not found:
            raise ReadbackError(f"cannot read '{statement[:80]}'")
        master, name, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", connections):
            if net.startswith("{"):
                # A bus pin, most significant bit first.
                bits = [bit for bit in re.split(r",", net.strip("{} \n")) if bit.strip()]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            else:
                pins[pin] = net_name(net) if net else None
        self.instances[net_name(name)] = (master, pins)


class Connectivity:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = collections.defaultdict(list)
        self.loads = collections.Counter()
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[name].append(("PIN", name))
        for instance, (master, pins) in netlist.instances.items():
            if master not in cells:
                raise ReadbackError(f"{instance} is a {master}, which is in no LEF given")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = cells[master]["pins"].get(pin)
                if direction is None:
                    raise ReadbackError(f"{instance} connects {pin}, which {master} lacks")
                if direction == "OUTPUT":
                    self.drivers[net].append((instance, pin))
                else:
                    self.loads[net] += 1

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def driver(self, net):
        drivers = self.drivers.get(self.resolve(net), [])
        if len(drivers) != 1:
            raise ReadbackError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def pin_net(self, instance, pin):
        if instance not in self.netlist.instances:
            raise ReadbackError(f"{instance} is not in the netlist")
        net = self.netlist.instances[instance][1].get(pin)
        if net is None:
            raise ReadbackError(f"{instance}/{pin} is not connected")
        return net

    # Back from a net through buffers, inverters and lockup latches to the first other driver.
    def trace_back(self, net):
        passed_cells = []
        while True:
            source, pin = self.driver(net)
            if source == "PIN":
                return (source, pin), passed_cells
            role = cell_role(self.netlist.instances[source][0])
            if role is None or role[2] != pin or role[0] == "clock gate":
                return (source, pin), passed_cells
            passed_cells.append((source, role))
            if len(passed_cells) > 200:
                raise ReadbackError(f"the path back from net {net} does not end")
            net = self.pin_net(source, role[1])


# GDS
def read_layer_names(path):
    with open(path) as stream:
        text = stream.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ReadbackError(f"{path} maps no layer names")
    return names


def lef_size_and_layers(path):
    size = None
    layers = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["SIZE"] and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["LAYER"] and re.fullmatch(r"M\d+", words[1]):
                layers.add(words[1])
    if size is None:
        raise ReadbackError(f"{path} gives no SIZE")
    return size, layers


def read_gds(args):
    import klayout
    import klayout.db as db

    names = read_layer_names(args.layer_map)
    (width, height), metals = lef_size_and_layers(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise ReadbackError(f"{args.gds} has top cells {tops}, not {args.top}")
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-6 \
            or abs(box.top - height) > 1e-6:
        raise ReadbackError(f"{args.gds} spans {box}, where the abstract is {width} by {height} um")
    used = [layout.cell(index) for index in top.called_cells()]
    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in used if cell.bbox().empty())
    unexpected = [name for name in empty if not allowed.fullmatch(name)]
    if unexpected:
        raise ReadbackError(f"{len(unexpected)} cells of {args.gds} are empty: {', '.join(unexpected[:10])}")
    if not empty:
        raise ReadbackError(f"no cell of {args.gds} matches {args.allow_empty}, so the stubs are missing")
    layers = []
    for index in layout.layer_indexes():
        if top.dbbox_per_layer(index).empty():
            continue
        info = layout.get_info(index)
        layers.append((info.layer, info.datatype))
    layers.sort()
    named = [names.get(layer, f"{layer[0]}/{layer[1]}") for layer in layers]
    missing = sorted(metal for metal in metals if metal not in named)
    if missing:
        raise ReadbackError(f"{args.gds} has nothing on {', '.join(missing)}, which the abstract uses")
    passed(f"{os.path.basename(args.gds)} KLayout {klayout.__version__}: top cell {args.top}, "
           f"{box.width():.3f} by {box.height():.3f} um from the origin, {len(used)} cells under it, "
           f"empty only {', '.join(empty)}, {len(named)} layers: {' '.join(named)}")


# CELL STUBS WITH SUPPLY PINS
# The kit's Liberty files have no supply pins, so the netlist with supplies is read against
# black boxes written from the cells' LEF.
def write_stubs(args):
    cells = read_lef_cells(args.lef)
    keywords = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    lines = [f"// Black boxes of the cells in {len(args.lef)} LEF files, written by flow/readback.py."]
    for master, cell in sorted(cells.items()):
        ports = {}
        for pin, direction in cell["pins"].items():
            found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            name, index = (found.group(1), int(found.group(2))) if found else (pin, None)
            ports.setdefault(name, [direction, []])[1].append(index)
        if not ports:
            continue
        lines.append("(* blackbox *)")
        lines.append(f"module {master} ({', '.join(ports)});")
        for name, (direction, indices) in ports.items():
            width = "" if indices == [None] else f"[{max(indices)}:{min(indices)}] "
            lines.append(f"  {keywords.get(direction, 'inout')} {width}{name};")
        lines.append("endmodule")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"stubs: {len(cells)} cells written to {args.output}")


# NETLIST THROUGH YOSYS
def read_yosys_log(path):
    with open(path) as stream:
        text = stream.read()
    errors = re.findall(r"^ERROR:.*$", text, flags=re.M)
    if errors:
        raise ReadbackError(errors[0])
    if "hierarchy -check" not in text or "Top module:" not in text:
        raise ReadbackError(f"{path} shows no hierarchy check")
    warnings = re.findall(r"^Warning:.*$", text, flags=re.M)
    stat = text[text.rfind("Printing statistics"):]
    counts = {}
    for key, pattern in (("cells", r"^\s*(\d+)\s+cells\s*$"), ("ports", r"^\s*(\d+)\s+ports\s*$"),
                         ("port bits", r"^\s*(\d+)\s+port bits\s*$")):
        found = re.search(pattern, stat, flags=re.M)
        if not found:
            raise ReadbackError(f"{path} gives no count of {key}")
        counts[key] = int(found.group(1))
    version = re.search(r"^Yosys (\S+)", text, flags=re.M)
    return counts, warnings, version.group(1) if version else "?"


def check_netlist(args):
    counts, warnings, version = read_yosys_log(args.log)
    if warnings:
        raise ReadbackError(f"{len(warnings)} warnings, the first: {warnings[0]}")
    if counts["port bits"] != args.port_bits:
        raise ReadbackError(f"{counts['port bits']} port bits, where {args.port_bits} are expected")
    if args.same_cells_as:
        reference, _, _ = read_yosys_log(args.same_cells_as)
        if counts["cells"] != reference["cells"]:
            raise ReadbackError(f"{counts['cells']} cells, where the netlist without supplies has {reference['cells']}")
    supplies = ""
    if args.supplies:
        netlist = Netlist(args.netlist)
        lacking = [name for name, (_, pins) in netlist.instances.items()
                   if any(pins.get(pin) != pin for pin in args.supplies)]
        if lacking:
            raise ReadbackError(f"{len(lacking)} instances lack {' or '.join(args.supplies)}, such as {lacking[0]}")
        supplies = f", every instance on {' and '.join(args.supplies)}"
    passed(f"{os.path.basename(args.netlist)} Yosys {version}: hierarchy checked with top {args.top}, "
           f"{counts['cells']} cells, {counts['ports']} ports of {counts['port bits']} bits{supplies}, no warning")


# SCAN DEFINITION AGAINST THE NETLIST
def read_scan_definition(path):
    chains = {}
    table = {}
    lockups = {}
    placed = {}
    design = None
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    section = None
    for words in lines:
        if words[0] == "#":
            if words[1:2] == ["CHAIN"]:
                section = "entries"
            elif words[1:3] == ["NOT", "SCANNED"]:
                section = None
            continue
        if words[0].startswith("#"):
            continue
        if words[0] == "design":
            design = words[1]
        elif words[0] == "chain" and words[1] == "group":
            section = "chains"
        elif words[0] == "chain" and words[1] == "after":
            section = "lockups"
        elif words[0] == "group" or words[0] in ("clock_select", "register", "macro", "outside"):
            section = None
        elif section == "chains" and len(words) == 10:
            table[int(words[0])] = {"in": words[3], "out": words[4], "length": int(words[5]),
                                    "inverted": words[6] == "yes", "lockups": int(words[7])}
        elif section == "lockups" and len(words) == 5:
            lockups[(int(words[0]), int(words[1]))] = words[2]
        elif section == "entries" and len(words) == 5 and words[1].isdigit():
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2], words[3]))
        elif section == "entries" and len(words) == 3 and words[1] == "lockup":
            position = chains.get(int(words[0]), [(0, None, None)])[-1][0]
            placed[(int(words[0]), position)] = words[2]
    if design is None or not table or not chains:
        raise ReadbackError(f"{path} gives no design, chain table or chain")
    if placed != lockups:
        raise ReadbackError(f"the lockup table lists {sorted(lockups.values())} and the chains place "
                            f"{sorted(placed.values())}")
    return design, table, chains, lockups


def check_scan(args):
    design, table, chains, lockups = read_scan_definition(args.scan)
    netlist = Netlist(args.netlist)
    if netlist.name != design:
        raise ReadbackError(f"{args.netlist} holds {netlist.name}, the definition {design}")
    cells = read_lef_cells(args.lef)
    connectivity = Connectivity(netlist, cells)
    if sorted(chains) != sorted(table):
        raise ReadbackError(f"the chain table lists {sorted(table)} and the chains are {sorted(chains)}")

    flops = 0
    for number, entries in sorted(chains.items()):
        row = table[number]
        if [position for position, _, _ in entries] != list(range(1, len(entries) + 1)):
            raise ReadbackError(f"chain {number} does not run from position 1 in order")
        if len(entries) != row["length"]:
            raise ReadbackError(f"chain {number} lists {len(entries)} flops for length {row['length']}")
        previous = ("PIN", row["in"])
        inversions = 0
        found_lockups = {}
        for position, flop, master in entries:
            if flop not in netlist.instances:
                raise ReadbackError(f"chain {number} flop {position} {flop} is not in the netlist")
            if netlist.instances[flop][0] != master:
                raise ReadbackError(f"chain {number} flop {position} {flop} is a {netlist.instances[flop][0]}, "
                                    f"listed as {master}")
            source, passed_cells = connectivity.trace_back(connectivity.pin_net(flop, "SI"))
            if source != previous:
                raise ReadbackError(f"chain {number} flop {position} {flop} takes SI from {source[0]}/{source[1]}, "
                                    f"not from {previous[0]}/{previous[1]}")
            for instance, role in passed_cells:
                if role[0] == "lockup":
                    found_lockups[(number, position - 1)] = instance
                inversions += role[3]
            outputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "OUTPUT"]
            if len(outputs) != 1:
                raise ReadbackError(f"{master} has {len(outputs)} outputs")
            inversions += outputs[0] == "QN"
            previous = (flop, outputs[0])
        source, passed_cells = connectivity.trace_back(row["out"])
        if source != previous:
            raise ReadbackError(f"{row['out']} is driven from {source[0]}/{source[1]}, not by the last flop of "
                                f"chain {number}")
        inversions += sum(role[3] for _, role in passed_cells)
        if bool(inversions % 2) != row["inverted"]:
            raise ReadbackError(f"chain {number} {'inverts' if inversions % 2 else 'does not invert'} in the "
                                f"netlist, and the definition says otherwise")
        listed = {key: value for key, value in lockups.items() if key[0] == number}
        if found_lockups != listed or len(listed) != row["lockups"]:
            raise ReadbackError(f"chain {number} has lockups {sorted(found_lockups.values())} in the netlist and "
                                f"{sorted(listed.values())} in the definition")
        flops += len(entries)

    if args.idle_inputs:
        idle = sorted(name for name, direction in netlist.ports.items()
                      if direction == "input" and connectivity.loads[name] == 0
                      and not any(connectivity.resolve(other) == name and connectivity.loads[other]
                                  for other in netlist.aliases))
        with open(args.idle_inputs, "w") as stream:
            stream.write("".join(f"{name}\n" for name in idle))
    passed(f"{os.path.basename(args.scan)} against {os.path.basename(args.netlist)}: {len(chains)} chains, "
           f"{flops} flops and {len(lockups)} lockup latches found in order from scan_in to scan_out, "
           f"inversion as listed")


# SPARE CELLS
# Every listed spare must be in the netlist as its master, inside the outline, with each input on a
# tie cell of the list and no load on the other spares' outputs.
def read_spare_list(path):
    spares = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            # A changed layout's list gives each spare as free or used.
            if len(words) not in (4, 5) or (len(words) == 5 and words[4] not in ("free", "used")):
                raise ReadbackError(f"{path}:{number}: cannot read '{line.strip()}'")
            name, master, x, y = words[:4]
            if name in spares:
                raise ReadbackError(f"{path}:{number}: {name} is listed twice")
            spares[name] = (master, float(x), float(y), words[4] if len(words) == 5 else "free")
    if not spares:
        raise ReadbackError(f"{path} lists no spare cells")
    return spares


def check_spares(args):
    spares = read_spare_list(args.spares)
    netlist = Netlist(args.netlist)
    cells = read_lef_cells(args.lef)
    (width, height), _ = lef_size_and_layers(args.abstract)
    loads = collections.defaultdict(list)
    for instance, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is not None and cells.get(master, {"pins": {}})["pins"].get(pin) != "OUTPUT":
                loads[net].append(instance)

    ties = 0
    used = 0
    for name, (master, x, y, state) in sorted(spares.items()):
        if name not in netlist.instances:
            raise ReadbackError(f"spare {name} is not in the netlist")
        found, pins = netlist.instances[name]
        if found != master:
            raise ReadbackError(f"spare {name} is a {found} in the netlist, listed as {master}")
        if master not in cells:
            raise ReadbackError(f"spare {name} is a {master}, which is in no LEF given")
        if not (0 <= x < width and 0 <= y < height):
            raise ReadbackError(f"spare {name} at ({x}, {y}) lies outside the {width} by {height} um outline")
        tie = master.startswith("TIE")
        ties += tie

        # A used spare must be connected: an output with a load.
        if state == "used":
            used += 1
            outputs = [pins.get(pin) for pin, direction in cells[master]["pins"].items() if direction == "OUTPUT"]
            if not any(net is not None and loads[net] for net in outputs):
                raise ReadbackError(f"spare {name} is listed as used, but drives nothing")
            continue
        for pin, direction in cells[master]["pins"].items():
            net = pins.get(pin)
            if direction == "INPUT":
                driver = next((other for other, (other_master, other_pins) in netlist.instances.items()
                               if other in spares and other_master.startswith("TIE")
                               and net is not None and net in other_pins.values()), None)
                if driver is None:
                    raise ReadbackError(f"spare {name} input {pin} is not tied to a spare tie cell")
            elif direction == "OUTPUT" and net is not None:
                strangers = [load for load in loads[net] if not (tie and load in spares)]
                if strangers:
                    raise ReadbackError(f"spare {name} output {pin} drives {strangers[0]}")
    passed(f"{os.path.basename(args.spares)} against {os.path.basename(args.netlist)}: {len(spares)} spare cells "
           f"({ties} tie cells, {used} used), each its listed master inside the outline; free ones with inputs tied "
           f"and outputs unloaded, used ones driving a load")


# Every entry of a change list must hold in the changed netlist: each tap's net reaches the spare
# pins that name it, each new net joins its spare driver to its readers, tied pins stay on their
# group's tie cell, and every spare that the list uses is listed as used.
def check_changes(args):
    netlist = Netlist(args.netlist)
    spares = read_spare_list(args.spares)

    def net_at(instance, pin):
        if instance not in netlist.instances:
            raise ReadbackError(f"{instance} is not in the netlist")
        net = netlist.instances[instance][1].get(pin)
        if net is None:
            raise ReadbackError(f"{instance}/{pin} is not connected in the netlist")
        return net

    taps = {}
    new_nets = {}
    used = set()
    entries = 0
    with open(args.changes) as stream:
        for number, raw in enumerate(stream, 1):
            words = raw.split("#", 1)[0].split()
            if not words or words[0] == "base_gds":
                continue
            entries += 1
            if words[0] in ("tap", "clock") and len(words) == 3:
                instance, pin = words[2].rsplit("/", 1)
                taps[words[1]] = net_at(instance, pin)
            elif words[0] == "cell" and len(words) >= 3:
                spare = words[1]
                if spares.get(spare, ("", 0, 0, ""))[3] != "used":
                    raise ReadbackError(f"line {number}: {spare} is not listed as a used spare")
                used.add(spare)
                for item in words[2:]:
                    pin, name = item.split("=", 1)
                    net = net_at(spare, pin)
                    if name == "tie":
                        tie = net_at(re.sub(r"_[a-z0-9]+$", "_tielo", spare), "L")
                        if net != tie:
                            raise ReadbackError(f"line {number}: {spare}/{pin} is not on its group's tie cell")
                    elif name in taps:
                        if net != taps[name]:
                            raise ReadbackError(f"line {number}: {spare}/{pin} is on {net}, not on the tap {name}")
                    elif new_nets.setdefault(name, net) != net:
                        raise ReadbackError(f"line {number}: {spare}/{pin} is on {net}, apart from the rest of {name}")
            elif words[0] == "move" and len(words) == 3:
                instance, pin = words[1].rsplit("/", 1)
                net = net_at(instance, pin)
                if new_nets.get(words[2]) != net:
                    raise ReadbackError(f"line {number}: {words[1]} is on {net}, not on {words[2]}")
            else:
                raise ReadbackError(f"line {number}: cannot read '{raw.strip()}'")
    listed = {name for name, entry in spares.items() if entry[3] == "used"}
    if listed != used:
        raise ReadbackError(f"the spare list gives {len(listed)} used spares, the change list uses {len(used)}")
    passed(f"{os.path.basename(args.changes)} against {os.path.basename(args.netlist)}: {entries} entries, "
           f"{len(taps)} taps, {len(new_nets)} new nets and {len(used)} used spares as listed")


def main():
    parser = argparse.ArgumentParser(description="Reads hand-off views back.")
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True, help="the block's abstract, for the outline and its layers")
    gds.add_argument("--top", required=True)
    gds.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    gds.add_argument("--allow-empty", required=True, help="cells that may be empty, as a regular expression")

    stubs = commands.add_parser("stubs")
    stubs.add_argument("--lef", action="append", required=True)
    stubs.add_argument("--output", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--log", required=True, help="log of the Yosys run")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--port-bits", type=int, required=True)
    netlist.add_argument("--same-cells-as", help="log of the run on the other netlist")
    netlist.add_argument("--supplies", nargs="*", default=[], help="supply pins every instance must connect")

    scan = commands.add_parser("scan")
    scan.add_argument("--scan", required=True, help="chain and group definition")
    scan.add_argument("--netlist", required=True)
    scan.add_argument("--lef", action="append", required=True)
    scan.add_argument("--idle-inputs", help="file to list the input ports that drive nothing")

    spare = commands.add_parser("spares")
    spare.add_argument("--spares", required=True, help="spare cell list")
    spare.add_argument("--netlist", required=True)
    spare.add_argument("--lef", action="append", required=True)
    spare.add_argument("--abstract", required=True, help="the block's abstract, for the outline")

    changes = commands.add_parser("changes")
    changes.add_argument("--changes", required=True, help="change list of a metal-only change")
    changes.add_argument("--netlist", required=True)
    changes.add_argument("--spares", required=True, help="spare cell list, giving each spare as free or used")

    args = parser.parse_args()
    actions = {"gds": read_gds, "stubs": write_stubs, "netlist": check_netlist, "scan": check_scan,
               "spares": check_spares, "changes": check_changes}
    try:
        actions[args.command](args)
    except (OSError, ReadbackError, ValueError, IndexError, KeyError) as error:
        print(f"readback failed: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
