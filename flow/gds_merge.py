#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    platform = os.path.abspath(args.platform)

    # READER SETTINGS
    # The layer map comes from the kit's technology file. Its LEF paths count from the DEF's folder,
    # which would lose the vias of a DEF written elsewhere, so every LEF is named here in full.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
        "fakeregfile_64x64.lef")]

    # CELL LAYOUTS
    # Cells take their layout from the kit's GDS, never from their LEF abstracts.
    cell_layouts = []
    for flavour in ("R", "L", "SL"):
        layout = db.Layout()
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2

    design = db.Layout()
    design.read(args.def_file, options)
    top = design.top_cell()
    if top is None:
        sys.exit(f"gds_merge.py: {args.def_file} gave no top cell")

    # CELLS WITHOUT LAYOUT
    # Only cells named by --allow-empty may stay empty; sign-off treats those as black boxes.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = {design.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used
                   if design.cell(name).bbox().empty() and not (allowed and allowed.fullmatch(name)))
    kept_empty = sorted(name for name in used if design.cell(name).bbox().empty() and name not in empty)
    if empty:
        sys.exit(f"gds_merge.py: {len(empty)} cells have no layout: {', '.join(empty[:10])}")

    # Dates in the GDS header would make every merge differ.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    design.write(args.output, options)
    print(f"gds_merge: {len(used)} cells under {top.name}, {len(kept_empty)} left empty: {', '.join(kept_empty)}")
    print(f"gds_merge: wrote {args.output}, top cell {top.name}, box {top.dbbox()}")


if __name__ == "__main__":
    main()
