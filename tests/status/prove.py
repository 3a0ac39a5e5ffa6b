#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCES = ROOT / "rtl"


class Proof:
    def __init__(self, name, title, top, checks, bad):
        self.name = name
        self.title = title
        self.top = top
        self.checks = checks
        self.bad = bad


def clear_first(bit, index):
    return ("dfu_regs.v",
            f"""            if ({bit})
                {bit}_bit <= 1'b1;
            else if (status_write & data[{index}])
                {bit}_bit <= 1'b0;
""",
            f"""            if (status_write & data[{index}])
                {bit}_bit <= 1'b0;
            else if ({bit})
                {bit}_bit <= 1'b1;
""")


def cleared_by_both(bit, index):
    return ("dfu_regs.v",
            f"else if (status_write & data[{index}])\n                {bit}_bit <= 1'b0;",
            f"else if (status_write & |data[4:3])\n                {bit}_bit <= 1'b0;")


# each proof keeps one assertion of its bind file, and its broken copy must fail it
PROOFS = [
    Proof("output_stall_kept", "output_stall set after a cycle with its event, a clear of bit 3 included",
          "dfu_regs", "status_bits.sv", [clear_first("output_stall", 3)]),
    Proof("input_late_kept", "input_late set after a cycle with its event, a clear of bit 4 included",
          "dfu_regs", "status_bits.sv", [clear_first("input_late", 4)]),
    Proof("output_stall_cleared", "without its event, output_stall cleared by a STATUS write of bit 3 and only by it",
          "dfu_regs", "status_bits.sv", [cleared_by_both("output_stall", 3)]),
    Proof("input_late_cleared", "without its event, input_late cleared by a STATUS write of bit 4 and only by it",
          "dfu_regs", "status_bits.sv", [cleared_by_both("input_late", 4)]),
    Proof("core_reset_clears", "the core reset clears both bits",
          "dfu_regs", "status_bits.sv",
          [("dfu_regs.v",
            "            output_stall_bit <= 1'b0;\n            input_late_bit <= 1'b0;\n        end else begin\n",
            "        end else begin\n")]),
    Proof("status_read", "a STATUS read returns input_late and output_stall in bits 4 and 3, and 0 above",
          "dfu_regs", "status_bits.sv",
          [("dfu_regs.v",
            "read_word[4:0] = {input_late_bit, output_stall_bit,",
            "read_word[4:0] = {output_stall_bit, input_late_bit,")]),
    Proof("reset_gate", "output_stall and input_late low while rst_n is low, from any state",
          "dfu_sequencer", "stall_gates.sv",
          [("dfu_sequencer.v", "wire slot_due = rst_n && frame_active &&", "wire slot_due = frame_active &&")]),
    Proof("frame_gate", "output_stall and input_late low while frame_active is low, from any state",
          "dfu_sequencer", "stall_gates.sv",
          [("dfu_sequencer.v", "wire slot_due = rst_n && frame_active &&", "wire slot_due = rst_n &&")]),
]


def prepare(proof, bad, build):
    work = build / (proof.name + ("_bad" if bad else ""))
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    source = SOURCES / f"{proof.top}.v"
    if not source.is_file():
        raise SystemExit(f"{source} is missing: the RTL is incomplete")
    shutil.copy(source, work)
    for path, before, after in (proof.bad if bad else []):
        text = (work / path).read_text()
        count = text.count(before)
        if count != 1:
            raise SystemExit(f"{proof.name}: the text to change in {path} is found {count} times, not once")
        (work / path).write_text(text.replace(before, after))
    return work


def sby_text(proof, work):
    # Arrays are read as registers and their elements' names hidden. The weight staging words sit on
    # gated clocks of their own, which a memory cannot map, and the counterexample replay stops on a
    # memory word's name. Each proof keeps its own assertion only, because the RTL's assertions do not
    # hold from every state (the testbench runs check them).
    script = [
        f"read_slang --no-implicit-memories --top {proof.top} {work / (proof.top + '.v')} "
        f"{ROOT / 'tests/status' / proof.checks} {ROOT / 'rtl/dfu_clock_gate.v'} {ROOT / 'tests/mutants/clock_gate_cell.v'}",
        f"hierarchy -top {proof.top}",
        "proc",
        "flatten",
        "rename -hide w:*[[]*",
        f"chformal -remove t:$check c:u_*.{proof.name} %d",
        "select -assert-count 1 t:$check",
        "opt_clean",
    ]
    return "[options]\nmode prove\nmulticlock on\n\n[engines]\nabc pdr\n\n[script]\n{}\n".format("\n".join(script))


def run(proof, bad, build, timeout):
    work = prepare(proof, bad, build)
    (work / "proof.sby").write_text(sby_text(proof, work))
    # the solver runs in its own process group, so that a time-out ends all of it
    with open(work / "sby.log", "w") as log:
        process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "TIMEOUT", work
    status = re.findall(r"^.*DONE \((\w+), rc=\d+\)", (work / "sby.log").read_text(), re.M)
    return (status[-1] if status else "ERROR"), work


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="run each proof on its broken copy, which must fail")
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--build", default="build/status_proofs")
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    unknown = set(args.only or []) - {proof.name for proof in PROOFS}
    if unknown:
        raise SystemExit(f"no proof named {' '.join(sorted(unknown))}")

    build = ROOT / args.build
    failed = 0
    for proof in PROOFS:
        if args.only and proof.name not in args.only:
            continue
        status, work = run(proof, args.bad, build, args.timeout)
        if args.bad:
            # only a counterexample counts, not an error or a time-out
            good = status == "FAIL"
            verdict = "FAILED, as it must on the broken copy" if good else f"NOT FAILED ({status})"
        else:
            good = status == "PASS"
            verdict = "PROVED" if good else f"FAILED ({status})"
        print(f"{proof.name}: {proof.title}: {verdict}   [{work.relative_to(ROOT)}]")
        failed += not good
        sys.stdout.flush()
    print("STALL STATUS PROOFS " + ("FAIL" if failed else "PASS") + (", broken copies" if args.bad else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
