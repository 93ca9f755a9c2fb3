#!/usr/bin/env bash
# usage: crossing_hold.sh RTL_DIR WORK_DIR
set -uo pipefail

rtl=${1:?usage: crossing_hold.sh RTL_DIR WORK_DIR}
work=${2:?usage: crossing_hold.sh RTL_DIR WORK_DIR}
here=$(cd "$(dirname "$0")" && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "crossing_hold: FAIL $*"
    exit 1
}

for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done

sources=("$rtl"/*.v "$rtl"/macros/*.v)
models=("$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v)
for file in "${sources[@]}" "${models[@]}" "$here/crossing_hold_tb.sv"; do
    [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$work"

iverilog -g2012 -s crossing_hold_tb -o "$work/crossing_hold.vvp" \
    "${models[@]}" "${sources[@]}" "$here/crossing_hold_tb.sv" > "$work/compile.log" 2>&1 ||
    fail "iverilog stopped, see $work/compile.log"

timeout 300 vvp -n "$work/crossing_hold.vvp" > "$work/simulation.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/simulation.log"
grep -q '^CROSSING HOLD DONE' "$work/simulation.log" || fail "the run did not finish, see $work/simulation.log"

summary=$(grep -m1 '^crossing_hold_tb: [0-9]* cases' "$work/simulation.log")
pattern='([0-9]+) cases, ([0-9]+) data answers, ([0-9]+) refused answers, ([0-9]+) violations'
[[ $summary =~ $pattern ]] || fail "no summary in $work/simulation.log"
cases=${BASH_REMATCH[1]}
data=${BASH_REMATCH[2]}
refused=${BASH_REMATCH[3]}
violations=${BASH_REMATCH[4]}
figure="$violations violations in $cases cases ($data reads served, $refused refused)"

grep '^VIOLATION' "$work/simulation.log" | head -5 | sed 's/^/crossing_hold: /'
grep -m1 '^crossing_hold_tb: [0-9]* phases' "$work/simulation.log" | sed 's/^crossing_hold_tb/crossing_hold/'

# both outcomes must occur, or the resets missed the handshake
if [ "$cases" -lt 300 ] || [ "$data" -eq 0 ] || [ "$refused" -eq 0 ]; then
    fail "$figure, too few cases or a single outcome"
fi
if [ "$violations" -ne 0 ]; then
    fail "$figure"
fi
echo "crossing_hold: PASS $figure"
