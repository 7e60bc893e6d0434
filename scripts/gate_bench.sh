#!/usr/bin/env bash
# The locked top testbench on the RTL with every clock gate's edges counted;
# with --patch, on a copy of the RTL with a bad case applied
# Usage: gate_bench.sh [--patch FILE] PLUSARGS...; CHECK_SOURCES names a
# folder with another copy of rtl/ and tb/ (the ECO's)
set -uo pipefail

fail() {
  echo "FAIL  clock gates: $*"
  exit 1
}

for name in CHECK_SIM CHECK_CELL_MODELS CHECK_MACRO_MODELS CHECK_OUT; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
here=$(cd "$(dirname "$0")/.." && pwd)
cd "$here" || fail "no project folder"
patch_file=""
if [ "${1:-}" = "--patch" ]; then
  patch_file=$(realpath "$2") || fail "no patch $2"
  shift 2
fi
[ $# -gt 0 ] || fail "no plusargs"
name=$(echo "$*${patch_file:+_$(basename "$patch_file" .patch)}" | tr -c 'A-Za-z0-9\n' '_')
out=$(realpath -m "$CHECK_OUT")/gating/$name
rm -rf "$out"
mkdir -p "$out"

# Sources, from a copy of the RTL when a patch applies
source_root=$(realpath "${CHECK_SOURCES:-.}") || fail "no folder ${CHECK_SOURCES:-}"
[ -d "$source_root/rtl" ] && [ -d "$source_root/tb" ] || fail "no rtl/ and tb/ in $source_root"
source_dir=$source_root
if [ -n "$patch_file" ]; then
  source_dir=$out/source
  mkdir -p "$source_dir"
  cp -r "$source_root/rtl" "$source_dir/" || fail "cannot copy the RTL"
  patch -d "$source_dir" -p1 --quiet < "$patch_file" || fail "$patch_file does not apply"
fi
. scripts/cell_models.sh
copy_cell_models "$out/cells" > "$out/files.f" || fail "no cell models in $CHECK_CELL_MODELS"
printf '%s\n' $CHECK_MACRO_MODELS >> "$out/files.f"
printf '%s\n' "$source_dir"/rtl/orewa_pkg.sv "$source_dir"/rtl/common/*.sv "$source_dir"/rtl/port/*.sv \
  "$source_dir"/rtl/xc/*.sv "$source_root"/tb/orewa_ref_model.sv "$source_root"/tb/orewa_tb.sv tests/gating/gate_edges.sv >> "$out/files.f"

# Run
$CHECK_SIM -f "$out/files.f" --top orewa_tb "$@" > "$out/sim.log" 2>&1
status=$?
grep -E '^(GATE|BENCH|FIGURE)' "$out/sim.log"
failures=$(grep -c 'assertion failed' "$out/sim.log")
if [ $status -ne 0 ] || [ "$failures" -ne 0 ] || ! grep -q '^BENCH PASS' "$out/sim.log"; then
  fail "$*${patch_file:+ with $(basename "$patch_file")}: exit $status, $failures assertion failures, see $out/sim.log"
fi
echo "PASS  clock gates: $*, bench passed with no assertion failure"
