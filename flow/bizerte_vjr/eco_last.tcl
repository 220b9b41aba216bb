# bizerte_vjr last ECO on the routed database of pass 3: Vt swaps for setup, repeater chains
# on the nets still over the SDC's slew limit, and the route of those nets and of the nets in
# the markers that pass 3 left
#
# In run rel12b pass 3's route stopped at its last round with 19 markers, three of them shorts,
# around (263-267, 59-62) um, and three nets stood over 0.32 ns at SS (flow/lib/eco_repeaters.tcl).
# The stage before this one swapped Vt only, so sign-off read both. Each step runs in a session
# of its own, as in the ECO passes (flow/bizerte_vjr/eco.tcl): extraction rewrites the wires
# that it measures, so the session that extracts saves nothing.

source flow/bizerte_vjr/setup.tcl
set prefix $build_dir/8_eco_last
# A stage stopped part way goes on from the last unit of steps that it finished
# (flow/lib/eco_steps.tcl). This stage always edits, so the off-access step always follows.
if {![info exists ::env(BVJR_ECO_STEP)]} {
  source flow/lib/eco_steps.tcl
  set script [info script]
  file delete ${prefix}_unchanged
  run_eco_units $prefix $build_dir/8_eco_last.inputs [list \
    [list edit [list ${prefix}_edit.odb] [list eco_edit_unit $script $prefix]] \
    [list route [list ${prefix}_route.odb ${prefix}_drc.rpt] [list eco_step $script route]] \
    [list report [list ${prefix}.odb ${prefix}_after.spef ${prefix}_timing.rpt ${prefix}_slew.rpt] \
      "[list eco_step $script report]; [list eco_publish ${prefix}_route.odb ${prefix}.odb]"]]
  exit
}
source flow/lib/openroad.tcl
source flow/lib/eco.tcl
source flow/lib/eco_vt.tcl
source flow/lib/port_groups.tcl
source flow/lib/eco_repeaters.tcl
set clock_tree_built 1
set step $::env(BVJR_ECO_STEP)
set start_odb $build_dir/8_eco_3.odb
set start_markers $build_dir/8_eco_3_drc.rpt

# Targets
# Setup aims 3 ps above zero, since the route of the markers' nets moves wires. A chain is cut
# at most 40 um a step (BUFx4): in run rel12b pass 3 a BUFx4 drove a wire to a load 78 um away
# at 0.176 ns at SS. Chains go only where the paths keep 25 ps of setup a buffer plus 20 ps,
# and where the loads left on the driver keep 10 ps of hold. The trigger is the SDC's limit:
# sign-off read rel12b's final slews as the flow's extraction did (0.603 ns both).
set last_setup_margin 3.0
set slew_limit 320.0
set chain_reach_um 20.0
set chain_link_um 15.0
set chain_step_um 40.0
set chain_room 20.0
set chain_room_per_buffer 25.0
set chain_hold_guard 10.0
set clock_slew_target 55.0
set signal_slew_target 300.0
set end_round 16
if {[info exists ::env(BVJR_ECO_ROUTE_END_ITER)] && $::env(BVJR_ECO_ROUTE_END_ITER) ne ""} {
  set end_round $::env(BVJR_ECO_ROUTE_END_ITER)
}

if {$step eq "route"} {
  open_stage ${prefix}_edit.odb
  set closed [close_macro_pin_gaps $pin_gap_masters $pin_gap_layer $pin_gap_reach $pin_gap_stub $pin_gap_max]
  set routed [unrouted_count]
  # The rip-up rounds run whenever the marker rounds leave markers: pass 3's marker rounds
  # stalled at 19, under the passes' threshold of 50 for them.
  set counts [route_eco_rounds ${prefix}_drc.rpt $end_round 5 0]
  set opened [remove_obstructions]
  puts "last ECO: $routed nets routed with $closed macro pin gaps closed ($opened opened again), markers after each round: $counts"
  save_stage ${prefix}_route.odb
  exit
}

if {$step eq "report"} {
  # A route that leaves markers stops the flow here, before the final stage
  set left [marker_count ${prefix}_drc.rpt]
  if {$left > 0} { error "the last ECO's route left $left markers (${prefix}_drc.rpt)" }
  open_stage ${prefix}_route.odb
  extract_to ${prefix}_after.spef
  read_parasitics ${prefix}_after.spef
  read_sdc $func_sdc
  report_stage_timing ${prefix}_timing.rpt
  report_slews ${prefix}_slew.rpt $clock_slew_target $signal_slew_target
  exit
}

if {$step ne "edit"} { error "BVJR_ECO_STEP is $step" }

open_stage $start_odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
if {[llength [$block getObstructions]]} {
  error "$start_odb holds [llength [$block getObstructions]] obstructions; each route removes those that it makes"
}
# Pass 3's extraction of its own result
read_parasitics $build_dir/8_eco_3_after.spef
read_sdc $func_sdc
report_stage_timing ${prefix}_before.rpt
report_slews ${prefix}_before_slew.rpt $clock_slew_target $signal_slew_target
set markers [read_markers $start_markers]

set placed [placement_snapshot]
set kept [keep_wires]
global_route -start_incremental -allow_congestion

# Setup
# A Vt swap keeps the cell's outline and pins, so its nets keep their wires. The hold buffers
# are kept from the swaps, since a faster hold buffer gives back the hold that it was put in
# for (run rel11b: pass 3 buffered pick_policy[2]/D with 31 ps of setup, and the buffer cost it
# 34 ps at SS).
set setup [worst_slack -max -scene ss]
set masters [inst_masters]
if {$setup < $last_setup_margin} {
  set hold_buffers [get_cells {hold* eco_hold_*}]
  set_dont_touch $hold_buffers
  repair_timing -setup -sequence vt_swap -setup_margin $last_setup_margin \
    -max_utilization [expr {$max_repair_utilization * 100}]
  unset_dont_touch $hold_buffers
}
# Clock drivers over the clock slew target take their SLVT twin (flow/lib/eco_vt.tcl). In run
# rel13 at commit 877a17b delaybuf_30_clk (BUFx12, LVT) drove its 14 leaf buffers at 60.9 ps
# at SS after the detailed route, over the SDC's 60 ps; as SLVT it read 56.3 ps, and the
# leaves' inputs 6.6 ps earlier at SS. Floors: setup at its margin here, hold at the 6 ps
# that the block keeps, port registers at the 30 ps of the port skew target.
set clock_swaps [swap_slow_clock_drivers $clock_slew_target clk {setup 3.0 hold 6.0 offset 30.0} [list $func_sdc $shift_sdc]]
puts "last ECO: [llength $clock_swaps] clock drivers given their SLVT twin"

# Only masters may change here, each for one of the same outline and pin shapes
set swapped [vt_swaps $masters]
puts [format "last ECO: %d cells swapped, setup %.1f ps at SS before, %.1f ps after" [llength $swapped] $setup [worst_slack -max -scene ss]]

# Slew
lassign [repeat_slow_nets $slew_limit $chain_reach_um $chain_link_um $chain_step_um $chain_room $chain_room_per_buffer \
  $chain_hold_guard [list $func_sdc $shift_sdc] slew_repeater] chained buffers slew_left
puts "last ECO: $chained nets over $slew_limit ps given $buffers repeaters, $slew_left left as they are"

# Legalisation and routes
set changed [legalise_changed $placed]
lassign [reroute_changed_nets $kept ${prefix}_congestion.rpt] removed restored
lassign [close_marker_pin_gaps $markers $pin_gap_reach $pin_gap_spacing] gaps marker_pin_nets
set marker_names [lsort -unique [concat [marker_nets $start_markers] $marker_pin_nets]]
foreach name $marker_names {
  incr removed [destroy_wire [$block findNet $name]]
}
puts "last ECO: $changed cells new or changed, [llength $marker_names] nets in markers, [llength $gaps] gaps at end-of-line markers, wires of $removed nets removed, $restored put back, [unrouted_count] nets to route"
save_stage ${prefix}_edit.odb
