#!/usr/bin/env python3
"""Ports whose timing differs between two sets of timing models of sse_top.

    python3 scripts/views_diff.py views build/sse/views [--floor 0.05]

Every arc and table of each model in the first folder is compared with the same model in the
second. A port is listed with its largest difference, in ps, when that exceeds the floor.
Exit 2 when a model cannot be read or is missing from either folder.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_check import CheckError, Model, numbers  # noqa: E402


def tables(model, pin):
    found = {}
    for arc in model.arcs(pin):
        key = (arc.attributes.get("related_pin"), arc.attributes.get("timing_type", "combinational"))
        for table in arc.groups:
            found[key + (table.kind,)] = numbers(table.attributes.get("values", []))
    return found


def compare(first, second, floor):
    rows = []
    for pin in sorted(set(first.pins) | set(second.pins)):
        if pin not in first.pins or pin not in second.pins:
            rows.append((pin, None, "only in " + ("the second" if pin in second.pins else "the first")))
            continue
        old, new = tables(first, pin), tables(second, pin)
        largest, where = 0.0, ""
        for key in sorted(set(old) | set(new), key=str):
            if key not in old or key not in new or len(old[key]) != len(new[key]):
                rows.append((pin, None, f"arc {key[0]} {key[1]} {key[2]} differs in shape"))
                continue
            for a, b in zip(old[key], new[key]):
                if abs(b - a) > abs(largest):
                    largest, where = b - a, f"{key[1]} from {key[0]}, {key[2]}"
        if abs(largest) > floor:
            rows.append((pin, largest, where))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--floor", type=float, default=0.05, help="ps")
    arguments = parser.parse_args()
    try:
        names = sorted(name for name in os.listdir(arguments.first) if name.endswith(".lib"))
        if not names:
            raise CheckError(f"no timing model in {arguments.first}")
        for name in names:
            first = Model(os.path.join(arguments.first, name))
            path = os.path.join(arguments.second, name)
            if not os.path.exists(path):
                raise CheckError(f"{path} missing")
            rows = compare(first, Model(path), arguments.floor)
            print(f"views_diff {name}: {sum(1 for row in rows if row[1] is not None)} ports moved by more than "
                  f"{arguments.floor} ps, {sum(1 for row in rows if row[1] is None)} differ in shape")
            for pin, change, where in sorted(rows, key=lambda row: -abs(row[1] or 1e9)):
                print(f"  {pin} {'' if change is None else f'{change:+.2f} ps'} {where}")
    except (CheckError, OSError) as error:
        print(f"views_diff ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
