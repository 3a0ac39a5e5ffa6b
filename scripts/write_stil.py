#!/usr/bin/env python3
import argparse
import os
import re
import sys


def fail(message):
    sys.exit("write_stil: " + message)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_chain_definitions(path):
    setup = []
    chains = []
    header = ""
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                header = header or line[1:].strip()
                continue
            if fields[0] == "setup" and len(fields) >= 3:
                setup.append(fields[1:])
            elif fields[0] == "chain" and len(fields) == 6 and fields[4] == "length":
                chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                               "length": int(fields[5]), "cells": [], "lockups": [], "out_polarity": None})
            elif fields[0] == "flop" and len(fields) == 8 and chains:
                chain = chains[-1]
                if int(fields[1]) != len(chain["cells"]):
                    fail("%s:%d: flop %s out of order" % (path, number, fields[1]))
                chain["cells"].append({"name": fields[2], "clock": fields[4], "edge": fields[5],
                                       "polarity": fields[7]})
            elif fields[0] == "lockup" and len(fields) == 7 and chains:
                chain = chains[-1]
                chain["lockups"].append({"name": fields[1], "cell": fields[2], "edge": fields[4],
                                         "after": len(chain["cells"]) - 1, "polarity": fields[6]})
            elif fields[0] == "scan_out" and len(fields) == 2 and chains:
                chains[-1]["out_polarity"] = fields[1]
            else:
                fail("%s:%d: unreadable line: %s" % (path, number, line.rstrip()))
    for chain in chains:
        if chain["out_polarity"] is None or len(chain["cells"]) != chain["length"]:
            fail("chain %d is incomplete" % chain["index"])
        for item in chain["cells"] + chain["lockups"] + [{"polarity": chain["out_polarity"]}]:
            if item["polarity"] not in ("true", "inverted"):
                fail("chain %d: unknown polarity %s" % (chain["index"], item["polarity"]))
    if not chains:
        fail("%s holds no chain" % path)
    return header, setup, chains


def one_setup(setup, key, count):
    lines = [fields[1:] for fields in setup if fields[0] == key]
    if len(lines) != 1 or len(lines[0]) != count:
        fail("the chain definitions need exactly one 'setup %s' line of %d values" % (key, count))
    return lines[0]


def holds(setup, key):
    values = {}
    for fields in setup:
        if fields[0] != key:
            continue
        if len(fields) != 3 or fields[2] not in ("0", "1"):
            fail("unreadable setup line: %s" % " ".join(fields))
        if values.get(fields[1], fields[2]) != fields[2]:
            fail("%s holds %s at two values" % (key, fields[1]))
        values[fields[1]] = fields[2]
    return values


def read_lef_pins(path):
    pins = {}
    name = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "PIN":
                name = fields[1]
                pins[name] = {}
            elif name and len(fields) == 3 and fields[0] in ("DIRECTION", "USE") and fields[2] == ";":
                pins[name][fields[0]] = fields[1]
            elif name and fields == ["END", name]:
                name = None
    signals = {}
    for pin, properties in pins.items():
        if properties.get("USE", "SIGNAL") in ("POWER", "GROUND"):
            continue
        direction = {"INPUT": "In", "OUTPUT": "Out"}.get(properties.get("DIRECTION"))
        if direction is None:
            fail("%s: pin %s has direction %s" % (path, pin, properties.get("DIRECTION")))
        signals[pin] = direction
    if not signals:
        fail("%s has no signal pin" % path)
    return signals


def clock_period(path, clock):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^create_clock -name %s -period (\d+|\$\w+) " % clock, text, re.M)
    if not match:
        fail("no %s period in %s" % (clock, path))
    period = match.group(1)
    if period.startswith("$"):
        # a grade's constraints set the core clock period as a variable
        setting = re.search(r"^set %s (\d+)$" % period[1:], text, re.M)
        if not setting:
            fail("%s sets no value for %s" % (path, period))
        period = setting.group(1)
    return int(period)


def read_scan_enable(path):
    if not os.path.exists(path):
        fail("no scan enable timing at %s" % path)
    values = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or not re.fullmatch(r"-?\d+(\.\d+)?", fields[1]):
                fail("%s:%d: unreadable line: %s" % (path, number, line.rstrip()))
            values[fields[0]] = float(fields[1])
    for name in ("scan_en_setup_before_clk", "scan_en_hold_after_clk"):
        if name not in values:
            fail("%s gives no %s" % (path, name))
    return values


def quoted(names):
    return ["\"%s\"" % name for name in names]


def group_line(name, members, attribute=""):
    terms = quoted(members)
    rows = [" + ".join(terms[start:start + 6]) for start in range(0, len(terms), 6)]
    text = "    \"%s\" = '%s'" % (name, (" +\n        ").join(rows))
    return text + (" { %s; }" % attribute if attribute else ";")


# fixed inputs, and every output masked until a vector measures it, since a measure would otherwise carry over
def write_fixed(values):
    write("        F {")
    for name, value in values.items():
        write("            \"%s\" = %s;" % (name, value))
    write("        }")
    write("        C { \"all_outputs\" = %s; }" % ("X" * len(outputs)))


def picoseconds(value):
    return "'%dps'" % round(value)


parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--scan-enable", required=True)
parser.add_argument("--shift-sdc", required=True)
parser.add_argument("--capture-sdc", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

scan_enable = read_scan_enable(arguments.scan_enable)
header, setup, chains = read_chain_definitions(arguments.chains)
signals = read_lef_pins(arguments.lef)

# test setup and holds, from the chain definitions
reset_port, reset_value = one_setup(setup, "tap_reset", 2)
instruction_name, instruction_code, instruction_length = one_setup(setup, "tap_instruction", 3)
data_value, data_length = one_setup(setup, "tap_data", 2)
idle_port, idle_value = one_setup(setup, "tap_idle", 2)
enable_port, enable_value = one_setup(setup, "scan_enable", 2)
clock_port, shift_period, shift_edge = one_setup(setup, "shift_clock", 3)
shift_holds = holds(setup, "shift_hold")
capture_holds = holds(setup, "capture_hold")
if shift_edge != "rise":
    fail("shift clock edge %s; only a rising edge is written" % shift_edge)
shift_period = int(shift_period)
enable_capture = capture_holds.pop(enable_port, None)
if enable_capture is None or enable_capture == enable_value:
    fail("the chain definitions give no capture value of %s" % enable_port)
held_in_capture = dict(capture_holds)
idle_reset = "1" if reset_value == "0" else "0"

# the TAP ports that the chain definitions do not name
test_clock = "tap_tck"
test_data_in = "tap_tdi"
test_data_out = "tap_tdo"
tap_ports = [test_clock, idle_port, test_data_in, reset_port, test_data_out]
tap_idle = {reset_port: idle_reset, idle_port: idle_value, test_data_in: "0", test_clock: "0"}

named = [clock_port, enable_port, test_clock, test_data_in, reset_port, idle_port] + \
    list(shift_holds) + list(held_in_capture) + [chain["scan_in"] for chain in chains]
for port in named:
    if signals.get(port) != "In":
        fail("%s is not an input of the abstract" % port)
for port in [test_data_out] + [chain["scan_out"] for chain in chains]:
    if signals.get(port) != "Out":
        fail("%s is not an output of the abstract" % port)

ordered = sorted(signals, key=natural_key)
inputs = [name for name in ordered if signals[name] == "In"]
outputs = [name for name in ordered if signals[name] == "Out"]
scan_inputs = [chain["scan_in"] for chain in chains]
scan_outputs = [chain["scan_out"] for chain in chains]
clocks = [clock_port, test_clock]
data_inputs = [name for name in inputs if name not in clocks and name != enable_port]

# every procedure fixes the TAP in Run-Test/Idle, the resets and the register port; rst_n could be a pattern
# input, but is held high to keep its asynchronous edges away from the capture pulses
fixed = dict(tap_idle)
fixed.update(shift_holds)
fixed.update(held_in_capture)
pattern_inputs = [name for name in data_inputs if name not in fixed and name not in scan_inputs]
pattern_outputs = [name for name in outputs if name not in scan_outputs and name != test_data_out]

# waveform tables: the inputs change at the start of a cycle, with the fall of the clock, and the outputs are
# strobed at 40% of the period
capture_period = clock_period(arguments.capture_sdc, clock_port)
tap_period = clock_period(arguments.shift_sdc, test_clock)
tables = [
    # the shift clock rises at 60% of the period, so the inputs change 40% of it after the rise, the scan
    # ports' budget in the shift constraints
    ("shift", shift_period, round(shift_period * 0.6), clock_port),
    ("capture", capture_period, capture_period // 2, clock_port),
    ("tap", tap_period, round(tap_period * 0.6), test_clock),
]

# scan_en changes only in a shift cycle without a clock pulse: its edge must trail the last rise of clk by the hold
# figure, and the earliest that a cycle can start after a rise is the shortest high phase of the tables
setup_time = scan_enable["scan_en_setup_before_clk"]
hold_time = scan_enable["scan_en_hold_after_clk"]
high_phase = min(period - rise for _, period, rise, clock in tables if clock == clock_port)
enable_edge = max(0, round(hold_time - high_phase))
if enable_edge >= shift_period:
    fail("no scan_en edge meets a hold of %g ps" % hold_time)
enable_lead = shift_period - enable_edge + min(rise for _, _, rise, clock in tables if clock == clock_port)
if enable_lead < setup_time:
    fail("scan_en leads clk by %d ps, under the %g ps asked" % (enable_lead, setup_time))

text = []
write = text.append
write("STIL 1.0;")
write("")
write("Header {")
write("    Title \"%s scan test protocol\";" % arguments.design)
write("    Source \"%s\";" % os.path.basename(arguments.chains))
write("    History {")
write("        Ann {* written by scripts/write_stil.py from the chain definitions and the scan enable timing *}")
if header:
    write("        Ann {* %s *}" % header)
write("    }")
write("}")
write("")

write("Signals {")
for name in ordered:
    attribute = " { ScanIn; }" if name in scan_inputs else " { ScanOut; }" if name in scan_outputs else ";"
    write("    \"%s\" %s%s" % (name, signals[name], attribute))
write("}")
write("")

write("SignalGroups {")
write(group_line("all_inputs", inputs))
write(group_line("all_outputs", outputs))
write(group_line("data_inputs", data_inputs))
write(group_line("scan_inputs", scan_inputs, "ScanIn"))
write(group_line("scan_outputs", scan_outputs, "ScanOut"))
write(group_line("tap", tap_ports))
write(group_line("pattern_inputs", pattern_inputs))
write(group_line("pattern_outputs", pattern_outputs))
write("}")
write("")

# scan cells in order from scan_in; '!' marks a cell that holds the complement of the cell before it
write("ScanStructures {")
for chain in chains:
    write("    ScanChain \"chain_%d\" {" % chain["index"])
    write("        ScanLength %d;" % chain["length"])
    write("        ScanIn \"%s\";" % chain["scan_in"])
    write("        ScanOut \"%s\";" % chain["scan_out"])
    write("        ScanInversion %d;" % (chain["out_polarity"] == "inverted"))
    write("        ScanMasterClock %s;" % " ".join(quoted(sorted({cell["clock"] for cell in chain["cells"]}))))
    for lockup in chain["lockups"]:
        write("        Ann {* lockup %s %s open %s after %d %s *}" % (lockup["name"], lockup["cell"], lockup["edge"],
                                                                    lockup["after"], lockup["polarity"]))
    write("        ScanCells")
    previous = "true"
    for position, cell in enumerate(chain["cells"]):
        mark = "!" if cell["polarity"] != previous else ""
        previous = cell["polarity"]
        end = ";" if position == len(chain["cells"]) - 1 else ""
        write("            %s\"%s\"%s" % (mark, cell["name"], end))
    write("    }")
write("}")
write("")

write("Timing {")
write("    Ann {* scan_en changes only in a shift cycle without a clk pulse *}")
for name, period, rise, pulsed in tables:
    edge = enable_edge if name == "shift" else 0
    write("    WaveformTable \"%s\" {" % name)
    write("        Period %s;" % picoseconds(period))
    write("        Waveforms {")
    write("            \"data_inputs\" { 01 { '0ps' D/U; } }")
    write("            \"%s\" { 01 { %s D/U; } }" % (enable_port, picoseconds(edge)))
    for clock in clocks:
        pulse = " P { '0ps' D; %s U; }" % picoseconds(rise) if clock == pulsed else ""
        write("            \"%s\" { 0 { '0ps' D; }%s }" % (clock, pulse))
    write("            \"all_outputs\" { LHX { '0ps' X/X/X; %s L/H/X; } }" % picoseconds(period * 0.4))
    write("        }")
    write("    }")
write("}")
write("")

# procedures: every one starts with a cycle without a clock pulse, in which scan_en changes
scan_data = "#" * len(scan_inputs)
shift_fixed = dict(fixed, **{enable_port: enable_value})
capture_fixed = dict(fixed, **{enable_port: enable_capture})
measure = "\"pattern_inputs\" = %s; \"pattern_outputs\" = %s;" % ("#" * len(pattern_inputs), "#" * len(pattern_outputs))

write("Procedures {")
write("    \"load_unload\" {")
write("        W \"shift\";")
write_fixed(shift_fixed)
write("        V { \"%s\" = 0; }" % clock_port)
write("        Shift { V { \"scan_inputs\" = %s; \"scan_outputs\" = %s; \"%s\" = P; } }" % (scan_data, scan_data,
                                                                                         clock_port))
write("    }")
write("    \"capture\" {")
write("        W \"shift\";")
write_fixed(capture_fixed)
write("        V { %s \"%s\" = 0; }" % (measure, clock_port))
write("    }")
write("    \"capture_clk\" {")
write("        W \"shift\";")
write_fixed(capture_fixed)
write("        V { %s \"%s\" = 0; }" % (measure, clock_port))
write("        W \"capture\";")
write("        C { \"all_outputs\" = %s; }" % ("X" * len(outputs)))
write("        V { \"%s\" = P; }" % clock_port)
write("    }")
write("    \"launch_capture\" {")
write("        W \"shift\";")
write_fixed(capture_fixed)
write("        V { %s \"%s\" = 0; }" % (measure, clock_port))
write("        W \"capture\";")
write("        C { \"all_outputs\" = %s; }" % ("X" * len(outputs)))
write("        V { \"%s\" = P; }" % clock_port)
write("        V { \"%s\" = P; }" % clock_port)
write("    }")
write("}")
write("")


# TAP scans from Run-Test/Idle, bit 0 first, with tap_tms high on the last bit
def tap_scan(label, select, value, length):
    write("        Ann {* %s *}" % label)
    for tms in select:
        write("        V { \"%s\" = %s; \"%s\" = P; }" % (idle_port, tms, test_clock))
    for bit in range(length):
        last = "1" if bit == length - 1 else "0"
        write("        V { \"%s\" = %d; \"%s\" = %s; \"%s\" = P; }" % (test_data_in, (value >> bit) & 1, idle_port, last,
                                                                      test_clock))
    for tms in "10":
        write("        V { \"%s\" = %s; \"%s\" = P; }" % (idle_port, tms, test_clock))


start = dict(fixed)
start[reset_port] = reset_value
write("MacroDefs {")
write("    \"test_setup\" {")
write("        W \"tap\";")
write("        V { \"data_inputs\" = %s; \"%s\" = 0; \"%s\" = %s; \"%s\" = 0; \"all_outputs\" = %s; }" % (
    "".join(start.get(name, "0") for name in data_inputs), clock_port, enable_port, enable_capture, test_clock,
    "X" * len(outputs)))
write("        V { \"%s\" = %s; }" % (reset_port, idle_reset))
write("        Ann {* Test-Logic-Reset to Run-Test/Idle *}")
write("        V { \"%s\" = 0; \"%s\" = P; }" % (idle_port, test_clock))
tap_scan("instruction scan %s" % instruction_name, "1100", int(instruction_code, 0), int(instruction_length))
tap_scan("data scan %s, scan mode from Update-DR on" % data_value, "100", int(data_value, 0), int(data_length))
write("        Ann {* Run-Test/Idle from here on *}")
write("        V { \"%s\" = %s; \"%s\" = 0; }" % (idle_port, idle_value, test_clock))
write("    }")
write("}")
write("")

write("PatternBurst \"scan_setup\" { PatList { \"scan_setup\"; } }")
write("PatternExec { PatternBurst \"scan_setup\"; }")
write("Pattern \"scan_setup\" {")
write("    W \"tap\";")
write("    Macro \"test_setup\";")
write("}")

with open(arguments.out + ".tmp", "w") as file:
    file.write("\n".join(text) + "\n")
os.replace(arguments.out + ".tmp", arguments.out)
print("stil: %d chains, %d scan cells, %d lockup latches, scan_en edge at %d ps of the shift cycle, leading clk by %d ps"
      " and trailing it by %d ps or more" % (len(chains), sum(chain["length"] for chain in chains),
                                              sum(len(chain["lockups"]) for chain in chains), enable_edge, enable_lead,
                                              high_phase + enable_edge))
