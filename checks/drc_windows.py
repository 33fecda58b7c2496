"""Windows that a DRC output folder holds, from the shapes of each window's GDS.

The die is cut into columns and lines of about 10 um. Each window file holds every shape that
touches its window enlarged by a margin, so the window is the one that the most shapes touch.
"""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import klayout.db as db

MARGIN_UM = 0.6


def window_of(path, width, height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise ValueError(f"{path} holds no shapes")
    centres_x = sorted((left + right) / 2 for left, _, right, _ in boxes)
    centres_y = sorted((bottom + top) / 2 for _, bottom, _, top in boxes)
    middle_x = int(centres_x[len(centres_x) // 2] // width)
    middle_y = int(centres_y[len(centres_y) // 2] // height)
    best = None
    for column in range(middle_x - 1, middle_x + 2):
        for line in range(middle_y - 1, middle_y + 2):
            x0, y0 = column * width - MARGIN_UM, line * height - MARGIN_UM
            x1, y1 = x0 + width + 2 * MARGIN_UM, y0 + height + 2 * MARGIN_UM
            touching = sum(1 for left, bottom, right, top in boxes
                           if left <= x1 and right >= x0 and bottom <= y1 and top >= y0)
            if best is None or touching > best[0]:
                best = (touching, column, line)
    touching, column, line = best
    return column, line, touching / len(boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="DRC output folders (drc/ of a sign-off run)")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--lines", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--every", action="store_true", help="fail unless every window was drawn")
    args = parser.parse_args()
    width, height = args.die[0] / args.columns, args.die[1] / args.lines

    seen = set()
    pool = Pool(args.jobs)
    for folder in args.folders:
        files = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if not files:
            sys.exit(f"FAIL {folder} holds no window files")
        windows = []
        found = pool.starmap(window_of, [(path, width, height) for path in files])
        for path, (column, line, share) in zip(files, found):
            if share < 0.95:
                sys.exit(f"FAIL {path}: the best square holds only {100 * share:.1f}% of the shapes")
            windows.append((column, line))
        new = set(windows) - seen
        seen |= set(windows)
        print(f"{folder}: {len(windows)} windows, {len(new)} not drawn before, {len(seen)} in all")
        print("  " + " ".join(f"{column},{line}" for column, line in sorted(windows)))

        # MARKERS BY RULE
        markers = Path(folder) / "violations.txt"
        if not markers.exists():
            sys.exit(f"FAIL {markers} is missing")
        rules = {}
        for number, line in enumerate(markers.read_text().splitlines(), 1):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"FAIL {markers}:{number} is not a rule and a box: {line}")
            rules[words[0]] = rules.get(words[0], 0) + 1
        print("  markers " + " ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))
    total = args.columns * args.lines
    missing = sorted(set((c, l) for c in range(args.columns) for l in range(args.lines)) - seen)
    print(f"windows drawn {len(seen)} of {total}")
    if missing:
        print("not drawn: " + " ".join(f"{column},{line}" for column, line in missing))
        if args.every:
            sys.exit(f"FAIL {len(missing)} windows were never drawn")


if __name__ == "__main__":
    main()
