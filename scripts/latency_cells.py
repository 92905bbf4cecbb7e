#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

LIBRARIES = {
    "R": "RVT",
    "L": "LVT",
    "SL": "SLVT",
}
GROUPS = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
]
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.MULTILINE)
EMPTY = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(\s*\)\s*;", re.MULTILINE)
GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!*+^()]))")


class ModelError(Exception):
    pass


def read(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ModelError("unbalanced braces")


def children(text):
    # groups one level below the text, with their own attributes
    result = []
    position = 0
    while True:
        match = GROUP.search(text, position)
        if not match:
            return result
        end = block_end(text, match.end() - 1)
        body = text[match.end():end]
        result.append((match.group(1), match.group(2).strip(), body))
        position = end + 1


def attributes(body):
    flat = re.sub(r"\w+\s*\([^)]*\)\s*\{", "{", body)
    depth = 0
    top = []
    for character in flat:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            top.append(character)
    return dict(ATTRIBUTE.findall("".join(top)))


def expression(text, names, cell):
    # liberty operators to SystemVerilog, every token checked
    result = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ModelError(f"{cell}: cannot read function '{text}'")
        name, constant, operator = match.groups()
        if name:
            if name not in names:
                raise ModelError(f"{cell}: unknown name {name} in '{text}'")
            result.append(name)
        elif constant:
            result.append("1'b" + constant)
        else:
            result.append({"!": "~", "*": " & ", "+": " | ", "^": " ^ ", "(": "(", ")": ")"}[operator])
        position = match.end()
    return "".join(result)


def cell_model(name, body):
    inputs = []
    outputs = {}
    flops = []
    for kind, argument, inner in children(body):
        if kind == "pin":
            values = attributes(inner)
            direction = values.get("direction")
            if direction == "input":
                inputs.append(argument)
            elif direction == "output":
                outputs[argument] = values.get("function")
            else:
                raise ModelError(f"{name}: pin {argument} has direction {direction}")
        elif kind == "ff":
            flops.append((argument, attributes(inner)))
        elif kind in ("latch", "statetable", "bus", "bundle"):
            raise ModelError(f"{name}: {kind} groups are not modelled")
    if not outputs:
        raise ModelError(f"{name}: no output pin")

    lines = [f"module {name} ("]
    ports = [f"  output logic {pin}" for pin in outputs] + [f"  input logic {pin}" for pin in inputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    state = set()
    for argument, values in flops:
        variables = [part.strip() for part in argument.split(",")]
        if set(values) - {"clocked_on", "next_state", "power_down_function"}:
            raise ModelError(f"{name}: flop with {sorted(set(values) - {'clocked_on', 'next_state', 'power_down_function'})}")
        clock = values["clocked_on"].strip()
        edge = "posedge"
        if clock.startswith("!"):
            edge = "negedge"
            clock = clock[1:].strip()
        if clock not in inputs:
            raise ModelError(f"{name}: clock {clock} is not an input")
        lines.append(f"  logic {variables[0]};")
        lines.append(f"  always_ff @({edge} {clock}) {variables[0]} <= {expression(values['next_state'], inputs, name)};")
        state.add(variables[0])
        if len(variables) > 1:
            lines.append(f"  logic {variables[1]};")
            lines.append(f"  assign {variables[1]} = ~{variables[0]};")
            state.add(variables[1])
    for pin, function in outputs.items():
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, set(inputs) | state, name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    arguments = parser.parse_args()

    try:
        netlist = read(arguments.netlist)
    except OSError as error:
        print(f"latency_cells: cannot read {arguments.netlist}: {error}", file=sys.stderr)
        return 2
    used = {cell for cell, _ in INSTANCE.findall(netlist)}
    used -= {"module", "input", "output", "inout", "wire", "assign"} | set(arguments.skip)
    defined = set(re.findall(r"^\s*module\s+(\w+)", netlist, re.MULTILINE))
    used -= defined

    # fillers and tap cells have no pins and no function
    connected = set()
    for match in INSTANCE.finditer(netlist):
        if not EMPTY.match(netlist, match.start()):
            connected.add(match.group(1))
    empty = used - connected
    used -= empty
    if not used:
        print(f"latency_cells: no cell instances in {arguments.netlist}", file=sys.stderr)
        return 2

    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    models = {}
    try:
        for flavour, vt in LIBRARIES.items():
            wanted = {cell for cell in used if cell.endswith(f"_ASAP7_75t_{flavour}")}
            if not wanted:
                continue
            for group in GROUPS:
                text = read(os.path.join(folder, group.format(vt=vt)))
                for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                    if match.group(1) in wanted:
                        end = block_end(text, match.end() - 1)
                        models[match.group(1)] = cell_model(match.group(1), text[match.end():end])
    except (OSError, ModelError) as error:
        print(f"latency_cells: {error}", file=sys.stderr)
        return 2

    for cell in empty:
        models[cell] = f"module {cell};\nendmodule\n"
    missing = sorted(used - set(models))
    if missing:
        print(f"latency_cells: no liberty cell for {' '.join(missing)}", file=sys.stderr)
        return 2
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write("`timescale 1ns/1ps\n\n")
        output.write("\n".join(models[cell] for cell in sorted(models)))
    print(f"latency_cells: {len(models) - len(empty)} cell models and {len(empty)} empty cells in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
