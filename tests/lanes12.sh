#!/bin/sh
# Runs the testbench on the design built at LANES = 12, with P = 64 in the
# random swaths. The lane count is the default of the top, so it is changed
# only in a copy of the sources in the build folder.
set -e
cd "$(dirname "$0")/.."
out=${1:-build/lanes12}
rm -rf "$out"
mkdir -p "$out/rtl"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
copies=""
for file in $files; do
    cp "$file" "$out/rtl/"
    copies="$copies $out/rtl/$(basename "$file")"
done
sed -i -E 's/(parameter[[:space:]]+(integer[[:space:]]+)?LANES[[:space:]]*=[[:space:]]*)16/\112/' "$out/rtl/boundary_handler.v"
if ! grep -Eq 'LANES[[:space:]]*=[[:space:]]*12' "$out/rtl/boundary_handler.v"; then
    echo "lanes12: no LANES = 16 default found in rtl/boundary_handler.v"
    exit 1
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
        --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
        --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        -GLANES=12 --top-module boundary_handler_tb -Mdir "$out/obj" -o bench \
        tb/icg_cell.v tb/sram_model.v $copies model/boundary_handler_model.v tb/boundary_handler_tb.sv \
        > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "lanes12: build failed"
    exit 1
fi

status=0
for run in "+test=workload +period=64" "+test=edges +seed=3 +period=64" "+test=stalls +seed=11 +period=64"; do
    log="$out/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
    timeout 120 "$out/obj/bench" $run +period_ns=1 > "$log" 2>&1 || true
    grep '^FIGURE' "$log" || true
    last=$(grep -v '^- ' "$log" | tail -1)
    echo "lanes12 $run: $last"
    [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
