#!/usr/bin/env bash
# Scan flush of every chain of a stitched netlist
# Usage: scan_flush.sh partition|top CHAIN_REPORT NETLIST...
set -uo pipefail

fail() {
  echo "FAIL  scan flush: $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: $0 partition|top CHAIN_REPORT NETLIST..."
level=$1
report=$2
shift 2
case $level in
  partition) chains=8; define="-D FLUSH_PARTITION" ;;
  top) chains=24; define="" ;;
  *) fail "level $level is neither partition nor top" ;;
esac
for name in CHECK_SIM CHECK_CELL_MODELS CHECK_OUT; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
for file in "$report" "$@" ${CHECK_MACRO_MODELS:-}; do
  [ -r "$file" ] || fail "missing input $file"
done
here=$(cd "$(dirname "$0")/.." && pwd)
out=$CHECK_OUT/scan_$level
mkdir -p "$out"

# Chain lengths: the report has one row for each scan flop of a chain
awk -F'\t' -v chains="$chains" '
  NR == 1 { if ($1 != "chain" || $2 != "position") bad = 1; next }
  NF >= 3 { length_of[$1]++ }
  END {
    if (bad) exit 2
    for (c = 0; c < chains; c++) {
      if (!(c in length_of)) exit 3
      print c, length_of[c]
    }
  }' "$report" > "$out/chains.txt"
case $? in
  0) ;;
  2) fail "$report is not a chain report (chain, position, instance, clock)" ;;
  *) fail "$report lacks some of chains 0 to $((chains - 1))" ;;
esac

# At the top, the partitions' chains pass through to scan pins 24 + 8p + c
sources=$report
if [ "$level" = top ] && [ -n "${CHECK_PORT_CHAINS:-}" ]; then
  sources="$report and $CHECK_PORT_CHAINS"
  [ -r "$CHECK_PORT_CHAINS" ] || fail "missing input $CHECK_PORT_CHAINS"
  awk -F'\t' 'NR > 1 && NF >= 3 { length_of[$1]++ }
    END { for (p = 0; p < 4; p++) for (c = 0; c < 8; c++) if (c in length_of) print 24 + 8 * p + c, length_of[c] }' \
    "$CHECK_PORT_CHAINS" >> "$out/chains.txt"
  [ "$(wc -l < "$out/chains.txt")" -eq 56 ] || fail "$CHECK_PORT_CHAINS lacks some of chains 0 to 7"
fi

# Cell models, copied for the run
. "$here/scripts/cell_models.sh"
copy_cell_models "$out/cells" > "$out/cells.f" || fail "no cell models in $CHECK_CELL_MODELS"

{
  cat "$out/cells.f"
  for file in ${CHECK_MACRO_MODELS:-} "$@"; do
    echo "$file"
  done
  echo "$here/tests/scan/flush_tb.sv"
} > "$out/files.f"

# Run
# shellcheck disable=SC2086
$CHECK_SIM $define -f "$out/files.f" --top flush_tb +chains="$out/chains.txt" > "$out/sim.log" 2>&1
status=$?
grep -E '^(chain |scan flush:)' "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q '^PASS scan flush' "$out/sim.log"; then
  grep -E -i -m5 '(error|fatal)' "$out/sim.log"
  fail "$level netlist, see $out/sim.log"
fi
echo "PASS  scan flush: $(wc -l < "$out/chains.txt") chains of the $level netlist, lengths from $sources"
