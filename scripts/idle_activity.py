#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(text):
    print(f"idle_activity: {text}", file=sys.stderr)
    sys.exit(2)


class Bit:
    __slots__ = ("names", "settled", "latest", "since", "high", "toggles", "unknown")

    def __init__(self):
        self.names = []
        self.settled = None
        self.latest = None
        self.since = 0
        self.high = 0
        self.toggles = 0.0
        self.unknown = False


def settle(bit, time):
    # A value counts once time has moved on, so a net that changes more than once in one
    # instant of the zero-delay run makes no transition (no glitch power).
    if bit.latest == bit.settled:
        return
    if bit.settled is not None:
        if bit.settled == "1":
            bit.high += time - bit.since
        bit.toggles += 0.5 if "x" in (bit.settled, bit.latest) else 1.0
    bit.settled = bit.latest
    bit.since = time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("output")
    parser.add_argument("--scope", default="idle_tb.dut")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    arguments = parser.parse_args()

    try:
        source = open(arguments.vcd)
    except OSError as error:
        fail(f"cannot read {arguments.vcd}: {error}")

    # header
    scope = []
    codes = {}
    scale = None
    words = []
    for line in source:
        words += line.split()
        if not words or words[-1] != "$end":
            if words and words[0] == "$enddefinitions":
                break
            continue
        keyword = words[0]
        if keyword == "$timescale":
            found = re.fullmatch(r"(\d+)\s*([munpf]?s)", " ".join(words[1:-1]))
            if not found:
                fail(f"timescale {' '.join(words[1:-1])} not understood")
            scale = int(found[1]) * UNITS[found[2]]
        elif keyword == "$scope":
            scope.append(words[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            if ".".join(scope) == arguments.scope:
                name = name.lstrip("\\")
                if width == 1:
                    bits = [name]
                else:
                    if len(words) < 7:
                        fail(f"vector {name} has no range")
                    high, low = (int(index) for index in re.fullmatch(r"\[(\d+):(\d+)\]", words[5]).groups())
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                entry = codes.setdefault(code, [Bit() for _ in bits])
                if len(entry) != len(bits):
                    fail(f"code {code} is used for widths {len(entry)} and {len(bits)}")
                for bit, bit_name in zip(entry, bits):
                    bit.names.append(bit_name)
        elif keyword == "$enddefinitions":
            break
        words = []
    if scale is None:
        fail("no timescale")
    if not codes:
        fail(f"no variable in scope {arguments.scope}")

    start = round(arguments.from_ns / scale)
    end = round(arguments.to_ns / scale)
    if end <= start:
        fail(f"window from {arguments.from_ns} to {arguments.to_ns} ns is empty")

    # value changes
    time = None
    first = None
    last = None
    pending = []
    changes = 0
    for line in source:
        line = line.strip()
        if not line or line[0] == "$":
            continue
        head = line[0]
        if head == "#":
            now = int(line[1:])
            if now > end:
                last = now
                break
            for bit in pending:
                settle(bit, time)
            pending = []
            time = now
            first = now if first is None else first
            last = now
            continue
        if head in "bB":
            value, code = line[1:].split()
            bits = codes.get(code)
            if bits is None:
                continue
            value = value.lower().rjust(len(bits), "0" if value[0] in "01" else value[0].lower())
            values = value[-len(bits):]
        elif head in "01xXzZ":
            code = line[1:]
            bits = codes.get(code)
            if bits is None:
                continue
            values = head.lower()
        else:
            continue
        if time is None:
            fail("a value change comes before the first time")
        for bit, value in zip(bits, values):
            value = "x" if value in "xz" else value
            bit.latest = value
            pending.append(bit)
            changes += 1
    for bit in pending:
        settle(bit, time)
    source.close()

    if first is None:
        fail("the dump holds no time")
    if first != start:
        fail(f"the dump starts at {first * scale:.3f} ns, and the window at {arguments.from_ns:g} ns")
    if last < end:
        fail(f"the dump ends at {last * scale:.3f} ns, before the window's end")

    length_ns = (end - start) * scale
    unknown = 0
    through_unknown = []
    lines = []
    count = 0
    for bits in codes.values():
        for bit in bits:
            if bit.settled is None:
                continue
            if bit.settled == "1":
                bit.high += end - bit.since
            if bit.toggles % 1:
                through_unknown.append(bit.names[0])
            elif bit.settled == "x":
                unknown += 1
            density = bit.toggles / length_ns * 1e9
            duty = min(1.0, bit.high / (end - start))
            for name in bit.names:
                lines.append(f"    {{{name}}} {{{density:.6g} {duty:.6g}}}")
                count += 1
    with open(arguments.output, "w") as output:
        output.write("array set idle_activity {\n" + "\n".join(lines) + "\n}\n")
    print(f"idle_activity: {count} nets, {changes} value changes, window {arguments.from_ns:g} to {arguments.to_ns:g} ns "
          f"({length_ns:g} ns), {unknown} nets held unknown")
    # An unknown that toggles is counted as half a transition each way, as the timer's own
    # dump reader counts it, so such nets are named.
    if through_unknown:
        print(f"idle_activity: {len(through_unknown)} nets toggle through an unknown value, for example "
              f"{', '.join(sorted(through_unknown)[:3])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
