#!/bin/bash
# Equivalence proof of the read-row mutant on the sign-off mutants check's own netlist, not on
# one built here
#
# usage: tests/formal/read_row_mutant_equiv.sh [-m MUTANTS_DIR] [-w WORK_DIR] [-b BIT]
# MUTANTS_DIR is where 'make mutants' leaves mutated.v and mutants.csv. With -b 7 or -b 8,
# bit BIT of the sum is held at 0 in place of bit 6, and the proof must fail.
# Exit status: 0 proved, 1 a difference found, 2 no verdict.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

mutants=build/signoff/mutants/mutants
work=build/formal/read_row_mutant
bad_bit=""
while getopts "m:w:b:" option; do
  case $option in
    m) mutants=$OPTARG ;;
    w) work=$OPTARG ;;
    b) bad_bit=$OPTARG ;;
    *) echo "FAIL read-row mutant: usage: $0 [-m MUTANTS_DIR] [-w WORK_DIR] [-b 7|8]"; exit 2 ;;
  esac
done
name="read-row mutant"
case $bad_bit in
  "") ;;
  7 | 8) name="read-row mutant with bit $bad_bit held instead (bad case)" ;;
  *) echo "FAIL read-row mutant: -b takes 7 or 8, not $bad_bit"; exit 2 ;;
esac
timeout_seconds=${FORMAL_TIMEOUT:-300}

undecided() {
  echo "FAIL $name: no verdict, $*"
  exit 2
}

for tool in python3 yosys timeout; do
  command -v "$tool" > /dev/null 2>&1 || undecided "$tool is not installed"
done
for file in mutants.csv mutated.v boxes.v; do
  [ -f "$mutants/$file" ] || undecided "no $mutants/$file (run 'make mutants' first)"
done
rm -rf "$work"
mkdir -p "$work"

# The mutant, by its change as mutants.csv gives it, less the line number
change="rtl/bvjr_alloc.sv: bit 6 of '9'(slot[8:1]) + 9'(bank == 0 ? ODDS : EVENS)' stuck at 0, in the logic of u_alloc.g_bank[1].read_row (Yosys's \$add, pin Y, bit 6 of 9)"
if ! python3 tests/formal/mutant_netlist.py "$mutants" "$work" "$change" $bad_bit > "$work/netlist.log" 2>&1; then
  reason=$(sed -n 's/^mutant netlist: //p' "$work/netlist.log" | tail -n 1)
  undecided "${reason:-the netlist could not be prepared, see $work/netlist.log}"
fi
cat "$work/netlist.log"
cp "$mutants/boxes.v" "$work/boxes.v"

# Proof. YOSYS_MAX_THREADS=2 gave three threads (two workers beside the main one), so one
# is asked for; the run is short either way.
start=$SECONDS
log=$work/yosys.log
(cd "$work" && YOSYS_MAX_THREADS=1 timeout "$timeout_seconds" \
  yosys -q -l yosys.log -s "$root/tests/formal/read_row_mutant_equiv.ys" > /dev/null 2>&1)
status=$?
seconds=$((SECONDS - start))

if [ $status -eq 124 ]; then
  undecided "the proof timed out after $timeout_seconds s, see $log"
fi
if [ $status -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS!" "$log"; then
  echo "PASS $name: no output, flip-flop input or macro pin differs from the design in any state ($seconds s)"
  exit 0
fi
if [ $status -ne 0 ] && grep -q "SAT proof finished - model found: FAIL!" "$log"; then
  differing=$(awk '$1 ~ /^\\g(old|ate)_/ {
      name = $1; sub(/^\\g(old|ate)_/, "", name); value[$1] = $NF; seen[name] = 1 }
    END { for (name in seen) if (value["\\gold_" name] != value["\\gate_" name]) print name }' "$log" \
    | sort | head -4 | paste -sd ' ')
  echo "FAIL $name: differs from the design at ${differing:-signals not printed}, see $log ($seconds s)"
  exit 1
fi
undecided "yosys exit status $status and no proof result, see $log"
