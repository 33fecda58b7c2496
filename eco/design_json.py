"""Write the design description of a patched copy, with its files under the copy's folder.

A change that gives its own list of bench runs (--bench-runs) takes it instead of the released one.
"""

import argparse
import json
from pathlib import Path

BENCH_RUNS_MAX = 12  # bench runs that sign-off takes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--bench-runs", help="the change's list of bench plusargs lines")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    prefix = args.prefix.rstrip("/")

    def moved(path):
        copy = Path(prefix) / path
        if not copy.exists():
            raise SystemExit(f"{copy} is missing from the patched copy")
        return str(copy)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # BENCH RUNS OF THE CHANGE
    if args.bench_runs:
        runs_path = Path(args.bench_runs)
        runs = json.loads(runs_path.read_text())
        if not isinstance(runs, list) or not runs or not all(isinstance(run, str) and run.strip() for run in runs):
            raise SystemExit(f"{runs_path} must hold a list of plusargs lines")
        if len(runs) > BENCH_RUNS_MAX:
            raise SystemExit(f"{runs_path} lists {len(runs)} bench runs, more than the {BENCH_RUNS_MAX} sign-off takes")
        design["bench"]["plusargs"] = runs
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
