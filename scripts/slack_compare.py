#!/usr/bin/env python3
"""Setup and hold slack of every mode and corner from two sign-off runs' report.json, side by side."""
import argparse
import json
import re
import sys
from pathlib import Path

KINDS = ("setup", "hold")


def slacks(out):
    path = Path(out) / "report.json"
    if not path.is_file():
        sys.exit(f"slack_compare: no {path}")
    check = json.loads(path.read_text())["checks"].get("slack")
    if not check or not check.get("items"):
        sys.exit(f"slack_compare: {path} has no slack check")
    found = {}
    for item in check["items"]:
        kind, _, rest = item["name"].partition("/")
        if kind not in KINDS:
            continue
        match = re.match(r"(-?[\d.]+) ns", item["text"])
        if not match:
            sys.exit(f"slack_compare: cannot read '{item['text']}' in {path}")
        found[(kind, rest)] = float(match.group(1))
    if not found:
        sys.exit(f"slack_compare: no setup or hold item in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="the first sign-off run's output folder")
    parser.add_argument("after", help="the second sign-off run's output folder")
    args = parser.parse_args()
    before, after = slacks(args.before), slacks(args.after)
    if set(before) != set(after):
        sys.exit(f"slack_compare: the runs time different modes or corners: {sorted(set(before) ^ set(after))}")
    print(f"{'kind':6} {'mode/corner':28} {'before':>9} {'after':>9} {'change':>8}")
    for key in sorted(before, key=lambda key: (KINDS.index(key[0]), key[1])):
        print(f"{key[0]:6} {key[1]:28} {before[key]:+9.3f} {after[key]:+9.3f} {after[key] - before[key]:+8.3f}")


if __name__ == "__main__":
    main()
