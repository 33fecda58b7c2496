import argparse
import csv
import fnmatch
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def main():
    parser = argparse.ArgumentParser(description="per-instance power taken to another clock rate")
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--from-mhz", type=float, required=True)
    parser.add_argument("--to-mhz", type=float, required=True)
    parser.add_argument("--dynamic", action="append", default=[], metavar="PATTERN=FACTOR",
                        help="further factor on the dynamic power of instances whose name or cell matches")
    parser.add_argument("--leakage", action="append", default=[], metavar="PATTERN=FACTOR",
                        help="further factor on the leakage of instances whose cell matches")
    args = parser.parse_args()

    def rules(items):
        parsed = []
        for item in items:
            pattern, _, factor = item.rpartition("=")
            parsed.append((pattern, float(factor)))
        return parsed

    dynamic_rules = rules(args.dynamic)
    leakage_rules = rules(args.leakage)
    rate = args.to_mhz / args.from_mhz

    totals = {"dynamic_in": 0.0, "leakage_in": 0.0, "dynamic_out": 0.0, "leakage_out": 0.0}
    changed = {item: 0 for item in args.dynamic + args.leakage}
    with open(args.power) as source, open(args.out, "w", newline="") as target:
        reader = csv.reader(source, delimiter="\t")
        writer = csv.writer(target, delimiter="\t", lineterminator="\n")
        if next(reader) != HEADER:
            sys.exit(f"{args.power} does not start with {' '.join(HEADER)}")
        writer.writerow(HEADER)
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                sys.exit(f"{args.power}: cannot read line {number}")
            name, cell = row[0], row[1]
            try:
                internal, switching, leakage = (float(value) for value in row[2:5])
            except ValueError:
                sys.exit(f"{args.power}: cannot read line {number}")
            totals["dynamic_in"] += internal + switching
            totals["leakage_in"] += leakage

            # Dynamic power follows the clock rate, leakage does not.
            factor = rate
            for (pattern, extra), item in zip(dynamic_rules, args.dynamic):
                if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(cell, pattern):
                    factor *= extra
                    changed[item] += 1
                    break
            leak_factor = 1.0
            for (pattern, extra), item in zip(leakage_rules, args.leakage):
                if fnmatch.fnmatchcase(cell, pattern):
                    leak_factor = extra
                    changed[item] += 1
                    break
            internal, switching, leakage = internal * factor, switching * factor, leakage * leak_factor
            totals["dynamic_out"] += internal + switching
            totals["leakage_out"] += leakage
            writer.writerow([name, cell, f"{internal:.6e}", f"{switching:.6e}", f"{leakage:.6e}",
                             f"{internal + switching + leakage:.6e}"])

    print(f"scale-power: {args.from_mhz:g} to {args.to_mhz:g} MHz, dynamic {totals['dynamic_in'] * 1e3:.2f} to "
          f"{totals['dynamic_out'] * 1e3:.2f} mW, leakage {totals['leakage_in'] * 1e3:.2f} to "
          f"{totals['leakage_out'] * 1e3:.2f} mW, total {(totals['dynamic_out'] + totals['leakage_out']) * 1e3:.2f} mW")
    for item, count in changed.items():
        if count == 0:
            sys.exit(f"scale-power: {item} matches no instance")
        print(f"scale-power: {item} on {count} instances")


if __name__ == "__main__":
    main()
