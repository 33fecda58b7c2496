"""Change list of the close-held error bit on the routed 1.0 database.

The cells below are written from the RTL change in eco/close_held/rtl.patch. Every input is a new
net or a tap, a net of the 1.0 database, and every tap must exist there with a driver. Registers of
the 1.0 netlist keep the RTL's polarity and drive QN only, so a tap on a flop output carries the
complement of that register. A signal name that starts with '!' is the complement.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# TAPS
# Signal in RTL terms, and the 1.0 net that carries it, by name or as the net on a cell's pin
# ("pin:INSTANCE/PIN"). Where only the complement exists the signal is written with '!'.
TAPS = {
    # admission, slot 0
    "present0": "pin:u_order_merge.g_slot[0].u_slot_gate.u_icg/ENA",
    "slot_last0": "pin:u_order_merge.g_slot[0].handle[15]$_DFF_P_/D",
    "rst": "net4665",

    # the open batch's touched set, slot 0's engine mask and the zero-event credits, each by its
    # complement, which the admission cut has ahead of its own inverters
    "!open_touched0": "_08972_",
    "!open_touched1": "_08758_",
    "!open_touched2": "_09083_",
    "!open_touched3": "_09066_",
    "!open_touched4": "_09116_",
    "!open_touched5": "_09051_",
    "!slot_mask0": "_08980_",
    "!slot_mask1": "_08852_",
    "!slot_mask2": "_09091_",
    "!slot_mask3": "_09071_",
    "!slot_mask4": "_09124_",
    "!slot_mask5": "_09040_",
    "!zc_avail0": "_08994_",
    "!zc_avail1": "_08959_",
    "!zc_avail2": "_09105_",
    "!zc_avail3": "_09010_",
    "!zc_avail4": "_09135_",
    "!zc_avail5": "_09151_",
    "!flush_full": "_09022_",

    # rclk side of the register port
    "!rst": "pin:u_reset_sync.u_bypass/Y",
    "!req_sync": "pin:u_reg_port.u_shadow.u_req_sync.q$_SDFF_PP0_/QN",
    "!ack_level": "pin:u_reg_port.u_shadow.ack_level$_SDFF_PP0_/QN",
    "!cfg_running": "pin:u_reg_port.u_shadow.u_cfg_reset_sync.q$_SDFF_PP0_/QN",

    # cfg_clk side
    "!cfg_rst": "pin:u_reg_port.u_cfg_reset.u_bypass/Y",
    "!rst_delay0": "pin:u_reg_port.rst_delay[0]$_DFF_P_/QN",
    "!rst_delay1": "pin:u_reg_port.rst_delay[1]$_DFF_P_/QN",
    "!state0": "pin:u_reg_port.state[0]$_SDFFE_PP0P_/QN",
    "!state1": "pin:u_reg_port.state[1]$_SDFFE_PP0P_/QN",
    "!ack_sync": "pin:u_reg_port.u_ack_sync.q$_SDFF_PP0_/QN",
    "!running_sync": "pin:u_reg_port.u_running_sync.q$_SDFF_PP0_/QN",
    "!access": "pin:u_reg_port.access$_SDFFE_PP0P_/QN",
    "reg_we": "pin:input519/Y",
    "reg_addr0": "pin:input488/Y",
    "reg_addr1": "pin:input489/Y",
    "reg_addr2": "pin:input490/Y",
    "reg_addr3": "pin:input491/Y",
    "reg_addr4": "pin:input492/Y",
    "reg_addr5": "pin:input493/Y",
    "read_data0": "pin:u_reg_port.reg_rdata[0]$_SDFFE_PP0P_/D",
    "read_data2": "pin:u_reg_port.reg_rdata[2]$_SDFFE_PP0P_/D",
}

# NEW CELLS
# name, master, inputs {pin: signal}, output (pin, signal)
CELLS = [
    # set term: slot 0 present and last, and the flush queue full or a touched engine out of
    # zero-event credit
    ("engine0", "NAND2xp5_ASAP7_75t_R", {"A": "!open_touched0", "B": "!slot_mask0"}, ("Y", "engine_touched0")),
    ("engine1", "NAND2xp5_ASAP7_75t_R", {"A": "!open_touched1", "B": "!slot_mask1"}, ("Y", "engine_touched1")),
    ("engine2", "NAND2xp5_ASAP7_75t_R", {"A": "!open_touched2", "B": "!slot_mask2"}, ("Y", "engine_touched2")),
    ("engine3", "NAND2xp5_ASAP7_75t_R", {"A": "!open_touched3", "B": "!slot_mask3"}, ("Y", "engine_touched3")),
    ("engine4", "NAND2xp5_ASAP7_75t_R", {"A": "!open_touched4", "B": "!slot_mask4"}, ("Y", "engine_touched4")),
    ("engine5", "NAND2xp5_ASAP7_75t_R", {"A": "!open_touched5", "B": "!slot_mask5"}, ("Y", "engine_touched5")),
    ("held_low", "AOI222xp33_ASAP7_75t_R",
     {"A1": "engine_touched0", "A2": "!zc_avail0", "B1": "engine_touched1", "B2": "!zc_avail1",
      "C1": "engine_touched2", "C2": "!zc_avail2"}, ("Y", "!held_low")),
    ("held_high", "AOI222xp33_ASAP7_75t_R",
     {"A1": "engine_touched3", "A2": "!zc_avail3", "B1": "engine_touched4", "B2": "!zc_avail4",
      "C1": "engine_touched5", "C2": "!zc_avail5"}, ("Y", "!held_high")),
    ("held_any", "NAND3x1_ASAP7_75t_R", {"A": "!held_low", "B": "!held_high", "C": "!flush_full"},
     ("Y", "held_any")),
    ("held_close", "NAND3x1_ASAP7_75t_R", {"A": "present0", "B": "slot_last0", "C": "held_any"},
     ("Y", "!held_close")),
    ("held_term", "NOR2x2_ASAP7_75t_R", {"A": "!held_close", "B": "rst"}, ("Y", "held_term")),

    # copy on the rclk side: req_sync && !ack_level && cfg_running
    ("copy_both", "NOR2xp33_ASAP7_75t_R", {"A": "!req_sync", "B": "!cfg_running"}, ("Y", "copy_ready")),
    ("copy", "AND2x2_ASAP7_75t_R", {"A": "copy_ready", "B": "!ack_level"}, ("Y", "copy")),
    ("copy_n", "NAND2xp33_ASAP7_75t_R", {"A": "copy_ready", "B": "!ack_level"}, ("Y", "!copy")),

    # pending: close_held || (pending && !copy), cleared by rst
    ("pending_keep", "OAI21xp33_ASAP7_75t_R", {"A1": "!pending", "A2": "copy", "B": "!close_held"},
     ("Y", "pending_set")),
    ("pending_next", "AND2x2_ASAP7_75t_R", {"A": "!rst", "B": "pending_set"}, ("Y", "pending_next")),

    # status_hold[3] loads the pending bit at the copy
    ("status_next", "AOI22xp33_ASAP7_75t_R", {"A1": "copy", "A2": "!pending", "B1": "!copy", "B2": "!status_held"},
     ("Y", "status_next")),

    # cfg_clk side: copy_done, port reset and the load of reg_rdata
    ("copy_done_ack", "NOR2xp33_ASAP7_75t_R", {"A": "!state0", "B": "!ack_sync"}, ("Y", "copy_acked")),
    ("copy_done", "AND2x2_ASAP7_75t_R", {"A": "copy_acked", "B": "!state1"}, ("Y", "copy_done")),
    ("port_running", "AND3x1_ASAP7_75t_R", {"A": "!cfg_rst", "B": "!rst_delay0", "C": "!rst_delay1"},
     ("Y", "!port_rst")),
    ("load_ready", "NAND2xp33_ASAP7_75t_R", {"A": "copy_done", "B": "!port_rst"}, ("Y", "!load_ready")),
    ("load", "NOR2xp33_ASAP7_75t_R", {"A": "!load_ready", "B": "!access"}, ("Y", "load")),

    # address decode of ERROR (0x0a) and ID (0x0f)
    ("address_high", "NOR2xp33_ASAP7_75t_R", {"A": "reg_addr5", "B": "reg_addr4"}, ("Y", "address_high_zero")),
    ("address_base", "AND3x1_ASAP7_75t_R", {"A": "address_high_zero", "B": "reg_addr3", "C": "reg_addr1"},
     ("Y", "address_base")),
    ("address_low", "NOR2xp33_ASAP7_75t_R", {"A": "reg_addr2", "B": "reg_addr0"}, ("Y", "address_low_zero")),
    ("address_error", "AND2x2_ASAP7_75t_R", {"A": "address_base", "B": "address_low_zero"}, ("Y", "address_error")),
    ("address_id", "AND3x1_ASAP7_75t_R", {"A": "address_base", "B": "reg_addr2", "C": "reg_addr0"},
     ("Y", "address_id")),

    # a read of ERROR returns the bit and clears it
    ("error_load", "NAND2xp33_ASAP7_75t_R", {"A": "load", "B": "address_error"}, ("Y", "!error_load")),
    ("error_read", "NOR2xp33_ASAP7_75t_R", {"A": "!error_load", "B": "reg_we"}, ("Y", "error_read")),
    ("held_read", "NAND2xp33_ASAP7_75t_R", {"A": "!seen", "B": "!status_held"}, ("Y", "held_read")),
    ("seen_copy", "NAND2xp33_ASAP7_75t_R", {"A": "copy_done", "B": "held_read"}, ("Y", "!seen_copy")),
    ("seen_keep", "NAND2xp33_ASAP7_75t_R", {"A": "!seen", "B": "!seen_copy"}, ("Y", "seen_keep")),
    ("seen_running", "NOR2xp33_ASAP7_75t_R", {"A": "!running_sync", "B": "error_read"}, ("Y", "seen_running")),
    ("seen_next", "AND3x1_ASAP7_75t_R", {"A": "seen_keep", "B": "!port_rst", "C": "seen_running"},
     ("Y", "seen_next")),

    # read data: ERROR[2] and the minor revision bit of ID
    ("read_error", "AO31x2_ASAP7_75t_R", {"A1": "load", "A2": "address_error", "A3": "held_read", "B": "read_data2"},
     ("Y", "read_data2_next")),
    ("read_id", "AO21x1_ASAP7_75t_R", {"A1": "load", "A2": "address_id", "B": "read_data0"},
     ("Y", "read_data0_next")),
]

# NEW FLOPS
# The instance names are those that synthesis gives the patched RTL's registers. Each flop drives
# the complement of its register on QN. The group decides the slice and the scan chain: one flop
# a group keeps the groups' sizes within one, and the cfg_clk flop goes to the register port's.
FLOPS = [
    {"name": "close_held", "instance": "u_order_merge.close_held$_SDFF_PP0_", "short": "set",
     "d": "held_term", "group": 3},
    {"name": "pending", "instance": "u_reg_port.u_shadow.close_held_pending$_SDFF_PP0_", "short": "pending",
     "d": "pending_next", "group": 2},
    {"name": "status_held", "instance": "u_reg_port.u_shadow.status_hold[3]$_DFFE_PP_", "short": "status",
     "d": "status_next", "group": 0},
    {"name": "seen", "instance": "u_reg_port.close_held_seen$_SDFFE_PP0P_", "short": "seen",
     "d": "seen_next", "group": "cfg"},
]

# Cells whose input moves to a new net: (instance, pin, new signal)
REWIRED = [
    ("u_reg_port.reg_rdata[2]$_SDFFE_PP0P_", "D", "read_data2_next"),
    ("u_reg_port.reg_rdata[0]$_SDFFE_PP0P_", "D", "read_data0_next"),
]

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


# DATABASE
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise SystemExit(f"unplaced or unparsed component {name}")
        components[unescape(name)] = (master, int(place.group(2)) / units, int(place.group(3)) / units,
                                      place.group(4))
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((int(match.group(3)) / units, int(match.group(4)) / units, match.group(5),
                     int(match.group(6))))
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", section, re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in pins]
    pins_section = text[text.index("\nPINS"):text.index("END PINS")]
    ports = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)", pins_section, re.M):
        ports[unescape(match.group(1))] = unescape(match.group(2))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return components, rows, nets, ports, [int(value) / units for value in die.groups()]


def unescape(name):
    return name.replace("\\", "")


def read_sizes(lef_paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in lef_paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


# FREE SITES
class Sites:
    def __init__(self, rows, components, sizes):
        self.rows = sorted(rows, key=lambda row: (row[1], row[0]))
        self.used = [bytearray(row[3]) for row in self.rows]
        by_y = defaultdict(list)
        for index, row in enumerate(self.rows):
            by_y[round(row[1], 3)].append(index)
        self.by_y = by_y
        for name, (master, x, y, _) in components.items():
            if master not in sizes:
                continue
            width, height = sizes[master]
            for line in range(max(1, round(height / ROW_HEIGHT))):
                self.mark(x, y + line * ROW_HEIGHT, width)

    def mark(self, x, y, width):
        for index in self.by_y.get(round(y, 3), []):
            x0, _, _, count = self.rows[index]
            first = int(round((x - x0) / SITE_WIDTH))
            last = int(round((x + width - x0) / SITE_WIDTH))
            for site in range(max(first, 0), min(last, count)):
                self.used[index][site] = 1

    def nearest(self, x, y, width, west=None, east=None):
        need = int(round(width / SITE_WIDTH)) + 2
        best = None
        for index, (x0, y0, orient, count) in enumerate(self.rows):
            if best and abs(y0 - y) > best[0]:
                continue
            used = self.used[index]
            run = 0
            for site in range(count):
                run = 0 if used[site] else run + 1
                if run < need:
                    continue
                left = x0 + (site - need + 2) * SITE_WIDTH
                if west is not None and left < west:
                    continue
                if east is not None and left + width > east:
                    continue
                distance = abs(left + width / 2 - x) + abs(y0 + ROW_HEIGHT / 2 - y)
                if best is None or distance < best[0]:
                    best = (distance, left, y0, orient)
        if best is None:
            raise SystemExit(f"no free sites for a cell of {width} um near ({x:.1f}, {y:.1f})")
        self.mark(best[1], best[2], width)
        return best[1:]


# SCAN CHAINS
def read_chains(path):
    groups, chains, lines = {}, {}, Path(path).read_text().splitlines()
    cfg_group = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "group":
            groups[int(words[1])] = (float(words[5]), float(words[7]))
        elif words[0] == "cfg_group":
            cfg_group = int(words[1])
        elif words[0] == "chain":
            chains[int(words[1])] = {"group": int(words[3]), "length": int(words[11]), "flops": [], "lockups": []}
        elif words[0] == "flop":
            chains[int(words[1])]["flops"].append((words[3], words[4]))
        elif words[0] == "lockup":
            chains[int(words[1])]["lockups"].append((int(words[2]), words[3]))
    for number, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"chain {number} lists {len(chain['flops'])} flops for its length {chain['length']}")
    return lines, groups, cfg_group, chains


def write_chains(path, lines, chains, cfg_flops):
    header = [line for line in lines if line.startswith("#") or line.split()[:1] in (["design"], ["select"])]
    rest = [line for line in lines if line.split()[:1] in (["group"], ["cfg_group"])]
    with open(path, "w") as output:
        output.write("\n".join(header) + "\n")
        for line in rest:
            words = line.split()
            if words[0] == "group":
                group = int(words[1])
                words[9] = str(sum(1 for chain in chains.values() if chain["group"] == group
                                   for flop in chain["flops"]))
            elif words[0] == "cfg_group":
                words[5] = str(int(words[5]) + cfg_flops)
            output.write(" ".join(words) + "\n")
        for number in sorted(chains):
            chain = chains[number]
            length = len(chain["flops"])
            output.write(f"chain {number} group {chain['group']} clock shift_clk{chain['group']} in scan_in[{number}] "
                         f"out scan_out[{number}] length {length} inversion {length % 2} "
                         f"lockups {len(chain['lockups'])}\n")
            for position, (name, tree) in enumerate(chain["flops"], 1):
                output.write(f"flop {number} {position} {name} {tree}\n")
            for position, name in chain["lockups"]:
                output.write(f"lockup {number} {position} {name}\n")


# CHANGE LIST
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--taps", help="a file of extra or replaced taps, 'signal net' a line (for cases)")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    taps = dict(TAPS)
    if args.taps:
        for line in Path(args.taps).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                signal, net = line.split()
                taps[signal] = net
    components, rows, nets, ports, die = read_def(args.def_file)
    sizes, directions = read_sizes(args.lef)
    report = []
    pin_index = {pin: net for net, pins in nets.items() for pin in pins}

    # A tap named by a pin takes that pin's net.
    for signal, net in list(taps.items()):
        if net and net.startswith("pin:"):
            inst, pin = net[4:].rsplit("/", 1)
            taps[signal] = pin_index.get((inst, pin), f"(none on {inst}/{pin})")
            report.append(f"tap {signal} {taps[signal]} from {inst}/{pin}")
        else:
            report.append(f"tap {signal} {net}")

    # TAPS EXIST AND ARE DRIVEN
    def driver(net):
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            master = components[inst][0]
            if directions[master].get(pin) == "OUTPUT":
                return inst
        for port, port_net in ports.items():
            if port_net == net:
                return "PIN " + port
        return None

    missing = []
    for signal, net in sorted(taps.items()):
        if net is None or net not in nets:
            missing.append(f"{signal}: net {net} does not exist in the 1.0 database")
        elif driver(net) is None:
            missing.append(f"{signal}: net {net} has no driver in the 1.0 database")
    if missing:
        for line in missing:
            print("FAIL tap " + line, file=sys.stderr)
        raise SystemExit(f"{len(missing)} taps are not nets of the 1.0 database")

    # SIGNALS TO NETS
    produced = {}
    for name, master, inputs, (pin, signal) in CELLS:
        produced[signal] = f"close_held_{name}"
    for flop in FLOPS:
        produced["!" + flop["name"]] = f"close_held_{flop['short']}_qn"

    def net_of(signal):
        if signal in produced:
            return produced[signal]
        if signal in taps:
            return taps[signal]
        raise SystemExit(f"signal {signal} is neither a tap nor made by a new cell")

    for name, master, inputs, output in CELLS:
        for signal in inputs.values():
            net_of(signal)
    for flop in FLOPS:
        net_of(flop["d"])
    for inst, pin, signal in REWIRED:
        if inst not in components:
            raise SystemExit(f"rewired cell {inst} is not in the 1.0 database")
        net_of(signal)

    # PLACEMENT
    sites = Sites(rows, components, sizes)
    position = {}

    def centre_of_net(net):
        points = []
        for inst, pin in nets.get(net, []):
            if inst in components:
                master, x, y, _ = components[inst]
                width, height = sizes.get(master, (0, 0))
                points.append((x + width / 2, y + height / 2))
        return points

    lines, groups, cfg_group, chains = read_chains(args.chains)
    placed = []
    touching = defaultdict(list)

    # The aim is the mean over the cell's nets of each net's own centre, so that a net with many
    # pins weighs as much as a net with two.
    def target(item_nets):
        centres = []
        for net in item_nets:
            points = list(touching.get(net, []))
            if net in taps.values():
                points += centre_of_net(net)
            if points:
                centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
        if not centres:
            return None
        return (sum(p[0] for p in centres) / len(centres), sum(p[1] for p in centres) / len(centres))

    def place(name, master, item_nets, west=None, east=None, near=None):
        point = near or target(item_nets)
        width = sizes[master][0]
        x, y, orient = sites.nearest(point[0], point[1], width, west, east)
        centre = (x + width / 2, y + ROW_HEIGHT / 2)
        position[name] = centre
        for net in item_nets:
            touching[net].append(centre)
        placed.append((name, master, x, y, "R0" if orient == "N" else "MX"))
        report.append(f"place {name} {master} at ({x:.3f}, {y:.3f}), aimed at ({point[0]:.1f}, {point[1]:.1f})")

    # Each pass places what connects to something already placed, cells in list order.
    flop_master = "SDFHx1_ASAP7_75t_R"
    items = [(cell[0], cell[1], [net_of(s) for s in cell[2].values()] + [net_of(cell[3][1])], None)
             for cell in CELLS]
    items += [(flop["name"], flop_master, [net_of(flop["d"]), net_of("!" + flop["name"])], flop) for flop in FLOPS]
    while items:
        progress = False
        for item in list(items):
            name, master, item_nets, flop = item
            # A flop aims at its input logic only. It drives the far side through its QN.
            point = target(item_nets if flop is None else item_nets[:1])
            if point is None:
                continue
            if flop is None:
                place(name, master, item_nets)
            else:
                west, east = groups[cfg_group if flop["group"] == "cfg" else flop["group"]]
                near = (min(max(point[0], west + 2.0), east - 2.0), point[1])
                place(name, master, item_nets, west + 1.0, east - 1.0, near)
            items.remove(item)
            progress = True
        if not progress:
            raise SystemExit(f"{[item[0] for item in items]} connect to nothing placed")

    # SCAN INSERTION
    # Each new flop goes to the scan-in end of a shortest chain of its group, so that lengths still
    # differ by one at most. A cfg_clk flop ahead of an rclk flop gets a lockup latch, as in 1.0.
    def nearest_pin(x, y, wanted):
        best = None
        for inst, (master, cx, cy, _) in components.items():
            if not wanted(inst, master):
                continue
            distance = abs(cx - x) + abs(cy - y)
            if best is None or distance < best[0]:
                best = (distance, inst)
        return best[1]

    def pin_net(inst, pin):
        if (inst, pin) not in pin_index:
            raise SystemExit(f"{inst}/{pin} is on no net")
        return pin_index[(inst, pin)]

    tree_of = {}
    for chain in chains.values():
        for name, tree in chain["flops"]:
            tree_of[name] = (tree, chain["group"])
    connections = []
    new_nets = sorted(set(produced.values()))
    lockups = []
    for flop in FLOPS:
        group = cfg_group if flop["group"] == "cfg" else flop["group"]
        tree = "cfg_clk" if flop["group"] == "cfg" else "rclk"
        shortest = min(len(chain["flops"]) for chain in chains.values())
        candidates = [number for number, chain in chains.items()
                      if chain["group"] == group and len(chain["flops"]) == shortest]
        if not candidates:
            raise SystemExit(f"group {group} has no chain of the shortest length {shortest} for {flop['name']}")
        x, y = position[flop["name"]]

        def first_distance(number):
            first = chains[number]["flops"][0][0]
            return abs(components[first][1] - x) + abs(components[first][2] - y)

        number = min(candidates, key=first_distance)
        chain = chains[number]
        first = chain["flops"][0][0]
        scan_in = pin_net(first, "SI")
        qn_net = net_of("!" + flop["name"])
        clock_source = nearest_pin(x, y, lambda inst, master: inst in tree_of and tree_of[inst] == (tree, group)
                                   and "_scan_" in pin_net(inst, "CLK"))
        clock_net = pin_net(clock_source, "CLK")
        enable_net = pin_net(nearest_pin(x, y, lambda inst, master: master.startswith("SDFH")), "SE")
        # The chain's old scan-in net ends at its first flop. A buffer there drives the new flop, so
        # that the long wire to it is a new net, which timing repair may change.
        scan_in_buffer = f"close_held_{flop['short']}_scan_buffer"
        scan_in_net = f"close_held_{flop['short']}_scan_in"
        new_nets.append(scan_in_net)
        first_x, first_y = components[first][1], components[first][2]
        place(scan_in_buffer, "BUFx4_ASAP7_75t_R", [scan_in, scan_in_net], near=(first_x, first_y))
        connections += [(scan_in_buffer, "A", scan_in), (scan_in_buffer, "Y", scan_in_net)]
        connections += [(flop["name"], "D", net_of(flop["d"])), (flop["name"], "QN", qn_net),
                        (flop["name"], "CLK", clock_net), (flop["name"], "SE", enable_net),
                        (flop["name"], "SI", scan_in_net)]
        to_first = qn_net
        if tree != tree_of[first][0]:
            latch = f"scan_lockup_chain{number}_2"
            to_first = f"{latch}_q"
            new_nets.append(to_first)
            place(latch, "DLLx1_ASAP7_75t_R", [qn_net, to_first], near=(x, y))
            connections += [(latch, "D", qn_net), (latch, "CLK", clock_net), (latch, "Q", to_first)]
            lockups.append((number, latch))
        REWIRED_SCAN = (first, "SI", to_first)
        connections.append(REWIRED_SCAN)
        chain["lockups"] = [(position_ + 1, name) for position_, name in chain["lockups"]]
        if to_first != qn_net:
            chain["lockups"].insert(0, (1, latch))
        chain["flops"].insert(0, (flop["instance"], tree))
        report.append(f"scan {flop['name']} at the scan-in end of chain {number} (group {group}), "
                      f"clock {clock_net} as {clock_source}, enable {enable_net}")

    for name, master, inputs, (pin, signal) in CELLS:
        for input_pin, input_signal in inputs.items():
            connections.append((name, input_pin, net_of(input_signal)))
        connections.append((name, pin, net_of(signal)))
    for inst, pin, signal in REWIRED:
        connections.append((inst, pin, net_of(signal)))

    lengths = sorted(len(chain["flops"]) for chain in chains.values())
    if lengths[-1] - lengths[0] > 1:
        raise SystemExit(f"chain lengths now run from {lengths[0]} to {lengths[-1]}")
    write_chains(args.chains_out, lines, chains, sum(1 for flop in FLOPS if flop["group"] == "cfg"))

    # OPENROAD COMMANDS
    # The database keeps the netlist's escaped brackets in instance names, and a name without them
    # reads as a bus bit in the DEF and the SPEF, so new names are escaped the same way.
    def database_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    instance_names = {flop["name"]: flop["instance"] for flop in FLOPS}
    with open(args.changes, "w") as output:
        output.write("# Generated by eco/close_held/changes.py from the 1.0 database and its scan chains\n")
        output.write("set block [ord::get_db_block]\nset db [ord::get_db]\nset dbu [$block getDefUnits]\n")
        for net in new_nets:
            output.write(f"eco_new_net {{{net}}}\n")
        for name, master, x, y, orient in placed:
            instance = instance_names.get(name, name)
            output.write(f"eco_new_cell {{{database_name(instance)}}} {master} {x:.3f} {y:.3f} {orient}\n")
        for inst, pin, net in connections:
            output.write(f"eco_connect {{{database_name(instance_names.get(inst, inst))}}} {pin} {{{net}}}\n")

    report.append(f"cells {len(placed)}")
    report.append(f"flops {len(FLOPS)}")
    report.append(f"lockups {len(lockups)}")
    report.append(f"taps {len(taps)}")
    report.append(f"chain_lengths {lengths[0]} {lengths[-1]}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[-5:]))


if __name__ == "__main__":
    main()
