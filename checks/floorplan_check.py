#!/usr/bin/env python3
import argparse
import contextlib
import glob
import io
import os
import re
import sys

# TARGETS
# From the design plan, sections Floorplan and Scan. The starting utilization may
# miss 46% by a few tenths, since the core snaps to rows and sites and the scan
# growth is estimated before the swap.
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 10.0
SIGNAL_LAYERS = ("M1", "M7")
GROUPS = 4
CHAINS_PER_GROUP = 4
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)[A-Za-z0-9]*_ASAP7")
CLOCK_PASS = re.compile(r"^(BUF|HB|ICG|CKINV|INV)[A-Za-z0-9]*_ASAP7")
LOCKUP = re.compile(r"^(DLL|DHL)[A-Za-z0-9]*_ASAP7")
FLOP = re.compile(r"^(DFF|SDF)[A-Za-z0-9]*_ASAP7")
RESET_SYNCHRONIZER = re.compile(r"^DFFASRHQN[A-Za-z0-9]*_ASAP7")
FIRST_STAGE = re.compile(r"(^|[./])meta(\$|$)")
SPARE_NAME = re.compile(r"^spare_\d+_[a-z0-9]+$")
CHECKS = ("settings", "utilization", "outline", "pins", "macros", "layers", "chains", "frozen-pins")


class Unreadable(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Unreadable(f"unknown layer {name}")
    return int(match.group(1))


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        master = None
        pin = None
        in_port = False
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "class": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and words[0] == "RECT" and in_port:
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
    if not masters:
        raise Unreadable("no LEF masters read")
    return masters


# DEF
SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                    "NONDEFAULTRULES", "PINPROPERTIES", "FILLS", "STYLES", "SCANCHAINS"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID",
                      "TECHNOLOGY", "HISTORY"}


def statements(text):
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    tokens = text.replace(";", " ; ").split()
    current = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current and index + 1 < len(tokens):
            yield ["END", tokens[index + 1]]
            index += 2
            continue
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
        index += 1
    if current:
        yield current


def point(tokens, index):
    if tokens[index] != "(":
        raise Unreadable(f"expected a point in {' '.join(tokens[:12])}")
    return int(tokens[index + 1]), int(tokens[index + 2])


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "routed_layers": set()}
    section = None
    for words in statements(text):
        if not words:
            continue
        head = words[0]
        if section is not None:
            if head == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section in SKIPPED_SECTIONS:
                continue
            if head != "-":
                raise Unreadable(f"{path}: unexpected statement in {section}: {' '.join(words[:8])}")
            if section == "COMPONENTS":
                read_component(words, design)
            elif section == "PINS":
                read_pin(words, design)
            elif section == "BLOCKAGES":
                read_blockage(words, design)
            elif section == "NETS":
                read_net(words, design)
            continue
        if head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") or head in SKIPPED_SECTIONS:
            section = head
        elif head in SKIPPED_STATEMENTS:
            pass
        elif head == "UNITS":
            design["units"] = int(words[3])
        elif head == "DIEAREA":
            corners = [point(words, i) for i in range(1, len(words), 4)]
            xs = [c[0] for c in corners]
            ys = [c[1] for c in corners]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif head == "ROW":
            x, y = int(words[3]), int(words[4])
            count, step = int(words[7]), int(words[11])
            design["rows"].append((words[2], x, y, x + count * step))
        elif head == "END" and words[1:] == ["DESIGN"]:
            break
        else:
            raise Unreadable(f"{path}: unknown statement {' '.join(words[:6])}")
    for key in ("units", "die"):
        if design[key] is None:
            raise Unreadable(f"{path}: no {key.upper()}")
    if not design["rows"]:
        raise Unreadable(f"{path}: no rows")
    return design


def read_component(words, design):
    name, master = plain(words[1]), words[2]
    entry = {"master": master, "status": None, "location": None, "orient": None, "halo": None}
    index = 3
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            entry["status"] = words[index + 1]
            entry["location"] = point(words, index + 2)
            entry["orient"] = words[index + 6]
            index += 7
        elif words[index] == "+" and words[index + 1] == "UNPLACED":
            entry["status"] = "UNPLACED"
            index += 2
        elif words[index] == "+" and words[index + 1] == "HALO":
            offset = 3 if words[index + 2] == "SOFT" else 2
            entry["halo"] = tuple(int(w) for w in words[index + offset:index + offset + 4])
            index += offset + 4
        elif words[index] == "+" and words[index + 1] in ("SOURCE", "WEIGHT", "REGION"):
            index += 3
        elif words[index] == "+" and words[index + 1] == "EEQMASTER":
            index += 3
        else:
            raise Unreadable(f"component {name}: cannot read {' '.join(words[index:index + 4])}")
    design["components"][name] = entry


def read_pin(words, design):
    name = plain(words[1])
    entry = {"net": None, "direction": None, "layer": None, "rect": None, "location": None, "orient": None,
             "status": None, "geometry": []}
    index = 2
    while index < len(words):
        token = words[index]
        if token != "+":
            raise Unreadable(f"pin {name}: cannot read {' '.join(words[index:index + 4])}")
        key = words[index + 1]
        if key == "NET":
            entry["net"] = plain(words[index + 2])
            index += 3
        elif key in ("DIRECTION", "USE"):
            entry[key.lower()] = words[index + 2]
            index += 3
        elif key == "PORT":
            index += 2
        elif key == "LAYER":
            entry["layer"] = words[index + 2]
            offset = index + 3
            if words[offset] == "MASK":
                offset += 2
            low = point(words, offset)
            high = point(words, offset + 4)
            entry["rect"] = (low, high)
            entry["geometry"].append(f"{entry['layer']} {low[0]} {low[1]} {high[0]} {high[1]}")
            index = offset + 8
        elif key in ("PLACED", "FIXED", "COVER"):
            entry["status"] = key
            entry["location"] = point(words, index + 2)
            entry["orient"] = words[index + 6]
            entry["geometry"].append(f"{key} {entry['location'][0]} {entry['location'][1]} {entry['orient']}")
            index += 7
        elif key == "SPECIAL":
            index += 2
        else:
            raise Unreadable(f"pin {name}: cannot read + {key}")
    design["pins"][name] = entry


def read_blockage(words, design):
    kind = words[1]
    rects = []
    index = 2
    partial = None
    while index < len(words):
        if words[index] == "RECT":
            low = point(words, index + 1)
            high = point(words, index + 5)
            rects.append((low[0], low[1], high[0], high[1]))
            index += 9
        elif words[index] == "+" and words[index + 1] == "PARTIAL":
            partial = float(words[index + 2])
            index += 3
        elif words[index] == "+" and words[index + 1] in ("SOFT", "PUSHDOWN", "FILLS", "EXCEPTPGNET"):
            index += 2
        elif words[index] == "+" and words[index + 1] in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
            index += 3
        elif kind == "LAYER" and index == 2:
            index += 1
        else:
            raise Unreadable(f"blockage: cannot read {' '.join(words[index:index + 4])}")
    design["blockages"].append({"kind": kind, "partial": partial, "rects": rects})


def read_net(words, design):
    name = plain(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        if end - index != 3:
            raise Unreadable(f"net {name}: cannot read {' '.join(words[index:end + 1])}")
        connections.append((plain(words[index + 1]), words[index + 2]))
        index = end + 1
    if index < len(words) and words[index] != "+":
        raise Unreadable(f"net {name}: cannot read {' '.join(words[index:index + 4])}")
    for token_index in range(index, len(words) - 1):
        if words[token_index] in ("ROUTED", "FIXED", "COVER", "NEW"):
            design["routed_layers"].add(words[token_index + 1])
    design["nets"][name] = connections


# SETTINGS
def read_settings(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split(";#")[0].strip()
        if not line or line.startswith("#"):
            continue
        # A list of lists, such as the far-rail regions, is read as one flat list of words.
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\{(?:\{[^{}]*\}\s*)+\}|\S+)", line)
        if not match:
            raise Unreadable(f"{path}:{number}: cannot read {line}")
        settings[match.group(1)] = match.group(2).replace("{", " ").replace("}", " ").split()
    return settings


# CHAIN DEFINITION
def read_chains(path):
    chains, groups, lockups = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] in ("design", "select", "cfg_group"):
                continue
            if words[0] == "group":
                fields = dict(zip(words[2::2], words[3::2]))
                groups[int(words[1])] = {"clock": fields["clock"], "mux": fields["mux"],
                                         "slice": (float(fields["west"]), float(fields["east"])),
                                         "flops": int(fields["flops"])}
            elif words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                chains[int(words[1])] = {"group": int(fields["group"]), "clock": fields["clock"],
                                         "in": fields["in"], "out": fields["out"],
                                         "length": int(fields["length"]), "flops": []}
            elif words[0] == "flop":
                chains[int(words[1])]["flops"].append(words[3])
            elif words[0] == "lockup":
                lockups.setdefault(int(words[1]), []).append((int(words[2]), words[3]))
            else:
                raise KeyError(words[0])
        except (KeyError, IndexError, ValueError) as error:
            raise Unreadable(f"{path}:{number}: cannot read {line.strip()} ({error})")
    return chains, groups, lockups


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
            float(x), float(y)
            if len(words) not in (4, 5) or (len(words) == 5 and words[4] not in ("free", "used")):
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read {line.strip()}")
        if not SPARE_NAME.match(name) or name in spares:
            raise Unreadable(f"{path}:{number}: {name} is not a spare name or appears twice")
        spares[name] = master
    if not spares:
        raise Unreadable(f"{path} lists no spare cells")
    return spares


# FROZEN PINS AND FEED POINTS
# The pin lines hold DEF units, the feed lines um as the power grid writes them.
def pin_lines(design):
    x0, y0, x1, y1 = design["die"]
    lines = [f"units {design['units']}", f"die {x0} {y0} {x1} {y1}"]
    for name, pin in sorted(design["pins"].items()):
        lines.append(f"pin {name} {pin['direction']} " + " ".join(pin["geometry"]))
    return lines


def read_straps(path):
    lines = []
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "die" and len(words) == 3:
                lines.append("die " + " ".join(f"{float(w):.3f}" for w in words[1:]))
            elif words[0] == "strap" and len(words) == 6 and words[1] in ("VDD", "VSS"):
                lines.append(f"strap {words[1]} " + " ".join(f"{float(w):.3f}" for w in words[2:]))
            else:
                raise ValueError(words[0])
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read {line.strip()}")
    if sum(line.startswith("die ") for line in lines) != 1 or not any(line.startswith("strap ") for line in lines):
        raise Unreadable(f"{path}: no die or no straps")
    return lines


def feed_lines(straps_path, settings_path):
    """The die, the straps and the feed points that sign-off takes from them."""
    lines = read_straps(straps_path)
    die = None
    straps = {"VDD": [], "VSS": []}
    for line in lines:
        words = line.split()
        if words[0] == "die":
            die = tuple(float(w) for w in words[1:])
        else:
            straps[words[1]].append(tuple(float(w) for w in words[2:]))

    # The flow's own feed point rule is used, so that a change to it shows here. It stops on
    # errors and talks on stdout, so both are caught.
    flow = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow")
    if flow not in sys.path:
        sys.path.insert(0, flow)
    try:
        with contextlib.redirect_stdout(io.StringIO()):
            import floorplan
            import layout_config
            settings = floorplan.read_settings(settings_path)
            points = layout_config.feed_points(settings, die, straps)
    except SystemExit as error:
        raise Unreadable(f"feed points: {error}")
    except OSError as error:
        raise Unreadable(f"cannot read {settings_path}: {error.strerror}")
    for rail in ("VDD", "VSS"):
        lines += [f"point {rail} {x:.3f} {y:.3f}" for x, y in points[rail]]
    return lines


def pin_order_lines(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    lines = [" ".join(line.split()) for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    if not lines:
        raise Unreadable(f"{path} holds no pin order")
    return lines


def read_reference(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        raise Unreadable(f"{path} is empty")
    return lines


# GEOMETRY
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def footprint(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * units), y + round(height * units))


def pin_edge_normal(master):
    """Outward normal of the edge that holds the master's signal pins, in its own frame."""
    width, height = master["size"]
    distances = {"west": 0.0, "east": 0.0, "south": 0.0, "north": 0.0}
    count = 0
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            distances["west"] += x0
            distances["east"] += width - x1
            distances["south"] += y0
            distances["north"] += height - y1
            count += 1
    if count == 0:
        raise Unreadable("macro has no signal pin shapes")
    edge = min(distances, key=distances.get)
    return {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}[edge]


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, figure, misses=()):
        word = "PASS" if passed else "FAIL"
        print(f"{word} {name:<14} {figure}")
        for miss in list(misses)[:12]:
            print(f"     {'':<14} {miss}")
        if len(misses) > 12:
            print(f"     {'':<14} ... and {len(misses) - 12} more")
        if not passed:
            self.failures += 1


def check_settings(settings, report):
    misses = []
    try:
        utilization = float(settings["utilization"][0])
        aspect = float(settings["aspect_ratio"][0])
        channel = float(settings["macro_channel"][0])
    except (KeyError, ValueError) as error:
        raise Unreadable(f"settings lack {error}")
    if abs(utilization - UTILIZATION) > 1e-9:
        misses.append(f"utilization {utilization} is not {UTILIZATION}")
    if abs(aspect - ASPECT_RATIO) > 1e-9:
        misses.append(f"aspect_ratio {aspect} is not {ASPECT_RATIO}")
    if channel < CHANNEL_UM:
        misses.append(f"macro_channel {channel} um is under {CHANNEL_UM}")
    report.result("settings", not misses,
                  f"utilization {utilization}, aspect ratio {aspect}, macro channel {channel} um", misses)


def check_layers(settings, design, report):
    misses = []
    figures = []
    low_limit, high_limit = (layer_number(name) for name in SIGNAL_LAYERS)
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            raise Unreadable(f"settings lack {key}")
        match = re.fullmatch(r"(M\d+)-(M\d+)", settings[key][0])
        if not match:
            raise Unreadable(f"cannot read {key} {settings[key][0]}")
        low, high = (layer_number(name) for name in match.groups())
        figures.append(f"{key} {settings[key][0]}")
        if low < low_limit or high > high_limit:
            misses.append(f"{key} {settings[key][0]} leaves {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    top = re.fullmatch(r"M\d+-(M\d+)", settings["signal_layers"][0]).group(1)
    if layer_number(top) != high_limit:
        misses.append(f"the top signal layer is {top}, not {SIGNAL_LAYERS[1]}")
    above = sorted(layer for layer in design["routed_layers"]
                   if re.fullmatch(r"M\d+", layer) and layer_number(layer) > high_limit)
    if above:
        misses.append(f"signal wires on {', '.join(above)}")
    figures.append(f"routed signal layers {', '.join(sorted(design['routed_layers'])) or 'none yet'}")
    report.result("layers", not misses, ", ".join(figures), misses)


def area_of(design, masters, include):
    total = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']}")
        if include(component["master"], master):
            width, height = master["size"]
            total += width * height
    return total


def core_box(design):
    rows = design["rows"]
    heights = sorted(set(r[2] for r in rows))
    if len(heights) < 2:
        raise Unreadable("fewer than two rows")
    height = heights[1] - heights[0]
    return (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[3] for r in rows), max(r[2] for r in rows) + height)


def check_utilization(floorplan, design, masters, report):
    units = floorplan["units"]
    x0, y0, x1, y1 = core_box(floorplan)
    core_area = (x1 - x0) * (y1 - y0) / units / units

    def logic(name, master):
        return master["class"] != "BLOCK" and not PHYSICAL_ONLY.match(name)

    def blocks(name, master):
        return master["class"] == "BLOCK"

    start = (area_of(floorplan, masters, logic) + area_of(floorplan, masters, blocks)) / core_area
    placed = (area_of(design, masters, logic) + area_of(design, masters, blocks)) / core_area
    passed = abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE
    report.result("utilization", passed,
                  f"starting {100 * start:.2f}% (target {100 * UTILIZATION:.0f}% within "
                  f"{100 * UTILIZATION_TOLERANCE:.1f}), placed {100 * placed:.2f}%, core {core_area:.1f} um2")


def check_outline(design, report):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    die_ratio = (x1 - x0) / (y1 - y0)
    cx0, cy0, cx1, cy1 = core_box(design)
    core_ratio = (cx1 - cx0) / (cy1 - cy0)
    misses = [f"{name} ratio {ratio:.3f}" for name, ratio in (("die", die_ratio), ("core", core_ratio))
              if abs(ratio / ASPECT_RATIO - 1) > ASPECT_TOLERANCE]
    report.result("outline", not misses,
                  f"die {(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um ({die_ratio:.3f}:1), "
                  f"core {(cx1 - cx0) / units:.3f} x {(cy1 - cy0) / units:.3f} um ({core_ratio:.3f}:1)", misses)


def expected_edge(port):
    if re.match(r"(lane\d+_|ret_)", port):
        return "south"
    match = re.match(r"eng(\d+)_", port)
    if match:
        return "west" if int(match.group(1)) <= 2 else "east"
    return "north"


def check_pins(design, report):
    x0, y0, x1, y1 = design["die"]
    misses = []
    counts = {"south": 0, "west": 0, "east": 0, "north": 0}
    for name, pin in sorted(design["pins"].items()):
        if pin["location"] is None or pin["rect"] is None:
            misses.append(f"{name} is not placed")
            continue
        (lx, ly), (hx, hy) = pin["rect"]
        px, py = pin["location"]
        box = (px + lx, py + ly, px + hx, py + hy)
        distances = {"west": box[0] - x0, "east": x1 - box[2], "south": box[1] - y0, "north": y1 - box[3]}
        edge = min(distances, key=distances.get)
        if distances[edge] != 0:
            misses.append(f"{name} does not touch the die edge")
            continue
        counts[edge] += 1
        if edge != expected_edge(name):
            misses.append(f"{name} on the {edge} edge, not the {expected_edge(name)}")
    if not design["pins"]:
        misses.append("no pins")
    figure = ", ".join(f"{edge} {count}" for edge, count in counts.items())
    report.result("pins", not misses, f"{len(design['pins'])} pins: {figure}", misses)


def check_macros(design, masters, report):
    units = design["units"]
    cx0, cy0, cx1, cy1 = core_box(design)
    centre = ((cx0 + cx1) / 2, (cy0 + cy1) / 2)
    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"] == "BLOCK"}
    boxes = {name: footprint(c, masters, units) for name, c in macros.items() if c["location"]}
    hard = [r for b in design["blockages"] if b["kind"] == "PLACEMENT" and b["partial"] is None
            for r in b["rects"]]
    orientation_misses, channel_misses = [], []
    pin_net = net_of(design)
    narrowest = None
    for name, component in sorted(macros.items()):
        if component["status"] not in ("FIXED", "PLACED") or name not in boxes:
            orientation_misses.append(f"{name} is not placed")
            continue
        nx, ny = ORIENT[component["orient"]](*pin_edge_normal(masters[component["master"]]))
        bx0, by0, bx1, by1 = boxes[name]
        to_centre = (centre[0] - (bx0 + bx1) / 2, centre[1] - (by0 + by1) / 2)
        # A macro near the centre line faces its logic, which the centre test cannot judge.
        central = abs(to_centre[0]) < (cx1 - cx0) / 6 and abs(to_centre[1]) < (cy1 - cy0) / 6
        if not central and nx * to_centre[0] + ny * to_centre[1] <= 0:
            orientation_misses.append(f"{name} ({component['orient']}) has its pins away from the core centre")
        logic = logic_centre(name, design, masters, pin_net)
        if logic is None:
            orientation_misses.append(f"{name} connects to no placed cell")
        elif nx * (logic[0] - (bx0 + bx1) / 2) + ny * (logic[1] - (by0 + by1) / 2) <= 0:
            orientation_misses.append(f"{name} ({component['orient']}) has its pins away from its own logic")

        # CHANNEL
        if nx:
            edge = bx1 if nx > 0 else bx0
            limit = cx1 if nx > 0 else cx0
            span = (by0, by1)
        else:
            edge = by1 if ny > 0 else by0
            limit = cy1 if ny > 0 else cy0
            span = (bx0, bx1)
        depth = abs(limit - edge)
        for other, (ox0, oy0, ox1, oy1) in [(n, b) for n, b in boxes.items() if n != name] + \
                [("blockage", r) for r in hard]:
            across = (oy0, oy1) if nx else (ox0, ox1)
            if across[0] >= span[1] or across[1] <= span[0]:
                continue
            if nx > 0 and ox0 >= edge:
                depth = min(depth, ox0 - edge)
            elif nx < 0 and ox1 <= edge:
                depth = min(depth, edge - ox1)
            elif ny > 0 and oy0 >= edge:
                depth = min(depth, oy0 - edge)
            elif ny < 0 and oy1 <= edge:
                depth = min(depth, edge - oy1)
        depth /= units
        narrowest = depth if narrowest is None else min(narrowest, depth)
        if depth < CHANNEL_UM:
            channel_misses.append(f"{name} has {depth:.2f} um clear at its pin edge")
    if not macros:
        orientation_misses.append("no macros")
    report.result("orientation", not orientation_misses,
                  f"{len(macros)} macros, pins towards the core centre and their own logic", orientation_misses)
    report.result("channels", not channel_misses and narrowest is not None,
                  f"narrowest clear channel at a pin edge {narrowest if narrowest is None else round(narrowest, 2)} um "
                  f"(at least {CHANNEL_UM})", channel_misses)


def logic_centre(macro, design, masters, pin_net):
    """Centre of the cells that share a signal net with the macro."""
    units = design["units"]
    master = masters[design["components"][macro]["master"]]
    xs, ys = [], []
    for pin, lef_pin in master["pins"].items():
        net = pin_net.get((macro, pin))
        # clocks and resets reach the whole block and say nothing of where its logic is
        if net is None or lef_pin["use"] in ("POWER", "GROUND", "CLOCK") or len(design["nets"][net]) > 64:
            continue
        for instance, _ in design["nets"][net]:
            component = design["components"].get(instance)
            if instance == macro or component is None or component["location"] is None:
                continue
            x0, y0, x1, y1 = footprint(component, masters, units)
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
    if not xs:
        return None
    return sum(xs) / len(xs), sum(ys) / len(ys)


def net_of(design):
    index = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            index[(instance, pin)] = net
    return index


def check_chains(chains, groups, lockups, design, masters, spares, report, placed=None):
    units = design["units"]
    placed = placed or design
    misses = []
    if sorted(groups) != list(range(GROUPS)):
        misses.append(f"groups {sorted(groups)}, not 0 to {GROUPS - 1}")
    if sorted(chains) != list(range(GROUPS * CHAINS_PER_GROUP)):
        misses.append(f"{len(chains)} chains, not {GROUPS * CHAINS_PER_GROUP}")
    lengths = [chain["length"] for chain in chains.values()]
    sizes = {}
    for index, chain in chains.items():
        if chain["group"] != index // CHAINS_PER_GROUP:
            misses.append(f"chain {index} in group {chain['group']}, not {index // CHAINS_PER_GROUP}")
        if len(chain["flops"]) != chain["length"]:
            misses.append(f"chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            misses.append(f"chain {index} runs {chain['in']} to {chain['out']}")
        sizes[chain["group"]] = sizes.get(chain["group"], 0) + len(chain["flops"])
    if lengths and max(lengths) - min(lengths) > 1:
        misses.append(f"chain lengths {min(lengths)} to {max(lengths)}")
    if sizes and max(sizes.values()) - min(sizes.values()) > 1:
        misses.append(f"group sizes {sorted(sizes.values())}")

    # SLICES
    cx0, _, cx1, _ = core_box(design)
    edges = [groups[g]["slice"] for g in sorted(groups)]
    if edges:
        if abs(edges[0][0] * units - cx0) > 1 or abs(edges[-1][1] * units - cx1) > 1:
            misses.append("slices do not span the core")
        for west, east in zip(edges, edges[1:]):
            if abs(west[1] - east[0]) > 1e-6:
                misses.append(f"slices leave a gap or overlap at {west[1]} um")

    # MEMBERS
    listed = {}
    outside = []
    for index, chain in chains.items():
        low, high = groups.get(chain["group"], {"slice": (0, 0)})["slice"]
        for flop in chain["flops"]:
            if flop in listed:
                misses.append(f"{flop} is in chains {listed[flop]} and {index}")
            listed[flop] = index
            component = design["components"].get(flop)
            if component is None or component["location"] is None:
                misses.append(f"{flop} of chain {index} is not placed in the layout")
                continue
            master = masters[component["master"]]
            if "SI" not in master["pins"] or "SE" not in master["pins"]:
                misses.append(f"{flop} of chain {index} is a {component['master']}, not a scan flop")
            bx0, _, bx1, _ = footprint(placed["components"].get(flop, component), masters, units)
            x = (bx0 + bx1) / 2 / units
            if not low <= x <= high:
                outside.append(f"{flop} of chain {index} at x {x:.2f} um, slice {low} to {high}")
    misses += outside

    # SCAN PORTS
    top = design["die"][3]
    for index, chain in sorted(chains.items()):
        low, high = groups.get(chain["group"], {"slice": (0, 0)})["slice"]
        for port in (chain["in"], chain["out"]):
            pin = design["pins"].get(port)
            if pin is None or pin["location"] is None or pin["rect"] is None:
                misses.append(f"port {port} is not placed")
                continue
            x = pin["location"][0] / units
            if pin["location"][1] + pin["rect"][1][1] != top or not low <= x <= high:
                misses.append(f"port {port} at x {x:.2f} um is not on the north edge above slice {chain['group']}")
    for g, group in groups.items():
        if group["flops"] != sizes.get(g, 0):
            misses.append(f"group {g} claims {group['flops']} flops, its chains hold {sizes.get(g, 0)}")

    # FLOPS OFF THE CHAINS
    # The scan swap keeps reset synchronizers and synchronizer first stages as plain flops, out of
    # the chains, so they are passed over here as well. Spares must stay out of the chains.
    unchained = []
    kept = 0
    for name, component in sorted(design["components"].items()):
        master = component["master"]
        if not FLOP.match(master) or name in listed:
            continue
        plain_flop = "SI" not in masters[master]["pins"]
        if RESET_SYNCHRONIZER.match(master) or (plain_flop and FIRST_STAGE.search(name)):
            kept += 1
        elif name not in spares:
            unchained.append(f"{name} ({master})")
    if unchained:
        misses.insert(0, f"flops on no scan chain ({len(unchained)}): " + ", ".join(unchained[:6])
                      + (", ..." if len(unchained) > 6 else ""))
    chained_spares = sorted(f"{name} (chain {listed[name]})" for name in spares if name in listed)
    if chained_spares:
        misses.insert(0, f"spare cells on a scan chain ({len(chained_spares)}): " + ", ".join(chained_spares[:6])
                      + (", ..." if len(chained_spares) > 6 else ""))

    # STITCHING
    pin_net = net_of(design)
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    loads = {}
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            component = design["components"].get(instance)
            if component is None:
                continue
            lef_pin = masters[component["master"]]["pins"].get(pin)
            if lef_pin and lef_pin["direction"] == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def reaches(net, target, latches):
        """Follows a net through buffers, inverters and the chain's lockup latches to a pin.

        Repair may split a scan net with inverter pairs, so the pin must be reached with an
        even number of inverters, or the chain's inversion would no longer be its length's.
        """
        seen = set()
        todo = [(net, 0)]
        while todo:
            current, parity = todo.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            if target[0] == "PIN" and port_net.get(target[1]) == current and parity == 0:
                return True
            for instance, pin in loads.get(current, []):
                if (instance, pin) == target and parity == 0:
                    return True
                master = design["components"][instance]["master"]
                if BUFFER.match(master) or INVERTER.match(master):
                    output = (instance, "Y")
                    flip = 1 if INVERTER.match(master) else 0
                elif LOCKUP.match(master) and instance in latches and pin == "D":
                    output = (instance, "Q")
                    flip = 0
                else:
                    continue
                if output in pin_net:
                    todo.append((pin_net[output], parity ^ flip))
        return False

    broken = []
    for index, chain in sorted(chains.items()):
        latches = {name for _, name in lockups.get(index, [])}
        hops = [("PIN", chain["in"])] + [(flop, "QN") for flop in chain["flops"]]
        targets = [(flop, "SI") for flop in chain["flops"]] + [("PIN", chain["out"])]
        for hop, (source, target) in enumerate(zip(hops, targets)):
            if source[0] == "PIN":
                net = port_net.get(source[1])
            else:
                net = pin_net.get(source)
            if net is None or not reaches(net, target, latches):
                broken.append(f"chain {index} breaks after position {hop} ({source[0]})")
                break
    misses += broken

    # SHIFT CLOCKS
    clock_misses = []
    for index, chain in sorted(chains.items()):
        group = groups.get(chain["group"])
        if group is None:
            continue
        for flop in chain["flops"]:
            net = pin_net.get((flop, "CLK"))
            found = None
            for _ in range(64):
                if net is None or net not in driver:
                    break
                instance, pin = driver[net]
                if instance == "PIN":
                    break
                master = design["components"][instance]["master"]
                if master.startswith("AO22"):
                    found = instance
                    break
                if not CLOCK_PASS.match(master):
                    break
                clock_input = "CLK" if master.startswith("ICG") else "A"
                net = pin_net.get((instance, clock_input))
            if found is None:
                clock_misses.append(f"{flop} of chain {index}: no scan clock mux behind its clock")
                continue
            shift_net = pin_net.get((found, "B1"))
            for _ in range(64):
                if shift_net is None or shift_net not in driver or driver[shift_net][0] == "PIN":
                    break
                instance = driver[shift_net][0]
                if not BUFFER.match(design["components"][instance]["master"]):
                    break
                shift_net = pin_net.get((instance, "A"))
            if shift_net is None or port_net.get(group["clock"]) != shift_net:
                clock_misses.append(f"{flop} of chain {index}: mux {found} does not select {group['clock']}")
    misses += clock_misses

    figure = (f"{len(chains)} chains in {len(groups)} groups, lengths {min(lengths, default=0)} to "
              f"{max(lengths, default=0)}, group sizes {sorted(sizes.values())}, "
              f"{sum(len(v) for v in lockups.values())} lockup latches, slices "
              + " | ".join(f"{low:.2f}-{high:.2f}" for low, high in edges)
              + f", {kept} synchronizer flops and "
              f"{sum(n in design['components'] and n not in listed for n in spares)} placed spares off the chains")
    report.result("chains", not misses, figure, misses)


def compare_lines(what, found, reference):
    if found == reference:
        return []
    if sorted(found) == sorted(reference):
        return [f"{what}: the same lines as 1.0, in another order"]
    missing = set(reference) - set(found)
    added = set(found) - set(reference)
    misses = [f"{what}: 1.0 has  {line}" for line in reference if line in missing][:4]
    misses += [f"{what}: now has {line}" for line in found if line in added][:4]
    return [f"{what}: {len(missing)} lines of 1.0 missing, {len(added)} new"] + misses


def check_frozen(design, straps_path, settings_path, pin_order_path, reference, report):
    pins = pin_lines(design)
    feeds = feed_lines(straps_path, settings_path)
    order = pin_order_lines(pin_order_path)
    misses = compare_lines("pins", pins, read_reference(os.path.join(reference, "pins_1_0.txt")))
    misses += compare_lines("feed", feeds, read_reference(os.path.join(reference, "feed_points_1_0.txt")))
    misses += compare_lines("pin order", order, read_reference(os.path.join(reference, "pin_order_1_0.txt")))
    points = sum(line.startswith("point ") for line in feeds)
    straps = sum(line.startswith("strap ") for line in feeds)
    report.result("frozen-pins", not misses,
                  f"{len(design['pins'])} pins, {straps} straps with {points} feed points and "
                  f"{len(order)} pin order lines against 1.0", misses)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    default_lef = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")) +
                         glob.glob(os.path.join(flow_home, "platforms/asap7/lef/fakeregfile_*.lef")))
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF after the scan swap, for the starting utilization")
    parser.add_argument("--settings", help="the flow's settings file")
    parser.add_argument("--chains", help="the chain and group definition")
    parser.add_argument("--spares", help="the spare cell list")
    parser.add_argument("--slice-def", help="DEF whose placement the slices are judged on, when --def is a later "
                                            "stage of the same placement")
    parser.add_argument("--straps", help="the power grid's M9 straps")
    parser.add_argument("--pin-order", help="the pin order the floorplan followed")
    parser.add_argument("--reference", help="folder of the 1.0 pin and feed point references")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and macros)")
    parser.add_argument("--only", action="append", choices=CHECKS, help="run only these checks")
    args = parser.parse_args()
    selected = args.only or list(CHECKS)
    report = Report()

    try:
        masters = read_lef(args.lef or default_lef)
        design = read_def(args.def_file)
        for component in design["components"].values():
            if component["master"] not in masters:
                raise Unreadable(f"no LEF for {component['master']}")
        needs = {"settings": ["settings"], "layers": ["settings"], "utilization": ["floorplan_def"],
                 "chains": ["chains"], "frozen-pins": ["straps", "settings", "pin_order", "reference"]}
        for check in selected:
            for option in needs.get(check, []):
                if getattr(args, option) is None:
                    raise Unreadable(f"the {check} check needs --{option.replace('_', '-')}")
        settings = read_settings(args.settings) if args.settings else None
        spares = read_spares(args.spares) if args.spares else {}
        if "settings" in selected:
            check_settings(settings, report)
        if "utilization" in selected:
            check_utilization(read_def(args.floorplan_def), design, masters, report)
        if "outline" in selected:
            check_outline(design, report)
        if "pins" in selected:
            check_pins(design, report)
        if "macros" in selected:
            check_macros(design, masters, report)
        if "layers" in selected:
            check_layers(settings, design, report)
        if "chains" in selected:
            placed = read_def(args.slice_def) if args.slice_def else None
            check_chains(*read_chains(args.chains), design, masters, spares, report, placed)
        if "frozen-pins" in selected:
            check_frozen(design, args.straps, args.settings, args.pin_order, args.reference, report)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"FAIL unreadable      {type(error).__name__}: {error}")
        return 1
    print(f"floorplan check: {report.failures} failed" if report.failures else "floorplan check: all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
