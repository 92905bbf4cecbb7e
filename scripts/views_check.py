#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

from checks_common import CheckError, run

CHECK = "views"
TOP = "sse_top"
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
PIN_LAYERS = ("M4", "M5", "M6", "M7")
REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
TIME_UNIT = "1ps"
CAPACITANCE_UNIT = ("1", "ff")

# Largest difference, in ps, allowed between a view's table value and the routed block's own
# timing at the same load. The derivation is in the integration notes, section "Timing views".
TOLERANCE = 3.0

# clock-to-output is compared at the table index nearest this external load, in fF
COMPARE_LOAD = 5.0
SESSION_SECONDS = 2400
PROBLEMS_SHOWN = 60
# the chains are timed in the shift mode only, so each of their ports must carry an arc there
SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]$")

# The views are written without driving cells and external loads, and the timing model itself
# sets the derates and output delays aside, so the reference session leaves out all four.
DROPPED_COMMANDS = ("set_driving_cell", "set_load", "set_timing_derate", "set_output_delay")
SOURCED_FILES = ("flow/chains.tcl", "/opt/signoff/sdc.tcl")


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


REFERENCE_SESSION = r"""
define_corners {corner}
foreach lib {{{libraries}}} {{
    read_liberty $lib
}}
read_db {{{database}}}
read_spef {{{parasitics}}}

# external loads
# Each output port takes its load once, ahead of the first timing update. A port whose load
# was changed after that update lost the wire capacitance of its extracted net.
set loads {{{loads}}}
dict for {{name load}} $loads {{
    set_load $load [get_ports $name]
}}

set ::flow_test_pins_free 0
set ::clock_tree_built 1
read_sdc {{{constraints}}}
suppress_message STA 1010

set out [open {{{records}}} w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$die dx] [$die dy] [$block getDbUnitsPerMicron]"
foreach bterm [$block getBTerms] {{
    puts $out "port [$bterm getName] [string tolower [$bterm getIoType]] [$bterm getSigType]"
}}

proc picoseconds {{seconds}} {{
    return [format %.4f [sta::time_sta_ui $seconds]]
}}

proc edge_name {{mark}} {{
    return [expr {{$mark eq "^" ? "rise" : "fall"}}]
}}

# launch transition and arrival at the first point of a path
proc launch {{end}} {{
    set first [lindex [get_property $end points] 0]
    if {{![regexp {{^\S+ \S+ ([v^])(?:min|max) }} [$first tag] -> mark]}} {{
        error "reference: unread tag '[$first tag]'"
    }}
    set clock ""
    set clock_edge ""
    if {{[regexp {{^\S+ \S+ \S+ (\S+) ([v^]) }} [$first tag] -> clock clock_mark]}} {{
        set clock_edge [edge_name $clock_mark]
    }}
    return [list [edge_name $mark] [get_property $first arrival] $clock $clock_edge]
}}

set clock_ports {{}}
foreach clock [all_clocks] {{
    foreach source [get_property $clock sources] {{
        lappend clock_ports [get_full_name $source]
        puts $out "clock [get_full_name $source]"
    }}
}}

# inputs: setup and hold to each clock, and paths through to outputs
foreach port [all_inputs] {{
    set name [get_full_name $port]
    if {{$name in $clock_ports}} {{
        continue
    }}
    if {{[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {{0 1}}}} {{
        puts $out "held $name"
        continue
    }}
    # One search per launch transition, because the worst path of one transition can lie
    # behind several of the other at the same endpoint.
    foreach start_edge {{rise fall}} {{
        foreach end [find_timing_paths -${{start_edge}}_from $port -path_delay min_max -unconstrained \
            -group_path_count 100000 -endpoint_path_count 1] {{
            set start_arrival [lindex [launch $end] 1]
            set data [expr {{[picoseconds [$end data_arrival_time]] - $start_arrival}}]
            set side [$end min_max]
            if {{[$end is_unconstrained]}} {{
                set pin [get_property $end endpoint]
                if {{[string first / [get_full_name $pin]] < 0}} {{
                    puts $out "through $name [get_full_name $pin] [edge_name [$end end_transition]] $side $data"
                }}
                continue
            }}
            # a bound with no clock at its end, such as set_max_delay to a gate input, has no arc in the model
            if {{[$end target_clk] eq "NULL"}} {{
                continue
            }}
            set latency [picoseconds [$end target_clk_delay]]
            set margin [picoseconds [$end margin]]
            set clock [get_name [$end target_clk]]
            set edge [string map {{rise rise fall fall ^ rise v fall}} [[$end target_clk_edge] transition]]
            if {{$side eq "max"}} {{
                puts $out "check $name $clock $edge setup $start_edge [expr {{$data - $latency + $margin}}]"
            }} else {{
                puts $out "check $name $clock $edge hold $start_edge [expr {{$latency - $data + $margin}}]"
            }}
        }}
    }}
}}

# outputs: clock to output
set outputs [all_outputs]
foreach end_edge {{rise fall}} {{
    foreach end [find_timing_paths -${{end_edge}}_to $outputs -unconstrained -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 16] {{
        if {{[string first / [get_full_name [get_property $end startpoint]]] < 0}} {{
            continue
        }}
        lassign [launch $end] start_edge start_arrival clock clock_edge
        set name [get_full_name [get_property $end endpoint]]
        set edge_time [picoseconds [[sta::find_clock $clock] time $clock_edge]]
        set delay [expr {{[picoseconds [$end data_arrival_time]] - $edge_time}}]
        puts $out "output $name $clock $clock_edge $end_edge [$end min_max] $delay"
    }}
}}

puts $out "done"
close $out
"""


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


class ViewDefect(Exception):
    pass


def table_values(table):
    values = numbers(table.attributes.get("values", []))
    loads = numbers(table.attributes.get("index_1", []))
    if len(values) == 1 and not loads:
        return None, values
    if len(loads) != len(values) or len(loads) < 2:
        raise ViewDefect(f"{table.kind} table has {len(loads)} loads and {len(values)} values")
    return loads, values


def table_at(table, load):
    loads, values = table_values(table)
    if loads is None:
        return values[0]
    pairs = list(zip(loads, loads[1:], values, values[1:]))
    low, high, low_value, high_value = next((pair for pair in pairs if load <= pair[1]), pairs[-1])
    return low_value + (high_value - low_value) * (load - low) / (high - low)


EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
               "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
               "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall")}


class Model:
    def __init__(self, path):
        library = parse_liberty(path)
        self.library = library
        self.name = library.name()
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
        return self.pins[pin_name].children("timing") if pin_name in self.pins else []

    def checks(self, pin_name):
        # {(clock, edge, check): {input transition: value}}
        found = {}
        for arc in self.arcs(pin_name):
            kind = arc.attributes.get("timing_type")
            if kind not in CHECK_TYPES:
                continue
            check, edge = CHECK_TYPES[kind]
            values = found.setdefault((arc.attributes.get("related_pin"), edge, check), {})
            for table in arc.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    values[table.kind[:4]] = max(table_values(table)[1])
        return found

    def launches(self, pin_name):
        # {(clock, edge): {output transition: table}}
        found = {}
        for arc in self.arcs(pin_name):
            kind = arc.attributes.get("timing_type")
            if kind in EDGE_TYPES:
                tables = found.setdefault((arc.attributes.get("related_pin"), EDGE_TYPES[kind]), {})
                for table in arc.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        tables[table.kind[5:]] = table
        return found

    def throughs(self, pin_name):
        # {input: {output transition: table}}
        found = {}
        for arc in self.arcs(pin_name):
            if arc.attributes.get("timing_type", "combinational") in ("combinational", "combinational_rise",
                                                                      "combinational_fall"):
                tables = found.setdefault(arc.attributes.get("related_pin"), {})
                for table in arc.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        tables[table.kind[5:]] = table
        return found

    def clock_to_output(self, pin_name, load):
        # worst of rise and fall over every clock that launches the output
        worst = None
        for tables in self.launches(pin_name).values():
            for table in tables.values():
                value = table_at(table, load)
                worst = value if worst is None else max(worst, value)
        return worst

    def loads(self, pin_name):
        for tables in list(self.launches(pin_name).values()) + list(self.throughs(pin_name).values()):
            for table in tables.values():
                loads = table_values(table)[0]
                if loads:
                    return loads
        return None


def read_back(paths):
    # every model must also load in OpenSTA itself, each in a session of its own, because
    # models of one cell read together are taken as corners of each other
    sta = shutil.which(os.environ.get("STA", "sta"))
    if sta is None:
        raise CheckError("sta not found")
    problems = []
    for path in paths:
        try:
            result = subprocess.run([sta, "-no_splash", "-exit", "/dev/stdin"],
                                    input=f"read_liberty {{{os.path.abspath(path)}}}\n", capture_output=True,
                                    text=True, timeout=300)
        except subprocess.TimeoutExpired:
            raise CheckError(f"sta timed out reading {path}")
        output = (result.stdout + result.stderr).strip()
        if result.returncode != 0:
            problems.append(f"OpenSTA cannot read {path}: {output.splitlines()[-1] if output else result.returncode}")
        problems += [f"OpenSTA reads {path} with: {line}" for line in output.splitlines()
                     if re.match(r"(Error|Warning)", line)]
    return problems


def check_model(label, model, ports, supplies, problems):
    if model.name != f"{TOP}_{label}":
        problems.append(f"{label}: library is named {model.name}, {TOP}_{label} expected")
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

    counts = {}
    for pin in model.pins.values():
        for arc in pin.children("timing"):
            kind = arc.attributes.get("timing_type", "combinational")
            counts[kind] = counts.get(kind, 0) + 1
    return counts


def compare_corners(mode, slow, fast, ports, problems):
    compared = 0
    for name in sorted(ports):
        if ports[name] != "output" or name not in slow.pins or name not in fast.pins:
            continue
        loads = slow.loads(name)
        if not loads:
            continue
        load = min(loads, key=lambda index: abs(index - COMPARE_LOAD))
        try:
            slow_delay = slow.clock_to_output(name, load)
            fast_delay = fast.clock_to_output(name, load)
        except ViewDefect as defect:
            problems.append(f"{mode}: {name}: {defect}")
            continue
        if slow_delay is None or fast_delay is None:
            continue
        compared += 1
        if fast_delay >= slow_delay:
            problems.append(f"{mode}: clock-to-output of {name} is {fast_delay:.1f} ps in the fast view, "
                            f"not below {slow_delay:.1f} ps in the slow view")
    return compared


def reference_constraints(mode, path):
    # the constraints of the mode without the commands that the timing model sets aside
    source = f"constraints/{mode}.sdc"
    try:
        with open(source) as channel:
            lines = channel.read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {source}: {error}")
    kept = []
    continued = False
    pattern = re.compile(r"^\s*(" + "|".join(DROPPED_COMMANDS) + r")\b")
    for line in lines:
        if continued or pattern.match(line):
            continued = line.endswith("\\")
            continue
        kept.append(line)
    text = "\n".join(kept)
    if re.search(r"\b(" + "|".join(DROPPED_COMMANDS) + r")\b", text):
        raise CheckError(f"{source}: a command the model sets aside is not on a line of its own")
    with open(path, "w") as channel:
        channel.write(text)


def own_capacitance(model, name):
    return float(model.pins[name].attributes.get("capacitance", 0.0))


def output_loads(model):
    # The load index of a table is the total capacitance of the output net, which includes the
    # block's own net (the pin's capacitance). The reference therefore puts on the port the
    # external load that brings the total to an index point, and no interpolation is needed.
    loads = {}
    for name, pin in model.pins.items():
        if pin.attributes.get("direction") != "output" or not model.loads(name):
            continue
        own = own_capacitance(model, name)
        above = [index for index in model.loads(name) if index > own] or [own]
        loads[name] = min(above, key=lambda index: abs(index - own - COMPARE_LOAD)) - own
    return loads


def start_session(label, model, arguments, work):
    mode, corner = label.split("_")
    libraries = os.environ.get(f"LIBS_{corner.upper()}", "").split()
    if not libraries:
        raise CheckError(f"LIBS_{corner.upper()} is not set (run the check through make)")
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    constraints = os.path.join(folder, "reference.sdc")
    reference_constraints(mode, constraints)
    loads = output_loads(model)
    records = os.path.join(folder, "reference.txt")
    script = os.path.join(folder, "reference.tcl")
    text = REFERENCE_SESSION.format(
        mode=mode, corner=corner, libraries=" ".join(libraries), database=os.path.abspath(arguments.database),
        parasitics=os.path.abspath(arguments.parasitics), constraints=os.path.abspath(constraints),
        records=os.path.abspath(records),
        loads=" ".join(f"{{{name}}} {value:.5f}" for name, value in sorted(loads.items())))

    # A session is run again only when its script, constraints, libraries or block change.
    digest = hashlib.sha256(text.encode())
    for path in [constraints, *SOURCED_FILES, arguments.database, arguments.parasitics] + libraries:
        with open(path, "rb") as channel:
            for chunk in iter(lambda: channel.read(1 << 24), b""):
                digest.update(chunk)
    key_path = os.path.join(folder, "reference.key")
    if os.path.isfile(records) and os.path.isfile(key_path) and open(key_path).read() == digest.hexdigest():
        print(f"{label}: reference of an earlier run with the same inputs reused", flush=True)
        return {"label": label, "process": None, "records": records}
    for path in (records, key_path):
        if os.path.exists(path):
            os.remove(path)
    with open(script, "w") as channel:
        channel.write(text)
    openroad = shutil.which(os.environ.get("OPENROAD", "openroad"))
    if openroad is None:
        raise CheckError("openroad not found")
    log = open(os.path.join(folder, "reference.log"), "w")
    process = subprocess.Popen([openroad, "-exit", "-no_init", "-threads", str(arguments.threads), script],
                               stdout=log, stderr=subprocess.STDOUT)
    return {"label": label, "process": process, "records": records, "log": log, "started": time.time(),
            "key": key_path, "digest": digest.hexdigest()}


def wait_session(session):
    if session["process"] is None:
        return 0.0
    try:
        status = session["process"].wait(timeout=max(1, SESSION_SECONDS - (time.time() - session["started"])))
    except subprocess.TimeoutExpired:
        session["process"].kill()
        raise CheckError(f"{session['label']}: reference session timed out after {SESSION_SECONDS} s")
    finally:
        session["log"].close()
    if status != 0:
        raise CheckError(f"{session['label']}: reference session ended with status {status}, "
                         f"see {session['log'].name}")
    Reference(session["label"], session["records"])
    with open(session["key"], "w") as channel:
        channel.write(session["digest"])
    return time.time() - session["started"]


class Reference:
    def __init__(self, label, path):
        self.label = label
        self.ports = {}
        self.supplies = {}
        self.die = None
        self.held = set()
        self.clocks = set()
        self.checks = {}
        self.launches = {}
        self.throughs = {}
        finished = False
        try:
            with open(path) as channel:
                lines = channel.read().splitlines()
        except OSError as error:
            raise CheckError(f"{label}: cannot read {path}: {error}")
        for line in lines:
            fields = line.split()
            try:
                finished = self.take(fields)
            except (ValueError, IndexError, KeyError):
                raise CheckError(f"{label}: unread line in {path}: {line}")
        if not finished:
            raise CheckError(f"{label}: {path} ends before its last line")
        if not self.ports or not self.supplies or self.die is None:
            raise CheckError(f"{label}: {path} has {len(self.ports)} signal and {len(self.supplies)} supply ports")

    def take(self, fields):
        kind = fields[0]
        if kind == "done" and len(fields) == 1:
            return True
        if kind == "die":
            dx, dy, dbu = (int(value) for value in fields[1:4])
            self.die = (dx / dbu, dy / dbu, dbu)
        elif kind == "port" and len(fields) == 4:
            if fields[3] in ("POWER", "GROUND"):
                self.supplies[fields[1]] = fields[3]
            else:
                self.ports[fields[1]] = fields[2]
        elif kind == "held" and len(fields) == 2:
            self.held.add(fields[1])
        elif kind == "clock" and len(fields) == 2:
            self.clocks.add(fields[1])
        elif kind == "check" and len(fields) == 7:
            name, clock, edge, check, start, value = fields[1:6] + [float(fields[6])]
            values = self.checks.setdefault(name, {}).setdefault((clock, edge, check), {})
            values[start] = max(value, values.get(start, value))
        elif kind == "through" and len(fields) == 6:
            name, output, transition, side, value = fields[1:5] + [float(fields[5])]
            values = self.throughs.setdefault(output, {}).setdefault(name, {}).setdefault(transition, {})
            pick = max if side == "max" else min
            values[side] = pick(value, values.get(side, value))
        elif kind == "output" and len(fields) == 7:
            name, clock, edge, transition, side = fields[1:6]
            value = float(fields[6])
            values = self.launches.setdefault(name, {}).setdefault((clock, edge), {}).setdefault(transition, {})
            pick = max if side == "max" else min
            values[side] = pick(value, values.get(side, value))
        else:
            raise ValueError(kind)
        return False


class Differences:
    def __init__(self, label, problems):
        self.label = label
        self.problems = problems
        self.largest = (0.0, None)
        self.early_gap = (0.0, None)
        self.compared = 0

    def compare(self, name, what, view, reference):
        self.compared += 1
        difference = view - reference
        if abs(difference) > abs(self.largest[0]):
            self.largest = (difference, f"{name} {what}")
        if abs(difference) > TOLERANCE:
            self.problems.append(f"{self.label}: {name} {what} is {view:.2f} ps in the view, {reference:.2f} ps "
                                 f"on the routed block, {difference:+.2f} ps (tolerance {TOLERANCE:g} ps)")

    def early(self, name, what, view, reference):
        # how far the late table lies above the early clock-to-output, which the early model carries
        if view - reference > self.early_gap[0]:
            self.early_gap = (view - reference, f"{name} {what}")

    def presence(self, name, what, in_view, in_reference):
        if in_reference and not in_view:
            self.problems.append(f"{self.label}: {name} has {what} on the routed block and none in the view")
        elif in_view and not in_reference:
            self.problems.append(f"{self.label}: {name} has {what} in the view and none on the routed block")


def compare_views(label, model, reference, problems, side="max"):
    # a late model is compared with the latest arrivals of the routed block, an early one with the earliest
    differences = Differences(label, problems)
    loads = output_loads(model)
    for name, direction in sorted(reference.ports.items()):
        if name not in model.pins:
            continue
        if name in reference.clocks:
            kinds = {arc.attributes.get("timing_type") for arc in model.arcs(name)}
            if model.pins[name].attributes.get("clock") != "true":
                problems.append(f"{label}: {name} is not marked as a clock")
            if not {"max_clock_tree_path", "min_clock_tree_path"} <= kinds:
                problems.append(f"{label}: {name} has no clock tree latency")
            continue
        if direction == "input":
            view_checks = model.checks(name)
            reference_checks = reference.checks.get(name, {})
            if name in reference.held and view_checks:
                problems.append(f"{label}: {name} is held by case analysis and has arcs in the view")
            for key in sorted(set(view_checks) | set(reference_checks)):
                clock, edge, check = key
                what = f"{check} to {clock} {edge}"
                differences.presence(name, what, key in view_checks, key in reference_checks)
                view_starts = set(view_checks.get(key, {}))
                reference_starts = set(reference_checks.get(key, {}))
                for start in sorted(view_starts ^ reference_starts if view_starts and reference_starts else ()):
                    differences.presence(name, f"{what} for a {start} at the port", start in view_starts,
                                         start in reference_starts)
                for start in sorted(view_starts & reference_starts):
                    differences.compare(name, f"{what}, {start} at the port", view_checks[key][start],
                                        reference_checks[key][start])
            continue

        view_launches = model.launches(name)
        reference_launches = reference.launches.get(name, {})
        for key in sorted(set(view_launches) | set(reference_launches)):
            clock, edge = key
            what = f"clock-to-output from {clock} {edge}"
            differences.presence(name, what, key in view_launches, key in reference_launches)
            view_transitions = set(view_launches.get(key, {}))
            reference_transitions = set(reference_launches.get(key, {}))
            for transition in sorted(view_transitions ^ reference_transitions
                                     if view_transitions and reference_transitions else ()):
                differences.presence(name, f"{what} for a {transition} at the port", transition in view_transitions,
                                     transition in reference_transitions)
            for transition in sorted(view_transitions & reference_transitions):
                table = view_launches[key][transition]
                sides = reference_launches[key][transition]
                index = loads.get(name, 0.0) + own_capacitance(model, name)
                if side not in sides:
                    differences.presence(name, f"{what}, {transition}, {'late' if side == 'max' else 'early'}",
                                         True, False)
                    continue
                differences.compare(name, f"{what}, {transition}, {index:g} fF", table_at(table, index),
                                    sides[side])
                if side == "max" and "min" in sides:
                    differences.early(name, f"{what}, {transition}, {index:g} fF", table_at(table, index),
                                      sides["min"])

        view_throughs = model.throughs(name)
        reference_throughs = reference.throughs.get(name, {})
        for source in sorted(set(view_throughs) | set(reference_throughs)):
            what = f"a path from {source}"
            differences.presence(name, what, source in view_throughs, source in reference_throughs)
            for transition in sorted(set(view_throughs.get(source, {})) & set(reference_throughs.get(source, {}))):
                sides = reference_throughs[source][transition]
                if side in sides:
                    index = loads.get(name, 0.0) + own_capacitance(model, name)
                    differences.compare(name, f"path from {source}, {transition}, {index:g} fF",
                                        table_at(view_throughs[source][transition], index), sides[side])
    if label.startswith("shift_"):
        for name in sorted(reference.ports):
            if SCAN_PORT.match(name) and not model.arcs(name):
                problems.append(f"{label}: {name} is a scan port and has no arc in the shift view")
    return differences


def compare_pair(label, late, early, problems):
    # every clock-to-output and path through of the late model must have its early table
    compared = 0
    for name in sorted(late.pins):
        for kind, late_arcs, early_arcs in (("clock-to-output from", late.launches(name), early.launches(name)),
                                            ("path from", late.throughs(name), early.throughs(name))):
            for key, tables in sorted(late_arcs.items()):
                what = f"{kind} {' '.join(key) if isinstance(key, tuple) else key}"
                for transition in sorted(tables):
                    compared += 1
                    if transition not in early_arcs.get(key, {}):
                        problems.append(f"{label}: {name} has a late {what}, {transition}, and no early one")
            for key in sorted(set(early_arcs) - set(late_arcs)):
                problems.append(f"{label}: {name} has an early {kind} {' '.join(key) if isinstance(key, tuple) else key} "
                                f"and no late one")
    return compared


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


def check_lef(lef, die, ports, supplies, problems):
    die_size = die[:2]
    if any(abs(found - wanted) > 1.0 / die[2] for found, wanted in zip(lef["size"], die_size)):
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


def matching_group(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise CheckError("unbalanced Liberty group")


def write_bad(kind, port, source, target):
    # a copy of a view with the first arc of one port removed, or its first table moved
    with open(source) as channel:
        text = channel.read()
    at = text.find(f'pin("{port}")')
    if at < 0:
        raise CheckError(f"{source} has no pin {port}")
    arc = text.find("timing()", at)
    if arc < 0 or arc > matching_group(text, at):
        raise CheckError(f"{source}: pin {port} has no arc")
    end = matching_group(text, arc)
    if kind == "remove":
        text = text[:arc] + text[end:]
    else:
        values = re.compile(r'values\("([^"]*)"\)').search(text, arc, end)
        moved = ",".join(f"{value + 2 * TOLERANCE:.5f}" for value in numbers([values.group(1)]))
        text = text[:values.start(1)] + moved + text[values.end(1):]
    with open(target, "w") as channel:
        channel.write(text)
    print(f"views: {target} is {source} with the first arc of {port} {'removed' if kind == 'remove' else 'moved'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", help="final database of the block")
    parser.add_argument("parasitics", nargs="?", help="extracted parasitics of the block")
    parser.add_argument("lef", nargs="?", help="abstract")
    parser.add_argument("views", nargs="*", help="MODE_CORNER=PATH, one timing model each")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=4, help="reference sessions at once")
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--write-bad", nargs=4, metavar=("KIND", "PORT", "SOURCE", "TARGET"))
    arguments = parser.parse_args()

    if arguments.write_bad:
        kind, port, source, target = arguments.write_bad
        if kind not in ("remove", "move"):
            raise CheckError(f"--write-bad takes remove or move, not {kind}")
        write_bad(kind, port, source, target)
        return
    if not arguments.views:
        raise CheckError("no timing model given")

    views = {}
    for item in arguments.views:
        label, _, path = item.partition("=")
        parts = label.split("_")
        if len(parts) not in (2, 3) or parts[0] not in MODES or parts[1] not in CORNERS or not path \
                or parts[2:] not in ([], ["early"]):
            raise CheckError(f"'{item}' is no MODE_CORNER=PATH or MODE_CORNER_early=PATH")
        views[label] = path
    for path in [arguments.database, arguments.parasitics, arguments.lef] + list(views.values()):
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
    lef = parse_lef(arguments.lef)
    models = {label: Model(path) for label, path in views.items()}

    # reference sessions on the routed block
    problems = read_back(list(views.values()))
    labels = list(views)
    bases = list(dict.fromkeys(label.removesuffix("_early") for label in labels))
    for base in bases:
        if base not in models:
            problems.append(f"{base}: an early model is given without its late model")
        elif f"{base}_early" not in models:
            problems.append(f"{base}: no early model beside the late one")
    session_models = {base: models.get(base) or models[f"{base}_early"] for base in bases}
    pending = list(bases)
    running = []
    references = {}
    seconds = {}
    while pending or running:
        while pending and len(running) < arguments.jobs:
            label = pending.pop(0)
            running.append(start_session(label, session_models[label], arguments, arguments.work))
        session = running.pop(0)
        seconds[session["label"]] = wait_session(session)
        references[session["label"]] = Reference(session["label"], session["records"])

    first = references[bases[0]]
    ports, supplies, die = first.ports, first.supplies, first.die
    check_lef(lef, die, ports, supplies, problems)
    inputs = sum(1 for direction in ports.values() if direction == "input")
    print(f"ports: {len(ports)} ({inputs} inputs, {len(ports) - inputs} outputs), "
          f"LEF {TOP} {lef['size'][0]:g} by {lef['size'][1]:g} um, die {die[0]:g} by {die[1]:g} um")

    for mode in MODES:
        for suffix in ("", "_early"):
            if f"{mode}_ss{suffix}" in models and f"{mode}_ff{suffix}" in models:
                compared = compare_corners(f"{mode}{suffix}", models[f"{mode}_ss{suffix}"],
                                           models[f"{mode}_ff{suffix}"], ports, problems)
                print(f"{mode}{suffix}: {compared} outputs compared between the slow and the fast view")
    for base in bases:
        if base in models and f"{base}_early" in models:
            compared = compare_pair(f"{base}_early", models[base], models[f"{base}_early"], problems)
            print(f"{base}_early: {compared} late tables paired with an early one")
    for label in labels:
        counts = check_model(label, models[label], ports, supplies, problems)
        base = label.removesuffix("_early")
        reference = references[base]
        side = "min" if label.endswith("_early") else "max"
        differences = compare_views(label, models[label], reference, problems, side)
        largest, where = differences.largest
        print(f"{label}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
        gap, gap_where = differences.early_gap
        session = f"{seconds[base]:.0f} s" if seconds[base] else "reused"
        print(f"{label}: {differences.compared} values compared, held by case analysis "
              f"{' '.join(sorted(reference.held)) or 'none'}, largest difference {largest:+.2f} ps"
              f"{' at ' + where if where else ''}, reference session {session}")
        if side == "max":
            print(f"{label}: early clock-to-output below the late table by up to {gap:.2f} ps"
                  f"{' at ' + gap_where if gap_where else ''}")

    for problem in problems[:PROBLEMS_SHOWN]:
        print(f"view: {problem}")
    if len(problems) > PROBLEMS_SHOWN:
        print(f"view: {len(problems) - PROBLEMS_SHOWN} more")
    if problems:
        print(f"views: FAIL {len(problems)} problems", flush=True)
        sys.exit(1)
    print(f"views: PASS {len(views)} views ({len(bases)} late and early pairs), {len(ports)} ports, "
          f"tolerance {TOLERANCE:g} ps", flush=True)


if __name__ == "__main__":
    run(CHECK, main)
