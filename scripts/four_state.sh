#!/bin/sh
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=${2:-build/checks/four_state}

fail() {
    echo "four_state: FAIL $1"
    exit 1
}

files=$(ls "$rtl"/*.v 2>/dev/null)
[ -n "$files" ] || fail "no RTL in $rtl"
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
        $files tb/sram_model.v tb/icg_cell.v tests/four_state_tb.v > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    fail "build, see $out/build.log"
fi

timeout 600 vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ $status -eq 0 ] || fail "simulation exit status $status"
grep -q '^four_state: [0-9]* samples' "$out/sim.log" || fail "no sample count"
[ "$(grep -v '^\(VCD\|.*\$finish\)' "$out/sim.log" | tail -1)" = "FOUR STATE PASS" ] || fail "unknown control output"
echo "four_state: PASS in $(($(date +%s) - start)) s"
