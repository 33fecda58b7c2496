#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
STRAP_CLEARANCE = 0.1

# The macros' pins lie on M4 at 0.012 um plus multiples of 0.048 um from their origin, and M4
# tracks start 0.012 um above the die edge. A macro origin on a multiple of 0.048 um puts every pin
# on a track, and with the rows (0.27 um from the die edge) that leaves multiples of 2.16 um.
MACRO_GRID_Y = 2.16
# The pins are 0.024 um wide at the macro's edge. An M5 track over the pin column draws the router
# to drop a via on every pin there, and neighbouring pins then short on M5. The nearest M5 track
# must run just outside the pins, on the channel side, so that they are reached on M4.
MACRO_PIN_WIDTH = 0.024
MACRO_TRACK_GAP = 0.004


def read_settings(path):
    settings = {}
    for line in open(path):
        line = line.split(";#")[0].strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(.+)", line)
        if not match:
            sys.exit(f"floorplan.py: cannot read settings line: {line}")
        name, value = match.groups()
        if value.startswith("{"):
            value = value.strip("{}").split()
        settings[name] = value
    return settings


def number(settings, name):
    return float(settings[name])


def numbers(settings, name):
    return [float(value) for value in settings[name]]


def read_summary(path):
    macros, ports = [], []
    figures = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "macro" and len(fields) == 5:
            macros.append({"name": fields[1], "master": fields[2],
                           "width": float(fields[3]), "height": float(fields[4])})
        elif fields[0] == "port" and len(fields) == 3:
            ports.append((fields[1], fields[2]))
        elif len(fields) == 2:
            figures[fields[0]] = float(fields[1])
        else:
            sys.exit(f"floorplan.py: cannot read summary line: {line.strip()}")
    return macros, ports, figures


def snap_up(value, origin, step):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def snap_down(value, origin, step):
    return origin + math.floor(round((value - origin) / step, 6)) * step


# MACRO ROLES
# A macro's role comes from the unit above it in its instance name, and its engine from the
# first number in that unit's path (g_engine[3].u_count_bank or u_count_bank_3).
UNITS = {"engine_queue": ("queue", "fakeregfile_128x64"),
         "count_bank": ("bank", "fakeregfile_64x64"),
         "batch_free": ("mask", "fakeregfile_64x64")}


def role_of(macro):
    parts = re.split(r"[./]", macro["name"].replace("\\", ""))
    for position, part in enumerate(parts):
        for unit, (role, master) in UNITS.items():
            if unit not in part:
                continue
            if macro["master"] != master:
                sys.exit(f"floorplan.py: {macro['name']} is a {macro['master']}, expected {master}")
            indices = re.findall(r"\d+", " ".join(parts[:position]) + " " + part.replace(unit, ""))
            return role, int(indices[0]) if indices else None
    sys.exit(f"floorplan.py: {macro['name']} lies under no known unit")


def classify(macros):
    queues, banks, masks = {}, {}, []
    for macro in macros:
        role, engine = role_of(macro)
        if role == "mask":
            masks.append(macro)
            continue
        kind = queues if role == "queue" else banks
        if engine is None or engine in kind or not 0 <= engine <= 5:
            sys.exit(f"floorplan.py: no engine number for {macro['name']}")
        kind[engine] = macro
    if sorted(queues) != list(range(6)) or sorted(banks) != list(range(6)) or len(masks) != 1:
        sys.exit(f"floorplan.py: expected 6 queues, 6 count banks and 1 mask macro, "
                 f"found {sorted(queues)}, {sorted(banks)}, {len(masks)}")
    return queues, banks, masks[0]


# OUTLINE
def outline(settings, figures, macros):
    macro_area = sum(macro["width"] * macro["height"] for macro in macros)
    needed = figures["cell_area"] + figures["scan_growth"] + macro_area
    if "core_size" in settings:
        core_width, core_height = numbers(settings, "core_size")
        if abs(snap_up(core_width, 0.0, SITE_WIDTH) - core_width) > 1e-6 \
                or abs(snap_up(core_height, 0.0, ROW_HEIGHT) - core_height) > 1e-6:
            sys.exit(f"floorplan.py: core size {core_width} x {core_height} um is off the site and row grid")
    else:
        core_target = needed / number(settings, "utilization")
        aspect = number(settings, "aspect_ratio")
        core_width = snap_up(math.sqrt(core_target * aspect), 0.0, SITE_WIDTH)
        core_height = snap_up(core_target / core_width, 0.0, ROW_HEIGHT)
    margin_x = number(settings, "core_margin_x")
    margin_y = number(settings, "core_margin_y")
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    die = (0.0, 0.0, core[2] + margin_x, core[3] + margin_y)
    utilization = needed / (core_width * core_height)
    return die, core, macro_area, utilization


# MACRO PLACES
# Moves a macro by whole sites, in the given direction and by less than one M5 pitch, to where the
# nearest M5 track lies just outside its pin edge.
def on_pin_track(x, width, orientation, direction):
    offset, pitch = TRACKS["M5"]
    best, best_error = x, None
    for count in range(math.ceil(pitch / SITE_WIDTH) + 8):
        candidate = x + direction * count * SITE_WIDTH
        if orientation == "MY":
            gap = (offset - (candidate + width)) % pitch
        else:
            gap = (candidate - offset) % pitch
        if gap >= pitch - MACRO_PIN_WIDTH:
            continue
        error = abs(gap - MACRO_TRACK_GAP)
        if best_error is None or error < best_error - 1e-9:
            best, best_error = candidate, error
    return round(best, 6)


def place_macros(settings, core, queues, banks, mask):
    x0, y0, x1, y1 = core
    channel = number(settings, "macro_channel")
    places = []

    # The outer engines sit as close to the south and north core edges as the pin grid allows,
    # because a row shorter than 14 um between a macro and the edge would get no tap. Macro pins are
    # all on one edge, so the west macros are mirrored to face the core.
    def band_y(band, height):
        if band == 0:
            return snap_up(y0, 0.0, MACRO_GRID_Y)
        if band == 2:
            return snap_down(y1 - height, 0.0, MACRO_GRID_Y)
        return snap_down((y0 + y1 - height) / 2, 0.0, MACRO_GRID_Y)

    for engine in range(6):
        band = engine % 3
        queue, bank = queues[engine], banks[engine]
        if engine < 3:
            orientation = "MY"
            queue_x = on_pin_track(x0, queue["width"], orientation, 1)
            bank_x = snap_up(queue_x + queue["width"] + channel, x0, SITE_WIDTH)
            bank_x = on_pin_track(bank_x, bank["width"], orientation, 1)
        else:
            orientation = "R0"
            queue_x = on_pin_track(snap_down(x1 - queue["width"], x0, SITE_WIDTH), queue["width"], orientation, -1)
            bank_x = snap_down(queue_x - channel - bank["width"], x0, SITE_WIDTH)
            bank_x = on_pin_track(bank_x, bank["width"], orientation, -1)
        places.append((queue, queue_x, band_y(band, queue["height"]), orientation, engine))
        places.append((bank, bank_x, band_y(band, bank["height"]), orientation, engine))

    # The mask macro sits east of the centre line with its pin edge facing it.
    mask_x = snap_up((x0 + x1) / 2 + number(settings, "macro_halo"), x0, SITE_WIDTH)
    mask_x = on_pin_track(mask_x, mask["width"], "R0", 1)
    mask_y = snap_down((y0 + y1 - mask["height"]) / 2, 0.0, MACRO_GRID_Y)
    places.append((mask, mask_x, mask_y, "R0", None))

    for first in places:
        for second in places:
            if first is second:
                continue
            if (first[1] < second[1] + second[0]["width"] and second[1] < first[1] + first[0]["width"] and
                    first[2] < second[2] + second[0]["height"] and second[2] < first[2] + first[0]["height"]):
                sys.exit(f"floorplan.py: core too small, {first[0]['name']} overlaps {second[0]['name']}")
    return places


# PINS
# Pins keep clear of the core grid's straps on their own layer, so that each pin's wire can run
# straight into the core.
def strap_intervals(settings, name, origin, end):
    width, pitch, offset = numbers(settings, name)
    intervals = []
    position = origin + offset
    while position < end:
        for net in range(2):
            centre = position + net * pitch / 2
            intervals.append((centre - width / 2 - STRAP_CLEARANCE, centre + width / 2 + STRAP_CLEARANCE))
        position += pitch
    return intervals


def assign_tracks(targets, layer, low, high, blocked):
    offset, pitch = TRACKS[layer]
    half = PIN_WIDTH[layer] / 2
    free = []
    index = math.ceil((low - offset) / pitch)
    while offset + index * pitch <= high:
        position = offset + index * pitch
        if not any(left < position + half and position - half < right for left, right in blocked):
            free.append(position)
        index += 1
    if len(free) < len(targets):
        sys.exit(f"floorplan.py: {len(targets)} pins on {layer} do not fit between {low:.3f} and {high:.3f}")
    positions = []
    chosen = -1
    for count, target in enumerate(targets):
        nearest = bisect.bisect_left(free, target)
        if nearest > 0 and (nearest == len(free) or target - free[nearest - 1] < free[nearest] - target):
            nearest -= 1
        chosen = min(max(nearest, chosen + 1), len(free) - (len(targets) - count))
        positions.append(free[chosen])
    return positions


def spread(count, low, high):
    step = (high - low) / count
    return [low + (index + 0.5) * step for index in range(count)]


def centred(count, centre, pitch):
    return [centre + (index - (count - 1) / 2) * pitch for index in range(count)]


def bits(ports, pattern):
    chosen = []
    for name, _ in ports:
        match = re.fullmatch(pattern, name)
        if match:
            index = int(match.group(1)) if match.groups() and match.group(1) else -1
            chosen.append((index, name))
    return [name for _, name in sorted(chosen)]


def plan_pins(settings, ports, die, core, places):
    x0, y0, x1, y1 = core
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    length = number(settings, "pin_length")
    m5_straps = strap_intervals(settings, "strap_m5", x0, x1)
    m6_straps = strap_intervals(settings, "strap_m6", y0, y1)
    straps = {"M5": m5_straps, "M6": m6_straps}
    vertical_straps = straps.get(vertical, [])
    horizontal_straps = straps.get(horizontal, [])
    edges = {"south": [], "north": [], "west": [], "east": []}

    # Engine ports sit level with their own macros.
    for engine in range(6):
        names = (bits(ports, rf"eng{engine}_rec_valid()") + bits(ports, rf"eng{engine}_rec_data\[(\d+)\]") +
                 bits(ports, rf"eng{engine}_credit()") + bits(ports, rf"eng{engine}_rel_valid()") +
                 bits(ports, rf"eng{engine}_rel_batch\[(\d+)\]"))
        queue = next(place for place in places if place[4] == engine and place[0]["master"] == "fakeregfile_128x64")
        low, high = queue[2], queue[2] + queue[0]["height"]
        edge = "west" if engine < 3 else "east"
        targets = spread(len(names), low, high)
        edges[edge] += list(zip(names, assign_tracks(targets, horizontal, low, high, horizontal_straps)))

    # South and north pins stay clear of the macro columns.
    open_low = max(place[1] + place[0]["width"] for place in places if place[4] is not None and place[4] < 3)
    open_high = min(place[1] for place in places if place[4] is not None and place[4] >= 3)
    open_low += number(settings, "macro_channel")
    open_high -= number(settings, "macro_channel")

    south = []
    for lane in range(2):
        south += bits(ports, rf"lane{lane}_valid()") + bits(ports, rf"lane{lane}_ready()")
        south += bits(ports, rf"lane{lane}_data\[(\d+)\]")
    south += bits(ports, r"ret_valid()") + bits(ports, r"ret_batch\[(\d+)\]")
    for lane in range(2, 4):
        south += bits(ports, rf"lane{lane}_valid()") + bits(ports, rf"lane{lane}_ready()")
        south += bits(ports, rf"lane{lane}_data\[(\d+)\]")
    targets = spread(len(south), open_low, open_high)
    edges["south"] = list(zip(south, assign_tracks(targets, vertical, open_low, open_high, vertical_straps)))

    # North: each scan group above its slice, register port west of rclk, clocks and test east of it.
    span = open_high - open_low
    north_groups = []
    for group, centre in enumerate((0.125, 0.29, 0.625, 0.875)):
        names = []
        for chain in range(4 * group, 4 * group + 4):
            names += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
        north_groups.append((names, open_low + span * centre, 0.288))
    register = (bits(ports, r"reg_req()") + bits(ports, r"reg_we()") + bits(ports, r"reg_addr\[(\d+)\]") +
                bits(ports, r"reg_wdata\[(\d+)\]") + bits(ports, r"reg_ack()") + bits(ports, r"reg_rdata\[(\d+)\]") +
                ["cfg_rst_n", "cfg_clk"])
    north_groups.append((register, open_low + span * 0.41, 0.24))
    north_groups.append((["rclk"], (x0 + x1) / 2, 0.288))
    control = ["rst_n", "test_mode", "scan_en", "shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
    north_groups.append((control, open_low + span * 0.555, 0.96))
    north = []
    for names, centre, pitch in north_groups:
        north += list(zip(names, centred(len(names), centre, pitch)))
    north.sort(key=lambda pin: pin[1])
    positions = assign_tracks([target for _, target in north], vertical, open_low, open_high, vertical_straps)
    edges["north"] = [(name, position) for (name, _), position in zip(north, positions)]

    placed = [name for edge in edges.values() for name, _ in edge]
    missing = sorted(set(name for name, _ in ports) - set(placed))
    extra = sorted(set(placed) - set(name for name, _ in ports))
    if missing or extra or len(placed) != len(set(placed)):
        sys.exit(f"floorplan.py: pin plan does not match the ports: missing {missing[:8]}, unknown {extra[:8]}")

    pins = []
    for edge, entries in edges.items():
        for name, position in entries:
            if edge == "south":
                pins.append((name, vertical, position, die[1] + length / 2, PIN_WIDTH[vertical], length))
            elif edge == "north":
                pins.append((name, vertical, position, die[3] - length / 2, PIN_WIDTH[vertical], length))
            elif edge == "west":
                pins.append((name, horizontal, die[0] + length / 2, position, length, PIN_WIDTH[horizontal]))
            else:
                pins.append((name, horizontal, die[2] - length / 2, position, length, PIN_WIDTH[horizontal]))
    return edges, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros, ports, figures = read_summary(args.summary)
    for figure in ("cell_area", "scan_growth", "scan_flops"):
        if figure not in figures:
            sys.exit(f"floorplan.py: the summary has no {figure}")
    queues, banks, mask = classify(macros)
    die, core, macro_area, utilization = outline(settings, figures, macros)
    places = place_macros(settings, core, queues, banks, mask)
    edges, pins = plan_pins(settings, ports, die, core, places)

    with open(args.plan, "w") as plan:
        plan.write("# Generated by flow/floorplan.py from the netlist summary and flow/settings.tcl.\n")
        plan.write(f"set die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}}\n")
        plan.write(f"set core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}\n")
        plan.write("set macro_places {\n")
        for macro, x, y, orientation, _ in places:
            plan.write(f"  {{{macro['name']}}} {x:.3f} {y:.3f} {orientation}\n")
        plan.write("}\n")
        plan.write("set pin_places {\n")
        for name, layer, x, y, width, height in pins:
            plan.write(f"  {{{name}}} {layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}\n")
        plan.write("}\n")

    with open(args.pin_order, "w") as order:
        order.write("# Pin order of popayan_pd, generated by flow/floorplan.py.\n")
        order.write("# South and north run west to east (x), west and east run south to north (y), in um.\n")
        for edge in ("south", "east", "north", "west"):
            layer = settings["pin_layer_vertical"] if edge in ("south", "north") else settings["pin_layer_horizontal"]
            order.write(f"\nedge {edge} {layer} {len(edges[edge])}\n")
            for name, position in edges[edge]:
                order.write(f"{name} {position:.3f}\n")

    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    print(f"floorplan: cells {figures['cell_area']:.1f} um2, scan growth {figures['scan_growth']:.1f} um2 "
          f"({int(figures['scan_flops'])} flops), macros {macro_area:.1f} um2, utilization {100 * utilization:.2f}%")
    for macro, x, y, orientation, _ in places:
        print(f"floorplan: {macro['name']} at {x:.3f} {y:.3f} {orientation}")


if __name__ == "__main__":
    main()
