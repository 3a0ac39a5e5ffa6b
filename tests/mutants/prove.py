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


class Proof:
    def __init__(self, name, title, top, files, edits, bad, harness=None, start="zeros", part=None, cut=(),
                 checker="sby", reset=None, constants="", open=False, multiclock=False):
        self.name = name
        self.multiclock = multiclock
        self.open = open
        self.checker = checker
        self.reset = reset
        self.constants = constants
        self.folder = name + ("_" + part if part else "")
        self.title = title
        self.top = top
        self.files = files
        self.edits = edits
        self.bad = bad
        self.harness = harness
        self.start = start
        self.cut = cut


# the clock gate cell's function, for the proofs here, and the macro stand-in, for the equivalence checks
GATE_CELL = "tests/mutants/clock_gate_cell.v"
MACRO = "tests/mutants/macro_probe.v"

# A queue entry's clock gate passes an edge exactly when its enable stood high before it (scan_en
# is low), so the entry is written as a register on clk with that enable, and the proof needs no
# model of gated clocks. The parameter table's gates stay, and drop out with the result values.
ENTRY_ENABLE = (
    "rtl/dfu_requant.v",
    """                dfu_clock_gate u_entry_gate (
                    .clk(clk),
                    .enable((push && write_pointer == entry) || !rst_n),
                    .test_enable(scan_en),
                    .gated_clk(entry_clock)
                );

                always @(posedge entry_clock)
                    data <= {pass_index, pass_sum[32*column +: 32]};
""",
    """                always @(posedge clk)
                    if ((push && write_pointer == entry) || !rst_n)
                        data <= {pass_index, pass_sum[32*column +: 32]};
""")

# The window's rows are written as registers on clk with their gates' enables, for the same reason
# as the queue entries, and the 256x32 macro is clocked by clk, because its model acts only on an
# edge with ce_in high and the gate passes every such edge.
WINDOW_GATES = (
    "rtl/dfu_window.v",
    """    wire top_clk;
    wire middle_clk;
    wire bottom_clk;

    dfu_clock_gate u_top_gate (
        .clk(clk),
        .enable(shift_top || !rst_n),
        .test_enable(scan_en),
        .gated_clk(top_clk)
    );

    dfu_clock_gate u_middle_gate (
        .clk(clk),
        .enable(shift_middle || !rst_n),
        .test_enable(scan_en),
        .gated_clk(middle_clk)
    );

    dfu_clock_gate u_bottom_gate (
        .clk(clk),
        .enable(shift_newest || !rst_n),
        .test_enable(scan_en),
        .gated_clk(bottom_clk)
    );

""",
    "")


def window_row(row, enable, source):
    return ("rtl/dfu_window.v",
            f"""    always @(posedge {row}_clk) begin
        {row}_row[0] <= {row}_row[1];
        {row}_row[1] <= {row}_row[2];
        {row}_row[2] <= {source};
    end""",
            f"""    always @(posedge clk)
        if ({enable}) begin
            {row}_row[0] <= {row}_row[1];
            {row}_row[1] <= {row}_row[2];
            {row}_row[2] <= {source};
        end""")


WINDOW_ENABLES = [
    WINDOW_GATES,
    window_row("top", "shift_top || !rst_n", "read_data"),
    window_row("middle", "shift_middle || !rst_n", "read_data"),
    window_row("bottom", "shift_newest || !rst_n", "newest"),
]

MACRO_CLOCK = (
    "rtl/dfu_sram_256x32.v",
    """    dfu_clock_gate u_clock_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(macro_clk)
    );
""",
    """    assign macro_clk = clk;
""")

# the top row read one step early, so the window takes the top row's data held from that read
EARLY_TOP_READ = (
    "rtl/dfu_sequencer.v",
    "issue_step == READ_TOP_STEP - 7'd1 || issue_step == READ_TOP_STEP",
    "issue_step == READ_TOP_STEP - 7'd2 || issue_step == READ_TOP_STEP")

# the 3x3 levels start two rows lower, so their first slots take window rows inside the image
EARLY_ROWS = (
    "rtl/dfu_sequencer.v",
    "first_row = -12'sd1 - level[11:0];",
    "first_row = 12'sd1 - level[11:0];")

PROOFS = [
    Proof(
        "3", "BIST draining set during a paired element",
        "dfu_mbist", ["rtl/dfu_sync.v", "rtl/dfu_mbist.v"],
        [("rtl/dfu_mbist.v",
          "                write_half <= 1'b1;\n            end else begin\n",
          "                write_half <= 1'b1;\n                draining <= 1'b1;\n            end else begin\n")],
        [("rtl/dfu_mbist.v",
          "                write_half <= 1'b1;\n            end else begin\n",
          "                write_half <= 1'b1;\n                draining <= 1'b1;\n                drain_count <= 2'd3;\n"
          "            end else begin\n")],
        checker="equivalence", reset="core_rst_n"),
    Proof(
        "11", "a 256x64 macro's clock gate held open",
        "dfu_sram_256x64", [MACRO, "rtl/dfu_clock_gate.v", "rtl/dfu_sram_256x64.v"],
        [("rtl/dfu_sram_256x64.v",
          "assign gate_enable = chip_enable | ~rst_n;",
          "assign gate_enable = chip_enable | 1'b1;")],
        [("rtl/dfu_sram_256x64.v",
          "assign gate_enable = chip_enable | ~rst_n;",
          "assign gate_enable = ~rst_n;")],
        checker="equivalence", reset="rst_n"),
    Proof(
        "21", "the 256x32 macro's clock gate not held open in reset",
        "dfu_sram_256x32", [MACRO, "rtl/dfu_clock_gate.v", "rtl/dfu_sram_256x32.v"],
        [("rtl/dfu_sram_256x32.v",
          "assign gate_enable = chip_enable | ~rst_n;",
          "assign gate_enable = chip_enable | 1'b0;")],
        [("rtl/dfu_sram_256x32.v",
          "assign gate_enable = chip_enable | ~rst_n;",
          "assign gate_enable = chip_enable & rst_n;")],
        checker="equivalence", reset="rst_n"),
    Proof(
        "102", "the requantizer's queue entries as registers with their gates' enables, for the timing proof",
        "dfu_requant", ["rtl/dfu_clock_gate.v", "rtl/dfu_requant.v"],
        [ENTRY_ENABLE],
        [(ENTRY_ENABLE[0], ENTRY_ENABLE[1], ENTRY_ENABLE[2].replace("(push && write_pointer == entry) || !rst_n", "push"))],
        checker="equivalence", reset="rst_n", constants="scan_en: 0", part="entries"),
    Proof(
        "102", "the head operand loaded at every step but F0's first",
        "dfu_operand_select", [GATE_CELL, "rtl/dfu_clock_gate.v", "rtl/dfu_operand_select.v"],
        [("rtl/dfu_operand_select.v",
          "head_load <= issue_valid & (issue_step == F0_FIRST);",
          "head_load <= issue_valid & !(issue_step == F0_FIRST);")],
        [("rtl/dfu_operand_select.v",
          "head_load <= issue_valid & (issue_step == F0_FIRST);",
          "head_load <= issue_valid & (issue_step == F0_FIRST - 7'd1);")],
        harness="tests/mutants/head_operand_harness.sv", multiclock=True),
    Proof(
        "102", "the head operand's input timing, shown for the sequencer, MAC array and requantizer",
        None, [GATE_CELL, "rtl/dfu_clock_gate.v", "rtl/dfu_sequencer.v", "rtl/dfu_mac_array.v",
                           "rtl/dfu_mac_column.v", "rtl/dfu_requant.v"],
        [ENTRY_ENABLE],
        [ENTRY_ENABLE,
         ("rtl/dfu_mac_array.v",
          "pass_done <= {COLUMNS{last_pipe[5]}} & tree_columns;",
          "pass_done <= {COLUMNS{last_pipe[0]}} & tree_columns;")],
        harness="tests/mutants/result_timing_harness.sv", start="reset", part="timing",
        cut=["u_sequencer.frame_active", "u_sequencer.frame_ending", "u_sequencer.input_ready",
             "u_sequencer.output_ready"]),
    Proof(
        "1", "the window's gated rows as registers with their gates' enables, for the mask proof",
        "dfu_window", ["rtl/dfu_clock_gate.v", "rtl/dfu_window.v"],
        WINDOW_ENABLES,
        WINDOW_ENABLES[:1] + [window_row("top", "shift_top", "read_data")] + WINDOW_ENABLES[2:],
        checker="equivalence", reset="rst_n", constants="scan_en: 0", part="window"),
    Proof(
        "1", "the 256x32 macro clocked by clk, for the access proof",
        "dfu_sram_256x32", [MACRO, "rtl/dfu_clock_gate.v", "rtl/dfu_sram_256x32.v"],
        [MACRO_CLOCK],
        [(MACRO_CLOCK[0], MACRO_CLOCK[1], "    assign macro_clk = 1'b0;\n")],
        checker="equivalence", reset="rst_n", part="macro"),
    Proof(
        "1", "the window rows take the macro's data only from an access at the edge before, outside a reset",
        None, [GATE_CELL, "rtl/dfu_clock_gate.v", "rtl/dfu_sequencer.v", "rtl/dfu_mbist_collar.v",
               "rtl/dfu_sram_256x32.v"],
        [MACRO_CLOCK],
        [MACRO_CLOCK, EARLY_TOP_READ],
        harness="tests/mutants/window_access_harness.sv", start="reset", part="access", multiclock=True),

    # open: the solver has given no answer on these within the time limit
    Proof(
        "1", "window data taken in a core reset never reaches an operand",
        None, [GATE_CELL, "rtl/dfu_clock_gate.v", "rtl/dfu_sequencer.v", "rtl/dfu_window.v",
               "rtl/dfu_operand_select.v"],
        WINDOW_ENABLES,
        WINDOW_ENABLES + [EARLY_ROWS],
        harness="tests/mutants/reset_window_harness.sv", start="reset", part="masks", open=True, multiclock=True),
    Proof(
        "91", "no word from before the datapath reset reaches an operand",
        None, [GATE_CELL, "rtl/dfu_clock_gate.v", "rtl/dfu_sequencer.v", "rtl/dfu_mbist_collar.v",
               "rtl/dfu_sram_256x32.v", "rtl/dfu_window.v", "rtl/dfu_operand_select.v"],
        WINDOW_ENABLES + [MACRO_CLOCK],
        WINDOW_ENABLES + [MACRO_CLOCK, EARLY_ROWS],
        harness="tests/mutants/stale_data_harness.sv", start="reset", part="stale", open=True, multiclock=True),
]


def apply_edits(source, target, edits):
    for path, before, after in edits:
        text = (target / path).read_text()
        count = text.count(before)
        if count != 1:
            raise SystemExit(f"{path}: the text to change is found {count} times, not once")
        (target / path).write_text(text.replace(before, after))


def read_design(proof, folder, label):
    lines = [f"read_verilog -sv {folder / f}" for f in proof.files]
    lines += [
        f"hierarchy -top {proof.top}",
        "proc",
        "flatten",
        "chformal -remove",
        "opt_clean",
    ]
    lines += [f"rename {proof.top} {label}", f"design -stash {label}"]
    return lines


def sby_text(proof, work):
    if proof.top is None:
        # a property of the design itself, on one copy with the RTL's own assertions removed
        script = [f"read_verilog -sv {work / 'mutant' / f}" for f in proof.files]
        script += ["proc", "chformal -remove"]
    else:
        script = read_design(proof, work / "gold", "gold") + read_design(proof, work / "mutant", "mutant")
        script += ["design -copy-from gold -as gold gold", "design -copy-from mutant -as mutant mutant"]
    # The RTL's assertions are taken out again after the harness's parameters have derived fresh copies of
    # its modules. They are found by the proof's own folder, because the checkout's path may hold "rtl" too,
    # and the proof stops when no assertion of the harness is left.
    script += [f"read_verilog -sv -formal {ROOT / proof.harness}", "hierarchy -top harness", "proc", "flatten",
               f"chformal -remove c:*{work}/*", "select -assert-min 1 t:$check r:FLAVOR=assert %i"]
    if proof.cut:
        script.append("expose -cut " + " ".join(f"w:{name}" for name in proof.cut))
    if proof.start == "zeros":
        script.append("setundef -zero -init")

    # Logic outside the cone of the harness's checks cannot change them, so it goes, with any clock gates in
    # it. A gated register that stays in the cone needs the multiclock mode, and without it the tool refuses
    # the proof.
    script += ["select -set cone t:$check %ci*", "delete c:* @cone %d", "opt_clean"]
    options = "mode prove\nmulticlock on" if proof.multiclock else "mode prove"
    return "[options]\n{}\n\n[engines]\nabc pdr\n\n[script]\n{}\n".format(options, "\n".join(script))


def prepare(proof, bad, build):
    work = build / (proof.folder + ("_bad" if bad else ""))
    shutil.rmtree(work, ignore_errors=True)
    for side in ("gold", "mutant"):
        for f in proof.files:
            (work / side / f).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / f, work / side / f)
    apply_edits(ROOT, work / "mutant", proof.bad if bad else proof.edits)
    (work / "proof.env").write_text(
        f"number={proof.name}\ntop={proof.top}\nreset={proof.reset}\nconstants=\"{proof.constants}\"\ntitle=\"{proof.title}\"\nfiles=\"{' '.join(proof.files)}\"\n")
    return work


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
    parser.add_argument("--bad", action="store_true", help="prove each non-equivalent change instead, which must fail")
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--build", default="build/mutant_proofs")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--open", action="store_true", help="run the open proofs, and only those")
    parser.add_argument("--prepare", metavar="MUTANT",
                        help="only write the two copies for the equivalence check of this mutant, and print their folder")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    if args.prepare:
        chosen = [proof for proof in PROOFS
                  if args.prepare in (proof.name, proof.folder) and proof.checker == "equivalence"]
        if not chosen:
            raise SystemExit(f"no equivalence check for mutant {args.prepare}")
        print(prepare(chosen[0], args.bad, build))
        return 0

    failed = 0
    for proof in PROOFS:
        chosen = not args.only or {proof.name, proof.folder} & set(args.only)
        if proof.checker != "sby" or proof.open != args.open or not chosen:
            continue
        status, work = run(proof, args.bad, build, args.timeout)
        if args.bad:
            good = status == "FAIL"
            verdict = "refused, as it must be" if good else f"NOT REFUSED ({status})"
            print(f"mutant {proof.name}, non-equivalent change: {verdict}   [{work}]")
        else:
            good = status == "PASS"
            verdict = ("equivalent (proved)" if proof.top else "holds (proved)") if good else f"NOT PROVED ({status})"
            print(f"mutant {proof.name}, {proof.title}: {verdict}   [{work}]")
        failed += not good
        sys.stdout.flush()
    print(("OPEN " if args.open else "") + "MUTANT PROOFS " + ("FAIL" if failed else "PASS")
          + (", non-equivalent changes" if args.bad else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
