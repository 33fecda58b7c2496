"""Windows that sign-off's DRC would draw for each seed, without running the deck.

A draw writes all its window files before the deck runs on any of them. Each seed's run is stopped
once that many files stand still, its windows are found as the tally finds them, and its folder is
deleted. A screened seed checks nothing: only draws that run in full count. With --pick, seeds are
chosen from a screening file, rarest window first, until every window is drawn.
"""

import argparse
import os
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from drc_windows import window_of

SETTLE_S = 5
TIMEOUT_S = 900


def screen(seed, args, width, height):
    out = Path(args.scratch) / str(seed)
    shutil.rmtree(out, ignore_errors=True)
    command = [args.signoff, "run", args.config, "--only", "drc", "-j", "1", "--out", str(out)]
    if seed != "default":
        command[5:5] = ["--seed", str(seed)]
    with open(f"{out}.log", "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    start = time.time()
    last = None
    try:
        while True:
            time.sleep(1)
            files = sorted((out / "drc").glob("window*.gds"))
            sizes = tuple(path.stat().st_size for path in files) if len(files) == args.windows else None
            if sizes and sizes == last and time.time() - settled >= SETTLE_S:
                break
            if sizes != last:
                last, settled = sizes, time.time()
            if process.poll() is not None:
                raise RuntimeError(f"seed {seed}: the run ended before its windows were cut, see {out}.log")
            if time.time() - start > TIMEOUT_S:
                raise RuntimeError(f"seed {seed}: no {args.windows} window files after {TIMEOUT_S} s")
    finally:
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
    windows = sorted(window_of(path, width, height)[:2] for path in files)
    shutil.rmtree(out, ignore_errors=True)
    os.remove(f"{out}.log")
    return seed, windows


def read_screening(path):
    draws = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] != "seed" or not words[1].endswith(":"):
            sys.exit(f"FAIL {path}:{number} cannot read '{line}'")
        draws[words[1][:-1]] = {tuple(int(value) for value in word.split(",")) for word in words[2:]}
    return draws


def pick(args):
    draws = read_screening(args.screening)
    every = {(column, line) for column in range(args.columns) for line in range(args.lines)}
    chosen = []
    drawn = set()
    for seed in args.keep:
        if seed not in draws:
            sys.exit(f"FAIL seed {seed} is not in {args.screening}")
        chosen.append(seed)
        drawn |= draws[seed]

    # The rarest window still missing first, by the seed that draws most other missing windows.
    while drawn != every:
        missing = every - drawn
        holders = {window: [seed for seed in draws if window in draws[seed]] for window in missing}
        rare = min(sorted(missing), key=lambda window: len(holders[window]))
        if not holders[rare]:
            left = " ".join(f"{column},{line}" for column, line in sorted(window for window in missing
                                                                         if not holders[window]))
            sys.exit(f"FAIL no screened seed draws {left}")
        seed = max(holders[rare], key=lambda name: len(draws[name] & missing))
        chosen.append(seed)
        drawn |= draws[seed]
        print(f"seed {seed}: {len(draws[seed])} windows, {len(drawn)} in all")
    print("seeds " + " ".join(chosen))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--lines", type=int, required=True)
    parser.add_argument("--windows", type=int, default=55, help="windows a draw")
    parser.add_argument("--config", help="sign-off configuration")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--scratch", default="build/signoff/drc_screen")
    parser.add_argument("--seeds", help="seeds and ranges of seeds, as 1-34,47,55")
    parser.add_argument("--default", action="store_true", help="screen the draw without a seed too")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--pick", action="store_true", help="choose seeds from --screening")
    parser.add_argument("--screening", help="screening output, for --pick")
    parser.add_argument("--keep", nargs="*", default=[], help="seeds that are run anyway, for --pick")
    args = parser.parse_args()
    if args.pick:
        return pick(args)

    width, height = args.die[0] / args.columns, args.die[1] / args.lines
    seeds = ["default"] if args.default else []
    for part in args.seeds.split(","):
        first, _, last = part.partition("-")
        seeds += list(range(int(first), int(last or first) + 1))
    Path(args.scratch).mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(args.jobs) as pool:
        for seed, windows in pool.map(lambda seed: screen(seed, args, width, height), seeds):
            print(f"seed {seed}: " + " ".join(f"{column},{line}" for column, line in windows), flush=True)


if __name__ == "__main__":
    main()
