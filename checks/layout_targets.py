#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HOLD_NAME = re.compile(r"^(hold\d+|eco_hold\w*)$")
DELAY_CELL = re.compile(r"^HB\w*_ASAP7_75t_")
SPARE_NAME = re.compile(r"^spare_\d+_[a-z0-9]+$")
LISTED = 40                                  # unloaded cells named in the report
ITEMS = ("start-utilization", "final-utilization", "filled-utilization", "slvt-share",
         "hold-buffers", "hold-cells", "netlist-def", "unloaded-outputs", "spare-cells")


class Unreadable(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        current = None
        pin = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            # SITE inside a MACRO ends with a semicolon, a SITE definition does not
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                current = {"kind": words[0], "class": None, "size": None, "pins": {}}
                (masters if words[0] == "MACRO" else sites)[words[1]] = current
                pin = None
            elif current is None:
                continue
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL"}
                current["pins"][words[1]] = pin
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] in current["pins"]:
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                pin[words[0].lower()] = words[1]
            elif words[0] == "CLASS" and current["class"] is None:
                current["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                try:
                    current["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}: cannot read {line.strip()}")
    for name, master in masters.items():
        if master["size"] is None or master["class"] is None:
            raise Unreadable(f"LEF master {name} has no SIZE or CLASS")
    if not masters:
        raise Unreadable("the LEF files hold no masters")
    return masters, sites


def kind_of(master_name, masters):
    master = masters.get(master_name)
    if master is None:
        raise Unreadable(f"unknown cell {master_name}")
    cell_class = master["class"]
    if cell_class.startswith("BLOCK"):
        return "macro"
    if cell_class == "CORE WELLTAP" or cell_class.startswith("ENDCAP"):
        return "tap"
    if cell_class == "CORE SPACER":
        return "fill"
    if cell_class.startswith("CORE"):
        return "cell"
    raise Unreadable(f"cell {master_name} has LEF class {cell_class}")


def area(master_name, masters):
    width, height = masters[master_name]["size"]
    return width * height


# DEF
# Only what the targets need is kept. Top-level statements must fit on one line, as the layout
# tool writes them, and sections other than the components, and the nets when asked for, are
# passed over to their END.
PASSED_SECTIONS = {"VIAS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
                   "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "PINPROPERTIES", "FILLS", "STYLES",
                   "SCANCHAINS"}
PASSED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID",
                     "TECHNOLOGY", "HISTORY"}


def def_name(name):
    return name.replace("\\", "")


def read_def(path, with_nets=False):
    design = {"units": None, "rows": [], "components": {}, "places": {}, "nets": {}}
    declared = None
    declared_nets = None
    net = None
    section = None
    pending = []
    ended = False
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is not None:
                if words[0] == "END" and words[1:] == [section]:
                    if net is not None:
                        raise Unreadable(f"{path}:{number}: net {net['name']} has no end")
                    section = None
                elif section == "COMPONENTS":
                    pending.extend(words)
                    if pending[-1] == ";":
                        read_component(pending, design, path, number)
                        pending = []
                elif section == "NETS" and with_nets:
                    net = read_net_line(words, net, design, path, number)
                continue
            if words[-1] != ";" and words[0] not in PASSED_SECTIONS and words[0] != "END":
                raise Unreadable(f"{path}:{number}: cannot read {line.strip()[:60]}")
            head = words[0]
            if head == "COMPONENTS":
                section = head
                declared = int(words[1])
            elif head == "NETS" and with_nets:
                section = head
                declared_nets = int(words[1])
            elif head in PASSED_SECTIONS:
                section = head
            elif head in PASSED_STATEMENTS:
                pass
            elif head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif head == "DIEAREA":
                pass
            elif head == "ROW" and len(words) >= 12 and words[6] == "DO" and words[8] == "BY":
                x, y = int(words[3]), int(words[4])
                columns, rows = int(words[7]), int(words[9])
                step_x = int(words[11]) if len(words) > 12 and words[10] == "STEP" else 0
                if rows != 1:
                    raise Unreadable(f"{path}:{number}: rows of more than one row height are not read")
                design["rows"].append((words[2], x, y, x + columns * step_x))
            elif head == "END" and words[1:] == ["DESIGN"]:
                ended = True
                break
            else:
                raise Unreadable(f"{path}:{number}: cannot read {line.strip()[:60]}")
    if section is not None or not ended:
        raise Unreadable(f"{path}: ends before END DESIGN")
    if design["units"] is None or not design["rows"]:
        raise Unreadable(f"{path}: no UNITS or no ROW")
    if declared is None or declared != len(design["components"]):
        raise Unreadable(f"{path}: COMPONENTS declares {declared}, holds {len(design['components'])}")
    if with_nets and (declared_nets is None or declared_nets != len(design["nets"])):
        raise Unreadable(f"{path}: NETS declares {declared_nets}, holds {len(design['nets'])}")
    return design


# A net's connections come before its first "+"; the wiring after it is passed over to the ";".
def read_net_line(words, net, design, path, number):
    if words[0] == "-":
        if net is not None or len(words) < 2:
            raise Unreadable(f"{path}:{number}: cannot read net {' '.join(words[:6])}")
        net = {"name": def_name(words[1]), "open": True}
        if net["name"] in design["nets"]:
            raise Unreadable(f"{path}:{number}: net {net['name']} appears twice")
        design["nets"][net["name"]] = []
        words = words[2:]
    elif net is None:
        raise Unreadable(f"{path}:{number}: cannot read {' '.join(words[:6])}")
    connections = design["nets"][net["name"]]
    index = 0
    while net["open"] and index < len(words):
        if words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise Unreadable(f"{path}:{number}: cannot read connection {' '.join(words[index:index + 4])}")
            connections.append((def_name(words[index + 1]), words[index + 2]))
            index += 4
        elif words[index] in ("+", ";"):
            net["open"] = False
        else:
            raise Unreadable(f"{path}:{number}: cannot read net {net['name']} at {words[index]}")
    return None if words and words[-1] == ";" else net


def read_component(words, design, path, number):
    if len(words) < 4 or words[0] != "-" or words[1] in ("+", ";") or words[2] in ("+", ";"):
        raise Unreadable(f"{path}:{number}: cannot read component {' '.join(words[:6])}")
    name = def_name(words[1])
    if name in design["components"]:
        raise Unreadable(f"{path}:{number}: component {name} appears twice")
    design["components"][name] = words[2]
    for index, word in enumerate(words[3:-4], 3):
        if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(" and words[index + 4] == ")":
            design["places"][name] = (int(words[index + 2]), int(words[index + 3]))


def core_area(design, sites):
    units = design["units"]
    heights = set()
    for site, *_ in design["rows"]:
        if site not in sites or sites[site]["size"] is None:
            raise Unreadable(f"no LEF for site {site}")
        heights.add(sites[site]["size"][1])
    if len(heights) != 1:
        raise Unreadable(f"rows of several heights {sorted(heights)}")
    height = round(heights.pop() * units)
    x_low = min(row[1] for row in design["rows"])
    y_low = min(row[2] for row in design["rows"])
    x_high = max(row[3] for row in design["rows"])
    y_high = max(row[2] for row in design["rows"]) + height
    return (x_high - x_low) * (y_high - y_low) / units / units


def areas_by_kind(design, masters):
    totals = {"cell": 0.0, "macro": 0.0, "tap": 0.0, "fill": 0.0}
    for master_name in design["components"].values():
        totals[kind_of(master_name, masters)] += area(master_name, masters)
    return totals


# SPARE LIST
def read_spares(path):
    spares = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        # A changed layout's list gives each spare as free or used.
        try:
            name, master, x, y = words[:4]
            place = (float(x), float(y))
            state = words[4] if len(words) == 5 else "free"
            if len(words) not in (4, 5) or state not in ("free", "used"):
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read {line.strip()}")
        if not SPARE_NAME.match(name) or name in spares:
            raise Unreadable(f"{path}:{number}: {name} is not a spare name or appears twice")
        spares[name] = (master, place, state)
    if not spares:
        raise Unreadable(f"{path} lists no spare cells")
    return spares


# NETLIST
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w]+|\d+|\S",
                           re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri", "assign"}


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    instances = {}
    modules = 0
    inside = False
    statement = []
    depth = 0
    for token in VERILOG_TOKEN.findall(text):
        if token.isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        if token == "endmodule" and not statement:
            if not inside:
                raise Unreadable(f"{path}: endmodule without module")
            inside = False
            continue
        statement.append(token)
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == ";" and depth == 0:
            read_statement(statement, instances, path)
            if statement[0] == "module":
                if inside:
                    raise Unreadable(f"{path}: module inside a module")
                inside = True
                modules += 1
            elif not inside:
                raise Unreadable(f"{path}: statement outside a module: {' '.join(statement[:6])}")
            statement = []
    if statement or inside or depth != 0:
        raise Unreadable(f"{path}: ends inside a statement or a module")
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules; a flat netlist of one module is expected")
    return instances


def read_statement(statement, instances, path):
    head = statement[0]
    if head == "module" or head in DECLARATIONS:
        return
    name_at = 1
    if len(statement) > 1 and statement[1] == "#":
        name_at = statement.index(")", 2) + 1
    if (len(statement) < name_at + 4 or not re.match(r"[A-Za-z_]", head)
            or statement[name_at + 1] != "(" or statement[-2] != ")"):
        raise Unreadable(f"{path}: cannot read {' '.join(statement[:8])}")
    name = statement[name_at].lstrip("\\")
    if name in instances:
        raise Unreadable(f"{path}: instance {name} appears twice")
    instances[name] = head


# CHECKS
class Report:
    def __init__(self, only):
        self.only = only
        self.failures = 0

    def wanted(self, name):
        return not self.only or name in self.only

    def item(self, name, passed, value, limit, detail=""):
        word = "PASS" if passed else "FAIL"
        print(f"{word} {name} {value} {limit}" + (f" ({detail})" if detail else ""))
        if not passed:
            self.failures += 1

    def unreadable(self, name, limit, reason):
        self.item(name, False, "unreadable", limit, reason)


class Inputs:
    """Reads each input once, on first use, and keeps the reason if it cannot be read."""

    def __init__(self, args):
        self.args = args
        self.values = {}

    def get(self, key):
        if key not in self.values:
            try:
                self.values[key] = (True, self.load(key))
            except Unreadable as error:
                self.values[key] = (False, str(error))
        found, value = self.values[key]
        if not found:
            raise Unreadable(value)
        return value

    def load(self, key):
        if key == "lef":
            return read_lefs(self.args.lef)
        if key == "floorplan":
            return read_def(self.args.floorplan_def)
        if key == "final":
            return read_def(self.args.def_file)
        if key == "final-nets":
            return read_def(self.args.def_file, with_nets=True)
        if key == "spares":
            return read_spares(self.args.spares) if self.args.spares else {}
        if key == "netlist":
            return read_netlist(self.args.netlist)
        raise KeyError(key)


def percent(part, whole, what):
    if whole <= 0:
        raise Unreadable(f"no {what}")
    return 100.0 * part / whole


def check_utilization(inputs, report, target, tolerance):
    limit = f"{target:g}%+-{tolerance:g}"
    if report.wanted("start-utilization"):
        try:
            masters, sites = inputs.get("lef")
            floorplan = inputs.get("floorplan")
            core = core_area(floorplan, sites)
            totals = areas_by_kind(floorplan, masters)
            start = percent(totals["cell"] + totals["macro"], core, "core area")
            report.item("start-utilization", abs(start - target) <= tolerance, f"{start:.2f}%", limit,
                        f"cells {totals['cell']:.1f} um2, macros {totals['macro']:.1f} um2, "
                        f"core {core:.1f} um2")
        except Unreadable as error:
            report.unreadable("start-utilization", limit, error)

    for name, kinds in (("final-utilization", ("cell", "macro")),
                        ("filled-utilization", ("cell", "macro", "tap", "fill"))):
        if not report.wanted(name):
            continue
        try:
            masters, sites = inputs.get("lef")
            final = inputs.get("final")
            core = core_area(final, sites)
            totals = areas_by_kind(final, masters)
            value = percent(sum(totals[kind] for kind in kinds), core, "core area")
            report.item(name, True, f"{value:.2f}%", "none",
                        ", ".join(f"{kind} {totals[kind]:.1f} um2" for kind in kinds) + f", core {core:.1f} um2")
        except Unreadable as error:
            report.unreadable(name, "none", error)


def check_slvt(inputs, report, limit):
    if not report.wanted("slvt-share"):
        return
    try:
        masters, _ = inputs.get("lef")
        counts = {"R": 0, "L": 0, "SL": 0}
        left_out = {"macro": 0, "tap": 0, "fill": 0, "spare": 0}
        spares = inputs.get("spares")
        for instance, master_name in inputs.get("netlist").items():
            kind = "spare" if instance in spares else kind_of(master_name, masters)
            if kind != "cell":
                left_out[kind] += 1
                continue
            match = FLAVOUR.search(master_name)
            if not match:
                raise Unreadable(f"cell {master_name} ({instance}) has no threshold flavour")
            counts[match.group(1)] += 1
        cells = sum(counts.values())
        share = percent(counts["SL"], cells, "standard cells")
        report.item("slvt-share", share <= limit, f"{share:.1f}%", f"{limit:g}%",
                    f"{cells} design cells: R {counts['R']}, L {counts['L']}, SL {counts['SL']}; left out "
                    + ", ".join(f"{kind} {count}" for kind, count in left_out.items()))
    except Unreadable as error:
        report.unreadable("slvt-share", f"{limit:g}%", error)


def check_hold(inputs, report, limit):
    for name in ("hold-buffers", "hold-cells"):
        if not report.wanted(name):
            continue
        try:
            masters, _ = inputs.get("lef")
            final = inputs.get("final")
            cell_area = 0.0
            chosen_area = 0.0
            chosen = 0
            for instance, master_name in final["components"].items():
                if kind_of(master_name, masters) != "cell":
                    continue
                cell_area += area(master_name, masters)
                named = HOLD_NAME.match(instance)
                if named or (name == "hold-cells" and DELAY_CELL.match(master_name)):
                    chosen_area += area(master_name, masters)
                    chosen += 1
            share = percent(chosen_area, cell_area, "standard-cell area")
            what = "buffers named by hold repair" if name == "hold-buffers" else \
                "those and every other delay cell"
            report.item(name, share < limit, f"{share:.2f}%", f"<{limit:g}%",
                        f"{chosen} {what}, {chosen_area:.1f} of {cell_area:.1f} um2")
        except Unreadable as error:
            report.unreadable(name, f"<{limit:g}%", error)


# The slvt share is counted on the netlist and the hold area on the DEF, so both must hold the
# same cells.
def check_agreement(inputs, report):
    if not report.wanted("netlist-def"):
        return
    try:
        masters, _ = inputs.get("lef")
        netlist = {name: master for name, master in inputs.get("netlist").items()
                   if kind_of(master, masters) in ("cell", "macro")}
        placed = {name: master for name, master in inputs.get("final")["components"].items()
                  if kind_of(master, masters) in ("cell", "macro")}
        differ = sorted(set(netlist.items()) ^ set(placed.items()))
        report.item("netlist-def", not differ, str(len(netlist)), str(len(placed)),
                    "same instances and masters" if not differ else
                    f"{len(differ)} differ, first {differ[0][0]} {differ[0][1]}")
    except Unreadable as error:
        report.unreadable("netlist-def", "same", error)


# Every standard cell must drive a cell input or a port from one of its outputs. Spares are the
# only cells left unused on purpose.
def check_unloaded(inputs, report):
    if not report.wanted("unloaded-outputs"):
        return
    try:
        masters, _ = inputs.get("lef")
        spares = inputs.get("spares")
        design = inputs.get("final-nets")
        components = design["components"]

        def lef_pin(instance, pin):
            master = masters.get(components[instance]) if instance in components else None
            if master is None or pin not in master["pins"]:
                raise Unreadable(f"no LEF pin {pin} on {instance}")
            return master["pins"][pin]

        # LOADS PER NET
        driven = {}
        loaded = set()
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    loaded.add(net)
                    continue
                found = lef_pin(instance, pin)
                if found["use"] in ("POWER", "GROUND"):
                    continue
                if found["direction"] == "OUTPUT":
                    driven.setdefault(instance, []).append(net)
                elif found["direction"] in ("INPUT", "INOUT"):
                    loaded.add(net)

        # CELLS
        stale = [f"{name} ({master})" for name, (master, _, _) in sorted(spares.items())
                 if components.get(name) != master]
        unloaded = []
        checked = 0
        physical = 0
        for instance, master_name in sorted(components.items()):
            if kind_of(master_name, masters) != "cell":
                continue
            outputs = [pin for pin, entry in masters[master_name]["pins"].items()
                       if entry["direction"] == "OUTPUT" and entry["use"] not in ("POWER", "GROUND")]
            if not outputs:
                physical += 1
                continue
            if instance in spares and spares[instance][2] == "free":
                continue
            checked += 1
            nets = driven.get(instance, [])
            if not any(net in loaded for net in nets):
                unloaded.append((instance, master_name, nets))

        passed = not unloaded and not stale
        used = sum(1 for entry in spares.values() if entry[2] == "used")
        detail = (f"{checked} cells checked ({used} used spares among them), {len(spares) - used} free spares exempt, "
                  f"{physical} without outputs left out"
                  + (f"; {len(stale)} spares not in the layout as listed, first {stale[0]}" if stale else ""))
        report.item("unloaded-outputs", passed, str(len(unloaded)), "0", detail)
        for instance, master_name, nets in unloaded[:LISTED]:
            print(f"     {instance} {master_name} drives {', '.join(nets) or 'no net'}")
        if len(unloaded) > LISTED:
            print(f"     ... and {len(unloaded) - LISTED} more")
    except Unreadable as error:
        report.unreadable("unloaded-outputs", "0", error)


# The spare list must describe the layout, and the spares are counted apart from the design's cells.
def check_spares(inputs, report, low, high):
    if not report.wanted("spare-cells"):
        return
    limit = f"{low:g} to {high:g}%"
    try:
        masters, _ = inputs.get("lef")
        spares = inputs.get("spares")
        if not spares:
            raise Unreadable("no spare list given")
        final = inputs.get("final")
        units = final["units"]
        misplaced = []
        for name, (master, (x, y), _) in sorted(spares.items()):
            place = final["places"].get(name)
            if final["components"].get(name) != master or place is None \
                    or abs(place[0] - x * units) > 1 or abs(place[1] - y * units) > 1:
                misplaced.append(f"{name} {master} at ({x:.3f}, {y:.3f})")
        design_cells = sum(1 for name, master in final["components"].items()
                           if kind_of(master, masters) == "cell" and name not in spares)
        share = percent(len(spares), design_cells + len(spares), "standard cells")
        mix = {}
        for master, _, _ in spares.values():
            mix[master] = mix.get(master, 0) + 1
        used = sum(1 for entry in spares.values() if entry[2] == "used")
        detail = (f"{len(spares)} spares ({used} used) apart from {design_cells} design cells, "
                  + ", ".join(f"{count} {master.split('_ASAP7')[0]}" for master, count in sorted(mix.items())))
        if misplaced:
            detail += f"; {len(misplaced)} not in the layout as listed, first {misplaced[0]}"
        report.item("spare-cells", not misplaced and low <= share <= high, f"{share:.2f}%", limit, detail)
    except Unreadable as error:
        report.unreadable("spare-cells", limit, error)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", default="build/flow/swapped.def")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--lef", action="append", required=True)
    # The core snaps to rows and sites, so the start may miss its target by a few tenths.
    parser.add_argument("--utilization", type=float, default=46.0)
    parser.add_argument("--utilization-tolerance", type=float, default=0.5)
    parser.add_argument("--slvt-max", type=float, default=32.0)
    parser.add_argument("--hold-max", type=float, default=10.0)
    parser.add_argument("--spares", help="the spare cell list, the only cells that may drive nothing")
    # The plan asks for about 0.5% of the cells as spares.
    parser.add_argument("--spare-share", type=float, nargs=2, default=(0.25, 1.0))
    parser.add_argument("--only", action="append", choices=ITEMS)
    args = parser.parse_args()

    inputs = Inputs(args)
    report = Report(args.only)
    check_utilization(inputs, report, args.utilization, args.utilization_tolerance)
    check_slvt(inputs, report, args.slvt_max)
    check_hold(inputs, report, args.hold_max)
    check_agreement(inputs, report)
    check_unloaded(inputs, report)
    check_spares(inputs, report, *args.spare_share)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
