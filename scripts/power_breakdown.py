# power of a sign-off run by kind, by unit and by register group on the ungated root clock
import argparse
import collections
import gzip
import json
import math
import os
import re
import statistics
import sys
import tomllib

LAYOUT_PREFIXES = ("clkbuf", "hold", "rebuffer", "remap", "input", "output", "load_slew", "port_buffer", "scan_lockup", "spare")
OTHER_REPAIR = ("rebuffer", "input", "output", "load_slew", "port_buffer")
FLAVOURS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))
KINDS = (
    ("clock", "clock tree buffers and gates"),
    ("flop_clock", "flop clock pins (estimate)"),
    ("flop_data", "flop internal and data"),
    ("lockup", "lockup latches"),
    ("combinational", "combinational"),
    ("hold", "hold-repair buffers"),
    ("repair", "other repair buffers"),
    ("remap", "logic remapped by repair"),
    ("spare", "spare and tie cells"),
    ("physical", "fill, decap and tap cells"),
)
COLUMNS = ("internal", "switching", "leakage", "total")
TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError("missing file %s" % path)
    return path


def flavour_of(cell):
    for name, suffix in FLAVOURS:
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return None


# liberty: cell kind and pins, enough to trace clocks and tell flops, latches and gates apart
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path), "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    depth = 0
    cell = pin = None
    for number, line in enumerate(text.splitlines(), 1):
        opened = re.match(r"\s*(cell|pin|ff|latch|statetable|bus)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", line)
        if opened:
            group, name = opened.groups()
            if group == "cell" and depth == 1:
                cell = cells.setdefault(name, {"kind": "combinational", "pins": {}, "library": path})
            elif group == "pin" and cell is not None and depth == 2:
                pin = cell["pins"].setdefault(name, {"direction": None, "clock": False, "function": None})
            elif group in ("ff", "latch") and cell is not None and depth == 2 and cell["kind"] != "gate":
                cell["kind"] = "flop" if group == "ff" else "latch"
        attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", line)
        if attribute and cell is not None:
            key, value = attribute.group(1), attribute.group(2).strip()
            if depth == 2 and key == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            elif depth == 3 and pin is not None and key == "direction":
                pin["direction"] = value
            elif depth == 3 and pin is not None and key == "clock":
                pin["clock"] = value == "true"
            elif depth == 3 and pin is not None and key == "function":
                pin["function"] = value
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise InputError("%s:%d: unbalanced braces" % (path, number))
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None
    if depth != 0:
        raise InputError("%s: unbalanced braces at the end" % path)


def read_lef(path, classes):
    cell = None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                cell = words[1]
            elif cell and len(words) >= 2 and words[0] == "CLASS":
                classes[cell] = " ".join(word for word in words[1:] if word != ";")
            elif cell and len(words) >= 2 and words[0] == "END" and words[1] == cell:
                cell = None


# routed DEF: components and the pin list of every net
def read_def(path):
    components = {}
    nets = {}
    ports = {}
    section = None
    net = None
    collecting = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                collecting = False
                continue
            if section == "components":
                words = line.split()
                if words and words[0] == "-":
                    components[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    nets[net] = []
                    collecting = True
                    body = stripped[2 + len(stripped.split()[1]):]
                elif collecting and not stripped.startswith(("+", "NEW")):
                    body = stripped
                else:
                    collecting = False
                    continue
                head = body.split("+")[0].split(";")[0]
                for owner, pin in connection.findall(head):
                    if owner == "PIN":
                        ports[pin.replace("\\", "")] = net
                    else:
                        nets[net].append((owner.replace("\\", ""), pin))
                if "+" in body or ";" in body:
                    collecting = False
    if not components or not nets:
        raise InputError("%s: no COMPONENTS or NETS section" % path)
    return components, nets, ports


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError("%s:%d: %d fields, 6 expected" % (path, number, len(fields)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError("%s:%d: unreadable figure in %r" % (path, number, line.strip()))
            if any(math.isnan(value) for value in values):
                raise InputError("%s:%d: not a number" % (path, number))
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError("%s:%d: total is not the sum of its parts" % (path, number))
            rows[fields[0]] = (fields[1], values)
    return rows


# activity as sign-off annotated it: one set line per pin or port, then the block that applies them
ACTIVITY = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applying = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match and not applying:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    rate, high = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise InputError("%s:%d: unreadable activity %r" % (path, number, line))
                if rate < 0 or not 0 <= high <= 1:
                    raise InputError("%s:%d: activity out of range %r" % (path, number, line))
                activity[name] = rate
            elif line.startswith("foreach ") and activity:
                applying = True
            elif not applying or line.startswith("set \"::so::activity"):
                raise InputError("%s:%d: cannot parse %r" % (path, number, line))
    if not applying:
        raise InputError("%s: the block that applies the activity is missing, so the file is cut short" % path)
    return activity


def read_run_log(folder):
    figures = {}
    for line in open(need(os.path.join(folder, "activity", "run.log"))):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    command = open(need(os.path.join(folder, "activity", "run.log.cmd"))).read()
    period = re.search(r"\+period_ns=(\S+)", command)
    seed = re.search(r"\+verilator\+seed\+(\d+)", command)
    test = re.search(r"\+test=(\S+)", command)
    for name in ("sustained_from_ns", "sustained_to_ns"):
        if name not in figures:
            raise InputError("activity/run.log: no FIGURE %s" % name)
    if not (period and seed and test):
        raise InputError("activity/run.log.cmd: period, seed or test missing")
    return {"from_ns": figures["sustained_from_ns"], "to_ns": figures["sustained_to_ns"], "period_ns": float(period.group(1)),
            "seed": int(seed.group(1)), "test": test.group(1)}


def clock_ports(path):
    ports = re.findall(r"create_clock\s.*\[get_ports \{?(\w+)\}?\]", open(need(path)).read())
    if not ports:
        raise InputError("%s: no create_clock on a port" % path)
    return ports


def macro_settings(config_path):
    config = tomllib.load(open(need(config_path), "rb"))
    checkout = os.path.dirname(os.path.dirname(os.path.abspath(config_path)))
    settings = {}
    for include in config.get("include", []):
        included = tomllib.load(open(need(os.path.join(checkout, include)), "rb"))
        settings.update(included.get("power", {}).get("macro_mw", {}))
    settings.update(config.get("power", {}).get("macro_mw", {}))
    if not settings:
        raise InputError("%s: no [power] macro_mw settings" % config_path)
    return settings


# the clock network: every net on a path from a clock port to a clock pin of a flop, latch, gate or macro
def trace_clocks(roots, cells, components, nets, ports):
    pins_of = collections.defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_of[instance][pin] = net

    def cell_of(instance):
        return cells[components[instance]]

    def outputs(instance):
        cell = cell_of(instance)
        return [net for pin, net in pins_of[instance].items() if cell["pins"].get(pin, {}).get("direction") == "output"]

    reached = {}
    sinks = {}
    queue = collections.deque()
    for root in roots:
        if root not in ports:
            raise InputError("clock port %s has no net in the DEF" % root)
        reached[ports[root]] = (root, False, None)
        queue.append(ports[root])
    while queue:
        net = queue.popleft()
        root, gated, _ = reached[net]
        for instance, pin in nets[net]:
            cell = cell_of(instance)
            pin_info = cell["pins"].get(pin)
            if pin_info is None:
                raise InputError("pin %s of %s is not in the library of %s" % (pin, instance, components[instance]))
            if pin_info["direction"] != "input":
                continue
            if cell["kind"] in ("flop", "latch", "macro"):
                if pin_info["clock"]:
                    sinks[(instance, pin)] = net
                continue
            if cell["kind"] == "gate":
                if not pin_info["clock"]:
                    continue
                sinks[(instance, pin)] = net
                following = (root, True, instance)
            else:
                following = (root, gated, reached[net][2])
            for output in outputs(instance):
                if output not in reached:
                    reached[output] = following
                    queue.append(output)

    # keep only nets that lead to a clock pin
    drivers = {}
    for instance, pins in pins_of.items():
        if instance in components and components[instance] in cells:
            for pin, net in pins.items():
                if cell_of(instance)["pins"].get(pin, {}).get("direction") == "output":
                    drivers[net] = instance
    useful = set(sinks.values())
    stack = list(useful)
    while stack:
        net = stack.pop()
        driver = drivers.get(net)
        if driver is None:
            continue
        for pin, input_net in pins_of[driver].items():
            if input_net in reached and input_net not in useful and cell_of(driver)["pins"].get(pin, {}).get("direction") == "input":
                useful.add(input_net)
                stack.append(input_net)
    clock_nets = {net: reached[net] for net in useful}
    clock_cells = {drivers[net] for net in clock_nets if net in drivers}
    return clock_nets, clock_cells, sinks, pins_of, drivers


def register_shapes(rtl_files, top):
    modules = {}
    for path in rtl_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(need(path)).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            registers = {}
            declared = r"\b(?:reg|logic)\b\s*(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)\s*((?:\[[^\]]*\]\s*)*)"
            for declaration in re.finditer(declared + r"((?:,\s*\w+\s*(?:\[[^\]]*\]\s*)*)*)\s*[;,)=]", body):
                items = [(declaration.group(1), declaration.group(2))]
                items += re.findall(r",\s*(\w+)\s*((?:\[[^\]]*\]\s*)*)", declaration.group(3))
                for register, dimensions in items:
                    unpacked = dimensions.count("[")
                    if registers.get(register, unpacked) != unpacked:
                        raise InputError("%s: register %s is declared with two shapes" % (path, register))
                    registers[register] = unpacked
            children = {}
            for instance in re.finditer(r"\b(dfu_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", body):
                children[instance.group(2)] = instance.group(1)
            modules[name] = {"registers": registers, "children": children}
    if top not in modules:
        raise InputError("top module %s not found in the RTL" % top)
    return modules


def register_group(instance, modules, top):
    base = re.sub(r"\$_\w+$", "", instance)
    parts = re.findall(r"[^.\[]+(?:\[\d+\])*", base)
    module = top
    for scope in parts[:-1]:
        name = re.sub(r"\[\d+\]", "", scope)
        if name in modules[module]["children"]:
            module = modules[module]["children"][name]
            if module not in modules:
                raise InputError("module %s of %s is not in the RTL" % (module, instance))
    leaf = parts[-1]
    name = re.match(r"[^\[]+", leaf).group(0)
    indices = re.findall(r"\[\d+\]", leaf)
    if name not in modules[module]["registers"]:
        raise InputError("flop %s: no register %s in module %s" % (instance, name, module))
    unpacked = modules[module]["registers"][name]
    if len(indices) not in (unpacked, unpacked + 1):
        raise InputError("flop %s: %d indices on a register with %d unpacked dimensions" % (instance, len(indices), unpacked))
    group = ".".join(parts[:-1] + [name + "".join(indices[:unpacked])])
    return group


def add(table, key, values):
    row = table.setdefault(key, [0.0, 0.0, 0.0, 0.0])
    for index, value in enumerate(values):
        row[index] += value


def milliwatt(values):
    return [value * 1e3 for value in values]


def markdown_table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" if index == 0 else "---:" for index in range(len(header))) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(row) + " |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", help="sign-off configuration that the run used, for the SRAM power settings")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--counts", help="load counts of the root-clock register groups, from the probe")
    parser.add_argument("--sim-log", help="log of the simulation that wrote the counts")
    parser.add_argument("--groups-only", action="store_true", help="write the root-clock register groups and stop")
    arguments = parser.parse_args()
    folder = arguments.run

    report = json.load(open(need(os.path.join(folder, "report.json"))))
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise InputError("report.json: no figure %s" % name)
    config_path = arguments.config or os.path.join("signoff", report["name"] + ".toml")
    macro_mw = macro_settings(config_path)

    cells = {}
    for path in arguments.libs:
        read_liberty(path, cells)
    classes = {}
    for path in arguments.lefs:
        read_lef(path, classes)
    for name, cell_class in classes.items():
        if cell_class.startswith("BLOCK"):
            if name not in cells:
                raise InputError("macro %s has no library" % name)
            cells[name]["kind"] = "macro"
        elif cell_class.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP")):
            cells[name] = {"kind": "physical", "pins": {}}
        elif cell_class.startswith(("CORE TIEHIGH", "CORE TIELOW")) and name in cells:
            cells[name]["kind"] = "tie"

    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    window = read_run_log(folder)
    components, nets, ports = read_def(os.path.join(folder, "layout", "final.def"))
    roots = clock_ports(os.path.join(folder, "power", "mode.sdc"))

    # every instance of the power table in the layout, with a known cell
    for instance, (cell, _) in instances.items():
        if cell not in cells:
            raise InputError("unknown cell %s of %s" % (cell, instance))
        if components.get(instance) != cell:
            raise InputError("instance %s is %s in the power table but %s in the DEF" % (instance, cell, components.get(instance)))
    if len(components) != len(instances):
        raise InputError("%d instances in the DEF, %d in the power table" % (len(components), len(instances)))

    clock_nets, clock_cells, sinks, pins_of, drivers = trace_clocks(roots, cells, components, nets, ports)
    clk_port = "clk" if "clk" in roots else roots[0]
    full_rate = activity.get(clk_port)
    if not full_rate:
        raise InputError("no activity on the clock port %s" % clk_port)

    def pin_rate(instance, pin):
        key = instance + "." + pin
        if key not in activity:
            raise InputError("no activity on %s" % key)
        return activity[key]

    def full(rate):
        return abs(rate - full_rate) <= 1e-3 * full_rate

    # flops, with their clock pin, activity and branch
    flops = {}
    for instance, (cell, values) in instances.items():
        info = cells[cell]
        if info["kind"] != "flop":
            continue
        clock_pins = [pin for pin, pin_info in info["pins"].items() if pin_info["clock"]]
        if len(clock_pins) != 1:
            raise InputError("flop cell %s has %d clock pins" % (cell, len(clock_pins)))
        clock_pin = clock_pins[0]
        net = sinks.get((instance, clock_pin))
        outputs = [pin for pin, pin_info in info["pins"].items() if pin_info["direction"] == "output" and pin in pins_of[instance]]
        inputs = [pin for pin, pin_info in info["pins"].items() if pin_info["direction"] == "input" and not pin_info["clock"] and pin in pins_of[instance]]
        flops[instance] = {
            "cell": cell, "values": values, "clock_rate": pin_rate(instance, clock_pin),
            "root": clock_nets[net][0] if net else None, "gated": clock_nets[net][1] if net else None,
            "quiet": all(pin_rate(instance, pin) == 0 for pin in outputs),
            "output_rate": max(pin_rate(instance, pin) for pin in outputs) if outputs else 0.0,
            "inputs_quiet": all(pin_rate(instance, pin) == 0 for pin in inputs),
        }
    untraced = [instance for instance, flop in flops.items() if flop["root"] is None]
    if untraced:
        raise InputError("%d flops not reached from a clock port, first %s" % (len(untraced), untraced[0]))

    # clock-pin power of each flop type at full clock activity, from root-clock flops whose outputs stand still
    references = collections.defaultdict(list)
    for instance, flop in flops.items():
        if full(flop["clock_rate"]) and flop["quiet"]:
            references[flop["cell"]].append((flop["values"][0], flop["inputs_quiet"]))
    clock_pin_power = {}
    estimates = []
    for cell in sorted({flop["cell"] for flop in flops.values()}):
        source = cell
        note = ""
        clocked = [flop for flop in flops.values() if flop["cell"] == cell and flop["clock_rate"] > 0]
        if not clocked:
            clock_pin_power[cell] = 0.0
            estimates.append({"cell": cell, "source": None, "references": 0, "inputs_quiet": 0, "median_uw": 0.0, "min_uw": 0.0,
                              "max_uw": 0.0, "inputs_quiet_median_uw": None, "flops": sum(1 for flop in flops.values() if flop["cell"] == cell),
                              "note": "clock stands still in the window, so no clock-pin power"})
            continue
        if not references.get(cell):
            # nearest type: the same cell in another flavour, else the same family at the nearest drive strength,
            # in the same flavour if it has a reference and in any flavour otherwise
            base, family = cell.split("_ASAP7")[0], re.sub(r"x\d+$", "", cell.split("_ASAP7")[0])
            drive = int(re.search(r"x(\d+)$", base).group(1)) if re.search(r"x(\d+)$", base) else 0
            candidates = [other for other in references if references[other]]
            same_base = [other for other in candidates if other.split("_ASAP7")[0] == base]
            same_family = [other for other in candidates if re.sub(r"x\d+$", "", other.split("_ASAP7")[0]) == family
                           and other.endswith(cell[cell.index("_ASAP7"):])]
            any_family = [other for other in candidates if re.sub(r"x\d+$", "", other.split("_ASAP7")[0]) == family]
            if same_base:
                source = max(same_base, key=lambda other: len(references[other]))
            elif same_family:
                source = min(same_family, key=lambda other: abs(int(re.search(r"x(\d+)_", other).group(1)) - drive))
            elif any_family:
                source = min(any_family, key=lambda other: (abs(int(re.search(r"x(\d+)_", other).group(1)) - drive),
                                                            -len(references[other])))
            else:
                raise InputError("flop type %s has no root-clock flop with quiet outputs, and no near type has one" % cell)
            note = "no reference flop of its own; taken from %s" % source
        powers = [power for power, _ in references[source]]
        quiet_inputs = [power for power, inputs_quiet in references[source] if inputs_quiet]
        clock_pin_power[cell] = statistics.median(powers)
        estimates.append({"cell": cell, "source": source, "references": len(powers), "inputs_quiet": len(quiet_inputs),
                          "median_uw": statistics.median(powers) * 1e6, "min_uw": min(powers) * 1e6, "max_uw": max(powers) * 1e6,
                          "inputs_quiet_median_uw": statistics.median(quiet_inputs) * 1e6 if quiet_inputs else None,
                          "flops": sum(1 for flop in flops.values() if flop["cell"] == cell), "note": note})
    for instance, flop in flops.items():
        estimate = clock_pin_power[flop["cell"]] * flop["clock_rate"] / full_rate
        flop["clock_pin"] = min(estimate, flop["values"][0])

    # kind of each instance
    def layout_prefix(instance):
        for prefix in LAYOUT_PREFIXES:
            if instance.startswith(prefix) and not instance.startswith("u_"):
                return prefix
        return None

    kinds = {}
    for instance, (cell, values) in instances.items():
        kind_of_cell = cells[cell]["kind"]
        prefix = layout_prefix(instance)
        if kind_of_cell == "macro":
            kind = "macro"
        elif kind_of_cell == "physical":
            kind = "physical"
        elif instance in clock_cells:
            kind = "clock"
        elif kind_of_cell == "flop":
            kind = "flop"
        elif kind_of_cell == "latch":
            kind = "lockup"
        elif kind_of_cell == "gate":
            kind = "clock"
        elif prefix == "hold":
            kind = "hold"
        elif prefix in OTHER_REPAIR:
            kind = "repair"
        elif prefix == "remap":
            kind = "remap"
        elif prefix == "spare" or kind_of_cell == "tie":
            kind = "spare"
        elif kind_of_cell == "combinational" and cells[cell]["pins"]:
            kind = "combinational"
        else:
            raise InputError("cannot place %s (%s) in a kind" % (instance, cell))
        kinds[instance] = kind

    by_kind = {}
    by_clock_part = {}
    clock_part_cells = collections.Counter()
    leakage_by_flavour = collections.Counter()
    macro_lines = [0.0, 0.0, 0.0, 0.0]
    macro_fixed_mw = 0.0
    for instance, (cell, values) in instances.items():
        kind = kinds[instance]
        if kind == "macro":
            if cell not in macro_mw:
                raise InputError("no power setting for macro %s" % cell)
            macro_fixed_mw += macro_mw[cell]
            for index in range(4):
                macro_lines[index] += values[index]
            continue
        if kind == "flop":
            clock_pin = flops[instance]["clock_pin"]
            add(by_kind, "flop_clock", [clock_pin, 0.0, 0.0, clock_pin])
            add(by_kind, "flop_data", [values[0] - clock_pin, values[1], values[2], values[3] - clock_pin])
        else:
            add(by_kind, kind, values)
        if kind == "clock":
            functions = {pin_info["function"] for pin_info in cells[cell]["pins"].values() if pin_info["direction"] == "output"}
            part = "clock gates" if cells[cell]["kind"] == "gate" else "tree buffers and inverters" if functions <= {"A", "!A", "(!A)"} \
                else "muxes and other gates"
            add(by_clock_part, part, values)
            clock_part_cells[part] += 1
        flavour = flavour_of(cell)
        if flavour is None and values[2] > 0:
            raise InputError("cell %s of %s has leakage and no threshold flavour" % (cell, instance))
        if flavour:
            leakage_by_flavour[flavour] += values[2]

    sram_mw = macro_fixed_mw + macro_lines[3] * 1e3
    if abs(sram_mw - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise InputError("SRAM figure %.3f mW (settings %.3f plus the macros' own %.3f) against the run's macro_power_mw %.3f"
                         % (sram_mw, macro_fixed_mw, macro_lines[3] * 1e3, figures["macro_power_mw"]))
    logic_mw = sum(row[3] for row in by_kind.values()) * 1e3
    total_mw = logic_mw + sram_mw
    if abs(total_mw - figures["power_mw"]) > TOLERANCE_MW:
        raise InputError("kinds add up to %.3f mW against the run's power_mw %.3f" % (total_mw, figures["power_mw"]))

    # unit of every instance; synthesized cells take the unit of the cells that they drive, else of those that drive them
    units = {}
    for instance in instances:
        prefix = layout_prefix(instance)
        if kinds[instance] == "physical":
            units[instance] = "(fill, decap and tap)"
        elif kinds[instance] == "macro" or instance.startswith("u_"):
            units[instance] = instance.split(".")[0]
        elif prefix:
            units[instance] = "(layout: %s)" % prefix
        elif re.fullmatch(r"_\d+_", instance):
            units[instance] = None
        else:
            units[instance] = "(top: %s)" % re.sub(r"\d+", "N", instance)
    labels = {instance: unit for instance, unit in units.items() if unit and unit.startswith("u_")}
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    for net, connections in nets.items():
        driver = drivers.get(net)
        if driver is None:
            continue
        for instance, _ in connections:
            if instance != driver:
                fanout[driver].append(instance)
                fanin[instance].append(driver)
    for neighbours in (fanout, fanin):
        frontier = set(labels)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for instance in frontier:
                for other in (fanin if neighbours is fanout else fanout)[instance]:
                    if other not in labels and other in units and units[other] in (None,) + tuple("(layout: %s)" % prefix for prefix in LAYOUT_PREFIXES):
                        votes[other][labels[instance]] += 1
            frontier = set()
            for instance, counter in votes.items():
                labels[instance] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
                frontier.add(instance)
    assigned = 0
    for instance, unit in units.items():
        if unit is None:
            units[instance] = labels.get(instance, "(top: unattributed synthesized logic)")
            assigned += instance in labels

    by_unit = {}
    by_unit_kind = collections.defaultdict(dict)
    for instance, (cell, values) in instances.items():
        kind = kinds[instance]
        unit = units[instance]
        if kind == "macro":
            continue
        if kind == "flop":
            clock_pin = flops[instance]["clock_pin"]
            parts = {"flop_clock": [clock_pin, 0.0, 0.0, clock_pin], "flop_data": [values[0] - clock_pin, values[1], values[2], values[3] - clock_pin]}
        else:
            parts = {kind: values}
        for part, part_values in parts.items():
            add(by_unit, unit, part_values)
            add(by_unit_kind[unit], part, part_values)

    # register groups on the ungated root clock
    rtl = json.load(open(need(arguments.design)))
    source = os.path.dirname(os.path.abspath(arguments.design))
    modules = register_shapes([os.path.join(source, path) for path in rtl["files"]], rtl["top"])
    groups = {}
    spare_flops = []
    for instance, flop in flops.items():
        if flop["root"] != clk_port or not full(flop["clock_rate"]):
            continue
        if instance.startswith("spare_"):
            spare_flops.append(instance)
            continue
        group = register_group(instance, modules, rtl["top"])
        entry = groups.setdefault(group, {"flops": 0, "power": 0.0, "clock_pin": 0.0, "behind_gate": 0})
        entry["flops"] += 1
        entry["power"] += flop["values"][3]
        entry["clock_pin"] += flop["clock_pin"]
        entry["behind_gate"] += bool(flop["gated"])
        entry.setdefault("toggles", []).append(flop["output_rate"])
    if not groups:
        raise InputError("no register group on the ungated root clock")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "groups.tsv"), "w") as handle:
        for group in sorted(groups):
            handle.write("%s\t%d\n" % (group, groups[group]["flops"]))
    # cycles from the clock's own toggles, since the bench's half period is rounded to the time precision
    # (0.833 ns runs at 0.834 ns)
    window_cycles = int(round(full_rate * (window["to_ns"] - window["from_ns"]) * 1e-9 / 2))
    with open(os.path.join(arguments.out, "window.txt"), "w") as handle:
        handle.write("test %s\nseed %d\nperiod_ns %s\nfrom_ns %s\nto_ns %s\ncycles %d\n"
                     % (window["test"], window["seed"], window["period_ns"], window["from_ns"], window["to_ns"], window_cycles))
    if arguments.groups_only:
        print("%d register groups on the ungated root clock written to %s" % (len(groups), os.path.join(arguments.out, "groups.tsv")))
        return 0

    # load duty from the probe's counts
    if not arguments.counts or not arguments.sim_log:
        raise InputError("no counts file or simulation log given (--counts, --sim-log)")
    simulated = {}
    passed = False
    for line in open(need(arguments.sim_log)):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            simulated[words[1]] = float(words[2])
        passed = passed or line.strip() == "BENCH PASS"
    if not passed:
        raise InputError("%s: the testbench did not pass" % arguments.sim_log)
    for name, key in (("sustained_from_ns", "from_ns"), ("sustained_to_ns", "to_ns")):
        if name not in simulated or abs(simulated[name] - window[key]) > 0.05:
            raise InputError("%s: %s is %s, the sign-off run's is %s" % (arguments.sim_log, name, simulated.get(name), window[key]))
    counted = {}
    counted_cycles = None
    with open(need(arguments.counts)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "cycles":
                counted_cycles = int(words[1])
            elif len(words) == 3 and words[0] == "group":
                counted[words[1]] = int(words[2])
            else:
                raise InputError("%s:%d: cannot parse %r" % (arguments.counts, number, line.rstrip("\n")))
    if counted_cycles is None:
        raise InputError("%s: no cycles line" % arguments.counts)
    if abs(counted_cycles - window_cycles) > 1:
        raise InputError("%s: %d cycles counted, the window has %d" % (arguments.counts, counted_cycles, window_cycles))
    missing = sorted(set(groups) - set(counted))
    if missing:
        raise InputError("%s: %d groups without a count, first %s" % (arguments.counts, len(missing), missing[0]))
    extra = sorted(set(counted) - set(groups))
    if extra:
        raise InputError("%s: %d counts of unknown groups, first %s" % (arguments.counts, len(extra), extra[0]))
    # the probe against sign-off's own activity: a group loads at least as often as its busiest bit toggles,
    # and at most as often as all its bits toggle together
    window_seconds = (window["to_ns"] - window["from_ns"]) * 1e-9
    for group, entry in groups.items():
        if counted[group] > counted_cycles:
            raise InputError("%s: group %s loads in more cycles than the window has" % (arguments.counts, group))
        toggles = [rate * window_seconds for rate in entry["toggles"]]
        if counted[group] < max(toggles) - 1.5 or counted[group] > sum(toggles) + 1.5:
            raise InputError("%s: group %s loads in %d cycles, but its bits toggle %.0f times at most and %.0f in all in the run's activity"
                             % (arguments.counts, group, counted[group], max(toggles), sum(toggles)))
        entry["duty"] = counted[group] / counted_cycles

    # report
    kind_names = dict(KINDS)
    kind_rows = []
    result_kinds = {}
    for kind, name in KINDS:
        values = milliwatt(by_kind.get(kind, [0.0] * 4))
        result_kinds[kind] = dict(zip(COLUMNS, values))
        kind_rows.append([name] + ["%.3f" % value for value in values])
    logic = milliwatt([sum(row[index] for row in by_kind.values()) for index in range(4)])
    kind_rows.append(["**logic**"] + ["**%.3f**" % value for value in logic])
    kind_rows.append(["SRAMs (settings %.2f mW, views %.3f mW)" % (macro_fixed_mw, macro_lines[3] * 1e3), "", "", "", "%.3f" % sram_mw])
    kind_rows.append(["**total** (run: %.3f mW)" % figures["power_mw"], "", "", "", "**%.3f**" % total_mw])

    flavour_rows = []
    std_leakage = sum(leakage_by_flavour.values())
    for flavour, _ in FLAVOURS:
        flavour_rows.append([flavour, "%.4f" % (leakage_by_flavour[flavour] * 1e3), "%.1f%%" % (100 * leakage_by_flavour[flavour] / std_leakage)])

    unit_rows = []
    for unit, values in sorted(by_unit.items(), key=lambda item: -item[1][3]):
        values = milliwatt(values)
        shares = by_unit_kind[unit]
        main = sorted(shares.items(), key=lambda item: -item[1][3])[:3]
        unit_rows.append([unit] + ["%.3f" % value for value in values]
                         + [", ".join("%s %.3f" % (kind_names[kind], share[3] * 1e3) for kind, share in main)])

    group_rows = []
    for group, entry in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        group_rows.append([group, "%d" % entry["flops"], "%.2f" % (entry["power"] * 1e6), "%.2f" % (entry["clock_pin"] * 1e6),
                           "%.4f" % entry["duty"], "yes" if entry["behind_gate"] else ""])

    estimate_rows = []
    for estimate in estimates:
        estimate_rows.append([estimate["cell"], "%d" % estimate["flops"], "%d" % estimate["references"],
                              "%.3f" % estimate["median_uw"], "%.3f to %.3f" % (estimate["min_uw"], estimate["max_uw"]),
                              "%d" % estimate["inputs_quiet"],
                              "%.3f" % estimate["inputs_quiet_median_uw"] if estimate["inputs_quiet_median_uw"] is not None else "none",
                              estimate["note"]])

    root_flops = sum(1 for flop in flops.values() if flop["root"] == clk_port and full(flop["clock_rate"]))
    gated_full = sum(1 for flop in flops.values() if flop["root"] == clk_port and full(flop["clock_rate"]) and flop["gated"])
    gated_flops = sum(1 for flop in flops.values() if flop["gated"])
    root_power = sum(entry["power"] for entry in groups.values())
    root_clock_pin = sum(entry["clock_pin"] for entry in groups.values())
    low_duty = [entry for entry in groups.values() if entry["duty"] < 0.05]

    name = report["name"]
    text = []
    text.append("# Power breakdown of %s" % name)
    text.append("")
    text.append("Sign-off run `%s`, %s mW on the sustained window of the %s run (%s to %s ns, %d clock cycles at +period_ns=%s, seed %d). "
                "Written by scripts/power_breakdown.py from the run's per-instance power, its activity annotation and the routed DEF."
                % (os.path.basename(os.path.normpath(folder)), "%.2f" % figures["power_mw"], window["test"], window["from_ns"],
                   window["to_ns"], window_cycles, window["period_ns"], window["seed"]))
    text.append("")
    text.append("## Power by kind")
    text.append("")
    text.append("Figures in mW. The clock network is traced in the DEF from the clock ports (%s) through buffers, inverters, "
                "gates and muxes to the clock pins of flops, latches, clock gates and macros; every cell that drives one of its "
                "%d nets counts as a clock cell (%d cells, %.3f mW against sign-off's own clock_power_mw of %.3f). Synthesized "
                "cells and flops go by their library function, repair cells by the name that the repair gave them."
                % (", ".join(roots), len(clock_nets), len(clock_cells), by_kind.get("clock", [0.0] * 4)[3] * 1e3,
                   figures.get("clock_power_mw", float("nan"))))
    text.append("")
    text.append(markdown_table(["kind"] + list(COLUMNS), kind_rows))
    text.append("")
    sequential = sum(by_kind.get(kind, [0.0] * 4)[3] for kind in ("flop_clock", "flop_data", "lockup")) * 1e3
    combinational = sum(by_kind.get(kind, [0.0] * 4)[3] for kind in ("combinational", "hold", "repair", "remap", "spare")) * 1e3
    text.append("Sign-off's own split gives %.3f mW of clock, %.3f mW of sequential and %.3f mW of combinational power, "
                "against %.3f, %.3f and %.3f mW for the same groups of kinds here."
                % (figures.get("clock_power_mw", float("nan")), figures.get("sequential_power_mw", float("nan")),
                   figures.get("combinational_power_mw", float("nan")), by_kind.get("clock", [0.0] * 4)[3] * 1e3, sequential, combinational))
    text.append("")
    text.append("The clock cells by function:")
    text.append("")
    text.append(markdown_table(["clock cells", "count"] + list(COLUMNS),
                               [[part, "%d" % clock_part_cells[part]] + ["%.3f" % value for value in milliwatt(values)]
                                for part, values in sorted(by_clock_part.items(), key=lambda item: -item[1][3])]))
    text.append("")
    text.append("The SRAM figure is the configuration's power setting for each macro plus the power that the macros' own views "
                "give, as sign-off counts it (macro_power_mw %.3f)." % figures["macro_power_mw"])
    text.append("")
    text.append("## Leakage by threshold flavour")
    text.append("")
    text.append(markdown_table(["flavour", "leakage mW", "share"], flavour_rows))
    text.append("")
    text.append("## Flop clock pins")
    text.append("")
    text.append("The clock-pin share of a flop is an estimate from sign-off's own per-instance figures. For each flop type, "
                "the median internal power of the root-clock flops of that type whose outputs do not toggle in the window is "
                "taken as the clock-pin power at full clock activity (%.4g transitions a second), and every flop of the type is "
                "charged that figure scaled by its own clock activity. The rest of the flop's power is its internal and data "
                "power. Reference flops whose data and scan inputs also stand still show how much input toggling lifts the figure."
                % full_rate)
    text.append("")
    text.append(markdown_table(["flop type", "flops", "reference flops", "median uW", "range uW", "inputs quiet", "their median uW", "note"],
                               estimate_rows))
    text.append("")
    text.append("## Power by unit")
    text.append("")
    text.append("Figures in mW, SRAMs left out. Synthesized cells carry no hierarchy in their names, so each takes the unit "
                "of the cells that it drives (the nearest named cells through its fan-out, by majority), or else of the cells "
                "that drive it; %d cells were placed so. Cells that the layout added stand in rows of their own." % assigned)
    text.append("")
    text.append(markdown_table(["unit"] + list(COLUMNS) + ["largest kinds"], unit_rows))
    text.append("")
    text.append("## Register groups on the ungated root clock")
    text.append("")
    text.append("%d flops have the full activity of %s on their clock pin, of %d flops (%d behind a clock gate of any activity, "
                "%d of them behind a gate that stayed open through the window). Their %d register groups below draw %.3f mW, "
                "of which %.3f mW is the estimated clock-pin power. The %d spare flops on the root clock are left out, since "
                "no RTL register stands behind them. The load duty is the share of the window's %d cycles in which the group "
                "loaded a value that differs from the one before, counted by a probe bound into the testbench on the RTL run "
                "of the same test, seed and clock period, and checked against the toggles that sign-off counted on the "
                "group's flops; %d groups load in less than 5%% of cycles."
                % (root_flops, clk_port, len(flops), gated_flops, gated_full, len(groups), root_power * 1e3, root_clock_pin * 1e3,
                   len(spare_flops), window_cycles, len(low_duty)))
    text.append("")
    text.append(markdown_table(["register group", "flops", "power uW", "clock pins uW", "load duty", "behind an open gate"], group_rows))
    text.append("")

    result = {
        "run": os.path.abspath(folder), "name": name, "power_mw": figures["power_mw"], "total_mw": total_mw,
        "window": dict(window, cycles=window_cycles), "clock_ports": roots, "clock_nets": len(clock_nets), "clock_cells": len(clock_cells),
        "kinds_mw": result_kinds,
        "clock_cells_mw": {part: dict(zip(COLUMNS, milliwatt(values)), cells=clock_part_cells[part]) for part, values in by_clock_part.items()}, "logic_mw": dict(zip(COLUMNS, logic)),
        "sram_mw": {"settings": macro_fixed_mw, "views": macro_lines[3] * 1e3, "total": sram_mw},
        "leakage_by_flavour_mw": {flavour: leakage_by_flavour[flavour] * 1e3 for flavour, _ in FLAVOURS},
        "flop_clock_pin_estimates": estimates,
        "units_mw": {unit: dict(zip(COLUMNS, milliwatt(values))) for unit, values in by_unit.items()},
        "unit_kinds_mw": {unit: {kind: dict(zip(COLUMNS, milliwatt(values))) for kind, values in shares.items()} for unit, shares in by_unit_kind.items()},
        "root_clock_flops": root_flops, "spare_flops_on_root_clock": len(spare_flops),
        "groups": {group: {"flops": entry["flops"], "power_uw": entry["power"] * 1e6, "clock_pin_uw": entry["clock_pin"] * 1e6,
                           "duty": entry["duty"], "behind_open_gate": bool(entry["behind_gate"])} for group, entry in groups.items()},
    }
    with open(os.path.join(arguments.out, "power_breakdown.md"), "w") as handle:
        handle.write("\n".join(text))
    with open(os.path.join(arguments.out, "power_breakdown.json"), "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    print("%s: %.3f mW by kind against %.3f mW in the run; report in %s" % (name, total_mw, figures["power_mw"], arguments.out))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print("power breakdown: %s" % error, file=sys.stderr)
        sys.exit(1)
