#!/usr/bin/env bash
# One run of a bench on a given copy of the sources
# Usage: bench_run.sh SOURCE_DIR BENCH_FILE TOP PLUSARGS...
set -uo pipefail

fail() {
  echo "FAIL  bench: $*"
  exit 1
}

for name in CHECK_SIM CHECK_CELL_MODELS CHECK_MACRO_MODELS CHECK_OUT; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
[ $# -ge 4 ] || fail "usage: bench_run.sh SOURCE_DIR BENCH_FILE TOP PLUSARGS..."
here=$(cd "$(dirname "$0")/.." && pwd)
cd "$here" || fail "no project folder"
source_dir=$(realpath "$1") || fail "no folder $1"
bench=$2
top=$3
shift 3
[ -d "$source_dir/rtl" ] && [ -r "$source_dir/tb/orewa_ref_model.sv" ] || fail "no rtl/ and tb/ in $source_dir"
[ -r "$bench" ] || fail "no bench $bench"
name=$(echo "${top}_$*_$(basename "$source_dir")" | tr -c 'A-Za-z0-9\n' '_')
out=$(realpath -m "$CHECK_OUT")/benches/$name
rm -rf "$out"
mkdir -p "$out"

# Sources
. scripts/cell_models.sh
copy_cell_models "$out/cells" > "$out/files.f" || fail "no cell models in $CHECK_CELL_MODELS"
printf '%s\n' $CHECK_MACRO_MODELS >> "$out/files.f"
printf '%s\n' "$source_dir"/rtl/orewa_pkg.sv "$source_dir"/rtl/common/*.sv "$source_dir"/rtl/port/*.sv \
  "$source_dir"/rtl/xc/*.sv "$source_dir"/tb/orewa_ref_model.sv "$bench" >> "$out/files.f"

# Run
$CHECK_SIM -f "$out/files.f" --top "$top" "$@" > "$out/sim.log" 2>&1
status=$?
grep -E '^(BENCH|FIGURE)' "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/sim.log"; then
  grep -m 3 'ERROR' "$out/sim.log"
  fail "$top $* on $(basename "$source_dir"): exit $status, see $out/sim.log"
fi
echo "PASS  bench: $top $* on $(basename "$source_dir")"
