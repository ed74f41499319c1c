#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MARKER = re.compile(r"^violation type: (.+)$")
MARKER_DETAIL = re.compile(r"^(srcs:|bbox|comment:|type:)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def count_markers(report):
    """Router check markers by rule; any other text in the report is an error."""
    markers = {}
    for number, line in enumerate(Path(report).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        found = MARKER.match(line)
        if found:
            markers[found.group(1)] = markers.get(found.group(1), 0) + 1
        elif not MARKER_DETAIL.match(line):
            raise ValueError(f"{report}:{number}: unread line: {line[:80]}")
    return markers


def unrouted_nets(def_file):
    """Signal nets with two or more connections and no routed wiring."""
    missing = []
    inside = False
    statement = []
    with open(def_file) as lines:
        for line in lines:
            if not inside:
                if re.match(r"^NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = text.split()[1]
            pins = [pin for pin in CONNECTION.findall(text) if pin[0] != "PIN"]
            ports = [pin for pin in CONNECTION.findall(text) if pin[0] == "PIN"]
            if len(pins) + len(ports) >= 2 and "+ ROUTED" not in text:
                missing.append(name)
    if not inside:
        raise ValueError(f"{def_file} has no NETS section")
    return missing


def main():
    parser = argparse.ArgumentParser(description="Fails on router check markers or unrouted signal nets of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("reports", nargs="+", help="router check reports")
    args = parser.parse_args()

    failed = False
    for report in args.reports:
        markers = count_markers(report)
        total = sum(markers.values())
        print(f"{report}: {total} markers" + "".join(f", {rule} {count}" for rule, count in sorted(markers.items())))
        failed |= total > 0

    missing = unrouted_nets(args.def_file)
    print(f"{args.def_file}: {len(missing)} unrouted signal nets" + (": " + " ".join(missing[:10]) if missing else ""))
    failed |= bool(missing)
    if failed:
        print("FAIL the routed design has markers or unrouted nets")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
