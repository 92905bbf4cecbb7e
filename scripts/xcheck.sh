#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}

error() {
    echo "xcheck ERROR $*"
    exit 2
}

mode=rtl
source_file=""
case "${1:-}" in
    "") ;;
    --netlist) mode=netlist; source_file=${2:-} ;;
    --case) mode=case; source_file=${2:-} ;;
    *) error "usage: scripts/xcheck.sh [--netlist FILE | --case FILE]" ;;
esac
if [ "$mode" != rtl ] && [ ! -s "$source_file" ]; then
    error "no file ${source_file:-given}"
fi
for tool in iverilog vvp python3 perl timeout; do
    command -v "$tool" >/dev/null || error "$tool not found"
done

work=build/checks/xcheck/$mode
rm -rf "$work"
mkdir -p "$work"

# sources
case $mode in
    rtl)
        files=$(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))') ||
            error "cannot read the file list of $design"
        # Icarus cannot parse concurrent assertions, so a copy without them is simulated.
        # They drive nothing, and every line keeps its number.
        sources=()
        for file in $files; do
            [ -f "$file" ] || error "$file not found"
            copy=$work/rtl/$(basename "$file")
            mkdir -p "$work/rtl"
            perl -0pe 's/\bassert\s+property\s*(\((?:[^()]++|(?1))*\))\s*(?:else\s+[^;]*)?;/"\n" x ($& =~ tr!\n!!)/ge' \
                "$file" > "$copy" || error "cannot copy $file"
            sources+=("$copy")
        done
        for model in tb/models/*.sv; do
            sources+=("$model")
        done
        ;;
    netlist)
        python3 scripts/cell_models.py "$work/cells.v" > "$work/cells.log" 2>&1 ||
            error "cell models: $(tail -n 1 "$work/cells.log")"
        sources=("$source_file" "$work/cells.v")
        for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64; do
            [ -f "tb/models/$macro.sv" ] || error "tb/models/$macro.sv not found"
            sources+=("tb/models/$macro.sv")
        done
        ;;
    case)
        sources=("$source_file")
        ;;
esac

# build and run
iverilog -g2012 -o "$work/sim.vvp" -s xcheck_tb tests/cases/xcheck_tb.sv "${sources[@]}" > "$work/build.log" 2>&1 ||
    error "iverilog failed, see $work/build.log: $(grep -v -m 1 -E 'warning|sorry: (ifnone|constant selects)' "$work/build.log")"
timeout 1200 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
[ "$status" -eq 124 ] && error "simulation timed out, see $work/sim.log"
[ "$status" -eq 0 ] || error "vvp ended with status $status, see $work/sim.log"

grep '^xcheck:' "$work/sim.log"
result=$(grep '^XCHECK ' "$work/sim.log" | tail -n 1)
[ -n "$result" ] || error "no result line in $work/sim.log"
count=$(echo "$result" | awk '{print $3}')
figures=${result#XCHECK }
label=${source_file:-rtl}
if [ "$count" = 0 ]; then
    echo "xcheck $label $figures PASS"
    exit 0
fi
echo "xcheck $label $figures FAIL"
exit 1
