#!/usr/bin/env python3
import argparse
import os
import sys

FIELDS = ["cycle", "core_rst_n", "rx_valid", "rx_index", "ev_rx_drop", "head_index", "head_valid", "head_outstanding", "head_fenced",
          "take_valid", "take_second", "take_third", "take_fourth", "take_fifth", "ev_compared", "fail_flag"]
STAGES = ["take_valid", "take_second", "take_third", "take_fourth", "take_fifth", "ev_compared"]
BEATS = 128
FLAG_CYCLES = 6
FLAG_LIMIT = 8


class TraceError(Exception):
    pass


def read_trace(path):
    segments = []
    lines = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[1:] != FIELDS:
            raise TraceError(f"{path}: unexpected header")
        for number, line in enumerate(handle, start=2):
            words = line.split()
            if len(words) != len(FIELDS):
                raise TraceError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                row = dict(zip(FIELDS, (int(word) for word in words)))
            except ValueError:
                raise TraceError(f"{path}:{number}: cannot read '{line.strip()}'")
            if row["cycle"] == 0:
                segments.append([])
            elif not segments or row["cycle"] != segments[-1][-1]["cycle"] + 1:
                raise TraceError(f"{path}:{number}: cycle {row['cycle']} out of order")
            segments[-1].append(row)
            # The bench drops the reset port on a clock edge, so the synchronizer may take it at that
            # edge or the next, depending on the order of events in each model. Cycles with the port
            # low are checked but not compared.
            if row["core_rst_n"]:
                lines.append(line)
    if not segments:
        raise TraceError(f"{path}: no cycle out of reset")
    return segments, lines


class Figures:
    def __init__(self):
        self.takes = 0
        self.pairs = 0
        self.longest = 0
        self.bypass = 0
        self.waiting = 0
        self.compared = 0
        self.failed = 0
        self.latencies = {}
        self.flag_latencies = {}
        self.arrival_latencies = {}
        self.misses = {}

    # the first case of each kind is kept, with a count of the others
    def miss(self, kind, text):
        first, count = self.misses.get(kind, (text, 0))
        self.misses[kind] = (first, count + 1)

    def lines(self):
        result = []
        for first, count in self.misses.values():
            result.append(first if count == 1 else f"{first}, and {count - 1} more")
        return result


def check_segment(rows, figures):
    last = len(rows) - 1

    # head check: a valid head beat and a beat arriving for the head are taken in their cycle,
    # nothing else is taken, and a take moves the head by one beat in the same cycle
    run = 0
    for t in range(last):
        now = rows[t]
        after = rows[t + 1]
        waiting = now["head_valid"] and not now["head_fenced"]
        arriving = now["rx_valid"] and now["rx_index"] == now["head_index"]
        bypass = arriving and now["head_outstanding"] and not now["head_fenced"] and not after["ev_rx_drop"]
        if waiting and not after["take_valid"]:
            figures.miss("waiting", f"cycle {t}: head beat {now['head_index']} valid and not taken in its cycle")
        if bypass and not waiting and not after["take_valid"]:
            figures.miss("bypass", f"cycle {t}: beat {now['rx_index']} arrived at the head and was not taken in its cycle")
        if after["take_valid"]:
            if not (waiting or arriving):
                figures.miss("phantom", f"cycle {t}: take without a valid or arriving head beat")
            if after["head_index"] != (now["head_index"] + 1) % BEATS:
                figures.miss("pointer", f"cycle {t}: take of beat {now['head_index']} moved the head to {after['head_index']}")
            if waiting:
                figures.waiting += 1
            elif bypass:
                figures.bypass += 1
        run = run + 1 if now["take_valid"] else 0
        figures.longest = max(figures.longest, run)
        if now["take_valid"] and after["take_valid"]:
            figures.pairs += 1

    # one stage per edge from take_valid to ev_compared, and fail_flag only with ev_compared
    for t in range(1, last + 1):
        for earlier, later in zip(STAGES, STAGES[1:]):
            if rows[t][later] != rows[t - 1][earlier]:
                figures.miss(later, f"cycle {t}: {later} {rows[t][later]} after {earlier} {rows[t - 1][earlier]}")
    for t in range(last + 1):
        if rows[t]["fail_flag"] and not rows[t]["ev_compared"]:
            figures.miss("flag", f"cycle {t}: fail_flag without ev_compared")

    # take to fail flag register, in order; takes too close to the end of the trace are not counted
    takes = [t - 1 for t in range(last + 1) if rows[t]["take_valid"]]
    arrivals = set()
    for take in takes:
        row = rows[take] if take >= 0 else None
        if row and row["rx_valid"] and row["rx_index"] == row["head_index"] and not (row["head_valid"] and not row["head_fenced"]):
            arrivals.add(take)
    compares = [t for t in range(last + 1) if rows[t]["ev_compared"]]
    figures.takes += len(takes)
    figures.compared += len(compares)
    figures.failed += sum(rows[t]["fail_flag"] for t in range(last + 1))
    for index, take in enumerate(takes):
        if index >= len(compares):
            if take + FLAG_LIMIT <= last:
                figures.miss("unanswered", f"take in cycle {take} has no fail flag register write within {FLAG_LIMIT} cycles")
            break
        latency = compares[index] - take
        figures.latencies[latency] = figures.latencies.get(latency, 0) + 1
        if rows[compares[index]]["fail_flag"]:
            figures.flag_latencies[latency] = figures.flag_latencies.get(latency, 0) + 1
        if take in arrivals:
            figures.arrival_latencies[latency] = figures.arrival_latencies.get(latency, 0) + 1
    if len(compares) > len(takes):
        figures.miss("extra", f"{len(compares) - len(takes)} ev_compared without a take")


def spread(counts):
    if not counts:
        return "none"
    return ", ".join(f"{latency} cycles x{counts[latency]}" for latency in sorted(counts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("label")
    parser.add_argument("traces", nargs="+", help="RUN=FILE")
    parser.add_argument("--reference", help="folder with the reference traces of the same runs")
    parser.add_argument("--full-rate", type=int, default=0, help="least back-to-back takes in the workload run")
    arguments = parser.parse_args()

    status = 0
    total_failed = 0
    for item in arguments.traces:
        run, _, path = item.partition("=")
        try:
            segments, lines = read_trace(path)
            reference = None
            if arguments.reference:
                _, reference = read_trace(os.path.join(arguments.reference, os.path.basename(path)))
        except (OSError, TraceError) as error:
            print(f"latency_trace: {error}")
            return 2

        figures = Figures()
        for rows in segments:
            check_segment(rows, figures)
        total_failed += figures.failed
        name = f"{arguments.label} {run}"
        print(f"latency: {name}: {sum(len(rows) for rows in segments)} cycles after {len(segments)} reset releases, "
              f"{figures.takes} takes ({figures.waiting} waiting, {figures.bypass} bypass), "
              f"{figures.pairs} back to back, longest run {figures.longest}, {figures.failed} fail flags")
        print(f"latency: {name}: take to fail flag register, every beat: {spread(figures.latencies)}")
        print(f"latency: {name}: take to fail flag register, failing beats: {spread(figures.flag_latencies)}")
        print(f"latency: {name}: beat sampled at the head to fail flag register: {spread(figures.arrival_latencies)}")

        # the latency misses come first, because they name the cause
        first = []
        for latency in sorted(figures.latencies):
            if latency > FLAG_LIMIT:
                first.append(f"take to fail flag {latency} cycles, over the limit of {FLAG_LIMIT}")
            elif latency != FLAG_CYCLES:
                first.append(f"take to fail flag {latency} cycles, {FLAG_CYCLES} expected")
        if run.startswith("workload") and figures.pairs < arguments.full_rate:
            figures.miss("rate", f"{figures.pairs} back-to-back takes in the workload, at least {arguments.full_rate} expected")
        if reference is not None:
            if lines == reference:
                print(f"latency: {name}: trace equals the reference in {len(lines)} cycles with the reset port high")
            else:
                for number, (ours, theirs) in enumerate(zip(lines, reference)):
                    if ours != theirs:
                        figures.miss("trace", f"trace differs from the reference in compared line {number + 1}: '{ours.strip()}' against '{theirs.strip()}'")
                        break
                else:
                    figures.miss("trace", f"trace has {len(lines)} cycles, the reference {len(reference)}")
        for text in first + figures.lines():
            print(f"latency: MISS {name}: {text}")
        if first or figures.misses:
            status = 1
    if total_failed == 0:
        print(f"latency: MISS {arguments.label}: no failing beat in any run, so the fail flag path is not exercised")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
