#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess

from checks_common import CheckError, finish, read_block, run

CHECK = "views"
TOP = "sse_top"
CLOCKS = ("core_clk", "link_clk", "ring_clk")
# held by case analysis in the functional views, so they carry no timing arcs
HELD_INPUTS = ("scan_en", "test_mode")
PIN_LAYERS = ("M4", "M5", "M6", "M7")
REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
TIME_UNIT = "1ps"
CAPACITANCE_UNIT = ("1", "ff")
# clock-to-output is compared at this load, in fF
COMPARE_LOAD = 5.0
SAMPLE_OUTPUTS = ("phy_tx_valid", "phy_rx_ready", "fab_tx_send[0]", "fab_rx_accept", "ring_out_valid", "scan_out[0]")
SAMPLE_INPUTS = ("phy_rx_valid", "fab_rx_send", "fab_rx_flit[0]", "ring_in_valid", "core_rst_n")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.repeated = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.DOTALL)


def tokens_of(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"unparsed Liberty text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise CheckError(f"unparsed Liberty text at offset {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tokens = list(tokens_of(text))
    index = 0

    def parse_statement(parent):
        nonlocal index
        word = tokens[index]
        index += 1
        if tokens[index] == ":":
            # the timing model writes its area without a semicolon, so one value is taken
            # and the semicolon is optional
            parent.attributes[word] = unquote(tokens[index + 1])
            index += 2
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            return
        if tokens[index] != "(":
            raise CheckError(f"{path}: unexpected '{tokens[index]}' after {word}")
        index += 1
        arguments = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                arguments.append(unquote(tokens[index]))
            index += 1
        index += 1
        if tokens[index] == ";":
            index += 1
            parent.attributes[word] = arguments
            parent.repeated.setdefault(word, []).append(arguments)
            return
        if tokens[index] != "{":
            raise CheckError(f"{path}: unexpected '{tokens[index]}' after {word}(...)")
        index += 1
        group = Group(word, arguments)
        while tokens[index] != "}":
            parse_statement(group)
        index += 1
        parent.groups.append(group)

    root = Group("file", [])
    try:
        while index < len(tokens):
            parse_statement(root)
    except IndexError:
        raise CheckError(f"{path}: Liberty text ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} library groups, 1 expected")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


class ViewDefect(Exception):
    pass


def table_at(table, load):
    # one-dimensional tables indexed by output load, as the timing model writes them
    values = numbers(table.attributes.get("values", []))
    if len(values) == 1:
        return values[0]
    loads = numbers(table.attributes.get("index_1", []))
    if len(loads) != len(values) or len(loads) < 2:
        raise ViewDefect(f"{table.kind} table has {len(loads)} loads and {len(values)} values")
    pairs = list(zip(loads, loads[1:], values, values[1:]))
    low, high, low_value, high_value = next((pair for pair in pairs if load <= pair[1]), pairs[-1])
    return low_value + (high_value - low_value) * (load - low) / (high - low)


class Model:
    def __init__(self, path):
        library = parse_liberty(path)
        self.library = library
        cells = library.children("cell")
        if [cell.name() for cell in cells] != [TOP]:
            raise CheckError(f"{path} holds cells {[cell.name() for cell in cells]}, only {TOP} expected")
        self.pins = {}
        self.supplies = {group.name(): group for group in cells[0].children("pg_pin")}
        self.voltages = {arguments[0]: arguments[1] for arguments in library.repeated.get("voltage_map", [])
                         if len(arguments) == 2}
        stack = [cells[0]]
        while stack:
            group = stack.pop()
            for child in group.groups:
                if child.kind == "pin":
                    self.pins[child.name()] = child
                elif child.kind == "bus":
                    stack.append(child)

    def arcs(self, pin_name):
        return self.pins[pin_name].children("timing")

    def arcs_of_type(self, pin_name, kind):
        return [arc for arc in self.arcs(pin_name) if arc.attributes.get("timing_type") == kind]

    def clock_to_output(self, pin_name):
        # worst of rise and fall over every clock that launches the output
        worst = None
        for arc in self.arcs_of_type(pin_name, "rising_edge") + self.arcs_of_type(pin_name, "falling_edge"):
            for table in arc.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    value = table_at(table, COMPARE_LOAD)
                    worst = value if worst is None else max(worst, value)
        return worst

    def constraint(self, pin_name, kind):
        worst = None
        for arc in self.arcs_of_type(pin_name, kind):
            for table in arc.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    value = max(numbers(table.attributes.get("values", [])))
                    worst = value if worst is None else max(worst, value)
        return worst


def read_back(paths):
    # the models must also load in OpenSTA itself, which reads them with its own parser
    sta = shutil.which(os.environ.get("STA", "sta"))
    if sta is None:
        raise CheckError("sta not found")
    script = "".join(f"read_liberty {{{os.path.abspath(path)}}}\n" for path in paths)
    try:
        result = subprocess.run([sta, "-no_splash", "-exit", "/dev/stdin"], input=script, capture_output=True,
                                text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise CheckError("sta timed out reading the timing models")
    output = (result.stdout + result.stderr).strip()
    if result.returncode != 0:
        return [f"OpenSTA cannot read the models: {output.splitlines()[-1] if output else result.returncode}"]
    return [f"OpenSTA reads the models with: {line}" for line in output.splitlines()
            if re.match(r"(Error|Warning)", line)]


def ports_of_odb(block):
    ports = {}
    supplies = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies[bterm.getName()] = bterm.getSigType()
        else:
            ports[bterm.getName()] = bterm.getIoType().lower()
    if not ports or not supplies:
        raise CheckError(f"the database has {len(ports)} signal and {len(supplies)} supply ports")
    return ports, supplies


def check_model(label, model, ports, supplies, problems):
    units = model.library.attributes
    if units.get("time_unit") != TIME_UNIT:
        problems.append(f"{label}: time_unit is {units.get('time_unit')}, {TIME_UNIT} expected")
    capacitance = [value.lower() for value in units.get("capacitive_load_unit", [])]
    if tuple(capacitance) != CAPACITANCE_UNIT:
        problems.append(f"{label}: capacitive_load_unit is {capacitance}, {list(CAPACITANCE_UNIT)} expected")

    for name in sorted(set(ports) - set(model.pins)):
        problems.append(f"{label}: port {name} is missing")
    for name in sorted(set(model.pins) - set(ports)):
        problems.append(f"{label}: pin {name} is no port of the database")
    for name in sorted(set(ports) & set(model.pins)):
        direction = model.pins[name].attributes.get("direction")
        if direction != ports[name]:
            problems.append(f"{label}: {name} is {direction}, the database has {ports[name]}")

    for name, kind in sorted(supplies.items()):
        wanted = "primary_power" if kind == "POWER" else "primary_ground"
        if name not in model.supplies:
            problems.append(f"{label}: supply {name} has no pg_pin")
            continue
        if model.supplies[name].attributes.get("pg_type") != wanted:
            problems.append(f"{label}: pg_pin {name} is no {wanted}")
        if name not in model.voltages:
            problems.append(f"{label}: supply {name} has no voltage_map")

    for clock in CLOCKS:
        if clock not in model.pins:
            continue
        if model.pins[clock].attributes.get("clock") != "true":
            problems.append(f"{label}: {clock} is not marked as a clock")
        kinds = {arc.attributes.get("timing_type") for arc in model.arcs(clock)}
        if not {"max_clock_tree_path", "min_clock_tree_path"} <= kinds:
            problems.append(f"{label}: {clock} has no clock tree latency")

    counts = {}
    for name, pin in model.pins.items():
        kinds = [arc.attributes.get("timing_type", "combinational") for arc in pin.children("timing")]
        for kind in kinds:
            counts[kind] = counts.get(kind, 0) + 1
        if name in CLOCKS or name in HELD_INPUTS or name not in ports:
            continue
        if ports[name] == "output" and not {"rising_edge", "falling_edge", "combinational"} & set(kinds):
            problems.append(f"{label}: output {name} has no arc")
        if ports[name] == "input" and not {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
                                            "combinational"} & set(kinds):
            problems.append(f"{label}: input {name} has no arc")
    return counts


def compare_corners(slow, fast, ports, problems):
    delays = {}
    for name in sorted(ports):
        if ports[name] != "output" or name not in slow.pins or name not in fast.pins:
            continue
        try:
            slow_delay = slow.clock_to_output(name)
            fast_delay = fast.clock_to_output(name)
        except ViewDefect as defect:
            problems.append(f"{name}: {defect}")
            continue
        if slow_delay is None or fast_delay is None:
            continue
        delays[name] = (slow_delay, fast_delay)
        if fast_delay >= slow_delay:
            problems.append(f"clock-to-output of {name} is {fast_delay:.1f} ps in the fast view, "
                            f"not below {slow_delay:.1f} ps in the slow view")
    if not delays:
        problems.append("no output has a clock-to-output arc in both views")
    return delays


def parse_lef(path):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    macro = re.search(rf"^\s*MACRO\s+{TOP}\s*$(.*?)^\s*END\s+{TOP}\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise CheckError(f"{path} has no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
    if not size:
        raise CheckError(f"{path}: MACRO {TOP} has no SIZE")
    block_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.MULTILINE)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.MULTILINE)
        layers = re.findall(r"^\s*LAYER\s+(\S+)", pin.group(2), re.MULTILINE)
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", layers)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.MULTILINE | re.DOTALL)
    obstructed = re.findall(r"^\s*LAYER\s+(\S+)", obstruction.group(1), re.MULTILINE) if obstruction else []
    every_layer = set(re.findall(r"^\s*LAYER\s+(\S+)", text, re.MULTILINE))
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "class": block_class.group(1) if block_class else None,
        "pins": pins,
        "obstructed": obstructed,
        "layers": every_layer,
    }


def check_lef(lef, block, ports, supplies, problems):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_size = (die.dx() / dbu, die.dy() / dbu)
    if any(abs(found - wanted) > 1.0 / dbu for found, wanted in zip(lef["size"], die_size)):
        problems.append(f"LEF size {lef['size'][0]:g} by {lef['size'][1]:g} um, "
                        f"die {die_size[0]:g} by {die_size[1]:g} um")
    if lef["class"] != "BLOCK":
        problems.append(f"LEF class is {lef['class']}, BLOCK expected")
    signal_pins = {name: layers for name, (use, layers) in lef["pins"].items() if use not in ("POWER", "GROUND")}
    for name, kind in sorted(supplies.items()):
        if name not in lef["pins"] or lef["pins"][name][0] != kind:
            problems.append(f"LEF: supply {name} is no pin of use {kind}")
    for name in sorted(set(ports) - set(signal_pins)):
        problems.append(f"LEF: port {name} is missing")
    for name in sorted(set(signal_pins) - set(ports)):
        problems.append(f"LEF: pin {name} is no port of the database")
    for name, layers in sorted(signal_pins.items()):
        if not layers:
            problems.append(f"LEF: pin {name} has no shape")
        for layer in sorted(set(layers) - set(PIN_LAYERS)):
            problems.append(f"LEF: pin {name} has a shape on {layer}")
    for layer in sorted(lef["layers"] & set(REMOVED_LAYERS)):
        problems.append(f"LEF: shapes on {layer}, which the stack does not have")
    for layer in OBSTRUCTED_LAYERS:
        if layer not in lef["obstructed"]:
            problems.append(f"LEF: no obstruction on {layer}")
    return die_size


def shown(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="final database of the block")
    parser.add_argument("lef", help="abstract")
    parser.add_argument("slow", help="timing model of the SS corner")
    parser.add_argument("fast", help="timing model of the FF corner")
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.slow, arguments.fast):
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
    database, block = read_block(arguments.odb)
    ports, supplies = ports_of_odb(block)
    lef = parse_lef(arguments.lef)
    slow = Model(arguments.slow)
    fast = Model(arguments.fast)

    problems = read_back([arguments.slow, arguments.fast])
    die_size = check_lef(lef, block, ports, supplies, problems)
    slow_counts = check_model("ss", slow, ports, supplies, problems)
    fast_counts = check_model("ff", fast, ports, supplies, problems)
    delays = compare_corners(slow, fast, ports, problems)

    inputs = sum(1 for direction in ports.values() if direction == "input")
    print(f"ports: {len(ports)} ({inputs} inputs, {len(ports) - inputs} outputs), "
          f"LEF {TOP} {lef['size'][0]:g} by {lef['size'][1]:g} um, die {die_size[0]:g} by {die_size[1]:g} um")
    for label, counts in (("ss", slow_counts), ("ff", fast_counts)):
        print(f"arcs {label}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    for clock in CLOCKS:
        latencies = []
        for label, model in (("ss", slow), ("ff", fast)):
            for arc in model.arcs(clock) if clock in model.pins else []:
                if arc.attributes.get("timing_type") == "max_clock_tree_path":
                    values = [numbers(table.attributes.get("values", []))[0] for table in arc.groups]
                    latencies.append(f"{label} {max(values):.1f}")
        print(f"clock tree latency, max: {clock} " + ", ".join(latencies) + " ps")

    for name in SAMPLE_OUTPUTS:
        if name in delays:
            print(f"clock-to-output at {COMPARE_LOAD:g} fF: {name} ss {shown(delays[name][0])} ps, "
                  f"ff {shown(delays[name][1])} ps")
    for name in SAMPLE_INPUTS:
        if name in slow.pins and name in fast.pins:
            slow_figures = [shown(slow.constraint(name, kind)) for kind in ("setup_rising", "hold_rising")]
            fast_figures = [shown(fast.constraint(name, kind)) for kind in ("setup_rising", "hold_rising")]
            print(f"setup, hold: {name} ss {', '.join(slow_figures)} ps, ff {', '.join(fast_figures)} ps")

    for problem in problems[:40]:
        print(f"view: {problem}")
    if len(problems) > 40:
        print(f"view: {len(problems) - 40} more")
    finish(CHECK, f"ports {len(ports)} compared_outputs {len(delays)} problems {len(problems)}", not problems)


if __name__ == "__main__":
    run(CHECK, main)
