#!/bin/bash
# Four-state reset simulation of the RTL in Icarus
#
# usage: scripts/xprop_sim.sh WORK_DIR [FILE...]
# Each FILE stands in for the design file of the same name, so that a bad copy can be run.
# XPROP_DESIGN names the design description (default design.json); the macro models are read
# from rtl/models beside it, so A1's description ($BVJR_A1/design.json) runs A1's copy of rtl/.
set -u

work=${1:-build/checks/xprop}
shift
platform=${FLOW_HOME:-}/platforms/asap7
sim_timeout=${XPROP_TIMEOUT:-1200}
design=${XPROP_DESIGN:-design.json}
models_dir=$(dirname "$design")/rtl/models
models_dir=${models_dir#./}

fail() {
  echo "FAIL xprop: $*"
  exit 1
}

for tool in python3 iverilog vvp; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's models can't be found"
kit_ram=$platform/verilog/fakeram_256x64.v
kit_cells=$platform/verilog/stdcell
for file in "$design" tb/xprop/bvjr_xprop_tb.sv "$models_dir"/fakeregfile_128x64.sv "$models_dir"/fakeram7_64x28.sv "$kit_ram" "$kit_cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit_cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$file" ] || fail "no file $file"
done
rm -rf "$work"
mkdir -p "$work"

# Design files, with stand-ins
design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || fail "could not read $design"
[ -n "$design_files" ] || fail "$design lists no files"
sources=""
for file in $design_files; do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "$file replaced by $replacement"
      file=$replacement
    fi
  done
  [ -f "$file" ] || fail "no file $file"
  sources="$sources $file"
done
for replacement in "$@"; do
  case " $design_files " in
    *"/$(basename "$replacement") "*) ;;
    *) fail "$replacement stands in for no design file" ;;
  esac
done

# Macro and cell models
# Icarus can't parse the specify block of the kit's RAM model, which holds only timing, so a
# copy without it is used. The ICG and its latch primitive come from the kit's cell models.
sed '/^\s*specify/,/^\s*endspecify/d' "$kit_ram" > "$work/fakeram_256x64.v"
grep -q '^\s*module fakeram_256x64' "$work/fakeram_256x64.v" || fail "no fakeram_256x64 module in $kit_ram"
models="$models_dir/fakeregfile_128x64.sv $models_dir/fakeram7_64x28.sv $work/fakeram_256x64.v"
models="$models $kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit_cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
# A1's credit change instantiates an AO22, so the AO models are read too.
models="$models $kit_cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit_cells/asap7sc7p5t_AO_RVT_TT_201020.v"

# Build and run
iverilog -g2012 -o "$work/xprop.vvp" -s bvjr_xprop_tb tb/xprop/bvjr_xprop_tb.sv $sources $models \
  > "$work/build.log" 2>&1 || fail "iverilog failed, see $work/build.log"
timeout "$sim_timeout" vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation ran past $sim_timeout s, see $work/sim.log"
grep -E '^[0-9.]+ ns: |^note:' "$work/sim.log" | head -20
if [ $status -eq 0 ] && grep -q '^XPROP PASS' "$work/sim.log" && ! grep -q '^XPROP FAIL' "$work/sim.log"; then
  echo "PASS xprop: $(grep '^XPROP PASS' "$work/sim.log" | sed 's/^XPROP PASS: //')"
  exit 0
fi
reason=$(grep '^XPROP FAIL' "$work/sim.log" | head -1 | sed 's/^XPROP FAIL: //')
[ -n "$reason" ] || reason="simulation exit $status, no verdict: $(tail -1 "$work/sim.log")"
fail "$reason, see $work/sim.log"
