#!/bin/bash
# Runs the project's own checks on bad inputs, each of which must fail with the named target
#
# usage: tests/cases/run_own_check_cases.sh [placed.odb]
# CASES_WORK names the work folder. CASES_TREE_ODB may name a database with a clock tree;
# without it, the skew cases build a trial tree on a copy of the placed database.
set -u

placed=${1:-build/bizerte_vjr/5_place.odb}
work=${CASES_WORK:-build/checks/cases}
threads=${CHECK_THREADS:-2}
export FLOW_THREADS=$threads
openroad="openroad -no_init -threads $threads -exit"
passed=0
failed=0

if [ ! -f "$placed" ]; then
  echo "no placed database $placed"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Judges one case: its check must exit non-zero with a FAIL line that matches
expect() {
  local name=$1 pattern=$2 status=$3 log=$4
  if [ "$status" -ne 0 ] && grep -qE "$pattern" "$log"; then
    echo "PASS $name: refused, $(grep -E "$pattern" "$log" | head -1 | cut -c1-200)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: check exit $status, no line matching '$pattern', see $log"
    failed=$((failed + 1))
  fi
}

# Builds a bad database with an openroad script and its settings; a failure to build fails the case
build() {
  local name=$1 script=$2
  shift 2
  if ! env "$@" $openroad "$script" > "$work/$name.make.log" 2>&1; then
    echo "FAIL $name: could not build the case, see $work/$name.make.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Spares
for name in half_removed east_removed; do
  build spares_$name tests/cases/spares_bad_groups.tcl CHECK_ODB="$placed" CASE=$name CASE_ODB="$work/spares_$name.odb" || continue
  CHECK_ODB="$work/spares_$name.odb" $openroad scripts/check_spares.tcl > "$work/spares_$name.log" 2>&1
  status=$?
  case $name in
    half_removed) pattern='^FAIL spare-share:' ;;
    east_removed) pattern='^FAIL spare-reach: farthest of' ;;
  esac
  expect spares_$name "$pattern" $status "$work/spares_$name.log"
done

# ECO library: the hold search must count every endpoint under its target, and refuse an
# empty search while hold lies under it (tests/cases/eco_hold_ends.tcl)
CHECK_ODB="$placed" $openroad tests/cases/eco_hold_ends.tcl > "$work/eco_hold_ends.log" 2>&1
expect eco_hold_ends '^FAIL eco-hold-ends: hold_ends: no endpoint under' $? "$work/eco_hold_ends.log"

# ECO wire ends away from access points: a block without access points cannot be judged, and
# of two wires on flop D pins only the one that ends away from the access point is listed
# (tests/cases/eco_off_access.py)
cp "$placed" "$work/off_access_none.odb"
BVJR_ACCESS_ODB="$work/off_access_none.odb" BVJR_ACCESS_REPORT="$work/off_access_none.rpt" BVJR_ACCESS_DRY=1 \
  openroad -python -no_init -exit flow/lib/eco_off_access.py > "$work/off_access_none.log" 2>&1
expect eco_off_access_none '^FAIL eco-off-access: .* holds no access points' $? "$work/off_access_none.log"
if CHECK_ODB="$placed" CASE_ODB="$work/off_access_end.odb" openroad -python -no_init -exit tests/cases/eco_off_access.py \
    > "$work/off_access_end.make.log" 2>&1; then
  BVJR_ACCESS_ODB="$work/off_access_end.odb" BVJR_ACCESS_REPORT="$work/off_access_end.rpt" BVJR_ACCESS_DRY=1 \
    openroad -python -no_init -exit flow/lib/eco_off_access.py > "$work/off_access_end.log" 2>&1
  status=$?
  away=$(grep -m1 'wire end at [1-9][0-9]* nm' "$work/off_access_end.make.log" | sed 's/.* net \([^,]*\),.*/\1/')
  on=$(grep -m1 'wire end at 9 nm' "$work/off_access_end.make.log" | sed 's/.* net \([^,]*\),.*/\1/')
  if [ "$status" -eq 0 ] && [ -n "$away" ] && [ -n "$on" ] && grep -q '^2 routed nets, 1 with' "$work/off_access_end.rpt" &&
      grep -qF "$away: " "$work/off_access_end.rpt" && ! grep -qF "$on: " "$work/off_access_end.rpt"; then
    echo "PASS eco_off_access_end: listed $(grep -F "$away: " "$work/off_access_end.rpt" | cut -c1-160)"
    passed=$((passed + 1))
  else
    echo "FAIL eco_off_access_end: net '$away' not listed alone, see $work/off_access_end.rpt"
    failed=$((failed + 1))
  fi
else
  echo "FAIL eco_off_access_end: could not build the case, see $work/off_access_end.make.log"
  failed=$((failed + 1))
fi

# The last ECO's swaps keep every outline and pin (tests/cases/eco_vt_swaps.tcl)
CHECK_ODB="$placed" $openroad tests/cases/eco_vt_swaps.tcl > "$work/eco_vt_swaps.log" 2>&1
status=$?
if grep -q '^listed ' "$work/eco_vt_swaps.log"; then
  expect eco_vt_swaps '^FAIL eco-vt-swap: .*of another outline or pins' $status "$work/eco_vt_swaps.log"
else
  echo "FAIL eco_vt_swaps: the Vt swap was not listed, see $work/eco_vt_swaps.log"
  failed=$((failed + 1))
fi

# Timed registers: the shift SDC with scan_en held at the port, which holds the clock gates'
# SE high, so the timer passes no clock through them
held='set_case_analysis 1 [get_ports scan_en]'
sed "s/^set_case_analysis 1 \[get_pins .*SE\"\]$/$held/" constraints/bizerte_vjr_shift.sdc > "$work/shift_port_held.sdc"
if grep -qxF "$held" "$work/shift_port_held.sdc"; then
  CHECK_ODB="$placed" CHECK_SHIFT_SDC="$work/shift_port_held.sdc" CHECK_WORK="$work/timed_port_held" $openroad scripts/check_timed.tcl > "$work/timed_port_held.log" 2>&1
  expect timed_port_held '^FAIL timed-shift: shift: [1-9][0-9]* of' $? "$work/timed_port_held.log"
else
  echo "FAIL timed_port_held: could not make the case, the shift SDC has no case analysis on the SE pins"
  failed=$((failed + 1))
fi

# Threshold voltages
if build vt_slvt_swap tests/cases/vt_slvt_swap.tcl CHECK_ODB="$placed" CASE_ODB="$work/vt_slvt_swap.odb"; then
  CHECK_ODB="$work/vt_slvt_swap.odb" $openroad scripts/check_vt.tcl > "$work/vt_slvt_swap.log" 2>&1
  expect vt_slvt_swap '^FAIL vt: SLVT' $? "$work/vt_slvt_swap.log"
fi

# Skew: without a tree, with one register clocked late, and with a clock slew limit
CHECK_ODB="$placed" CHECK_WORK="$work/skew_no_tree" $openroad scripts/check_skew.tcl > "$work/skew_no_tree.log" 2>&1
expect skew_no_tree '^FAIL skew: no clock tree' $? "$work/skew_no_tree.log"

tree=${CASES_TREE_ODB:-$work/trial_tree.odb}
if [ -z "${CASES_TREE_ODB:-}" ]; then
  build skew_trial_tree tests/cases/skew_trial_tree.tcl CHECK_ODB="$placed" CASE_ODB="$tree" || tree=""
fi
if [ -n "$tree" ] && [ -f "$tree" ]; then
  if build skew_late_register tests/cases/skew_late_register.tcl CHECK_ODB="$tree" CASE_ODB="$work/skew_late_register.odb"; then
    CHECK_ODB="$work/skew_late_register.odb" CHECK_WORK="$work/skew_late_register" $openroad scripts/check_skew.tcl \
      > "$work/skew_late_register.log" 2>&1
    expect skew_late_register '^FAIL port-skew-pclk-ss: .*latest apb_pslverr' $? "$work/skew_late_register.log"
  fi
  CHECK_ODB="$tree" CHECK_SETTINGS=tests/cases/skew_slew_limit.tcl CHECK_WORK="$work/skew_slew_limit" $openroad scripts/check_skew.tcl \
    > "$work/skew_slew_limit.log" 2>&1
  expect skew_slew_limit "^FAIL clock-slew-ss: .* over the SDC's 60 ps" $? "$work/skew_slew_limit.log"
  if build clock_slew_weak_leaf tests/cases/clock_slew_weak_leaf.tcl CHECK_ODB="$tree" CASE_ODB="$work/clock_slew_weak_leaf.odb"; then
    CHECK_ODB="$work/clock_slew_weak_leaf.odb" CHECK_WORK="$work/clock_slew_weak_leaf" $openroad scripts/check_clock_slew.tcl \
      > "$work/clock_slew_weak_leaf.log" 2>&1
    expect clock_slew_weak_leaf "^FAIL clock-slew-func-tt: .*worst slew [0-9.]+ ps at (u_apb\\.|apb_)[^ ]*/CLK, " $? "$work/clock_slew_weak_leaf.log"
  fi
else
  echo "FAIL skew_late_register, skew_slew_limit, clock_slew_weak_leaf: no database with a clock tree ($tree)"
  failed=$((failed + 3))
fi

# IR model: good feed points from the check itself, then bad configurations made from them
CHECK_ODB="$placed" FEEDS_WRITE=1 FEEDS_FILE="$work/feeds.toml" $openroad -python scripts/check_ir_model.py > "$work/ir_feeds.log" 2>&1
if [ -s "$work/feeds.toml" ]; then
  for name in sparse_feeds bank_figure; do
    python3 tests/cases/ir_bad_models.py $name "$work/feeds.toml" "$work/ir_$name.toml"
    CHECK_ODB="$placed" CHECK_CONFIG="$work/ir_$name.toml" FEEDS_FILE="$work/ir_$name.unused.toml" \
      $openroad -python scripts/check_ir_model.py > "$work/ir_$name.log" 2>&1
    status=$?
    case $name in
      sparse_feeds) pattern='^FAIL ir-feeds: .*apart, not 20' ;;
      bank_figure) pattern='^FAIL ir-macros: .*fakeram_256x64 \(4\) is given 4 mW' ;;
    esac
    expect ir_$name "$pattern" $status "$work/ir_$name.log"
  done
else
  echo "FAIL ir_sparse_feeds, ir_bank_figure: no feed points written, see $work/ir_feeds.log"
  failed=$((failed + 2))
fi

# Scan shift
if build scan_bad_chains tests/cases/scan_bad_chains.tcl CHECK_ODB="$placed" CASE_ODB="$work/scan_bad_chains.odb"; then
  chains=$(dirname "$placed")/scan_chains.txt
  scripts/scan_shift_sim.sh "$work/scan_bad_chains.odb" "$chains" "$work/scan_bad_chains" > "$work/scan_bad_chains.log" 2>&1
  expect scan_bad_chains '^FAIL scan: 2 of 8 chains' $? "$work/scan_bad_chains.log"
fi

# Four-state reset
for name in dispatch_read_pointer ingress_main_valid; do
  tests/cases/xprop_lost_reset.sh $name "$work/xprop_$name" > "$work/xprop_$name.log" 2>&1
  expect xprop_$name '^FAIL xprop: .* first on [a-z]+_disp_valid' $? "$work/xprop_$name.log"
done

# Revision A1: a change of 31 spare gates, then A0's GDS with a spare cell moved, swapped for
# another master in place, with M1 added inside its master, and with a gate-layer shape drawn
# over it in the top. An unchanged copy must pass first, or the refusals prove nothing.
# CASES_GDS may name the GDS; by default it is the final one beside the placed database.
python3 tests/cases/eco_a1/fake_change_list.py 31 "$work/eco_gates_31.tsv"
python3 scripts/eco_gate_count.py --changes a1_credit,a1_dlp "$work/eco_gates_31.tsv" > "$work/eco_gates_31.log" 2>&1
expect eco_gates_31 '^FAIL eco-gates: a1_credit uses 31 spare gates' $? "$work/eco_gates_31.log"

gds=${CASES_GDS:-$(dirname "$placed")/9_final.gds}
gds_cases="eco_moved_spare eco_swapped_master eco_master_m1 eco_top_device"
if [ -f "$gds" ] && [ -f "${gds%.gds}.def" ]; then
  $PYTHON_EXE -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); layout.write(sys.argv[2])' \
    "$gds" "$work/eco_same.gds" > "$work/eco_same.make.log" 2>&1
  if $PYTHON_EXE scripts/compare_gds.py "$gds" "$work/eco_same.gds" > "$work/eco_same.log" 2>&1 &&
      grep -q '^PASS gds-compare: the two files do not differ' "$work/eco_same.log"; then
    echo "PASS eco_same: an unchanged copy passes, $(grep '^PASS' "$work/eco_same.log")"
    passed=$((passed + 1))
  else
    echo "FAIL eco_same: an unchanged copy of $gds is not passed, see $work/eco_same.log"
    failed=$((failed + 1))
  fi
  for name in $gds_cases; do
    case $name in
      eco_moved_spare)
        make_case="tests/cases/eco_a1/move_spare.py"
        pattern='^FAIL gds-compare: 1 cell instances moved or removed' ;;
      eco_swapped_master)
        make_case="tests/cases/eco_a1/alter_cell.py swap_master"
        pattern='^FAIL gds-compare: 1 cell instances changed master in place, for example NAND2x1_ASAP7_75t_R became NOR2x1' ;;
      eco_master_m1)
        make_case="tests/cases/eco_a1/alter_cell.py master_m1"
        pattern='^FAIL gds-compare: cell NAND2x1_ASAP7_75t_R differs on 19/0' ;;
      eco_top_device)
        make_case="tests/cases/eco_a1/alter_cell.py top_device"
        pattern='^FAIL gds-compare: layer 7/0 differs in the top' ;;
    esac
    if $PYTHON_EXE $make_case "$gds" "${gds%.gds}.def" spare_0_nand "$work/$name.gds" > "$work/$name.make.log" 2>&1; then
      $PYTHON_EXE scripts/compare_gds.py "$gds" "$work/$name.gds" > "$work/$name.log" 2>&1
      expect $name "$pattern" $? "$work/$name.log"
    else
      echo "FAIL $name: could not build the case, see $work/$name.make.log"
      failed=$((failed + 1))
    fi
  done
else
  echo "FAIL eco_same $gds_cases: no final GDS and DEF at $gds"
  failed=$((failed + 5))
fi

echo "$passed cases refused as expected, $failed not"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
