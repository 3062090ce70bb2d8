#!/usr/bin/env python3
"""Port traces of the bench runs on two RTLs, compared cycle by cycle."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
TRACE_TOP = "tests/trace/bbmux_port_trace.sv"
BENCH_FILES = ("model/bbmux_ref_pkg.sv", "tb/bbmux_tb.sv")

PORTS = ("rst_n", "in_clk", "in_data", "in_sop", "in_valid", "in_stream", "out_req", "spi_sclk",
         "spi_cs_n", "spi_mosi", "test_mode", "scan_en", "out_clk", "out_sof", "out_valid",
         "out_data", "spi_miso")

CHANGE_LINE = re.compile(r"(\d+)(?:\+(\d+))?((?: [a-z_]+=[0-9a-fxz~]+)+)")
END_LINE = re.compile(r"end (\d+)")
LOST_LINE = re.compile(r"lost (\d+) (.*)")

# The late request of the bad-input case: out_req passes req_test_q in every mode, so that
# it reaches req_pending one cycle later in use as well.
CASE_FILE = "rtl/bbmux_out_port.sv"
CASE_EDITS = (("req_test_q <= out_req & test_mode;", "req_test_q <= out_req;"),
              ("assign req_in = (test_mode ? req_test_q : out_req) & ~test_en;",
               "assign req_in = req_test_q & ~test_en;"))


class TraceError(Exception):
    pass


def read_trace(path):
    """The changes of a trace as {(cycle, offset): {port: value}}, its last cycle, the
    cycles in which out_req and test_mode were both high at the edge, and the cycle from
    which test_mode stays high to the end (None if it is low at the end)."""
    if not path.is_file():
        raise TraceError(f"no trace {path.name}")
    changes = {}
    last_stamp = (-1, -1)
    end = None
    inputs = {"out_req": "x", "test_mode": "x"}
    since = 0
    test_requests = []
    test_since = 0
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            line = line.rstrip("\n")
            if end is not None:
                raise TraceError(f"{path.name}:{number}: line after the end: '{line}'")
            match = END_LINE.fullmatch(line)
            if match:
                end = int(match.group(1))
                continue
            match = LOST_LINE.fullmatch(line)
            if match:
                raise TraceError(f"{path.name}:{number}: a change was lost at cycle {match.group(1)}: {match.group(2)}")
            match = CHANGE_LINE.fullmatch(line)
            if not match:
                raise TraceError(f"{path.name}:{number}: unparsed line '{line}'")
            stamp = (int(match.group(1)), int(match.group(2) or 0))
            if stamp <= last_stamp:
                raise TraceError(f"{path.name}:{number}: cycle {stamp_text(stamp)} out of order")
            last_stamp = stamp
            values = {}
            for token in match.group(3).split():
                port, value = token.split("=")
                if port not in PORTS or port in values:
                    raise TraceError(f"{path.name}:{number}: unparsed line '{line}'")
                values[port] = value
            changes[stamp] = values
            if stamp[1] == 0 and ("out_req" in values or "test_mode" in values):
                if set(inputs.values()) == {"1"}:
                    test_requests.append((since, stamp[0]))
                if values.get("test_mode", inputs["test_mode"]) != inputs["test_mode"]:
                    test_since = stamp[0]
                inputs.update({port: values[port] for port in inputs if port in values})
                since = stamp[0]
    if end is None:
        raise TraceError(f"{path.name} has no end line, so the run did not end")
    if set(inputs.values()) == {"1"}:
        test_requests.append((since, end + 1))
    test_to_end = test_since if inputs["test_mode"] == "1" else None
    return changes, end, test_requests, test_to_end


def stamp_text(stamp):
    cycle, offset = stamp
    return f"{cycle}+{offset} ps" if offset else str(cycle)


def first_difference(reference, candidate, names, cycles=None):
    """The earliest stamp at which the two traces differ, described, or None. With cycles
    given as (first, last), stamps of other cycles are left out."""
    for stamp in sorted(set(reference) | set(candidate)):
        if cycles and not cycles[0] <= stamp[0] <= cycles[1]:
            continue
        ours = reference.get(stamp, {})
        theirs = candidate.get(stamp, {})
        if ours == theirs:
            continue
        ports = [port for port in PORTS if ours.get(port) != theirs.get(port)]
        sides = []
        for port in ports:
            sides.append(f"{port} {ours.get(port, 'unchanged')} on {names[0]}, "
                         f"{theirs.get(port, 'unchanged')} on {names[1]}")
        return f"first difference at cycle {stamp_text(stamp)}: " + "; ".join(sides)
    return None


def bench_verdict(log):
    """The bench's verdict from its log, and whether the run reached its end."""
    text = log.read_text(errors="replace") if log.is_file() else ""
    ended = re.search(r"^BENCH (PASS|FAIL)$", text, re.M) is not None
    if re.search(r"^PASS \S+: ", text, re.M):
        return "PASS", ended
    return "FAIL", ended


def simulate(sim, defines, rtl, run, side, work):
    """One bench run with the trace beside it; returns its wall time in s."""
    trace = work / side / f"{run}.trace"
    log = work / side / f"{run}.log"
    trace.parent.mkdir(parents=True, exist_ok=True)
    trace.unlink(missing_ok=True)
    environment = dict(os.environ, BBMUX_SIM=f"{sim} {defines} +trace={trace}")
    start = time.monotonic()
    with open(log, "w") as output:
        subprocess.run([str(ROOT / "scripts" / "bench_test.sh"), f"{run}_{side}", run, *rtl,
                        str(ROOT / TRACE_TOP)], cwd=ROOT, env=environment, stdout=output,
                       stderr=subprocess.STDOUT, check=False)
    return time.monotonic() - start


def compare_run(run, work, names):
    """Whether the run passes, its PASS or FAIL line, and whether only a part was compared."""
    details = []
    ended = True
    for side, name in zip(("reference", "candidate"), names):
        verdict, side_ended = bench_verdict(work / side / f"{run}.log")
        ended = ended and side_ended
        details.append(f"bench {verdict} on {name}")
    try:
        traces = [read_trace(work / side / f"{run}.trace") for side in ("reference", "candidate")]
    except TraceError as error:
        return False, f"FAIL {run}: {error}; " + ", ".join(details), False
    if not ended:
        return False, f"FAIL {run}: no BENCH verdict in a log, so the run did not end; " + ", ".join(details), False
    (reference, reference_end, test_requests, reference_test), (candidate, candidate_end, _, candidate_test) = traces
    sizes = [(work / side / f"{run}.trace").stat().st_size for side in ("reference", "candidate")]
    details.append(f"{len(reference)} and {len(candidate)} lines, {sizes[0] // 1024} and {sizes[1] // 1024} kB")

    # The grade takes out_req through req_test_q while test_mode is high, so a request in
    # test mode may start a frame a cycle later there. Such a run is compared up to the
    # cycle of its first request in test mode, and what follows is the expected difference,
    # but only where test_mode then stays high to the end on both sides. Any other run is
    # compared in every cycle.
    cycles = sum(last - first for first, last in test_requests)
    first_request = test_requests[0][0] if test_requests else None
    if cycles:
        details.append(f"out_req high in test mode in {cycles} cycles from cycle {first_request}, "
                       "where the grade samples it through req_test_q")
    else:
        details.append("out_req never high in test mode")
    tail = (first_request is not None and None not in (reference_test, candidate_test)
            and max(reference_test, candidate_test) <= first_request)
    if first_request is not None and not tail:
        details.append("test_mode does not stay high from there to the end, so every cycle is compared")

    if not tail:
        difference = first_difference(reference, candidate, names)
        if difference is None and reference_end != candidate_end:
            difference = f"the traces end at cycle {reference_end} on {names[0]} and {candidate_end} on {names[1]}"
        if difference:
            return False, f"FAIL {run}: {difference}; " + ", ".join(details), False
        return True, f"PASS {run}: {reference_end + 1} cycles equal; " + ", ".join(details), False

    difference = first_difference(reference, candidate, names, (0, first_request))
    if difference:
        return False, f"FAIL {run}: {difference}; " + ", ".join(details), False
    rest = first_difference(reference, candidate, names, (first_request + 1, max(reference_end, candidate_end)))
    if rest is None and reference_end != candidate_end:
        rest = f"the traces end at cycle {reference_end} on {names[0]} and {candidate_end} on {names[1]}"
    return True, (f"PASS {run}: {first_request + 1} cycles equal up to cycle {first_request}, the first with "
                  f"out_req high in test mode; cycles {first_request + 1} to {max(reference_end, candidate_end)} "
                  "stay in test mode and are the expected difference, because the grade takes a request "
                  f"there one cycle later ({rest or 'no difference there'}); " + ", ".join(details)), True


def digests(files):
    return {name: hashlib.sha256((ROOT / name).read_bytes()).hexdigest() for name in files}


def trace_runs(args, rtl, candidate_rtl, runs):
    """Runs both sides of every run, at most args.jobs at once, and prints a line a run."""
    sources = sorted(set(rtl) | set(candidate_rtl) | {TRACE_TOP, *BENCH_FILES})
    before = digests(sources)
    jobs = [(run, side, defines, files) for run in runs
            for side, defines, files in (("reference", args.reference, rtl),
                                         ("candidate", args.candidate, candidate_rtl))]
    seconds = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(simulate, args.sim, defines, files, run, side, args.work): (run, side)
                   for run, side, defines, files in jobs}
        for future in concurrent.futures.as_completed(futures):
            seconds[futures[future]] = future.result()
    results = []
    for run in runs:
        equal, line, partial = compare_run(run, args.work, args.names)
        line += f", {seconds[(run, 'reference')]:.0f} s and {seconds[(run, 'candidate')]:.0f} s"
        print(line, flush=True)
        results.append((run, equal, line, partial))

    # both sides of a run must have seen the same files
    changed = [name for name, digest in digests(sources).items() if digest != before[name]]
    if changed:
        line = f"FAIL sources: {' '.join(changed)} changed while the runs went on"
        print(line)
        results.append(("sources", False, line, False))
    return results


def bad_copy(rtl, folder):
    """A copy of the RTL with the late request, or an error if an edit found no text."""
    if folder.exists():
        shutil.rmtree(folder)
    copies = []
    for name in rtl:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        text = (ROOT / name).read_text()
        if name == CASE_FILE:
            for old, new in CASE_EDITS:
                if text.count(old) != 1:
                    raise TraceError(f"{CASE_FILE} holds '{old}' {text.count(old)} times, not once")
                text = text.replace(old, new)
        target.write_text(text)
        copies.append(str(target))
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", nargs="+", help="design files in the bench's order")
    parser.add_argument("--sim", required=True, help="simulator command with bbmux_tb and the trace as tops")
    parser.add_argument("--reference", required=True, help="defines of the reference RTL")
    parser.add_argument("--candidate", required=True, help="defines of the candidate RTL")
    parser.add_argument("--names", nargs=2, default=("A1", "BBMUX-120"), help="names of the two sides")
    parser.add_argument("--runs", nargs="*", help="bench runs (all of design.json when left out)")
    parser.add_argument("--jobs", type=int, default=3, help="simulations at once")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--case", action="store_true",
                        help="the candidate is a copy with a late out_req, and the comparison must fail")
    args = parser.parse_args()
    args.work = args.work.resolve()

    runs = args.runs
    if not runs:
        plusargs = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
        runs = [plusarg.removeprefix("+test=") for plusarg in plusargs]

    if not args.case:
        results = trace_runs(args, args.rtl, args.rtl, runs)
        failed = [run for run, equal, _, _ in results if not equal]
        if failed:
            print(f"port-trace: failed: {' '.join(failed)}")
            return 1
        partial = [run for run, _, _, part in results if part]
        if partial:
            print(f"port-trace: the ports of all {len(runs)} runs are equal in every cycle compared; "
                  f"{' '.join(partial)} compared up to its first request in test mode")
        else:
            print(f"port-trace: the ports of all {len(runs)} runs are equal in every cycle")
        return 0

    # bad input: the comparison must fail on each run, at a named cycle and port
    try:
        copies = bad_copy(args.rtl, args.work / "late_out_req")
    except TraceError as error:
        print(f"FAIL case late_out_req: {error}")
        return 1
    results = trace_runs(args, args.rtl, copies, runs)
    caught = [line for _, equal, line, _ in results
              if not equal and re.match(r"FAIL \S+: first difference at cycle \d+", line)]
    if len(caught) == len(runs) == len(results):
        for line in caught:
            print(f"PASS case late_out_req: {line}")
        return 0
    print(f"FAIL case late_out_req: the comparison failed at a cycle and port in {len(caught)} of {len(runs)} runs")
    return 1


if __name__ == "__main__":
    sys.exit(main())
