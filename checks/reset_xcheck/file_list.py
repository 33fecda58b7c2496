#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
from scan_shift import write_models  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_xcheck_tb.sv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    if bool(args.netlist) == bool(args.rtl):
        sys.exit("reset xcheck: FAIL give either --netlist or --rtl")
    if not args.macro_model:
        sys.exit("reset xcheck: FAIL no macro models given")
    sources = args.macro_model + ([args.netlist] if args.netlist else args.rtl)
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        sys.exit(f"reset xcheck: FAIL missing {' '.join(missing)}")

    # The RTL instantiates the kit's clock gate, so both runs take the cell models. They come
    # first, so their timescale holds for the netlist.
    os.makedirs(args.out, exist_ok=True)
    models = os.path.join(args.out, "cells.v")
    write_models(args.models, models)
    sources = [models] + sources
    with open(os.path.join(args.out, "files.f"), "w") as out:
        for path in sources + [BENCH]:
            out.write(os.path.abspath(path) + "\n")
    print(f"reset xcheck: {len(sources) + 1} files in {args.out}/files.f")


if __name__ == "__main__":
    main()
