#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}

error() {
    echo "latency_check ERROR $*"
    exit 2
}

bad=""
case "${1:-}" in
    --bad) bad=compare; shift ;;
    --bad-head) bad=head; shift ;;
esac
[ $# -le 1 ] || error "usage: scripts/latency_check.sh [--bad | --bad-head] [NETLIST]"
netlist=${1:-}
[ "$bad" = head ] && [ -n "$netlist" ] && error "--bad-head takes no netlist"
if [ -n "$netlist" ] && [ ! -s "$netlist" ]; then
    error "no netlist $netlist"
fi
for tool in verilator python3 perl timeout make flock; do
    command -v "$tool" >/dev/null || error "$tool not found"
done

# one check at a time, because every netlist is compared with the same reference run
work=build/latency
mkdir -p "$work"
exec 9> "$work/lock"
flock -n 9 || error "another latency check is running in $work"
runs=("+test=workload" "+test=tx_stall" "+test=mix +seed=3")
full_rate=4000
assertion_misses=()
trace_misses=()
bench_misses=()

rtl_files=$(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))') ||
    error "cannot read the file list of $design"
bench_files=$(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["files"]))') ||
    error "cannot read the bench files of $design"
for file in $rtl_files $bench_files tb/models/*.sv tests/latency/latency_probe.sv; do
    [ -f "$file" ] || error "$file not found"
done
for run in "${runs[@]}"; do
    python3 -c 'import json, os, sys; sys.exit(sys.argv[1] not in json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["plusargs"])' "$run" ||
        error "run $run is not a bench run of $design"
done

build() {
    local folder=$1
    shift
    timeout 1800 verilator --binary -j 4 --timing --assert --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --Mdir "$folder/obj" --top-module sse_tb -o bench \
        "$@" tests/latency/latency_probe.sv "$folder/bind.sv" $bench_files > "$folder/build.log" 2>&1
    local status=$?
    [ "$status" -eq 124 ] && error "build of $folder timed out"
    [ "$status" -eq 0 ] || error "build of $folder failed, see $folder/build.log: $(grep -m 1 '%Error' "$folder/build.log")"
}

# Flops start at zero, as in the bench runs of sign-off. A random start fires the assertions
# at time 0, before the reset synchronizer has seen the reset port. A failed assertion does not
# end the run, so that the trace of a bad input is checked over the whole run.
simulate() {
    local folder=$1
    local label=$2
    traces=()
    for run in "${runs[@]}"; do
        local name=${run#+test=}
        name=${name// /_}
        name=${name//[+=]/}
        rm -f "$folder/$name.trace"
        timeout 900 "$folder/obj/bench" +verilator+seed+1 +verilator+error+limit+1000 +period_ns=0.909 $run \
            +latency_trace="$folder/$name.trace" > "$folder/$name.log" 2>&1
        local status=$?
        [ "$status" -eq 124 ] && error "$label run $run timed out, see $folder/$name.log"
        local result
        result=$(grep -E '^BENCH (PASS|FAIL)' "$folder/$name.log" | tail -n 1)
        local assertion
        assertion=$(grep -m 1 -o '[^ ]*: Assertion failed in [^:]*' "$folder/$name.log")
        if [ -n "$assertion" ]; then
            result="$assertion, $(grep -c 'Assertion failed' "$folder/$name.log") assertion failures"
            assertion_misses+=("$label $name: $result")
        elif [ -z "$result" ]; then
            error "$label run $run ended with status $status and no bench result, see $folder/$name.log"
        elif [ "$result" != "BENCH PASS" ]; then
            bench_misses+=("$label $name: $result")
        fi
        [ -s "$folder/$name.trace" ] || error "no trace from $label run $run"
        echo "latency: $label $name: $result"
        traces+=("$name=$folder/$name.trace")
    done
}

analyse() {
    local folder=$1
    shift
    python3 scripts/latency_trace.py "$@" "${traces[@]}" --full-rate "$full_rate" > "$folder/trace.log" 2>&1
    local status=$?
    cat "$folder/trace.log"
    [ "$status" -le 1 ] || error "trace analysis: $(tail -n 1 "$folder/trace.log")"
    [ "$status" -eq 0 ] || trace_misses+=("$(grep -m 1 'MISS' "$folder/trace.log" | sed 's/^latency: MISS //')")
}

# netlist probe and cell models, or a netlist copy with one more compare stage as the bad input
if [ -n "$netlist" ]; then
    label=$(basename "$netlist" .v)
    [ "$label" != rtl ] || error "a netlist named rtl.v would share the folder of the reference"
    [ -n "$bad" ] && label=bad_$label
    folder=$work/$label
    rm -rf "$folder"
    mkdir -p "$folder"
    if [ -n "$bad" ]; then
        python3 scripts/latency_probe.py "$folder/bind.sv" --netlist "$netlist" --delay "$folder/netlist.v" > "$folder/probe.log" 2>&1 ||
            error "$(tail -n 1 "$folder/probe.log")"
        grep '^latency_probe: .* late' "$folder/probe.log" | sed 's/^latency_probe:/latency: bad input,/'
        netlist=$folder/netlist.v
    else
        python3 scripts/latency_probe.py "$folder/bind.sv" --netlist "$netlist" > "$folder/probe.log" 2>&1 ||
            error "$(tail -n 1 "$folder/probe.log")"
    fi
    models=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/models/*.sv)
    python3 scripts/latency_cells.py "$netlist" "$folder/cells.sv" --skip $models > "$folder/cells.log" 2>&1 ||
        error "cell models: $(tail -n 1 "$folder/cells.log")"
fi

# reference on the source, or a copy of it as the bad input
reference=$work/rtl
if [ -z "$netlist" ] && [ -n "$bad" ]; then
    reference=$work/bad_$bad
fi
rm -rf "$reference"
mkdir -p "$reference"
sources=()
for file in $rtl_files; do
    sources+=("$file")
done
case "$reference" in
    */bad_compare)
        original=rtl/sse_compare.sv
        perl -0pe 's/(\n\s*)logic(\s+)take_fifth;/$1logic$2take_fifth;$1logic$2take_late;/ or die;
                   s/(\n\s*)take_fifth <= 1.b0;/$1take_fifth <= 1\x27b0;$1take_late <= 1\x27b0;/ or die;
                   s/(\n\s*)take_fifth <= take_fourth;/$1take_late <= take_fourth;$1take_fifth <= take_late;/ or die' \
            "$original" > "$reference/$(basename "$original")" 2> "$reference/copy.log" ||
            error "cannot add a stage to $original"
        echo "latency: bad input, u_compare.take_fifth one stage late in $reference/$(basename "$original")"
        ;;
    */bad_head)
        original=rtl/sse_rob.sv
        perl -0pe 's/assign take = \(head_valid & ~head_fenced\) \| bypass;/assign take = ((head_valid & ~head_fenced) | bypass) & ~take_valid;/ or die' \
            "$original" > "$reference/$(basename "$original")" 2> "$reference/copy.log" ||
            error "cannot slow the head loop in $original"
        echo "latency: bad input, u_rob takes at most every second cycle in $reference/$(basename "$original")"
        ;;
    *)
        original=""
        ;;
esac
[ -z "$original" ] || sources=("${sources[@]/$original/$reference/$(basename "$original")}")
python3 scripts/latency_probe.py "$reference/bind.sv" > "$reference/probe.log" 2>&1 ||
    error "$(tail -n 1 "$reference/probe.log")"
start=$SECONDS
build "$reference" tb/models/*.sv "${sources[@]}"
simulate "$reference" "$(basename "$reference")"
analyse "$reference" "$(basename "$reference")"
echo "latency: $(basename "$reference") built and run in $((SECONDS - start)) s"

# netlist against the reference
if [ -n "$netlist" ]; then
    start=$SECONDS
    build "$folder" tb/models/*.sv "$folder/cells.sv" "$netlist"
    simulate "$folder" "$label"
    analyse "$folder" "$label" --reference "$work/rtl"
    echo "latency: $label built and run in $((SECONDS - start)) s"
fi

# result
misses=("${assertion_misses[@]}" "${trace_misses[@]}" "${bench_misses[@]}")
if [ ${#misses[@]} -eq 0 ]; then
    echo "latency_check PASS"
    exit 0
fi
echo "latency_check FAIL ${misses[0]}"
exit 1
