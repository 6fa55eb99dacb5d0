#!/usr/bin/env bash
set -u -o pipefail

usage="usage: [RESET_SIM_RTL=FOLDER] scripts/reset_sim.sh NETLIST.v | rtl [BUILD_FOLDER]"
[ $# -ge 1 ] || { echo "$usage"; exit 2; }

design=$1
if [ "$design" != rtl ] && [ -f "$design" ]; then
  design=$(realpath -s --relative-to="$(dirname "$0")/.." "$design")
fi
cd "$(dirname "$0")/.."
name=$(basename "$design")
build=${2:-build/checks/reset_sim/${name%.*}}
bench=tests/cases/reset_sim_tb.sv
limit_s=1800

fail() {
  echo "reset_sim: FAIL, $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_models=()
for group in AO INVBUF OA SIMPLE SEQ; do
  model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  [ -n "$model" ] || fail "no $group cell model in $cells"
  cell_models+=("$model")
done
cell_models+=("$cells/empty.v")
[ -f "$bench" ] || fail "$bench missing"
mkdir -p "$build"

# DESIGN SOURCES
# The kit models only the RVT flavour. The LVT and SLVT cells share its functions, so a copy of the
# netlist is renamed to RVT cells.
if [ "$design" = rtl ]; then
  rtl_dir=${RESET_SIM_RTL:-rtl}
  [ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
  sources=("$rtl_dir"/*.sv)
else
  [ -f "$design" ] || fail "no netlist $design"
  sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$design" > "$build/netlist.v" || fail "cannot copy $design"
  sources=("$build/netlist.v")
fi

# COMPILE
# Specify blocks are left out (zero delay), while the models' delayed timing-check nets follow their pins.
echo "reset_sim: $design with $bench"
iverilog -g2012 -o "$build/reset_sim.vvp" -s fbt_reset_sim_tb "$bench" "${sources[@]}" sim/fakeregfile_*.sv \
  "${cell_models[@]}" > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -i "error" "$build/compile.log" | head -20
  fail "iverilog could not compile $design, log in $build/compile.log"
fi

# SIMULATE
timeout $limit_s vvp -n "$build/reset_sim.vvp" > "$build/sim.log" 2>&1
status=$?
grep -E "^(FAIL|STATUS|SCOPE_MASK|outputs|note|RESET SIM)" "$build/sim.log"
[ $status -ne 124 ] || fail "no result within $limit_s s"
[ $status -eq 0 ] || fail "vvp exited with $status, log in $build/sim.log"

# ASSERTIONS
# Any failed assertion in the RTL fails the run
failures=$(grep -c "^ERROR: " "$build/sim.log")
[ "$failures" -eq 0 ] || fail "$failures assertion failures, first: $(grep -m1 "^ERROR: " "$build/sim.log"), log in $build/sim.log"

last=$(grep -v '^\s*$' "$build/sim.log" | grep -v "finish called" | tail -1)
if [ "$last" != "${last#RESET SIM PASS}" ] && ! grep -q "^FAIL" "$build/sim.log"; then
  echo "reset_sim: PASS, $design"
  exit 0
fi
fail "$design, log in $build/sim.log"
