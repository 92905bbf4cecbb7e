#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

error() {
    echo "idle_power ERROR $*"
    exit 2
}

[ $# -eq 3 ] || error "usage: scripts/idle_power.sh NETLIST SPEF BOUND_MW"
netlist=$1
spef=$2
bound=$3
[ -s "$netlist" ] || error "no netlist $netlist"
[ -s "$spef" ] || error "no parasitics $spef"
[[ $bound =~ ^[0-9]+(\.[0-9]+)?$ ]] && awk -v bound="$bound" 'BEGIN { exit !(bound > 0) }' ||
    error "bound '$bound' is not a power in mW above zero"
for tool in iverilog vvp python3 perl timeout sta; do
    command -v "$tool" >/dev/null || error "$tool not found"
done
[ -x /usr/bin/time ] || error "/usr/bin/time not found"
[ -n "${LIBS_TT:-}" ] || error "LIBS_TT is not set; run through make check-idle"
for lib in $LIBS_TT; do
    [ -f "$lib" ] || error "Liberty $lib not found"
done

work=build/checks/idle_power
rm -rf "$work"
mkdir -p "$work"
started=$(date +%s)

# cell models
# The kit's model of a cell that tb/models also holds is left out, so that the netlist
# runs on the same clock gate model as the sign-off simulations.
python3 scripts/cell_models.py "$work/kit_cells.v" > "$work/cells.log" 2>&1 ||
    error "cell models: $(tail -n 1 "$work/cells.log")"
models=()
replaced=()
for model in tb/models/*.sv; do
    models+=("$model")
    replaced+=("$(basename "$model" .sv)")
done
[ ${#models[@]} -gt 0 ] || error "no models in tb/models"
REPLACED="${replaced[*]}" perl -0pe '
    my %skip = map { $_ => 1 } split " ", $ENV{REPLACED};
    s/^module\s+(\w+)\b.*?^endmodule\b\n?/$skip{$1} ? "" : $&/gmse' "$work/kit_cells.v" > "$work/cells.v" ||
    error "cannot write $work/cells.v"

# idle run
iverilog -g2012 -o "$work/sim.vvp" -s idle_tb tests/cases/idle_tb.sv "$netlist" "$work/cells.v" "${models[@]}" \
    > "$work/build.log" 2>&1 ||
    error "iverilog failed, see $work/build.log: $(grep -v -m 1 -E 'warning|sorry: (ifnone|constant selects)' "$work/build.log")"
/usr/bin/time -f "%e %M" -o "$work/sim.time" timeout 1800 vvp -n "$work/sim.vvp" +vcd="$work/idle.vcd" > "$work/sim.log" 2>&1
status=$?
[ "$status" -eq 124 ] && error "simulation timed out, see $work/sim.log"
[ "$status" -eq 0 ] || error "vvp ended with status $status, see $work/sim.log"
grep -q '^IDLE ERROR' "$work/sim.log" && error "$(grep -m 1 '^IDLE ERROR' "$work/sim.log")"
grep '^idle:' "$work/sim.log"
window=$(grep '^IDLE_WINDOW ' "$work/sim.log" | tail -n 1)
[[ $window =~ ^IDLE_WINDOW\ from_ns\ ([0-9.]+)\ to_ns\ ([0-9.]+)$ ]] || error "no window line in $work/sim.log"
from_ns=${BASH_REMATCH[1]}
to_ns=${BASH_REMATCH[2]}
grep -q '^IDLE quiet_errors 0 ' "$work/sim.log" || error "the run did not end its window, see $work/sim.log"
read -r seconds kilobytes < "$work/sim.time"
echo "idle_power: simulation $seconds s, $((kilobytes / 1024)) MB"

python3 scripts/idle_activity.py "$work/idle.vcd" "$work/activity.tcl" --from-ns "$from_ns" --to-ns "$to_ns" \
    > "$work/activity.log" 2>&1 || error "$(tail -n 1 "$work/activity.log")"
cat "$work/activity.log"

# Every macro Liberty gets its clocked output arcs as combinational ones, which is how the
# sign-off power check reads the macros.
libs=()
macros=()
for lib in $LIBS_TT; do
    case $(basename "$lib") in
        asap7sc7p5t_*) libs+=("$lib") ;;
        *)
            copy=$work/$(basename "$lib" .gz)
            if [[ $lib == *.gz ]]; then
                gzip -dc "$lib" > "$copy.source" || error "cannot read $lib"
            else
                cp "$lib" "$copy.source" || error "cannot read $lib"
            fi
            perl -pe 's/timing_type\s*:\s*"?(rising|falling)_edge"?/timing_type : combinational/' "$copy.source" > "$copy" ||
                error "cannot write $copy"
            libs+=("$copy")
            macros+=("$(basename "$copy" .lib)")
            ;;
    esac
done

# sessions of the timer
run_sta() {
    IDLE_STEP=$1 IDLE_WORK=$work IDLE_NETLIST=$netlist IDLE_SPEF=$spef IDLE_LIBS="${libs[*]}" \
        /usr/bin/time -f "%e %M" -o "$work/$1.time" timeout 3600 sta -no_splash -exit scripts/idle_power.tcl \
        > "$work/$1.log" 2>&1
    status=$?
    [ "$status" -eq 124 ] && error "sta $1 session timed out, see $work/$1.log"
    [ "$status" -eq 0 ] || error "sta $1 session ended with status $status, see $work/$1.log"
    grep -q -E '^Error|^\[ERROR' "$work/$1.log" && error "sta $1 session: $(grep -m 1 -E '^Error|^\[ERROR' "$work/$1.log")"
    read -r seconds kilobytes < "$work/$1.time"
    echo "idle_power: sta $1 session $seconds s, $((kilobytes / 1024)) MB"
}

run_sta constraints
grep '^idle_power: clock' "$work/constraints.log"
perl -0pe 's/\\\n/ /g' "$work/mode.sdc" |
    grep -E '^set_(load|drive|driving_cell|input_transition) .*\[get_ports ' > "$work/ports.sdc"
[ -s "$work/ports.sdc" ] || error "no port driver or load in $work/mode.sdc"

run_sta power
grep -q -E '\.spef line [0-9]+, .* not found' "$work/power.log" &&
    error "the parasitics do not fit the netlist: $(grep -m 1 -E '\.spef line [0-9]+, .* not found' "$work/power.log")"
grep '^idle_power: no Liberty' "$work/power.log" | sort -u | head -n 3
grep -q '^idle_power: cells without Liberty 0$' "$work/power.log" || error "cells without Liberty, see $work/power.log"
grep '^idle_power: physical cells' "$work/power.log"

# figures
python3 - "$work" "$bound" "$started" "${macros[*]}" <<'EOF'
import math
import re
import sys
import time

work, bound, started, macro_cells = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4].split()


def error(text):
    print(f"idle_power ERROR {text}")
    sys.exit(2)


pins = re.search(r"^idle_power: pins (\d+)$", open(f"{work}/power.log").read(), re.M)
if not pins or int(pins[1]) == 0:
    error(f"no pin count in {work}/power.log")
pins = int(pins[1])
left = open(f"{work}/unannotated.txt").read().split()
annotated = 100.0 * (pins - len(left)) / pins
print(f"idle_power: {pins - len(left)} of {pins} pins annotated from the dump ({annotated:.2f}%)"
      + (f"; not: {', '.join(left[:3])}" if left else ""))
if annotated < 95.0:
    error(f"only {annotated:.2f}% of the pins are annotated, at least 95% needed")

group_of = {}
for number, line in enumerate(open(f"{work}/groups.txt"), 1):
    words = line.split()
    if len(words) != 2:
        error(f"groups.txt line {number} not understood: {line.strip()}")
    group_of[words[1]] = words[0]

parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
groups = dict.fromkeys(("sequential", "combinational", "clock", "macro"), 0.0)
macros = 0
rows = []
lines = open(f"{work}/instances.tsv").read().splitlines()
if not lines or lines[0].split("\t")[0] != "instance":
    error("instances.tsv has no header")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        figures = [float(field) for field in fields[2:]]
    except ValueError:
        figures = []
    if len(fields) != 6 or len(figures) != 4 or not all(map(math.isfinite, figures)):
        error(f"instances.tsv line {number} not understood: {line}")
    name, cell = fields[:2]
    internal, switching, leakage, total = figures
    if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
        error(f"instances.tsv line {number}: parts do not add up to the total")
    for part, value in zip(parts, figures):
        parts[part] += value
    group = "macro" if cell in macro_cells else group_of.get(name, "combinational")
    macros += group == "macro"
    groups[group] += total
    rows.append((total, name, cell))
total = sum(parts.values())

# The timer's own total must agree with the table.
report = open(f"{work}/report_power.txt").read()
found = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
try:
    reported = float(found[4]) * 1e3
except (TypeError, ValueError):
    error(f"no Total line understood in {work}/report_power.txt")
if abs(reported - total) > 1e-4 * total + 1e-6:
    error(f"report_power gives {reported:.6g} mW and the instance table {total:.6g} mW")

print(f"idle_power: total {total:.4f} mW, internal {parts['internal']:.4f}, switching {parts['switching']:.4f}, "
      f"leakage {parts['leakage']:.4f}")
print("idle_power: groups " + ", ".join(f"{group} {value:.4f}" for group, value in groups.items()) + f" mW ({macros} macros)")
for value, name, cell in sorted(rows, reverse=True)[:5]:
    print(f"idle_power: {value:.4f} mW {name} ({cell})")
print("idle_power: the fixed macro figures of the sign-off configuration ([power.macro_mw]) are not added")
print(f"idle_power: {time.time() - started:.0f} s in all, table in {work}/instances.tsv")
verdict = "PASS" if total <= bound else "FAIL"
print(f"idle_power_mw {total:.4f} bound {bound:g} {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
EOF
