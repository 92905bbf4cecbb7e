#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}

error() {
    echo "reset_check ERROR $*"
    exit 2
}

bad=""
case "${1:-}" in
    --bad) bad=ready; shift ;;
esac
[ $# -eq 0 ] || error "usage: scripts/reset_check.sh [--bad]"
for tool in verilator python3 perl timeout make flock; do
    command -v "$tool" >/dev/null || error "$tool not found"
done

work=build/reset_check
mkdir -p "$work"
exec 9> "$work/lock"
flock -n 9 || error "another reset check is running in $work"
run="+test=reset_core"

rtl_files=$(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))') ||
    error "cannot read the file list of $design"
bench_files=$(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["files"]))') ||
    error "cannot read the bench files of $design"
for file in $rtl_files $bench_files tb/models/*.sv; do
    [ -f "$file" ] || error "$file not found"
done
python3 -c 'import json, os, sys; sys.exit(sys.argv[1] not in json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["plusargs"])' "$run" ||
    error "run $run is not a bench run of $design"

# the source, or a copy of it in which the write side of the FIFOs stops one link edge
# late when the read side starts a flush
folder=$work/rtl
[ -n "$bad" ] && folder=$work/bad_$bad
rm -rf "$folder"
mkdir -p "$folder"
sources=()
for file in $rtl_files; do
    sources+=("$file")
done
if [ -n "$bad" ]; then
    original=rtl/sse_fifo_2clk.sv
    perl -0pe 's/assign wr_active = wr_run && !wr_flush && !rd_flush_seen;/assign wr_active = wr_run && !wr_flush;/ or die' \
        "$original" > "$folder/$(basename "$original")" 2> "$folder/copy.log" ||
        error "cannot remove the read flush term from $original"
    echo "reset_check: bad input, wr_active of sse_fifo_2clk ignores rd_flush_seen in $folder/$(basename "$original")"
    sources=("${sources[@]/$original/$folder/$(basename "$original")}")
fi

# built and run as the latency check builds the bench, without its probe
start=$SECONDS
timeout 1800 verilator --binary -j 4 --timing --assert --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$folder/obj" --top-module sse_tb -o bench \
    tb/models/*.sv "${sources[@]}" $bench_files > "$folder/build.log" 2>&1
status=$?
[ "$status" -eq 124 ] && error "build of $folder timed out"
[ "$status" -eq 0 ] || error "build of $folder failed, see $folder/build.log: $(grep -m 1 '%Error' "$folder/build.log")"

log=$folder/reset_core.log
timeout 900 "$folder/obj/bench" +verilator+seed+1 +verilator+error+limit+1000 +period_ns=0.909 $run > "$log" 2>&1
status=$?
[ "$status" -eq 124 ] && error "run $run timed out, see $log"
result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
[ -n "$result" ] || error "run $run ended with status $status and no bench result, see $log"
assertion=$(grep -m 1 -o '[^ ]*: Assertion failed in [^:]*' "$log")
echo "reset_check: $(basename "$folder") reset_core: $result, built and run in $((SECONDS - start)) s"

if [ "$result" = "BENCH PASS" ] && [ -z "$assertion" ]; then
    [ "$status" -eq 0 ] || error "run $run passed but ended with status $status, see $log"
    echo "reset_check PASS"
    exit 0
fi
first=$(grep -m 1 '^ERROR' "$log")
echo "reset_check FAIL ${first:-${assertion:-$result}}"
exit 1
