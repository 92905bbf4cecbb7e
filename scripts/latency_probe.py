#!/usr/bin/env python3
import argparse
import os
import re
import sys

# probe port, flop in the design, width
SIGNALS = [
    ("reset_n", "u_core_reset.stage_last", 1),
    ("rx_valid", "u_rob.rx_valid", 1),
    ("rx_tag", "u_rob.rx_tag", 5),
    ("rx_beat", "u_rob.rx_beat", 2),
    ("ev_rx_drop", "u_rob.ev_rx_drop", 1),
    ("head_tag", "u_rob.head_tag", 5),
    ("head_beat", "u_rob.head_beat", 2),
    ("head_valid", "u_rob.head_valid", 1),
    ("head_outstanding", "u_rob.head_outstanding", 1),
    ("head_fenced", "u_rob.head_fenced", 1),
    ("take_valid", "u_rob.take_valid", 1),
    ("take_second", "u_compare.take_second", 1),
    ("take_third", "u_compare.take_third", 1),
    ("take_fourth", "u_compare.take_fourth", 1),
    ("take_fifth", "u_compare.take_fifth", 1),
    ("ev_compared", "u_compare.ev_compared", 1),
    ("fail_flag", "u_compare.fail_flag", 1),
]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


class ProbeError(Exception):
    pass


def instances(netlist):
    table = {}
    for match in INSTANCE.finditer(netlist):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        table[match.group(2)[1:]] = (match.group(1), pins, match.start(3), match.end(3))
    return table


def find_flop(table, name):
    # a flop keeps its register name, followed by the cell type that synthesis gave it
    found = [key for key in table if key.startswith(name + "$")]
    if len(found) != 1:
        raise ProbeError(f"{len(found)} flops named {name}$* in the netlist, 1 expected")
    cell, pins, _, _ = table[found[0]]
    if "CLK" not in pins or "D" not in pins:
        raise ProbeError(f"{found[0]} is a {cell}, not a flop")
    return found[0]


def flop_value(table, key):
    cell, pins, _, _ = table[key]
    if pins.get("QN"):
        return f"~({pins['QN']} )"
    if pins.get("Q"):
        return f"({pins['Q']} )"
    raise ProbeError(f"{key} ({cell}) has no connected Q or QN")


def netlist_bind(table):
    connections = []
    for port, register, width in SIGNALS:
        if width == 1:
            connections.append((port, flop_value(table, find_flop(table, register))))
        else:
            bits = [flop_value(table, find_flop(table, f"{register}[{bit}]")) for bit in reversed(range(width))]
            connections.append((port, "{" + ", ".join(bits) + "}"))
    return connections


def delayed_copy(netlist, table, register):
    # one more flop in front of the register lengthens the take pipeline by one stage
    key = find_flop(table, register)
    cell, pins, start, end = table[key]
    body = netlist[start:end]
    new_body, count = re.subn(r"\.D\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ".D(latency_delay_d)", body)
    if count != 1:
        raise ProbeError(f"no single D pin on {key}")
    cells = (
        "  wire latency_delay_qn;\n"
        "  wire latency_delay_d;\n"
        f"  DFFHQNx1_ASAP7_75t_L latency_delay (.CLK({pins['CLK']} ), .D({pins['D']} ), .QN(latency_delay_qn));\n"
        "  INVx1_ASAP7_75t_L latency_delay_inverter (.A(latency_delay_qn), .Y(latency_delay_d));\n"
    )
    copy = netlist[:start] + new_body + netlist[end:]
    position = copy.rfind("endmodule")
    if position < 0:
        raise ProbeError("no endmodule in the netlist")
    return copy[:position] + cells + copy[position:], key


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bind")
    parser.add_argument("--netlist")
    parser.add_argument("--delay", help="write a copy of the netlist with u_compare.take_fifth one stage late")
    arguments = parser.parse_args()

    try:
        if arguments.netlist:
            with open(arguments.netlist) as handle:
                netlist = handle.read()
            table = instances(netlist)
            if not table:
                raise ProbeError(f"no escaped instance names in {arguments.netlist}")
            connections = netlist_bind(table)
            if arguments.delay:
                copy, key = delayed_copy(netlist, table, "u_compare.take_fifth")
                with open(arguments.delay, "w") as handle:
                    handle.write(copy)
                print(f"latency_probe: {key} one stage late in {arguments.delay}")
        else:
            connections = [(port, register) for port, register, _ in SIGNALS]
    except (OSError, ProbeError) as error:
        print(f"latency_probe: {error}", file=sys.stderr)
        return 2

    os.makedirs(os.path.dirname(os.path.abspath(arguments.bind)), exist_ok=True)
    lines = ["bind sse_top latency_probe probe (", "  .clk(core_clk),", "  .port_reset_n(core_rst_n),"]
    lines.append(",\n".join(f"  .{port}({expression})" for port, expression in connections))
    lines.append(");")
    with open(arguments.bind, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for port, expression in connections:
        print(f"latency_probe: {port} = {expression}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
