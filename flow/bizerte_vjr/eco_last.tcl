# bizerte_vjr last ECO: setup misses left by the ECO passes, mended by Vt swaps on the routed
# database

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/eco.tcl
source flow/lib/eco_vt.tcl
set clock_tree_built 1
set prefix $build_dir/8_eco_last
open_stage $build_dir/8_eco_3.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# The wires stay as pass 3 left them, so its extraction holds
read_parasitics $build_dir/8_eco_3_after.spef
read_sdc $func_sdc
report_stage_timing ${prefix}_before.rpt

set masters [inst_masters]

# Setup
# A Vt swap keeps the cell's outline and pins, so no wire moves. The hold buffers are kept
# from the swaps, since a faster hold buffer gives back the hold that it was put in for
# (run rel11b: pass 3 buffered pick_policy[2]/D with 31 ps of setup, and the buffer cost it
# 34 ps at SS).
set last_setup_margin 3.0
set setup [worst_slack -max -scene ss]
set unrouted [unrouted_count]
if {$setup < 0} {
  # The resizer's swaps report each cell's nets to the global router, which must be open and
  # takes their wires at its end, so the wires are kept and put back (a first try without
  # this left 63 nets open at sign-off)
  set kept [keep_wires]
  global_route -start_incremental -allow_congestion
  set hold_buffers [get_cells {hold* eco_hold_*}]
  set_dont_touch $hold_buffers
  repair_timing -setup -sequence vt_swap -setup_margin $last_setup_margin \
    -max_utilization [expr {$max_repair_utilization * 100}]
  unset_dont_touch $hold_buffers
  lassign [reroute_changed_nets $kept ${prefix}_congestion.rpt] removed restored
  puts "wires of $removed nets removed, $restored put back"
}

# Only masters may change, each for one of the same outline and pin shapes
set swapped [vt_swaps $masters]
if {[unrouted_count] != $unrouted} {
  error "the last ECO left [unrouted_count] nets without wires, against $unrouted before"
}
puts [format "last ECO: %d cells swapped, setup %.1f ps at SS before, %.1f ps after" [llength $swapped] $setup [worst_slack -max -scene ss]]

save_stage $prefix.odb
report_stage_timing ${prefix}_timing.rpt
