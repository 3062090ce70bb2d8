#!/usr/bin/env python3
"""Timing windows at the BBMUX pins from a sign-off run, printed as RST tables."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from decimal import ROUND_CEILING, ROUND_FLOOR, Decimal
from pathlib import Path

MODE = "func"
ROLES = ("slow", "typical", "fast")
REPORTS = ("setup.rpt", "hold.rpt", "sta.tsv", "sta.tcl", "effective.sdc")
SESSION = Path(__file__).with_name("pin_windows.tcl")
TIMER_SECONDS = 1800
TOLERANCE = 0.0005

# Port groups: ports, the side of the path they lie on and the path groups that count
GROUPS = {
    "in_port": (r"in_data\[\d+\]|in_sop|in_valid|in_stream\[\d+\]", "-from", ("in_clk",)),
    "out_words": (r"out_data\[\d+\]|out_sof|out_valid", "-to", ("out_clk",)),
    "out_req": (r"out_req", "-from", ("clk",)),
    "spi_in": (r"spi_mosi|spi_cs_n", "-from", ("spi_sclk",)),
    "spi_reset": (r"spi_cs_n", "-from", ("asynchronous",)),
    "spi_miso": (r"spi_miso", "-to", ("spi_sclk",)),
}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL pin_windows: {text}", file=sys.stderr)


def info(text):
    print(f"INFO pin_windows: {text}", file=sys.stderr)


# Report figures carry six decimals, so sums of them are cut back to six before the bound is
# rounded to the safe side, or float noise can move a bound by a whole step
def rounded(value, digits, direction):
    step = Decimal(1).scaleb(-digits)
    value = f"{value:.6f}"
    mode = ROUND_FLOOR if direction == "down" else ROUND_CEILING
    return f"{Decimal(value).quantize(step, rounding=mode):.{digits}f}"


def ns(value):
    return f"{value:.3f}"


# Corners of the mode, by the role that sign-off's session gives them
def find_corners(signoff):
    mode_dir = signoff / "timing" / MODE
    if not mode_dir.is_dir():
        fail(f"{mode_dir} does not exist")
        return {}
    corners = {}
    for corner_dir in sorted(path for path in mode_dir.iterdir() if path.is_dir()):
        missing = [name for name in REPORTS if not (corner_dir / name).is_file()]
        if missing:
            fail(f"{corner_dir} has no {', '.join(missing)}")
            continue
        log = corner_dir / "sta.log"
        if not log.is_file() or "SCRIPT FINISHED" not in log.read_text():
            fail(f"{corner_dir}: sign-off's timing session did not finish (sta.log)")
            continue
        setup = (corner_dir / "sta.tcl").read_text()
        role = re.search(r'"SIGNOFF_ROLE" "(\w+)"', setup)
        if not session_inputs_exist(corner_dir, setup):
            continue
        if not role:
            fail(f"{corner_dir / 'sta.tcl'} names no SIGNOFF_ROLE")
            continue
        if role.group(1) in corners:
            fail(f"two corners of role {role.group(1)}: {corners[role.group(1)].name} and {corner_dir.name}")
            continue
        corners[role.group(1)] = corner_dir
    for role in ROLES:
        if role not in corners:
            fail(f"no complete {role} corner in {mode_dir}")
    return corners


# Files that sign-off's session read, which the timer must read again
def session_inputs_exist(corner_dir, setup):
    found = True
    for name in ("libs", "odb", "spef", "sdc", "root"):
        line = re.search(rf"^set ::so::{name} (.*)$", setup, re.M)
        if not line:
            fail(f"{corner_dir / 'sta.tcl'} sets no ::so::{name}")
            found = False
            continue
        for path in re.findall(r'"([^"]+)"', line.group(1)):
            if not Path(path).exists():
                fail(f"{corner_dir.name}: {path}, which sign-off's session read, does not exist")
                found = False
    return found


# Sign-off's own figures of the corner
def read_facts(corner_dir):
    clocks = {}
    ports = []
    slacks = []
    worst = {}
    for line in (corner_dir / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) >= 3:
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "port" and len(fields) >= 3:
            ports.append(fields[1])
        elif fields[0] == "slack" and len(fields) >= 7:
            slacks.append((fields[1], float(fields[4]), fields[5], fields[6]))
        elif fields[0] == "worst" and len(fields) >= 3:
            worst[fields[1]] = float(fields[2])
    return clocks, ports, slacks, worst


def read_port_delays(sdc):
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\]"
                         r".*?-(min|max) .*\[get_ports \{(\S+)\}\]$")
    for line in sdc.read_text().splitlines():
        match = pattern.match(line)
        if match:
            kind, value, clock, side, port = match.groups()
            delays[(port, side)] = (float(value), clock)
    return delays


def first_path_slack(report, group):
    text = report.read_text()
    match = re.search(rf"^Path Group: {re.escape(group)}$.*?^\s*(-?[\d.]+)\s+slack \(", text, re.M | re.S)
    return float(match.group(1)) if match else None


# The timer's session on the corner
def run_session(timer, corner_dir, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    report = work / "ports.rpt"
    written_sdc = work / "effective.sdc"
    log = work / "session.log"
    for stale in (report, written_sdc):
        stale.unlink(missing_ok=True)
    environment = {
        "PIN_WINDOWS_SETUP": str((corner_dir / "sta.tcl").resolve()),
        "PIN_WINDOWS_REPORT": str(report.resolve()),
        "PIN_WINDOWS_SDC": str(written_sdc.resolve()),
    }
    command = [timer, "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(SESSION.resolve())]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work,
                                    env={**os.environ, **environment}, timeout=TIMER_SECONDS).returncode
    except FileNotFoundError:
        fail(f"timer {timer} not found")
        return None, None
    except subprocess.TimeoutExpired:
        fail(f"{corner_dir.name}: the timer ran past {TIMER_SECONDS} s, log in {log}")
        return None, None
    if status != 0 or not report.is_file() or "### end" not in report.read_text():
        fail(f"{corner_dir.name}: the timer ended with status {status} and no complete report, log in {log}")
        return None, None
    return report, written_sdc


# One block of the report for each port, side and path group
def parse_report(report):
    paths = {}
    for block in re.split(r"^### ", report.read_text(), flags=re.M)[1:]:
        header, _, body = block.partition("\n")
        if header == "end":
            continue
        direction, port, side, group = header.split()
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", body, re.M)
        if not slack:
            paths[(port, side, group)] = None
            continue
        found_group = re.search(r"^Path Group: (\S+)$", body, re.M)
        if not found_group or found_group.group(1) != group:
            fail(f"{report}: the path {direction} {port} ({side}) is not of path group {group}")
            continue
        path = {"slack": float(slack.group(1))}

        # out_clk at its pin after clk at its pin, on the capture side of an output word's check
        capture = body.split("data arrival time", 1)[-1]
        clock_pin = re.search(r"^\s+-?[\d.]+\s+(-?[\d.]+) \^ clk \(in\)$", capture, re.M)
        forwarded_pin = re.search(r"^\s+-?[\d.]+\s+(-?[\d.]+) \^ out_clk \(out\)$", capture, re.M)
        if clock_pin and forwarded_pin:
            path["out_clk_delay"] = float(forwarded_pin.group(1)) - float(clock_pin.group(1))
        paths[(port, side, group)] = path
    return paths


# Worst slack over the ports of a group for one side, with the pin it occurs at
def worst(paths, ports, side, groups, corner):
    found = []
    for port in ports:
        port_paths = [paths.get((port, side, group)) for group in groups]
        if not any(port_paths):
            fail(f"{corner}: no {side} path for {port} in path group {' or '.join(groups)}")
            continue
        found += [(path["slack"], port) for path in port_paths if path]
    return min(found) if found else (None, None)


def corner_figures(role, corner_dir, paths, written_sdc):
    corner = f"{role} corner ({corner_dir.name})"
    clocks, all_ports, signoff_slacks, signoff_worst = read_facts(corner_dir)
    delays = read_port_delays(corner_dir / "effective.sdc")

    # The session must have timed exactly what sign-off timed
    if written_sdc.read_text() != (corner_dir / "effective.sdc").read_text():
        fail(f"{corner}: the constraints of the session differ from sign-off's effective.sdc")

    figures = {"corner": corner_dir.name}
    for name, (pattern, direction, groups) in GROUPS.items():
        ports = [port for port in all_ports if re.fullmatch(pattern, port)]
        if not ports:
            fail(f"{corner}: sta.tsv lists no port of group {name}")
            continue
        for side in ("max", "min"):
            slack, pin = worst(paths, ports, side, groups, corner)
            figures[(name, side)] = (slack, pin)
            if slack is not None and side in signoff_worst and slack < signoff_worst[side] - TOLERANCE:
                fail(f"{corner}: {name} {side} slack {slack} below sign-off's worst {signoff_worst[side]}")
        figures[(name, "ports")] = ports

        # Every port of a group must carry the same budget
        budget = {}
        for side in ("max", "min"):
            values = {delays.get((port, side)) for port in ports}
            if len(values) != 1 or None in values:
                fail(f"{corner}: {name} ports have {side} delays {sorted(map(str, values))} in effective.sdc")
            else:
                budget[side] = values.pop()[0]
        figures[(name, "budget")] = budget

    # Output words against sign-off's own slack at each port and its report of the out_clk group
    for port in figures.get(("out_words", "ports"), []):
        for side in ("max", "min"):
            ours = paths.get((port, side, "out_clk"))
            theirs = [slack for kind, slack, pin, _ in signoff_slacks if kind == side and pin == port]
            if ours and (not theirs or abs(min(theirs) - ours["slack"]) > TOLERANCE):
                fail(f"{corner}: {port} {side} slack {ours['slack']} against {min(theirs) if theirs else 'none'} in sta.tsv")
    for report, side in (("setup.rpt", "max"), ("hold.rpt", "min")):
        listed = first_path_slack(corner_dir / report, "out_clk")
        slack = figures.get(("out_words", side), (None, None))[0]
        if listed is None:
            fail(f"{corner}: {report} has no path of group out_clk")
        elif slack is not None and abs(listed - slack) > TOLERANCE:
            fail(f"{corner}: worst out_clk path of {report} has slack {listed}, the ports {slack}")

    # Input ports whose paths all end in one clock's registers: sign-off's slack at an end
    # reached from such a port bounds the port's own
    for name in ("in_port", "out_req"):
        for port in figures.get((name, "ports"), []):
            for side in ("max", "min"):
                ours = [paths.get((port, side, group)) for group in GROUPS[name][2]]
                ours = min([path["slack"] for path in ours if path], default=None)
                theirs = [slack for kind, slack, _, start in signoff_slacks if kind == side and start == port]
                if ours is not None and theirs and ours > min(theirs) + TOLERANCE:
                    fail(f"{corner}: {port} {side} slack {ours} above {min(theirs)} that sta.tsv gives from it")

    delays_out_clk = [path["out_clk_delay"] for key, path in paths.items()
                      if path and key[2] == "out_clk" and "out_clk_delay" in path]
    if not delays_out_clk:
        fail(f"{corner}: no capture path through the out_clk pin")
    else:
        figures["out_clk_delay"] = (min(delays_out_clk), max(delays_out_clk))
    if "out_clk" not in clocks:
        fail(f"{corner}: sta.tsv has no clock out_clk")
    else:
        figures["out_clk_period"] = clocks["out_clk"]
    return figures


# RST output
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def render(signoff, run, figures):
    text = [f".. Written by scripts/pin_windows.py from {signoff}, mode {MODE}\n"]

    # Output port
    rows = []
    earliest_all, latest_all = [], []
    for role in ROLES:
        corner = figures[role]
        period = corner["out_clk_period"]
        budget = corner[("out_words", "budget")]
        setup, setup_pin = corner[("out_words", "max")]
        hold, hold_pin = corner[("out_words", "min")]
        earliest = -budget["min"] + hold
        latest = period - budget["max"] - setup
        earliest_all.append(earliest)
        latest_all.append(latest)
        low, high = corner["out_clk_delay"]
        rows.append([role,
                     f"{rounded(low, 2, 'down')} to {rounded(high, 2, 'up')} ns",
                     f"{rounded(earliest, 2, 'down')} to {rounded(latest, 2, 'up')} ns",
                     f"{ns(setup)} ns (``{setup_pin}``)",
                     f"{ns(hold)} ns (``{hold_pin}``)"])
    text.append(f"Output port{run}\n")
    text.append(list_table(["Corner", "``out_clk`` pin after the ``clk`` pin rises",
                            "Words change, after the ``out_clk`` rise at its pin",
                            "Setup slack (worst pin)", "Hold slack (worst pin)"], rows))
    period = figures[ROLES[0]]["out_clk_period"]
    stable_from, stable_to = max(latest_all), min(earliest_all)
    text.append(f"Over all corners a word is stable from {rounded(stable_from, 2, 'up')} ns after the "
                f"``out_clk`` rise that launches it until {rounded(stable_to, 2, 'down')} ns after the next, "
                f"which gives {rounded(period - stable_from, 2, 'down')} ns of setup and "
                f"{rounded(stable_to, 2, 'down')} ns of hold at the pins.\n")

    rows = []
    for role in ROLES:
        corner = figures[role]
        rows.append([role, f"{ns(corner[('out_req', 'max')][0])} ns", f"{ns(corner[('out_req', 'min')][0])} ns"])
    text.append(f"``out_req``{run}\n")
    text.append(list_table(["Corner", "Setup slack", "Hold slack"], rows))

    # Input port
    rows = []
    accepted_from, accepted_to = [], []
    for role in ROLES:
        corner = figures[role]
        budget = corner[("in_port", "budget")]
        setup, setup_pin = corner[("in_port", "max")]
        hold, hold_pin = corner[("in_port", "min")]
        earliest = budget["min"] - hold
        latest = budget["max"] + setup
        accepted_from.append(earliest)
        accepted_to.append(latest)
        rows.append([role, f"{ns(setup)} ns (``{setup_pin}``)", f"{ns(hold)} ns (``{hold_pin}``)",
                     f"{rounded(earliest, 2, 'up')} to {rounded(latest, 2, 'down')} ns"])
    text.append(f"Input port{run}\n")
    text.append(list_table(["Corner", "Setup slack (worst pin)", "Hold slack (worst pin)",
                            "Accepted change, after the ``in_clk`` rise at its pin"], rows))
    budget = figures[ROLES[0]][("in_port", "budget")]
    first, last = max(accepted_from), min(accepted_to)
    text.append(f"Over all corners the chip takes data that changes from {rounded(first, 2, 'up')} to "
                f"{rounded(last, 2, 'down')} ns after the ``in_clk`` rise, against a budget of "
                f"{budget['min']:.1f} to {budget['max']:.1f} ns, so {rounded(budget['min'] - first, 2, 'down')} ns "
                f"of margin at the early end and {rounded(last - budget['max'], 2, 'down')} ns at the late end.\n")

    # SPI
    rows = []
    for name, pins in (("spi_in", "``spi_mosi``, ``spi_cs_n``"),
                       ("spi_reset", "``spi_cs_n`` as the SPI reset (recovery, removal)"),
                       ("spi_miso", "``spi_miso``")):
        rows.append([pins] + [", ".join(ns(figures[role][(name, side)][0]) for role in ROLES) + " ns"
                              for side in ("max", "min")])
    text.append(f"SPI{run}\n")
    text.append(list_table(["Pins", "Setup slack (slow, typical, fast)", "Hold slack (slow, typical, fast)"], rows))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off output folder, such as build/signoff/bbmux")
    parser.add_argument("--run", help="run name for the table titles")
    parser.add_argument("--out", type=Path, help="RST file, instead of standard output")
    parser.add_argument("--work", type=Path, help="folder for the timer's reports, kept after the run")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    corners = find_corners(args.signoff)
    if failures:
        return 1
    if shutil.which(args.timer) is None:
        fail(f"timer {args.timer} not found")
        return 1

    work = args.work or Path(tempfile.mkdtemp(prefix="pin_windows."))
    figures = {}
    for role in ROLES:
        corner_dir = corners[role]
        info(f"timing the port paths of {corner_dir.name} ({role})")
        report, written_sdc = run_session(args.timer, corner_dir, work / corner_dir.name, args.threads)
        if report is None:
            continue
        figures[role] = corner_figures(role, corner_dir, parse_report(report), written_sdc)
    if failures:
        info(f"reports kept in {work}")
        return 1

    text = render(args.signoff, f", run {args.run}" if args.run else "", figures)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    else:
        print(text)
    if args.work is None:
        shutil.rmtree(work)
    print(f"PASS pin_windows: windows of {len(ROLES)} corners from {args.signoff}"
          + (f" in {args.out}" if args.out else ""), file=sys.stderr)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")
        sys.exit(1)
