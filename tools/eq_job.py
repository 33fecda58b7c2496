#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys


def demote_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eq_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eq_job: the netlist has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text)
        if count != 1:
            sys.exit(f"eq_job: found {count} output declarations of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="run folder, a real path")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    run = pathlib.Path(options.run)
    if run.resolve() != run.absolute():
        sys.exit(f"eq_job: {run} passes through a symbolic link")
    inputs = run / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    netlist = pathlib.Path(options.netlist).read_text()
    (inputs / "net.v").write_text(demote_ports(netlist, options.top, options.remove_port))

    hints = []
    if options.hints:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(options.hints, inputs / "stages")
        hints = ["in/stages"]

    constants = ", ".join(item.replace("=", ": ") for item in options.constant)
    libraries = ", ".join(f"'{library}'" for library in options.lib)
    clocks = ", ".join(f"'{clock}'" for clock in options.clock)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        # The RTL reads a skid entry past SKID_DEPTH as unknown, and synthesis may fill it with
        # anything, so an x of the RTL matches either value (as the sign-off rtl check takes it).
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        # Several clocks: glitches and crossings are left to the crossing checks.
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: [{', '.join(repr(hint) for hint in hints)}]",
        f"budget_wall_s: {options.budget}",
        f"threads: {options.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (run / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
