#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import sys

CELL_NAME = re.compile(r"^(?P<family>.+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<fast>f?)_ASAP7_75t_(?P<flavour>R|L|SL)$")
FLAVOUR_SPEED = {"R": 0, "L": 1, "SL": 2}
LIMIT_TITLES = {"max slew": "slew", "max capacitance": "capacitance", "max fanout": "fanout"}
LIMIT_ROW = re.compile(r"^(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?) \((MET|VIOLATED)\)$")
NO_LIMIT = 1e29

# Delay cells are judged by their table delays at fixed conditions. Hold gains are taken at a fast
# edge and a light load, setup costs at a slow edge and twice that load, so that a choice errs
# towards more hold delay and less setup room.
HOLD_SLEW_PS = 10.0
HOLD_LOAD_FF = 1.44
SETUP_SLEW_PS = 80.0
SETUP_LOAD_FF = 2.88
SETUP_LEAST_LOAD_FF = 4.0


class Unreadable(Exception):
    pass


# INPUT TABLES
def read_table(path, columns):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != columns:
        raise Unreadable(f"{path}: header is not {' '.join(columns)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Unreadable(f"{path} line {number}: {len(fields)} fields, {len(columns)} expected")
        rows.append(dict(zip(columns, fields)))
    return rows


def slack_value(text, where):
    if text == "none":
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: slack {text!r} is not a number")


def read_endpoint_slacks(path):
    worst = {}
    scenes = {}
    for row in read_table(path, ["scene", "endpoint", "slack_ps"]):
        slack = slack_value(row["slack_ps"], path)
        name = row["endpoint"]
        worst[name] = min(slack, worst.get(name, math.inf))
        by_scene = scenes.setdefault(name, {})
        by_scene[row["scene"]] = min(slack, by_scene.get(row["scene"], math.inf))
    return worst, scenes


def sta_name(odb_name):
    return re.sub(r"\\(.)", r"\1", odb_name)


def read_pins(path):
    net_of = {}
    nets = {}
    for row in read_table(path, ["pin", "direction", "master", "net", "net_type"]):
        pin = sta_name(row["pin"])
        net = sta_name(row["net"])
        net_of[pin] = net
        entry = nets.setdefault(net, {"drivers": [], "loads": [], "type": row["net_type"]})
        port = row["master"] == "port"
        # A port that takes a signal in drives its net, and one that sends it out is a load.
        drives = (row["direction"] == "INPUT") if port else (row["direction"] == "OUTPUT")
        item = {"pin": pin, "master": row["master"], "port": port}
        (entry["drivers"] if drives else entry["loads"]).append(item)
    return net_of, nets


def read_masters(path):
    masters = {}
    for row in read_table(path, ["master", "dont_use", "hold"]):
        masters[row["master"]] = {"allowed": row["dont_use"] == "0", "hold": row["hold"] == "1"}
    return masters


def read_limit_counts(path):
    counts = {}
    for row in read_table(path, ["kind", "violations", "worst_slack", "limit"]):
        try:
            counts[row["kind"]] = {"violations": int(row["violations"]), "worst": float(row["worst_slack"]),
                                   "limit": float(row["limit"])}
        except ValueError:
            raise Unreadable(f"{path}: row for {row['kind']} holds a value that is not a number")
    for kind in LIMIT_TITLES.values():
        if kind not in counts:
            raise Unreadable(f"{path}: no row for {kind}")
    return counts


# The limit report lists the worst pins of each kind, met or not, worst first.
def read_limit_report(path, counts, max_rows):
    sections = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if not text or set(text) == {"-"}:
            continue
        if text in LIMIT_TITLES:
            current = LIMIT_TITLES[text]
            if current in sections:
                raise Unreadable(f"{path} line {number}: second section {text}")
            sections[current] = []
            continue
        if current and re.fullmatch(r"Pin\s+Limit\s+\w+\s+Slack", text):
            continue
        match = LIMIT_ROW.match(text)
        if not match or current is None:
            raise Unreadable(f"{path} line {number}: cannot read {text!r}")
        pin, limit, value, slack, state = match.groups()
        if (float(slack) < 0) != (state == "VIOLATED"):
            raise Unreadable(f"{path} line {number}: slack {slack} marked {state}")
        sections[current].append({"kind": current, "pin": pin, "limit": float(limit),
                                  "value": float(value), "slack": float(slack)})
    for kind, count in counts.items():
        rows = sections.get(kind)
        if rows is None:
            if count["limit"] < NO_LIMIT or count["violations"]:
                raise Unreadable(f"{path}: no section for {kind}, which has a limit")
            continue
        slacks = [row["slack"] for row in rows]
        if slacks != sorted(slacks):
            raise Unreadable(f"{path}: the {kind} rows are not in order of slack")
        if rows and abs(slacks[0] - count["worst"]) > 0.01:
            raise Unreadable(f"{path}: worst {kind} slack {slacks[0]}, the timer gives {count['worst']:.3f}")
        # Rows are cut at max_rows, so a full section that ends in a violation may leave some out.
        if len(rows) >= max_rows and slacks[-1] < 0:
            raise Unreadable(f"{path}: all {len(rows)} {kind} rows are violations, so more may be left out")
        listed = sum(1 for slack in slacks if slack < 0)
        if listed != count["violations"]:
            raise Unreadable(f"{path}: {listed} {kind} violations listed, the timer counts {count['violations']}")
    return sections


def read_setup_paths(path):
    try:
        checks = json.load(open(path))["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    paths = {}
    for check in checks:
        try:
            endpoint = check["endpoint"]
            slack = float(check["slack"]) * 1e12
            points = [(point.get("instance", ""), point.get("cell", ""), point["pin"], float(point["arrival"]) * 1e12,
                       float(point.get("capacitance", 0.0)) * 1e15)
                      for point in check["source_path"]]
        except (KeyError, TypeError, ValueError) as error:
            raise Unreadable(f"{path}: path to {check.get('endpoint')} lacks {error}")
        if endpoint not in paths or slack < paths[endpoint]["slack"]:
            paths[endpoint] = {"slack": slack, "points": points}
    return paths


# LIBERTY
def read_delay_tables(paths, wanted):
    tables = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            text = opener(path, "rt").read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            name = match.group(1)
            if name not in wanted:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            arcs = {}
            for arc in ("cell_rise", "cell_fall"):
                found = re.search(arc + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                                  r"\s*values\s*\((.*?)\);", body, re.S)
                if not found:
                    raise Unreadable(f"{path}: {name} has no {arc} table")
                slews = [float(value) for value in found.group(1).split(",")]
                loads = [float(value) for value in found.group(2).split(",")]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", found.group(3))]
                if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                    raise Unreadable(f"{path}: {name} {arc} table does not match its indices")
                arcs[arc] = (slews, loads, rows)
            tables[name] = arcs
    missing = sorted(set(wanted) - set(tables))
    if missing:
        raise Unreadable(f"no timing table for {', '.join(missing)}")
    return tables


def interpolate(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return index, (value - low) / (high - low)


def table_delay(arcs, slew, load):
    total = 0.0
    for slews, loads, rows in arcs.values():
        i, u = interpolate(slews, slew)
        j, v = interpolate(loads, load)
        total += ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
                  + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])
    return total / len(arcs)


# CELL SIZES
def drive_of(text):
    return float(text.replace("p", "0.", 1) if text.startswith("p") else text.replace("p", "."))


def parse_cell(name):
    match = CELL_NAME.match(name)
    if not match:
        return None
    return {"family": match["family"], "drive": drive_of(match["drive"]), "fast": match["fast"],
            "flavour": match["flavour"]}


def same_family(master, masters):
    current = parse_cell(master)
    if current is None or current["family"].startswith("HB"):
        return current, []
    others = []
    for name, entry in sorted(masters.items()):
        other = parse_cell(name)
        if entry["allowed"] and other is not None and other["family"] == current["family"]:
            others.append((name, other))
    return current, others


# The smallest cell of the family that drives factor times as strongly, else the strongest.
def larger_cell(master, masters, factor):
    current, others = same_family(master, masters)
    stronger = [(other["drive"], other["flavour"] != current["flavour"], other["fast"], name)
                for name, other in others
                if other["drive"] > current["drive"]
                and FLAVOUR_SPEED[other["flavour"]] >= FLAVOUR_SPEED[current["flavour"]]]
    if not stronger:
        return None
    enough = [choice for choice in stronger if choice[0] >= current["drive"] * factor]
    return min(enough)[3] if enough else max(stronger)[3]


def faster_cell(master, masters):
    current, others = same_family(master, masters)
    choices = []
    for name, other in others:
        bigger = other["drive"] > current["drive"] and other["flavour"] == current["flavour"]
        quicker = other["drive"] == current["drive"] and FLAVOUR_SPEED[other["flavour"]] > FLAVOUR_SPEED[current["flavour"]]
        if bigger or quicker:
            choices.append((other["drive"], FLAVOUR_SPEED[other["flavour"]], other["fast"], name))
    return min(choices)[3] if choices else None


# TCL OUTPUT
def pattern(name):
    if re.search(r"[\s{}\\*?]", name):
        raise Unreadable(f"name {name!r} cannot be written as a pattern")
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


class Plan:
    def __init__(self):
        self.commands = []
        self.resized = {}
        self.inserted = 0
        self.unfixed = []
        self.misses = {"hold": 0, "setup": 0, "slew": 0, "capacitance": 0, "fanout": 0}

    def resize(self, instance, master, reason):
        if instance not in self.resized:
            self.resized[instance] = master
            self.commands.append(f"replace_cell [get_cells {pattern(instance)}] {master}   ;# {reason}")

    def insert(self, cell, target, name, reason):
        self.inserted += 1
        self.commands.append(f"insert_buffer -buffer_cell {cell} {target} -buffer_name {name} -net_name {name}   ;# {reason}")


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


# LIMITS
# A slew or load miss sizes up the net's driver. A driver that cannot grow (a port, a macro, a
# flop, or the largest of its family) gets a buffer after it. A fanout miss moves half the loads
# to a new buffer.
def plan_limits(plan, sections, margin_percent, net_of, nets, masters, buffer_cell):
    done = set()
    for kind in ("capacitance", "slew", "fanout"):
        for row in sections.get(kind, []):
            if row["slack"] >= row["limit"] * margin_percent / 100.0:
                continue
            plan.misses[kind] += 1
            net = net_of.get(row["pin"])
            if net is None:
                raise Unreadable(f"{kind} miss at {row['pin']}, which the netlist table does not hold")
            if net in done:
                continue
            done.add(net)
            entry = nets[net]
            if entry["type"] == "CLOCK":
                plan.unfixed.append((kind, row["pin"], "clock net, left to the clock tree"))
                continue
            if len(entry["drivers"]) != 1:
                plan.unfixed.append((kind, row["pin"], f"net {net} has {len(entry['drivers'])} drivers"))
                continue
            driver = entry["drivers"][0]
            reason = f"{kind} {row['value']:g} of {row['limit']:g} at {row['pin']}"
            if kind == "fanout":
                loads = sorted(item["pin"] for item in entry["loads"] if not item["port"])
                half = loads[len(loads) // 2:]
                if not half:
                    plan.unfixed.append((kind, row["pin"], "no cell loads to move"))
                    continue
                pins = " ".join(pattern(pin) for pin in half)
                plan.insert(buffer_cell, f"-load_pins [get_pins [list {pins}]]", "eco_fanout", reason)
                continue
            ratio = row["value"] / max(row["limit"] * (1 - margin_percent / 100.0), 1e-9)
            bigger = None if driver["port"] else larger_cell(driver["master"], masters, ratio)
            if bigger:
                plan.resize(instance_of(driver["pin"]), bigger, reason)
            else:
                plan.insert(buffer_cell, f"-net [get_nets {pattern(net)}]", "eco_buffer", reason)


# SETUP
# A setup miss sizes up the slowest cell of its path that drives a real load and can be made
# faster. A larger cell on a light load mostly slows the stage before it.
def plan_setup(plan, setup_worst, setup_margin, paths, masters, least_load):
    for endpoint in sorted(setup_worst):
        if setup_worst[endpoint] >= setup_margin:
            continue
        plan.misses["setup"] += 1
        path = paths.get(endpoint)
        if path is None:
            raise Unreadable(f"setup miss at {endpoint} has no path in the path report")
        stages = []
        points = path["points"]
        for before, after in zip(points, points[1:]):
            if before[0] and before[0] == after[0] and after[4] >= least_load:
                stages.append((after[3] - before[3], after[0], after[1]))
        for delay, instance, master in sorted(stages, reverse=True):
            if instance in plan.resized:
                continue
            faster = faster_cell(master, masters)
            if faster:
                plan.resize(instance, faster, f"setup {setup_worst[endpoint]:.1f} ps at {endpoint}, stage {delay:.1f} ps")
                break
        else:
            plan.unfixed.append(("setup", endpoint, "no cell of its path can be made faster"))


# HOLD
# Delay cells go before the missing pin, the smallest that covers the miss, several in a row where
# one is not enough, as long as the setup room at that pin allows.
def plan_hold(plan, hold_scenes, hold_margin, setup_worst, setup_keep, delays, most_cells, ports):
    choices = sorted((delay["hold"], delay["setup"], name) for name, delay in delays.items())
    for endpoint in sorted(hold_scenes):
        need = max(hold_margin - slack for slack in hold_scenes[endpoint].values())
        if need <= 0:
            continue
        plan.misses["hold"] += 1
        if endpoint not in setup_worst:
            raise Unreadable(f"hold miss at {endpoint} has no setup row")
        room = setup_worst[endpoint] - setup_keep
        chain = []
        left = need
        while left > 0 and len(chain) < most_cells:
            fitting = [choice for choice in choices if choice[0] >= left]
            choice = fitting[0] if fitting else choices[-1]
            chain.append(choice)
            left -= choice[0]
        cost = sum(choice[1] for choice in chain)
        if left > 0:
            plan.unfixed.append(("hold", endpoint, f"needs {need:.1f} ps, more than {most_cells} delay cells give"))
            continue
        if cost > room:
            plan.unfixed.append(("hold", endpoint, f"needs {need:.1f} ps, setup room {room:.1f} ps"))
            continue
        kind = "get_ports" if endpoint in ports else "get_pins"
        for _, _, name in chain:
            plan.insert(name, f"-load_pins [{kind} {pattern(endpoint)}]", "eco_hold", f"hold miss {need:.1f} ps at {endpoint}")


def main():
    parser = argparse.ArgumentParser(description="Change list for the misses of the routed layout")
    parser.add_argument("--reports", required=True, help="folder of the round's reports")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--setup-keep", type=float, required=True)
    parser.add_argument("--limit-margin", type=float, required=True)
    parser.add_argument("--limit-rows", type=int, required=True)
    parser.add_argument("--delay-cells", type=int, required=True)
    parser.add_argument("--buffer-cell", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    try:
        folder = args.reports
        hold_worst, hold_scenes = read_endpoint_slacks(f"{folder}/hold.tsv")
        setup_worst, _ = read_endpoint_slacks(f"{folder}/setup.tsv")
        paths = read_setup_paths(f"{folder}/setup_paths.json")
        counts = read_limit_counts(f"{folder}/limit_counts.tsv")
        sections = read_limit_report(f"{folder}/limits.rpt", counts, args.limit_rows)
        net_of, nets = read_pins(f"{folder}/pins.tsv")
        masters = read_masters(f"{folder}/masters.tsv")
        for kind, rows in sections.items():
            if len(rows) >= args.limit_rows and rows[-1]["slack"] < rows[-1]["limit"] * args.limit_margin / 100.0:
                raise Unreadable(f"every one of the {len(rows)} {kind} rows misses, so more may be left out")

        libraries = {}
        for item in args.liberty:
            corner, _, path = item.partition("=")
            libraries.setdefault(corner, []).append(path)
        hold_masters = sorted(name for name, entry in masters.items() if entry["hold"] and entry["allowed"])
        if not hold_masters:
            raise Unreadable("no delay cell is allowed")
        delays = {}
        if hold_worst:
            hold_tables = read_delay_tables(libraries.get(args.hold_corner, []), hold_masters)
            setup_tables = read_delay_tables(libraries.get(args.setup_corner, []), hold_masters)
            for name in hold_masters:
                delays[name] = {"hold": table_delay(hold_tables[name], HOLD_SLEW_PS, HOLD_LOAD_FF),
                                "setup": table_delay(setup_tables[name], SETUP_SLEW_PS, SETUP_LOAD_FF)}

        ports = {item["pin"] for entry in nets.values() for item in entry["loads"] if item["port"]}
        plan = Plan()
        plan_limits(plan, sections, args.limit_margin, net_of, nets, masters, args.buffer_cell)
        plan_setup(plan, setup_worst, args.setup_margin, paths, masters, SETUP_LEAST_LOAD_FF)
        plan_hold(plan, hold_scenes, args.hold_margin, setup_worst, args.setup_keep, delays, args.delay_cells, ports)
    except Unreadable as error:
        sys.exit(f"eco_changes: {error}")

    with open(args.changes, "w") as output:
        output.write("# Generated by flow/eco_changes.py from the reports in " + args.reports + "\n")
        for command in plan.commands:
            output.write(command + "\n")
    with open(args.plan, "w") as output:
        for kind, count in plan.misses.items():
            output.write(f"misses_{kind} {count}\n")
        output.write(f"misses {sum(plan.misses.values())}\n")
        output.write(f"inserted {plan.inserted}\n")
        output.write(f"resized {len(plan.resized)}\n")
        output.write(f"changes {len(plan.commands)}\n")
        output.write(f"unfixed {len(plan.unfixed)}\n")
        for kind, name, reason in plan.unfixed:
            output.write(f"unfixed_{kind} {name} {reason}\n")
        for name, delay in sorted(delays.items()):
            output.write(f"delay_cell {name} {delay['hold']:.1f} {delay['setup']:.1f}\n")
    print(f"eco_changes: {sum(plan.misses.values())} misses ({', '.join(f'{k} {v}' for k, v in plan.misses.items())}), "
          f"{plan.inserted} buffers, {len(plan.resized)} resized, {len(plan.unfixed)} without a change")


if __name__ == "__main__":
    main()
