#!/usr/bin/env python3
"""Writes doc/pinmap.rst from flow/pads.csv and the port reports of scripts/pinmap_timing.py."""
import argparse
import csv
import pathlib
import re
import sys
import textwrap

root = pathlib.Path(__file__).resolve().parent.parent
SUPPLIES = ("VDD", "VSS", "IOVDD", "IOVSS")
MODES = ("func", "shift")
ROLES = ("slow", "fast")
TIMING_TITLE = "I/O timing through the pads"
NUMBER = r"(-?\d+\.\d+)"


class ReportError(Exception):
    pass


# PATH REPORTS
def read_path(text, port, where):
    lines = text.splitlines()
    arrival_at = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival_at is None:
        raise ReportError(f"{where}: {port} has no data arrival time")
    path = {"text": text, "clock": None, "bound": None, "budget": None, "pad": None}
    for line in lines[:arrival_at]:
        found = re.match(r"^\s+" + NUMBER + r"\s+" + NUMBER + r"\s+clock (\S+) \((rise|fall) edge\)", line)
        if found and path["clock"] is None:
            path["clock"] = (found.group(3), found.group(4), float(found.group(2)))
        found = re.match(r"^\s+" + NUMBER + r"\s+" + NUMBER + r"\s+[v^]\s+input external delay", line)
        if found:
            path["budget"] = float(found.group(1))
        found = re.match(r"^\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER
                         + r"\s+[v^]\s+(u_pad_\S+)/(pad|p2c) \((sg13g2_IOPad\w+)\)", line)
        if found:
            path["pad"] = {"instance": found.group(5), "cell": found.group(7), "load": float(found.group(1)),
                           "slew": float(found.group(2)), "delay": float(found.group(3))}
    capture_clock = None
    for line in lines[arrival_at + 1:]:
        found = re.match(r"^\s+" + NUMBER + r"\s+" + NUMBER + r"\s+clock (\S+) \((rise|fall) edge\)", line)
        if found and capture_clock is None:
            capture_clock = (found.group(3), found.group(4), float(found.group(2)))
        found = re.match(r"^\s+" + NUMBER + r"\s+" + NUMBER + r"\s+(max|min)_delay\s*$", line)
        if found:
            path["bound"] = float(found.group(1))
        found = re.match(r"^\s+" + NUMBER + r"\s+" + NUMBER + r"\s+output external delay", line)
        if found:
            path["budget"] = -float(found.group(1))
    if path["budget"] is not None and path["bound"] is None and "output port" in text.split("Endpoint:")[-1][:200]:
        path["clock"] = capture_clock
    for name in ("required", "arrival"):
        found = re.findall(r"^\s+" + NUMBER + r"\s+data " + name + " time", text, re.M)
        if not found:
            raise ReportError(f"{where}: {port} has no data {name} time")
        path[name] = float(found[0])
    found = re.search(r"^\s+" + NUMBER + r"\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not found:
        raise ReportError(f"{where}: {port} has no slack")
    path["slack"] = float(found.group(1))
    if path["budget"] is None:
        raise ReportError(f"{where}: {port} has no external delay")
    if path["pad"] is None:
        raise ReportError(f"{where}: {port} does not pass a pad cell")
    if path["clock"] is None and path["bound"] is None:
        raise ReportError(f"{where}: {port} has neither a clock edge nor a bound")
    return path


def read_unconstrained(text, port, where):
    found = re.search(r"^Endpoint: (\S+) \(([^)]*)\)", text, re.M)
    if not found or "(Path is unconstrained)" not in text:
        raise ReportError(f"{where}: {port} has no path, checked or unconstrained")
    return {"endpoint": found.group(1), "kind": found.group(2)}


def read_session(path):
    text = path.read_text()
    lines = text.splitlines()
    if not lines or not lines[0].startswith("SESSION ") or lines[-1].strip() != "END":
        raise ReportError(f"{path}: not a complete port report")
    mode, corner, role = lines[0].split()[1:4]
    session = {"mode": mode, "corner": corner, "role": role, "ports": {}, "limits": {}}
    blocks = re.split(r"^(?=PORT |LIMIT )", text, flags=re.M)[1:]
    for block in blocks:
        head, _, body = block.partition("\n")
        words = head.split()
        if words[0] == "LIMIT":
            session["limits"][words[1]] = float(words[2])
            continue
        name, direction, kind = words[1:4]
        port = {"direction": direction, "kind": kind, "detail": " ".join(words[4:])}
        if kind == "timed":
            checks = re.split(r"^CHECK ", body.replace("\nEND\n", "\n"), flags=re.M)[1:]
            if [check.split()[0] for check in checks] != ["max", "min"]:
                raise ReportError(f"{path}: {name} lacks its setup or hold report")
            for check in checks:
                check_head, _, report = check.partition("\n")
                side = check_head.split()[0]
                if check_head.split()[1:] == ["unconstrained"] and side == "min" and "No paths found" in report:
                    port[side] = {"unconstrained": None}
                elif check_head.split()[1:] == ["unconstrained"]:
                    port[side] = {"unconstrained": read_unconstrained(report, name, f"{path} {side}")}
                else:
                    port[side] = read_path(report, name, f"{path} {side}")
            if "unconstrained" in port["max"]:
                ending = port["max"]["unconstrained"]
                if ending["kind"] != "internal pin":
                    raise ReportError(f"{path}: {name} reaches {ending['endpoint']} ({ending['kind']}) with no budget")
        elif kind not in ("clock", "constant"):
            raise ReportError(f"{path}: {name} is of unknown kind {kind}")
        session["ports"][name] = port
    return session


def read_timing(folder, signals):
    sessions = {}
    for path in sorted(pathlib.Path(folder).glob("*/*/ports.rpt")):
        session = read_session(path)
        sessions[(session["mode"], session["role"])] = session
    for mode in MODES:
        for role in ROLES:
            session = sessions.get((mode, role))
            if session is None:
                raise ReportError(f"{folder}: no port report for {mode} at the {role} corner")
            missing = [name for name in signals if name not in session["ports"]]
            if missing:
                raise ReportError(f"{folder}: {mode} {session['corner']} has no figures for {', '.join(missing)}")
    return sessions


# TABLES
GROUPS = (("TDM", ("tdm_",)), ("ring", ("ring_",)), ("status", ("irq", "bist_pass")), ("scan", ("scan_",)),
          ("reset", ("rst_n",)))


def paragraph(text):
    return textwrap.wrap(text, 110, break_on_hyphens=False) + [""]


def budget_summary(sessions, pads):
    rows = []
    misses = []
    for label, prefixes in GROUPS:
        row = [label]
        for mode in MODES:
            for role in ROLES:
                slacks = []
                for pad in pads:
                    port = sessions[(mode, role)]["ports"][pad["signal"]]
                    if not pad["signal"].startswith(prefixes) or port["kind"] != "timed":
                        continue
                    if "unconstrained" in port["max"]:
                        continue
                    slacks.append((port["max"]["slack"], pad["signal"]))
                    if port["max"]["slack"] < 0:
                        ending = re.search(r"^Endpoint: (\S+)", port["max"]["text"], re.M)
                        misses.append("``%s`` in %s at the %s corner (%.3f ns to ``%s``)" % (
                            pad["signal"], mode, role, port["max"]["slack"], ending.group(1) if ending else "?"))
                row.append("%.3f (``%s``)" % min(slacks) if slacks else "")
        rows.append(row)
    return rows, misses


def edge(path):
    if path["bound"] is not None:
        return "%.1f ns bound" % path["bound"]
    name, direction, time = path["clock"]
    if name.endswith("'"):
        name, direction = name[:-1], {"rise": "fall", "fall": "rise"}[direction]
    return "``%s`` %s at %.3f" % (name, "rising" if direction == "rise" else "falling", time)


def timing_rows(session, pads):
    rows = []
    for pad in pads:
        port = session["ports"][pad["signal"]]
        cells = [pad["pin"], "``%s``" % pad["signal"]]
        if port["kind"] == "clock":
            cells += ["", "clock source", "", "", "", "", ""]
        elif port["kind"] == "constant":
            cells += ["", "held at %s" % port["detail"], "", "", "", "", ""]
        elif "unconstrained" in port["max"]:
            cells += ["", "untimed, ends at ``%s``" % port["max"]["unconstrained"]["endpoint"], "", "", "", "", ""]
        else:
            setup = port["max"]
            hold = port["min"]
            cells += ["%.1f" % (setup["budget"] + 0.0), edge(setup), "%.3f" % setup["pad"]["delay"],
                      "%.3f" % setup["arrival"], "%.3f" % setup["required"], "%.3f" % setup["slack"],
                      "no check" if "unconstrained" in hold else "%.3f" % hold["slack"]]
        rows.append(cells)
    return rows


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell if cell else "     -" for cell in row[1:]]
    return lines


def output_pads(sessions, role):
    figures = []
    for mode in MODES:
        for port in sessions[(mode, role)]["ports"].values():
            if port["kind"] == "timed" and port["direction"] == "output" and "pad" in port["max"]:
                figures.append(port["max"]["pad"])
    if not figures:
        raise ReportError(f"no output pad figures at the {role} corner")
    return figures


def span(values, digits):
    low, high = min(values), max(values)
    if round(low, digits) == round(high, digits):
        return "%.*f" % (digits, low)
    return "%.*f to %.*f" % (digits, low, digits, high)


def timing_section(folder, run, pads, run_note=None):
    signals = [pad["signal"] for pad in pads]
    sessions = read_timing(folder, signals)
    lines = [TIMING_TITLE, "-" * len(TIMING_TITLE), ""]
    lines += paragraph(
        "The tables give the flat timing of every signal port through its pad cell in run %s, read from the run's "
        "final database, SPEF and constraints in one OpenSTA session per mode and corner, set up as sign-off sets up "
        "its own. ``scripts/pinmap_timing.py`` writes the port reports and this generator reads them. Each port's "
        "worst setup path (``report_checks -from`` an input, ``-to`` an output) gives the board budget (the external "
        "delay), the clock edge that the budget counts from at the clock pin, the pad cell's own delay, the arrival "
        "and required times and the setup slack. The hold slack is that of the worst hold path against the 0 ns "
        "minimum budget, and no check means that the constraints leave the port without one (the reset and the "
        "crossings). Where the constraints bound a port (``set_max_delay``) instead of budgeting it, the bound "
        "stands in place of the clock edge. Inputs are driven by ``sg13g2_buf_4``, outputs load 10 pF, and times "
        "are in ns." % (run + (", " + run_note if run_note else "")))

    output = {role: output_pads(sessions, role) for role in ROLES}
    limits = {role: sessions[("func", role)]["limits"] for role in ROLES}
    for role in ROLES:
        if not limits[role]:
            raise ReportError(f"no capacitance limit of the output pads at the {role} corner")
    lines += ["Output pads", "~~~~~~~~~~~", ""]
    lines += paragraph(
        "Every output leaves through ``sg13g2_IOPadOut16mA`` into the 10 pF board load. In run %s the pad itself "
        "takes %s ns with an edge of %s ns at the slow corner (%s), and %s ns with an edge of %s ns at the fast "
        "corner (%s). The board load is above the pad's Liberty ``max_capacitance`` of %s pF at the slow corner "
        "and %s pF at the fast corner, but inside its delay and slew tables. The sign-off configuration therefore "
        "lists the eleven ``pad`` pins as macro-pin exceptions, which hold them to the range of those tables "
        "instead of the Liberty limit. Every output figure below includes these delays." % (
            run, span([pad["delay"] for pad in output["slow"]], 2), span([pad["slew"] for pad in output["slow"]], 2),
            sessions[("func", "slow")]["corner"], span([pad["delay"] for pad in output["fast"]], 2),
            span([pad["slew"] for pad in output["fast"]], 2), sessions[("func", "fast")]["corner"],
            span(list(limits["slow"].values()), 2), span(list(limits["fast"].values()), 2)))

    lines += ["Budget summary", "~~~~~~~~~~~~~~", ""]
    summary, misses = budget_summary(sessions, pads)
    lines += paragraph(
        "The worst setup slack of each group of ports in run %s, in ns, is given below. %s" % (
            run, "Every budget and bound is met." if not misses else
            "Negative slack remains on %s." % ", ".join(misses)))
    lines += list_table(["Ports"] + ["%s, %s" % (mode, role) for mode in MODES for role in ROLES], summary)
    lines.append("")

    for mode in MODES:
        for role in ROLES:
            session = sessions[(mode, role)]
            title = "%s, %s corner (%s)" % (mode, role, session["corner"])
            lines += [title, "~" * len(title), ""]
            lines += list_table(["Pin", "Signal", "Budget", "Counts from", "Pad", "Arrival", "Required",
                                 "Setup slack", "Hold slack"], timing_rows(session, pads))
            lines.append("")
    return lines


# DOCUMENT
ORDER = """\
Pad order
---------

The pad order follows the floorplan, so that every interface enters the core beside the units and clock
roots that it serves:

- The TDM ports take the south side. The TDM units sit in the spine above the first macro row, and
  ``tdm_bclk`` (pin 20) enters the spine directly below the root of its own tree. The data inputs and
  ``tdm_fsync`` lie west of it and the four 16 mA outputs east of it, behind the core ``VDD`` pad and
  ``IOVSS``.
- The ring enters on the west (``ring_clk``, ``ring_frame`` and ``ring_din``, pins 1 to 3) and leaves on
  the east (``ring_dout``, pin 39), both at the north end of their sides. Parts on a board can then stand
  in a row with short traces from each ``ring_dout`` to the next part's ``ring_din``. The ring interface
  lies at the west end of channel 3, below its three inputs.
- ``clk`` (pin 7) is the middle pad of the west side, level with channel 2, where the root of its tree
  lies. ``rst_n`` (pin 11) is on the same side. It feeds the reset synchronizers of all three domains
  and, in shift, every reset pin directly, under an 8 ns bound whose margin the summary below gives.
- The scan inputs are on the north side and the scan outputs, ``irq`` and ``bist_pass`` on the east. The
  mode pins ``test_mode`` and ``scan_en`` are static in operation and fill the south end of the west side.
- Each side carries one ``IOVDD`` and ``IOVSS`` pair for its pad drivers. The 16 core supply pads fill the
  remaining slots, so that the north side, with only four signals, carries seven of them. Their positions
  and the current that each carries are given in the power note (Power and supply, section Supply pads).
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", help="folder of the port reports that scripts/pinmap_timing.py wrote")
    parser.add_argument("--run", help="the run that the port reports come from, such as R4")
    parser.add_argument("--run-note", help="what the run laid out, put after its name where the timing section first names it")
    parser.add_argument("--output", default=str(root / "doc" / "pinmap.rst"))
    args = parser.parse_args()
    if bool(args.timing) != bool(args.run):
        parser.error("--timing and --run go together")

    rows = list(csv.DictReader(open(root / "flow" / "pads.csv")))
    output = pathlib.Path(args.output)

    lines = [
        "Package pin map",
        "===============",
        "",
        "This file is generated by ``scripts/gen_pinmap.py`` from ``flow/pads.csv``,",
        "which the RTL, the pad ring script and the floorplan check also follow, and from the port timing",
        "reports of a sign-off run. Do not edit it by hand.",
        "",
        "The package is a QFN-52 with 13 pins a side. Pins count counter-clockwise from",
        "pin 1 at the north end of the west side. Each die side carries its 13 pads in",
        "the same order as the package pins of that side.",
        "",
    ]
    lines += list_table(["Pin", "Side", "Signal", "Pad instance", "Pad cell"],
                        [[row["pin"], row["side"], "``%s``" % row["signal"], "``%s``" % row["instance"],
                          "``%s``" % row["cell"]] for row in rows])
    lines += ["", *ORDER.splitlines(), ""]

    signals = [row for row in rows if row["signal"] not in SUPPLIES]
    if args.timing:
        try:
            lines += timing_section(args.timing, args.run, signals, args.run_note)
        except (ReportError, OSError) as error:
            print(f"FAIL pin map: {error}")
            return 1
    else:
        # Without reports the timing section of the current document is kept as it stands.
        current = output.read_text() if output.exists() else ""
        start = current.find("\n%s\n%s\n" % (TIMING_TITLE, "-" * len(TIMING_TITLE)))
        if start < 0:
            print(f"FAIL pin map: {output} has no timing section to keep; give --timing and --run")
            return 1
        lines += current[start + 1:].rstrip("\n").splitlines() + [""]

    output.write_text("\n".join(lines).rstrip("\n") + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
