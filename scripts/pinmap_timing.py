#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
SUPPLIES = ("VDD", "VSS", "IOVDD", "IOVSS")
MODES = ("func", "shift")
ROLES = ("slow", "fast")

# Each session is set up as sign-off set up its own for that mode and corner: the same Liberty, database, SPEF and
# SDC, propagated clocks, on-chip variation and recovery checks. Only the reports differ.
SESSION = r"""
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb

proc read_parasitics {} {
    if {$::so::spef eq ""} { error "the sign-off session read no SPEF" }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
}
read_parasitics

if {[info exists ::so::helper] && $::so::helper ne ""} { source $::so::helper }
set ::clock_tree_built 1
dict for {name value} $::so::vars { set ::$name $value; set ::env($name) $value }
cd $::so::root
foreach file $::so::sdc { source $file }
cd $work
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An SDC that asked for an arrival leaves reduced net models behind, so the parasitics are read again.
read_parasitics
set_cmd_units -time ns -capacitance pF

# PORT REPORTS
set report [open ports.rpt w]
puts $report "SESSION $mode $corner $role"
foreach {name direction} $ports {
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    set value [sta::pin_sim_logic_value $pin]
    if {[sta::is_clock_src $pin]} {
        puts $report "PORT $name $direction clock [join [lmap clock [get_property $pin clocks] { get_full_name $clock }] ,]"
        continue
    }
    if {$value in {0 1}} {
        puts $report "PORT $name $direction constant $value"
        continue
    }
    set through [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
    puts $report "PORT $name $direction timed"
    foreach side {max min} {
        sta::redirect_string_begin
        report_checks -path_delay $side {*}$through -format full_clock_expanded -fields {slew cap} -digits 3
        set text [sta::redirect_string_end]
        # With no checked path, the unconstrained one shows where the port's paths end.
        if {[string match "*No paths found*" $text]} {
            sta::redirect_string_begin
            report_checks -path_delay $side {*}$through -unconstrained -format full -digits 3
            set text [sta::redirect_string_end]
            puts $report "CHECK $side unconstrained"
        } else {
            puts $report "CHECK $side"
        }
        puts $report $text
    }
}
puts $report "END"
close $report
"""


def signoff_sessions(signoff_out):
    sessions = {}
    for script in sorted(pathlib.Path(signoff_out, "timing").glob("*/*/sta.tcl")):
        mode, corner = script.parent.parent.name, script.parent.name
        lines = [line for line in open(script) if line.startswith("set ::so::")]
        role = re.search(r'"SIGNOFF_ROLE" "(\w+)"', "".join(lines))
        if mode in MODES and role and role.group(1) in ROLES:
            sessions[(mode, role.group(1))] = (corner, lines)
    return sessions


def liberty_limit(path, cell, pin):
    text = open(path).read()
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not start:
        return None
    body = text[start.end():]
    end = re.search(r"\bcell\s*\(", body)
    body = body[:end.start()] if end else body
    pin_start = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), body)
    if not pin_start:
        return None
    limit = re.search(r"\bmax_capacitance\s*:\s*([0-9.eE+-]+)\s*;", body[pin_start.end():])
    if limit and not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I):
        raise ValueError(f"{path} does not give capacitance in pF")
    return float(limit.group(1)) if limit else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="the sign-off run's output folder, with timing/MODE/CORNER/sta.tcl")
    parser.add_argument("--work", required=True, help="folder for the sessions and their reports")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    pads = list(csv.DictReader(open(root / "flow" / "pads.csv")))
    signals = [row["signal"] for row in pads if row["signal"] not in SUPPLIES]
    outputs = [row["signal"] for row in pads if row["cell"].startswith("sg13g2_IOPadOut")]
    output_cells = sorted({row["cell"] for row in pads if row["signal"] in outputs})
    ports = " ".join("{%s} %s" % (name, "output" if name in outputs else "input") for name in signals)

    sessions = signoff_sessions(args.signoff_out)
    missing = [f"{mode} {role}" for mode in MODES for role in ROLES if (mode, role) not in sessions]
    if missing:
        print(f"FAIL pin map timing: no sign-off session in {args.signoff_out}/timing for {', '.join(missing)}")
        return 1

    failed = False
    for (mode, role), (corner, lines) in sorted(sessions.items()):
        work = pathlib.Path(args.work, mode, corner).resolve()
        work.mkdir(parents=True, exist_ok=True)
        (work / "ports.rpt").unlink(missing_ok=True)
        settings = [
            "namespace eval ::so {}",
            *[line.rstrip("\n") for line in lines],
            f"set work {{{work}}}",
            f"set mode {mode}",
            f"set corner {corner}",
            f"set role {role}",
            f"set ports [list {ports}]",
        ]
        (work / "ports.tcl").write_text("\n".join(settings) + "\n" + SESSION)
        command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(work / "ports.tcl")]
        with open(work / "ports.log", "w") as log:
            try:
                run = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
            except (OSError, subprocess.TimeoutExpired) as error:
                print(f"FAIL pin map timing: {mode} {corner} did not run ({error})")
                failed = True
                continue
        report = work / "ports.rpt"
        if run.returncode != 0 or not report.is_file() or not report.read_text().rstrip().endswith("END"):
            print(f"FAIL pin map timing: {mode} {corner} stopped (exit {run.returncode}), see {work / 'ports.log'}")
            failed = True
            continue

        # Output pad limits, from the session's own Liberty
        libraries = re.findall(r'"([^"]+\.lib)"', "".join(line for line in lines if line.startswith("set ::so::libs")))
        limits = []
        for cell in output_cells:
            try:
                found = [limit for limit in (liberty_limit(path, cell, "pad") for path in libraries) if limit is not None]
            except (OSError, ValueError) as error:
                found = []
                print(f"FAIL pin map timing: {error}")
            if len(found) != 1:
                print(f"FAIL pin map timing: {len(found)} Liberty views give {cell}/pad a max_capacitance")
                failed = True
                continue
            limits.append(f"LIMIT {cell} {found[0]}")
        text = report.read_text().rstrip()
        report.write_text(text[:-len("END")] + "".join(line + "\n" for line in limits) + "END\n")
        print(f"{mode} {corner}: {report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
