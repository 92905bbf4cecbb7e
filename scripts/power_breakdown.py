# odb comes with OpenROAD's own interpreter:
#   openroad -python -no_splash -exit scripts/power_breakdown.py --odb FILE --instances TSV
#       [--rates FILE] [--liberty LIB ...] [--banks N] [--out FILE]
#
# Sums a per-instance power table by unit, by macro clock pin and by register bank.

import argparse
import collections
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402


class InputError(Exception):
    pass


FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
BIT = re.compile(r"\[\d+\]$")


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        names = [column.strip().lower() for column in header]
        try:
            name_at = next(i for i, c in enumerate(names) if c in ("instance", "name", "inst"))
        except StopIteration:
            raise InputError(f"{path}: no instance column in the header {header}")
        parts = {}
        for part in ("internal", "switching", "leakage", "total"):
            found = [i for i, c in enumerate(names) if c.startswith(part)]
            if len(found) != 1:
                raise InputError(f"{path}: no single {part} column in the header {header}")
            parts[part] = found[0]
        scale = 1.0
        if any(names[i].endswith("_w") or names[i].endswith("(w)") for i in parts.values()):
            scale = 1000.0
        for number, line in enumerate(handle, start=2):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = {part: float(fields[i]) * scale for part, i in parts.items()}
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line!r}")
            rows[unit_cells.plain(fields[name_at])] = values
    if not rows:
        raise InputError(f"{path} has no instance")
    return rows, names


# energy of one edge on each clock pin of each macro, from its Liberty
def clock_pin_energy(libraries):
    energies = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
        if cell is None:
            raise InputError(f"{path}: no cell")
        for match in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
            pin, body = match.group(1), match.group(2)
            if not re.search(r"clock\s*:\s*true", body):
                continue
            edges = re.findall(r"(rise|fall)_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", body)
            if len(edges) != 2:
                raise InputError(f"{path}: pin {pin} has no rise and fall energy")
            energy = {edge: max(float(value) for value in values.split(",")) for edge, values in edges}
            energies[(cell.group(1), pin)] = (energy["rise"] + energy["fall"]) / 2.0
    if not energies:
        raise InputError("no macro clock pin energy in the Liberty given")
    return energies


# transitions per ns of the nets named, as written by a simulation of the workload
def read_rates(path):
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2:
                raise InputError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            rates[unit_cells.plain(fields[0])] = float(fields[1])
    return rates


# a clock pin of an ungated macro toggles twice a period of the clock port behind its tree
def clock_root(net):
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return "gated"
        net = inputs[0].getNet()
    return None


def bank_of(name):
    name = name.split("$")[0]
    while BIT.search(name):
        name = BIT.sub("", name)
    return name


def table(title, header, rows, out):
    out.write(f"\n{title}\n")
    out.write("\t".join(header) + "\n")
    for row in rows:
        out.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--rates")
    parser.add_argument("--periods", default="core_clk=0.909,link_clk=1.0,ring_clk=10.0")
    parser.add_argument("--banks", type=int, default=40)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        power, _ = read_instances(args.instances)
        block = unit_cells.read_odb(args.odb)
        classes, units = unit_cells.attribute(block)
        periods = dict((part.split("=")[0], float(part.split("=")[1])) for part in args.periods.split(","))
        energies = clock_pin_energy(args.liberty) if args.liberty else {}
        rates = read_rates(args.rates) if args.rates else {}

        by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
        banks = collections.defaultdict(lambda: [0.0, 0, ""])
        macros = []
        matched = 0
        instances = 0
        for inst in block.getInsts():
            key = inst.getId()
            name = unit_cells.plain(inst.getName())
            kind = classes[key]
            instances += 1
            values = power.get(name)
            if values is None:
                continue
            matched += 1
            row = kind if kind not in ("logic", "macros") else units.get(key, kind)
            if kind == "macros":
                row = units[key] + " (macros)"
            master = inst.getMaster().getName()
            if FLOP.match(master):
                row = units[key] + " (flops)"
                bank = banks[bank_of(name)]
                bank[0] += values["total"]
                bank[1] += 1
                bank[2] = units[key]
            elif GATE.match(master) and kind == "logic":
                row = units[key] + " (clock gates)"
            entry = by_unit[row]
            for index, part in enumerate(("internal", "switching", "leakage", "total")):
                entry[index] += values[part]
            entry[4] += 1
            if kind == "macros":
                for iterm in inst.getITerms():
                    pin = iterm.getMTerm().getName()
                    if (master, pin) not in energies:
                        continue
                    net = iterm.getNet()
                    if net is None:
                        raise InputError(f"{name}/{pin} is not connected")
                    rate = rates.get(unit_cells.plain(net.getName()))
                    source = "simulated"
                    if rate is None:
                        root = clock_root(net)
                        if root not in periods:
                            raise InputError(f"{name}/{pin}: no simulated rate and no ungated clock port behind it ({root})")
                        rate = 2.0 / periods[root]
                        source = f"2 edges a period of {root}"
                    macros.append((name, pin, master, energies[(master, pin)] * rate, source, values["total"]))
        if matched < len(power):
            missing = sorted(set(power) - {unit_cells.plain(inst.getName()) for inst in block.getInsts()})
            raise InputError(f"{len(missing)} instances of the table are not in the database, such as {missing[:3]}")

        out = open(args.out, "w") if args.out else sys.stdout
        total = sum(values["total"] for values in power.values())
        out.write(f"instances {len(power)} of {instances} in the database, total_mw {total:.3f}\n")
        rows = sorted(by_unit.items(), key=lambda item: -item[1][3])
        table("by unit and class (mW)", ["row", "internal", "switching", "leakage", "total", "instances"],
              [[row] + values for row, values in rows], out)
        macro_total = sum(row[3] for row in macros)
        table(f"by macro clock pin (mW), {len(macros)} pins, {macro_total:.3f} mW",
              ["instance", "pin", "macro", "pin_mw", "rate", "instance_total_mw"],
              sorted(macros, key=lambda row: (row[0], row[1])), out)
        rows = sorted(banks.items(), key=lambda item: -item[1][0])
        flop_total = sum(values[0] for values in banks.values())
        table(f"by register bank (mW), {len(banks)} banks, {sum(v[1] for v in banks.values())} flops, {flop_total:.3f} mW; "
              f"the {min(args.banks, len(rows))} largest", ["bank", "unit", "flops", "total"],
              [[bank, values[2], values[1], values[0]] for bank, values in rows[:args.banks]], out)
        if args.out:
            out.close()
    except InputError as error:
        print(f"power_breakdown ERROR {error}")
        sys.exit(2)


main()
