#!/usr/bin/env bash
# Four-state reset simulation of orewa_xc, on its RTL or on given netlists:
# no control output unknown after reset, and the 14 clock gates known, at
# their rates and in step once the divider is aligned, through a second
# alignment too, and the bank and macro gates and every other gate cell
# known after the settle point
# Usage: four_state_reset.sh [NETLIST...]; CHECK_SIM_ARGS adds plusargs, and
# CHECK_SOURCES names a folder with another copy of rtl/ (the ECO's)
set -uo pipefail

fail() {
  echo "FAIL  four-state reset: $*"
  exit 1
}

for name in CHECK_SIM CHECK_CELL_MODELS CHECK_MACRO_MODELS CHECK_OUT; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
here=$(cd "$(dirname "$0")/.." && pwd)
cd "$here" || fail "no project folder"
for file in "$@" $CHECK_MACRO_MODELS; do
  [ -r "$file" ] || fail "missing input $file"
done
out=$CHECK_OUT/four_state_$([ $# -eq 0 ] && echo rtl || echo netlist)
mkdir -p "$out"

# Sources: kit cells, macros, then the design
# Netlists replace the RTL, and the partition runs as RTL where no netlist
# of orewa_port is given.
. scripts/cell_models.sh
copy_cell_models "$out/cells" > "$out/files.f" || fail "no cell models in $CHECK_CELL_MODELS"
printf '%s\n' $CHECK_MACRO_MODELS >> "$out/files.f"
sources=${CHECK_SOURCES:-.}
[ -d "$sources/rtl" ] || fail "no rtl/ in $sources"
partition_rtl=("$sources"/rtl/orewa_pkg.sv "$sources"/rtl/common/*.sv "$sources"/rtl/port/*.sv)
if [ $# -eq 0 ]; then
  printf '%s\n' "${partition_rtl[@]}" "$sources"/rtl/xc/*.sv >> "$out/files.f"
  design="RTL"
else
  grep -q '^module orewa_xc\b' "$@" || fail "no module orewa_xc in $*"
  if ! grep -q '^module orewa_port\b' "$@"; then
    printf '%s\n' "${partition_rtl[@]}" >> "$out/files.f"
  fi
  printf '%s\n' "$@" >> "$out/files.f"
  design="netlists $*"
  # the bench then names each clock gate by its flattened instance
  echo "-D OREWA_NETLIST" >> "$out/files.f"
fi
echo tests/four_state/reset_tb.sv >> "$out/files.f"
echo tests/four_state/gate_known.sv >> "$out/files.f"

# Run
$CHECK_SIM -f "$out/files.f" --top reset_tb --seed "${CHECK_SEED:-1}" ${CHECK_SIM_ARGS:-} > "$out/sim.log" 2>&1
status=$?
grep -E '^(FAIL|     |four-state reset:)' "$out/sim.log"
# Every gate cell reports once, with samples taken and none unknown
gate_cells=$(grep -c '^GATE CELL ' "$out/sim.log")
gate_cells_bad=$(grep '^GATE CELL ' "$out/sim.log" | grep -v -c -E ': 0 unknown in [1-9][0-9]* samples')
echo "four-state reset: $gate_cells gate cells, $gate_cells_bad unknown or unsampled after the settle point"
if [ "$gate_cells" -eq 0 ] || [ "$gate_cells_bad" -ne 0 ]; then
  grep '^GATE CELL ' "$out/sim.log" | grep -v -E ': 0 unknown in [1-9][0-9]* samples' | head -5
  fail "$design: ${gate_cells} gate cells, ${gate_cells_bad} unknown or unsampled after the settle point, see $out/sim.log"
fi
if [ $status -ne 0 ] || ! grep -q '^PASS four-state reset' "$out/sim.log"; then
  grep -E -i -m5 '(error|fatal)' "$out/sim.log"
  summary=$(grep -E '^four-state reset:' "$out/sim.log" | sed 's/^four-state reset: //' | paste -sd ';' -)
  fail "$design: ${summary:-no summary}, see $out/sim.log"
fi
echo "PASS  four-state reset: no control output unknown after reset, 14 clock gates known, at their rates and in step, 18 bank and macro gates named and all $gate_cells gate cells known ($design)"
