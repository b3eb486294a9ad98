#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "p2c", "L_HI", "L_LO"}
FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
LOCKUP = "sg13g2_dllrq_1"

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")


def fail(message):
    print(f"FAIL scan_shift_chains: {message}")
    sys.exit(1)


def netlist_name(chain_name):
    name = chain_name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name


def read_netlist(path):
    cells = {}
    drivers = {}
    with open(path) as netlist:
        text = netlist.read()
    for match in instance_pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(pin_pattern.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return cells, drivers


# Whether a clock pin sees clk inverted in test mode, traced back through the tree to the clk pad.
def clock_inverted(net, cells, drivers):
    inverted = False
    for _ in range(200):
        if net not in drivers:
            fail(f"clock net {net} has no driver")
        cell, pins = cells[drivers[net]]
        if cell == "sg13g2_IOPadIn":
            return inverted
        if cell.startswith("sg13g2_mux2_"):
            # test_mode selects A1, the test clock, on both clock muxes.
            net = pins["A1"]
        elif cell.startswith("sg13g2_slgcp_"):
            net = pins["CLK"]
        elif cell.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = pins["A"]
        elif cell.startswith("sg13g2_buf_"):
            net = pins["A"]
        else:
            fail(f"clock net {net} is driven by {cell} {drivers[net]}")
    fail(f"clock net {net} is deeper than 200 cells")


def next_time(time, phase):
    return math.floor(time - phase) + 1 + phase


# Shift latency in periods, with times counted in periods from a rising edge of clk. A flop takes its bit at the
# first active edge after it arrives, and a lockup latch passes it at once or as soon as it opens.
def chain_latency(elements, drive, strobe):
    time = drive
    for kind, inverted in elements:
        edge = 0.5 if inverted else 0.0
        if kind == "flop":
            time = next_time(time, edge)
        else:
            opens = 0.0 if inverted else 0.5
            if (time - opens) % 1.0 >= 0.5:
                time = next_time(time, opens)
    return math.floor(time - strobe) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--drive", type=float, required=True)
    parser.add_argument("--strobe", type=float, required=True)
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    if not cells:
        fail(f"no cells read from {args.netlist}")

    chains = {}
    with open(args.chains) as chain_file:
        for number, line in enumerate(chain_file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) not in (2, 3) or not fields[1].isdigit() or fields[2:] not in ([], ["lockup"]):
                fail(f"{args.chains}:{number}: cannot read '{line.strip()}'")
            name = netlist_name(fields[0])
            if name not in cells:
                fail(f"{args.chains}:{number}: {fields[0]} is not in the netlist")
            cell, pins = cells[name]
            kind = "lockup" if fields[2:] else "flop"
            if (kind == "flop" and cell not in FLOPS) or (kind == "lockup" and cell != LOCKUP):
                fail(f"{args.chains}:{number}: {fields[0]} is a {cell}")
            clock = pins["CLK" if kind == "flop" else "GATE_N"]
            chains.setdefault(int(fields[1]), []).append((kind, clock_inverted(clock, cells, drivers)))
    if sorted(chains) != list(range(len(chains))):
        fail(f"chain numbers {sorted(chains)} are not consecutive from 0")

    for chain, elements in sorted(chains.items()):
        count = Counter(elements)
        latency = chain_latency(elements, args.drive / args.period, args.strobe / args.period)
        print(chain, count[("flop", False)] + count[("flop", True)], count[("lockup", False)] + count[("lockup", True)],
              count[("flop", True)], latency)


if __name__ == "__main__":
    main()
