import argparse
import collections
import re
import sys


class ScanError(Exception):
    pass


# CELL VIEWS
def read_lef_cells(paths):
    cells = {}
    for path in paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    cells[master] = {"width": None, "class": None, "pins": {}}
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[master]["class"] = words[1]
                elif words[0] == "SIZE":
                    cells[master]["width"] = float(words[1])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[master]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return cells


# Cells that a scan or clock path may pass, by name: (kind, input pin, output pin, inverts).
def cell_role(master):
    if re.match(r"(BUF|HB)", master):
        return ("buffer", "A", "Y", False)
    if re.match(r"(INV|CKINV)", master):
        return ("inverter", "A", "Y", True)
    if master.startswith("DLL"):
        return ("lockup", "D", "Q", False)
    if master.startswith("ICG"):
        return ("clock gate", "CLK", "GCLK", False)
    return None


# ROUTED DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    components = {}
    ports = {}
    nets = {}
    section = None
    pending = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if section == "NETS" and pending is None and not line.startswith("    - "):
                if line.startswith("END NETS"):
                    section = None
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END":
                if words[1:2] != [section]:
                    raise ScanError(f"line {number}: END {' '.join(words[1:])} inside {section}")
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] != "-":
                    continue
                place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
                if not place:
                    raise ScanError(f"line {number}: component {words[1]} is not placed")
                components[unescape(words[1])] = (words[2], int(words[place[0] + 2]), int(words[place[0] + 3]))
            elif section == "PINS":
                if words[0] == "-":
                    name = unescape(words[1])
                    ports[name] = None
                if "DIRECTION" in words:
                    ports[name] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if pending is None:
                    pending = [unescape(words[1]), []]
                    words = words[2:]
                done = False
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        pending[1].append((unescape(words[index + 1]), unescape(words[index + 2])))
                        index += 4
                        continue
                    if word.startswith("+") or word == ";":
                        done = True
                        break
                    raise ScanError(f"line {number}: cannot read net {pending[0]} at '{word}'")
                if done:
                    nets[pending[0]] = pending[1]
                    pending = None
    if units is None or not components or not ports or not nets:
        raise ScanError("the DEF lacks units, components, pins or nets")
    if section is not None:
        raise ScanError(f"the {section} section has no END")
    return units, components, ports, nets


class Layout:
    def __init__(self, def_path, cells):
        self.units, self.components, self.ports, self.nets = read_def(def_path)
        self.cells = cells
        self.net_of = {}
        for net, terminals in self.nets.items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = net

    def master(self, instance):
        if instance not in self.components:
            raise ScanError(f"{instance} is not in the routed DEF")
        return self.components[instance][0]

    def pins(self, master):
        if master not in self.cells:
            raise ScanError(f"{master} is in no LEF given")
        return self.cells[master]["pins"]

    def centre_x(self, instance):
        master, x, _ = self.components[instance]
        return (x / self.units) + self.cells[master]["width"] / 2

    def driver(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            raise ScanError(f"{instance}/{pin} is on no net")
        drivers = []
        for other, other_pin in self.nets[net]:
            if other == "PIN":
                if self.ports.get(other_pin) == "INPUT":
                    drivers.append(("PIN", other_pin))
            elif self.pins(self.master(other)).get(other_pin) == "OUTPUT":
                drivers.append((other, other_pin))
        if len(drivers) != 1:
            raise ScanError(f"net {net} at {instance}/{pin} has {len(drivers)} drivers")
        return drivers[0]

    # Follows a pin back through buffers, inverters, lockups and clock gates to the first other
    # driver. Returns that driver and the cells passed, nearest first.
    def trace_back(self, instance, pin, stop=()):
        passed = []
        while True:
            source, source_pin = self.driver(instance, pin)
            if source == "PIN" or source in stop:
                return (source, source_pin), passed
            role = cell_role(self.master(source))
            if role is None or role[2] != source_pin:
                return (source, source_pin), passed
            passed.append((source, role))
            if len(passed) > 200:
                raise ScanError(f"the path back from {instance}/{pin} does not end")
            instance, pin = source, role[1]


# CHAIN LIST OF THE STITCH
def read_chains(path):
    design = select = None
    groups = {}
    cfg_group = None
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                kind = words[0]
                if kind == "design":
                    design = words[1]
                elif kind == "select":
                    select = {"instance": words[1], "inputs": words[2:]}
                elif kind == "group":
                    groups[int(words[1])] = {"clock": words[3], "west": float(words[5]),
                                             "east": float(words[7]), "flops": int(words[9]), "mux": words[11]}
                elif kind == "cfg_group":
                    cfg_group = {"group": int(words[1]), "clock": words[3], "flops": int(words[5]), "mux": words[7]}
                elif kind == "chain":
                    chains[int(words[1])] = {"group": int(words[3]), "clock": words[5], "in": words[7],
                                             "out": words[9], "length": int(words[11]), "inversion": int(words[13]),
                                             "lockup_count": int(words[15]), "flops": [], "lockups": {}}
                elif kind == "flop":
                    chain = chains[int(words[1])]
                    if int(words[2]) != len(chain["flops"]) + 1:
                        raise ScanError(f"line {number}: flop {words[2]} of chain {words[1]} is out of order")
                    chain["flops"].append((words[3], words[4]))
                elif kind == "lockup":
                    chains[int(words[1])]["lockups"][int(words[2])] = words[3]
                else:
                    raise ScanError(f"line {number}: unknown record {kind}")
            except (IndexError, ValueError, KeyError) as error:
                raise ScanError(f"line {number}: cannot read '{line.strip()}' ({error})")
    if design is None or select is None or not groups or not chains:
        raise ScanError("no design, clock select, groups or chains")
    return design, select, groups, cfg_group, chains


def read_shift_clocks(path):
    clocks = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+-waveform\s+\{(\S+)\s+(\S+)\}", line)
            if found:
                clocks[found.group(1)] = tuple(float(value) for value in found.group(2, 3, 4))
    return clocks


# CHECKS AGAINST THE LAYOUT
def check_groups(layout, groups, cfg_group):
    muxes = {group["mux"]: number for number, group in groups.items()}
    if cfg_group:
        muxes[cfg_group["mux"]] = cfg_group["group"]

    # A group mux passes its functional clock on A1 and its group's shift clock on B1.
    mux_inputs = {}
    for mux, number in muxes.items():
        inputs = {}
        for pin in ("A1", "B1"):
            (source, port), _ = layout.trace_back(mux, pin)
            if source != "PIN":
                raise ScanError(f"{mux}/{pin} is driven by {source}/{port}, not by a port")
            inputs[pin] = port
        if inputs["B1"] != groups[number]["clock"]:
            raise ScanError(f"{mux} passes {inputs['B1']} in shift, where group {number} shifts on "
                            f"{groups[number]['clock']}")
        mux_inputs[mux] = inputs
    return muxes, mux_inputs


def clock_mux(layout, instance, muxes):
    (source, _), passed = layout.trace_back(instance, "CLK", stop=muxes)
    if source not in muxes:
        raise ScanError(f"the clock of {instance} comes from {source}, which is no group mux")
    if sum(role[3] for _, role in passed) % 2:
        raise ScanError(f"the clock of {instance} is inverted on its way from {source}")
    return source


def check_chain(layout, number, chain, group, muxes, mux_inputs, seen):
    if chain["clock"] != group["clock"]:
        raise ScanError(f"chain {number} shifts on {chain['clock']}, its group on {group['clock']}")
    if len(chain["flops"]) != chain["length"]:
        raise ScanError(f"chain {number} lists {len(chain['flops'])} flops for length {chain['length']}")
    if len(chain["lockups"]) != chain["lockup_count"]:
        raise ScanError(f"chain {number} lists {len(chain['lockups'])} lockups, not {chain['lockup_count']}")

    inversions = 0
    counts = collections.Counter()
    lockups = {}
    chain["cells"] = []
    chain["outside"] = []
    chain["inverting_flops"] = 0
    previous = ("PIN", chain["in"])
    for position, (flop, tree) in enumerate(chain["flops"], 1):
        if flop in seen:
            raise ScanError(f"{flop} stands in the chains more than once")
        seen.add(flop)
        master = layout.master(flop)
        pins = layout.pins(master)
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if "SI" not in pins or len(outputs) != 1:
            raise ScanError(f"chain {number} flop {position} {flop} is a {master}, which is no scan flop")

        source, passed = layout.trace_back(flop, "SI")
        if source != previous:
            raise ScanError(f"chain {number} flop {position} {flop} takes SI from {source[0]}/{source[1]}, "
                            f"not from {previous[0]}/{previous[1]}")
        for instance, role in passed:
            if role[0] == "lockup":
                lockups[position - 1] = instance
            elif role[0] not in ("buffer", "inverter"):
                raise ScanError(f"chain {number} passes the {role[0]} {instance} before flop {position}")
            counts[role[0]] += 1
            inversions += role[3]
        inversions += outputs[0] == "QN"
        chain["inverting_flops"] += outputs[0] == "QN"
        previous = (flop, outputs[0])

        enable, passed = layout.trace_back(flop, "SE")
        if enable != ("PIN", "scan_en") or sum(role[3] for _, role in passed) % 2:
            raise ScanError(f"chain {number} flop {flop} takes SE from {enable[0]}/{enable[1]}, not from scan_en")

        mux = clock_mux(layout, flop, muxes)
        if muxes[mux] != chain["group"]:
            raise ScanError(f"chain {number} flop {flop} is clocked from {mux}, a mux of group {muxes[mux]}")
        if mux_inputs[mux]["A1"] != tree:
            raise ScanError(f"chain {number} flop {flop} is listed on {tree} and clocked from "
                            f"{mux_inputs[mux]['A1']}")
        x = layout.centre_x(flop)
        if not group["west"] <= x <= group["east"]:
            chain["outside"].append((position, flop, x))
        chain["cells"].append((position, flop, master, tree))

    source, passed = layout.trace_back("PIN", chain["out"])
    if source != previous:
        raise ScanError(f"{chain['out']} is driven from {source[0]}/{source[1]}, not by the last flop of chain {number}")
    for instance, role in passed:
        if role[0] not in ("buffer", "inverter"):
            raise ScanError(f"{chain['out']} is driven through the {role[0]} {instance}")
        counts[role[0]] += 1
        inversions += role[3]

    if inversions % 2 != chain["inversion"]:
        raise ScanError(f"chain {number} {'inverts' if inversions % 2 else 'does not invert'} in the layout, "
                        f"and is listed with inversion {chain['inversion']}")
    if lockups != chain["lockups"]:
        raise ScanError(f"chain {number} has lockups {lockups} in the layout and {chain['lockups']} in the list")
    chain["counts"] = counts
    chain["lockup_cells"] = [(position, latch, layout.master(latch), clock_mux(layout, latch, muxes))
                             for position, latch in sorted(lockups.items())]


# OUTPUT
def ns(value):
    return f"{value / 1000:.2f}"


def write_definition(path, design, select, groups, cfg_group, chains, clocks, mux_inputs, unscanned, macros, outside):
    flops = sum(len(chain["cells"]) for chain in chains.values())
    inverting = sum(chain["inverting_flops"] for chain in chains.values())
    clock_names = sorted({group["clock"] for group in groups.values()})
    periods = sorted({clocks[name][0] for name in clock_names})
    stopped = ", ".join(["rclk", "cfg_clk"] + clock_names)
    lines = [
        f"# Scan chains and groups of {design}, written by flow/scan_definition.py from the scan",
        "# stitch's chain list and traced in the routed DEF.",
        "#",
        "# TEST PROTOCOL",
        f"# {stopped} must all be stopped low whenever",
        "# scan_en or test_mode changes. A group clock mux that switches while an input is high can",
        "# pass a rising edge that neither clock made.",
        "# Shift: test_mode 1 and scan_en 1, rclk and cfg_clk held low. The shift clocks are four phases",
        f"# of one clock with a period of {'/'.join(ns(period) for period in periods)} ns:",
    ]
    for name in clock_names:
        period, rise, fall = clocks[name]
        lines.append(f"#   {name} rises at {ns(rise)} ns and is high for {ns(fall - rise)} ns")
    lines += [
        "# Each group shifts on the rising edge of its own shift clock only.",
        "# Capture: test_mode 1 and scan_en 0, shift clocks held low, rclk and cfg_clk each pulsed on its own.",
        "# A chain of length L shifts out at scan_out, after L edges of its shift clock, the bit that entered",
        f"# at scan_in. {inverting} of the {flops} scan flops pass their bit on inverted from QN, and the",
        "# bit comes out inverted where the chain is marked inverted (an odd number of inversions on",
        "# its path). Lockup latches are transparent while their clock is low and add no shift.",
        "",
        f"design {design}",
        f"clock_select {select['instance']} = {' AND '.join(select['inputs'])}",
        "",
        "# GROUPS",
        "# A group is a vertical slice of the core, x in um.",
        f"{'group':<6}{'shift_clock':<13}{'rise_ns':<9}{'west':>9}{'east':>9}{'flops':>7}{'cfg_clk':>9}  clock_muxes",
    ]
    for number, group in sorted(groups.items()):
        cfg_count = sum(1 for chain in chains.values() if chain["group"] == number
                        for _, tree in chain["flops"] if tree == "cfg_clk")
        group_muxes = [group["mux"]] + ([cfg_group["mux"]] if cfg_group and cfg_group["group"] == number else [])
        described = " ".join(f"{mux}({mux_inputs[mux]['A1']}/{mux_inputs[mux]['B1']})" for mux in group_muxes)
        lines.append(f"{number:<6}{group['clock']:<13}{ns(clocks[group['clock']][1]):<9}{group['west']:>9.3f}"
                     f"{group['east']:>9.3f}{group['flops']:>7}{cfg_count:>9}  {described}")
    if outside:
        lines.append(f"# {len(outside)} flops lie outside the slice of their group:")
        lines += [f"outside chain {number} flop {position} {flop} x {x:.3f}" for number, position, flop, x in outside]
    lines += [
        "",
        "# CHAINS",
        "# Path cells are the buffers and inverters between the flops, as routed.",
        f"{'chain':<6}{'group':<6}{'shift_clock':<13}{'scan_in':<13}{'scan_out':<14}{'length':>6}"
        f"{'inverted':>10}{'lockups':>9}{'buffers':>9}{'inverters':>11}",
    ]
    for number, chain in sorted(chains.items()):
        lines.append(f"{number:<6}{chain['group']:<6}{chain['clock']:<13}{chain['in']:<13}{chain['out']:<14}"
                     f"{chain['length']:>6}{'yes' if chain['inversion'] else 'no':>10}{len(chain['lockups']):>9}"
                     f"{chain['counts']['buffer']:>9}{chain['counts']['inverter']:>11}")
    lines += [
        "",
        "# LOCKUP LATCHES",
        "# A lockup after flop K sits between flops K and K+1 of its chain.",
        f"{'chain':<6}{'after':>6}  {'instance':<28}{'cell':<20}clocked_from",
    ]
    for number, chain in sorted(chains.items()):
        for position, latch, master, mux in chain["lockup_cells"]:
            lines.append(f"{number:<6}{position:>6}  {latch:<28}{master:<20}{mux}")
    lines += [
        "",
        "# NOT SCANNED",
        f"# {len(unscanned)} registers and {len(macros)} register-file macros are in no chain.",
    ]
    lines += [f"register {name} {master}" for name, master in unscanned]
    lines += [f"macro {name} {master}" for name, master in macros]
    for number, chain in sorted(chains.items()):
        lines += [
            "",
            f"# CHAIN {number}",
            f"# From {chain['in']} (position 1) to {chain['out']}, with the functional clock of each flop.",
        ]
        lockups = {position: latch for position, latch, _, _ in chain["lockup_cells"]}
        for position, flop, master, tree in chain["cells"]:
            lines.append(f"{number} {position} {flop} {master} {tree}")
            if position in lockups:
                lines.append(f"{number} lockup {lockups[position]}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Chain and group definition, traced in the routed DEF.")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--clocks", required=True, help="constraint file that creates the shift clocks")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cells = read_lef_cells(args.lef)
        design, select, groups, cfg_group, chains = read_chains(args.chains)
        clocks = read_shift_clocks(args.clocks)
        for group in groups.values():
            if group["clock"] not in clocks:
                raise ScanError(f"{args.clocks} creates no {group['clock']} with a waveform")
        layout = Layout(args.def_file, cells)

        muxes, mux_inputs = check_groups(layout, groups, cfg_group)
        seen = set()
        for number, chain in sorted(chains.items()):
            if chain["group"] not in groups:
                raise ScanError(f"chain {number} is in no listed group")
            check_chain(layout, number, chain, groups[chain["group"]], muxes, mux_inputs, seen)
        for number, group in groups.items():
            held = sum(chain["length"] for chain in chains.values() if chain["group"] == number)
            if held != group["flops"]:
                raise ScanError(f"group {number} lists {group['flops']} flops and its chains hold {held}")
        if cfg_group:
            held = sum(1 for chain in chains.values() for _, tree in chain["flops"] if tree == "cfg_clk")
            if held != cfg_group["flops"]:
                raise ScanError(f"the chains hold {held} cfg_clk flops, {cfg_group['flops']} listed")
        lockup_names = {latch for chain in chains.values() for latch in chain["lockups"].values()}
        unscanned = sorted((name, master) for name, (master, _, _) in layout.components.items()
                           if re.match(r"(DFF|SDF|DHL|DLL)", master) and name not in seen
                           and name not in lockup_names)
        macros = sorted((name, master) for name, (master, _, _) in layout.components.items()
                        if cells.get(master, {}).get("class") == "BLOCK")
    except (OSError, ScanError, ValueError, IndexError, KeyError) as error:
        print(f"scan definition: {error}", file=sys.stderr)
        return 1

    outside = [(number, *entry) for number, chain in sorted(chains.items()) for entry in chain["outside"]]
    write_definition(args.output, design, select, groups, cfg_group, chains, clocks, mux_inputs, unscanned, macros,
                     outside)
    flops = sum(chain["length"] for chain in chains.values())
    lockups = sum(len(chain["lockups"]) for chain in chains.values())
    inverted = sum(chain["inversion"] for chain in chains.values())
    print(f"scan definition: {len(chains)} chains in {len(groups)} groups traced in the layout, {flops} flops on "
          f"scan_en, "
          f"{lockups} lockup latches, {inverted} chains inverted, {len(unscanned)} registers and "
          f"{len(macros)} macros unscanned")
    for number, position, flop, x in outside:
        print(f"scan definition: chain {number} flop {position} {flop} lies at x {x:.3f} um, "
              f"outside its slice")
    return 0


if __name__ == "__main__":
    sys.exit(main())
