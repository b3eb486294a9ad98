#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Worst setup and hold path of each mode at its tightest corner, from a sign-off run's timing reports.


def paths(report):
    text = report.read_text()
    blocks = re.split(r"(?m)^Startpoint: ", text)[1:]
    if not blocks:
        sys.exit(f"worst_paths: no path in {report}")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"(?m)^Endpoint: (\S+)", block)
        group = re.search(r"(?m)^Path Group: (\S+)", block)
        slack = re.search(r"(?m)^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        arrival = re.search(r"(?m)^\s+(-?[\d.]+)\s+data arrival time", block)
        if not (end and group and slack and arrival):
            sys.exit(f"worst_paths: a path in {report} could not be read")
        yield float(slack.group(1)), start, end.group(1), group.group(1), float(arrival.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="the sign-off run's output folder")
    args = parser.parse_args()
    timing = Path(args.signoff_out) / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        sys.exit(f"worst_paths: no timing reports under {timing}")
    for mode in modes:
        for check in ("setup", "hold"):
            worst = None
            for report in sorted((timing / mode).glob(f"*/{check}.rpt")):
                for found in paths(report):
                    if worst is None or found[0] < worst[0]:
                        worst = found + (report.parent.name,)
            if worst is None:
                sys.exit(f"worst_paths: no {check} report for {mode}")
            slack, start, end, group, arrival, corner = worst
            print(f"{mode:6s} {check:5s} {corner:16s} {slack:+8.3f} ns  {group:14s} {start} -> {end} "
                  f"(arrival {arrival:.3f} ns)")


if __name__ == "__main__":
    main()
