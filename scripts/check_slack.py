#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# Own figures of a stage's timing, and the pending key that may hold each one open
# (the stage's name goes in front, as in placed_hold_slack).
FIGURES = {
    "setup_wns_ps": "setup_slack",
    "hold_wns_ps": "hold_slack",
}


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Fails on negative slack of a stage that the pending list does not hold open.")
    parser.add_argument("timing_json")
    parser.add_argument("pending")
    args = parser.parse_args()

    figures = json.loads(Path(args.timing_json).read_text())
    listed = pending_keys(args.pending)
    failed = False
    stage = figures.get("stage")
    if not stage:
        print(f"FAIL {args.timing_json} names no stage")
        return 1
    for figure, suffix in FIGURES.items():
        key = f"{stage}_{suffix}"
        if figure not in figures:
            print(f"FAIL {args.timing_json} has no {figure}")
            failed = True
            continue
        slack = float(figures[figure])
        if slack < 0 and key not in listed:
            print(f"FAIL {figure} is {slack:.1f} ps and {key} is not pending")
            failed = True
        elif slack >= 0 and key in listed:
            print(f"FAIL {key} is pending but {figure} is {slack:.1f} ps: remove the row")
            failed = True
        else:
            state = "pending" if slack < 0 else "met"
            print(f"{figure}: {slack:.1f} ps ({state})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
