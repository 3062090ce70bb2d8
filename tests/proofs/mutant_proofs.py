#!/usr/bin/env python3
"""Proofs that surviving mutants change nothing at the core's ports."""

import argparse
import collections
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "proofs"

# modules that every proof replaces by empty boxes
BOXED = ("bbmux_chip", "bbmux_sram_sp", "bbmux_sram_tp", "bbmux_in_port", "bbmux_in_fifo",
         "bbmux_spi")

# modules that a proof keeps or replaces by free outputs
OPTIONAL = ("bbmux_adapter", "bbmux_buffer", "bbmux_meta", "bbmux_model", "bbmux_sched",
            "bbmux_framer", "bbmux_out_port", "bbmux_regs")

TIMING = ("bbmux_sched", "bbmux_framer", "bbmux_out_port", "bbmux_meta")
RELEASE = ("bbmux_meta", "bbmux_model")
META = ("bbmux_meta",)
FRAMER = ("bbmux_framer",)
BUFFER = ("bbmux_buffer",)
READ = ("bbmux_buffer", "bbmux_framer", "bbmux_out_port")
OUT_PORT = ("bbmux_out_port",)

# the speed grade BBMUX-120 is A1 with the grade's own changes
GRADE_120 = "BBMUX_REVISION=1 BBMUX_GRADE=120"

# RTL defines empty for A0; a timeout of None takes the one of the command line
Proof = collections.namedtuple(
    "Proof", "name mutant stream properties kept expect text defines timeout", defaults=("", None))

PROOFS = [
    Proof("timing", "MUTANT_NONE", 4, "ASSERT_TIMING", TIMING, "pass",
          "advances 63 cycles apart and picks 63 cycles after one, metadata reads one cycle long"),
    Proof("release", "MUTANT_NONE", 4, "ASSERT_RELEASE", RELEASE, "pass",
          "a release only of a valid oldest entry"),
    Proof("adv_count_4", "MUTANT_ADV_COUNT", 4, "", TIMING, "pass",
          "rtl/bbmux_meta.sv:268, 'adv_count != 6'd0' stuck at 1 for stream 4"),
    Proof("head_flight_4", "MUTANT_HEAD_FLIGHT", 4, "ASSUME_ENV", META, "pass",
          "rtl/bbmux_meta.sv:323, head_flight of stream 4 set on an advance"),
    Proof("oldest_flight_1", "MUTANT_OLDEST_FLIGHT", 1, "ASSUME_ENV", META, "pass",
          "rtl/bbmux_meta.sv:364, oldest_flight of stream 1 set on an oldest event"),
    Proof("head_issue_1", "MUTANT_HEAD_ISSUE", 1, "ASSUME_ENV", META, "pass",
          "rtl/bbmux_meta.sv:125, head_issue of stream 1 also on a head grant of stream 0"),
    Proof("oldest_return_5", "MUTANT_OLDEST_RETURN", 5, "ASSUME_ENV", META, "pass",
          "rtl/bbmux_meta.sv:306, oldest_return of stream 5 without its read checks"),
    Proof("snap_due", "MUTANT_SNAP_DUE", 4, "ASSUME_ENV", META, "pass",
          "rtl/bbmux_sched.sv:128, iscr[10] inverted in the due time of any stream without a head copy"),
    Proof("read_pos", "MUTANT_READ_POS", 4, "", FRAMER, "pass",
          "rtl/bbmux_framer.sv:389, read_pos_q never reset"),
    Proof("read_q", "MUTANT_READ_Q", 4, "", BUFFER, "pass",
          "rtl/bbmux_buffer.sv:140, read_q never reset"),
    Proof("row_valid_0", "MUTANT_ROW_VALID", 4, "", READ, "pass",
          "rtl/bbmux_buffer.sv:222, row_valid_q[0] inverted"),
    Proof("oldest_load_4", "MUTANT_OLDEST_LOAD", 4, "ASSUME_ENV", META, "fail",
          "rtl/bbmux_meta.sv:377, '!oldest_event' inverted for stream 4, caught by the testbench"),
    Proof("timing_120", "MUTANT_NONE", 4, "ASSERT_TIMING", TIMING, "pass",
          "the timing guarantees on the speed grade's RTL", GRADE_120, 600),
    Proof("release_120", "MUTANT_NONE", 4, "ASSERT_RELEASE", RELEASE, "pass",
          "the release guarantee on the speed grade's RTL", GRADE_120, 600),
    Proof("req_test_120", "MUTANT_REQ_TEST", 4, "TEST_MODE_FREE", OUT_PORT, "pass",
          "rtl/bbmux_out_port.sv:53, test_mode stuck at 1 in 'out_req & test_mode', "
          "test_mode constant from reset", GRADE_120, 600),
    Proof("adv_count_4_120", "MUTANT_ADV_COUNT", 4, "", TIMING, "pass",
          "rtl/bbmux_meta.sv:268, 'adv_count != 6'd0' stuck at 1 for stream 4", GRADE_120, 600),
    Proof("head_flight_2_120", "MUTANT_HEAD_FLIGHT", 2, "ASSUME_ENV", META, "pass",
          "rtl/bbmux_meta.sv:323, head_flight of stream 2 set on an advance", GRADE_120, 600),
    Proof("oldest_flight_0_120", "MUTANT_OLDEST_FLIGHT", 0, "ASSUME_ENV", META, "pass",
          "rtl/bbmux_meta.sv:364, oldest_flight of stream 0 set on an oldest event", GRADE_120, 1200),
    Proof("head_issue_1_120", "MUTANT_HEAD_ISSUE", 1, "ASSUME_ENV", META, "pass",
          "rtl/bbmux_meta.sv:125, head_issue of stream 1 also on a head grant of stream 0", GRADE_120, 1200),
    Proof("oldest_return_high_4_120", "MUTANT_OLDEST_RETURN_HIGH", 4, "ASSUME_ENV", META, "pass",
          "rtl/bbmux_meta.sv:371, oldest_return of stream 4 stuck at 1 where the oldest copy's flags "
          "take a return", GRADE_120, 1200),
    Proof("snap_due_120", "MUTANT_SNAP_DUE", 4, "ASSUME_ENV", META, "pass",
          "rtl/bbmux_sched.sv:128, iscr[10] inverted in the due time of any stream without a head copy",
          GRADE_120, 1200),
    Proof("read_pos_120", "MUTANT_READ_POS", 4, "", FRAMER, "pass",
          "rtl/bbmux_framer.sv:389, read_pos_q never reset", GRADE_120, 1200),
    Proof("read_q_120", "MUTANT_READ_Q", 4, "", BUFFER, "pass",
          "rtl/bbmux_buffer.sv:140, read_q never reset", GRADE_120, 1200),
    Proof("row_valid_0_120", "MUTANT_ROW_VALID", 4, "", READ, "pass",
          "rtl/bbmux_buffer.sv:246, row_valid_q[0] inverted", GRADE_120, 1200),
]


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"] if pathlib.Path(name).stem not in BOXED]


def read_command(top, files, options=""):
    sources = " ".join(str(f) for f in files)
    return (f"read_slang --top {top} {options} --compat vcs --ignore-assertions "
            f"--unroll-limit 100000 {sources}")


def define_options(defines):
    return " ".join(f"-D {d}" for d in defines.split())


def write_boxes(modules, work, defines):
    """Port declarations of the modules that this proof leaves free."""
    text = []
    for module in modules:
        dump = work / f"box_{module}.v"
        script = (f"read_verilog -sv -lib {HERE / 'bbmux_proof_boxes.v'}; "
                  + read_command(module, [HERE / "bbmux_proof_cells.sv"] + rtl_files(),
                                 define_options(defines))
                  + f"; blackbox {module}; write_verilog -blackboxes {dump}")
        subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=work)
        found = re.search(rf"^module {module}\(.*?^endmodule", dump.read_text(), re.S | re.M)
        if not found:
            raise RuntimeError(f"no port list for {module}")
        text.append(found.group(0))
    boxes = work / "bbmux_proof_free.v"
    boxes.write_text("\n\n".join(text) + "\n")
    return boxes


# The pick timing is inductive with its lemmas within eight steps, where the
# property-directed engine was seen to run past 800 seconds.
INDUCTION = ("timing", "timing_120")


def sby_text(proof, work, timeout):
    name, mutant, stream, properties, kept, expect, text, defines, _ = proof
    if name in INDUCTION:
        engine = ["depth 8", "", "[engines]", "smtbmc z3"]
    else:
        engine = ["aigsmt z3", "", "[engines]", "abc pdr"]
    free = [m for m in OPTIONAL if m not in kept]
    boxes = write_boxes(free, work, defines)
    lemmas = "-D PICK_LEMMAS" if set(TIMING) <= set(kept) else ""
    files = [f for f in rtl_files() if f.stem not in free]
    lines = [
        "[options]",
        "mode prove",
        f"timeout {timeout}",
    ] + engine + [
        "",
        "[script]",
        "read_verilog -sv -lib bbmux_proof_boxes.v",
        "read_verilog -sv -lib bbmux_proof_free.v",
        read_command("bbmux_mutant_proof",
                     [pathlib.Path(n) for n in ("bbmux_proof_cells.sv", "bbmux_mutant_proof.sv")]
                     + [pathlib.Path(f.name) for f in files],
                     f"-D {mutant} {lemmas} {define_options(defines)} -G STREAM={stream}"),
        f"read_verilog -formal {' '.join('-D ' + p for p in properties.split())} bbmux_proof_top.v",
        "hierarchy -top bbmux_proof_top",
        "proc",
        "cutpoint -blackbox",
        "flatten",
        "opt_clean",
        "formalff -declockgate",
        "opt_clean",
        # part selects leave x in unreachable bits after mapping; any value serves
        "techmap",
        "opt -fast",
        "setundef -anyseq",
        "opt_clean",
        "",
        "[files]",
    ]
    lines += [str(f) for f in files]
    lines += [str(HERE / n) for n in ("bbmux_proof_boxes.v", "bbmux_proof_cells.sv",
                                      "bbmux_mutant_proof.sv", "bbmux_proof_top.v")]
    lines.append(str(boxes))
    return "\n".join(lines) + "\n"


def run(proof, work, timeout):
    name, expect, text = proof.name, proof.expect, proof.text
    work = work / name
    work.mkdir(parents=True, exist_ok=True)
    config = work / f"{name}.sby"
    config.write_text(sby_text(proof, work, proof.timeout or timeout))
    log = work / f"{name}.log"
    with log.open("w") as out:
        subprocess.run(["sby", "-f", str(config)], cwd=work, stdout=out,
                       stderr=subprocess.STDOUT)
    status_file = work / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"

    # only PASS proves, only FAIL refutes; anything else is no answer
    if status == "PASS":
        verdict = "pass"
    elif status == "FAIL":
        verdict = "fail"
    else:
        verdict = "none"
    ok = verdict == expect
    return name, expect, verdict, status, ok, text, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--work", default=str(ROOT / "build" / "proofs"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    chosen = [p for p in PROOFS if not args.names or p.name in args.names]
    unknown = set(args.names) - {p.name for p in PROOFS}
    if unknown or not chosen:
        print(f"unknown proofs: {' '.join(sorted(unknown)) or '(none chosen)'}")
        return 2

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run, p, pathlib.Path(args.work).resolve(), args.timeout) for p in chosen]
        for job in jobs:
            name, expect, verdict, status, ok, text, log = job.result()
            word = "OK  " if ok else "MISS"
            print(f"{word} {name}: sby {status}, expected {expect} ({text}); log {log}")
            failed += not ok

    print(f"PROOFS {'PASS' if failed == 0 else 'FAIL'}: {len(chosen) - failed} of {len(chosen)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
