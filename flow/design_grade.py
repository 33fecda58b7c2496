"""Write the design description of one rclk grade from design.json."""

import argparse
import json
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Only the rclk line changes, so the two files compare line by line.
    text = Path(args.design).read_text()
    rclk = re.compile(r'\{"port": "rclk", "period_ns": [0-9.]+, "target_ns": [0-9.]+\}')
    if len(rclk.findall(text)) != 1:
        raise SystemExit(f"{args.design} does not hold exactly one rclk line")
    text = rclk.sub(f'{{"port": "rclk", "period_ns": {args.period_ns}, "target_ns": {args.period_ns}}}', text)

    design = json.loads(text)
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "rclk"]
    if periods != [args.period_ns]:
        raise SystemExit(f"rclk period {periods} after the change, not {args.period_ns}")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
