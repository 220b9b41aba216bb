# bizerte_vjr ECO pass on the routed database: repair on extracted parasitics, then the route
# of the changed nets and of the nets in the markers left
#
# BVJR_ECO_PASS numbers the pass. Pass 1 starts from the detailed route and repairs broadly
# (setup sizing, slew, clock drivers, hold by the resizer); each later pass starts from the
# pass before it, with that pass's extraction, and mends only what is left, each miss at its
# cause. A pass with nothing to mend saves its start database unchanged.

source flow/bizerte_vjr/setup.tcl
set pass $::env(BVJR_ECO_PASS)
if {![string is integer -strict $pass] || $pass < 1} { error "BVJR_ECO_PASS is '$pass', not a pass number" }

# Steps
# Each step runs in a session of its own, started from this one, which holds no database.
# Extraction rewrites the wires that it measures, so no session that extracts saves its
# database, and on run pass1's database the router's first round passed 13.8 GB beside the
# repair's timing data.
# A stage stopped part way goes on from the last unit of steps that it finished
# (flow/lib/eco_steps.tcl).
set prefix $build_dir/8_eco_$pass
if {![info exists ::env(BVJR_ECO_STEP)]} {
  source flow/lib/eco_steps.tcl
  set script [info script]
  run_eco_units $prefix $build_dir/8_eco_$pass.inputs [list \
    [list extract [list ${prefix}_before.spef] [list eco_step $script extract]] \
    [list edit [list ${prefix}_edit.odb] [list eco_edit_unit $script $prefix]] \
    [list route [list ${prefix}_route.odb ${prefix}_drc.rpt] [list eco_step $script route]] \
    [list report [list ${prefix}.odb ${prefix}_after.spef ${prefix}_timing.rpt ${prefix}_slew.rpt] \
      "[list eco_step $script report]; [list eco_publish ${prefix}_route.odb ${prefix}.odb]"]]
  exit
}
source flow/lib/openroad.tcl
source flow/lib/eco.tcl
source flow/lib/eco_hold_buffers.tcl
set clock_tree_built 1
set step $::env(BVJR_ECO_STEP)
if {$pass == 1} {
  set start_odb $build_dir/8_route.odb
  set start_markers $build_dir/8_route_drc.rpt
} else {
  set start_odb $build_dir/8_eco_[expr {$pass - 1}].odb
  set start_markers $build_dir/8_eco_[expr {$pass - 1}]_drc.rpt
}

# Targets
# Hold aims 2 ps above the 6 ps that the block keeps for flat timing at the top, which is too
# little: in run rel11b the last pass's reroute took up to 3.6 ps from endpoints that it did
# not touch (clock wires rerouted beside its chains), and sign-off's extraction read 2.2 ps
# less than the flow's (+2.2 ps at sign-off). Aimed at 12 ps, pass 1's hold repair put in 188
# buffers and 3,653 cells changed, and the incremental global route of their nets stopped
# with congestion (GRT-0116). Setup aims above zero because rerouting the changed nets cost
# up to 7 ps (run pass3). The slew targets stand below the SDC's 0.32 ns and 60 ps for the
# reroute.
set setup_margin 10.0
set hold_target 8.0
set signal_slew_target 300.0
set signal_slew_limit 315.0
set clock_slew_target 55.0
set clock_size_target 58.0
# A buffer that adds a stage for slew or hold goes only where setup keeps this much. A net
# over the SDC's limit is split with less room, and in pass 1 setup is repaired once more
# after hold (run rel11b: a QN net at 0.44 ns to a load 111 um away kept 53.5 to 77.5 ps).
set split_setup_room 80.0
set limit_split_room [expr {$pass == 1 ? 30.0 : 60.0}]
set hold_setup_room 20.0
set hold_step 10.0
set hold_master BUFx2_ASAP7_75t_R
# A hold buffer on a setup path under the margin comes out where its hold paths keep the hold
# target plus this much beyond its own delay, for the reroute of its merged net
set hold_buffer_guard 5.0
set far_load_um 30.0
# A clock sink farther than this from its leaf loads the leaf with a wire of its own (run
# pass5c: one register 74 um from the release output registers' leaf)
set far_sink_um 35.0
set clock_off_um 8.0
# BVJR_ECO_ROUTE_END_ITER caps the route's rounds, for a trial on a scratch database
set end_round 16
if {[info exists ::env(BVJR_ECO_ROUTE_END_ITER)] && $::env(BVJR_ECO_ROUTE_END_ITER) ne ""} {
  set end_round $::env(BVJR_ECO_ROUTE_END_ITER)
}

# Parasitics of the start database
# A later pass reads the extraction that the pass before it made of its own result.
if {$step eq "extract"} {
  if {$pass == 1} {
    read_db $start_odb
    extract_to ${prefix}_before.spef
  } else {
    file copy -force $build_dir/8_eco_[expr {$pass - 1}]_after.spef ${prefix}_before.spef
  }
  exit
}

if {$step eq "route"} {
  open_stage ${prefix}_edit.odb
  if {[file exists ${prefix}_unchanged]} {
    file copy -force $start_markers ${prefix}_drc.rpt
    save_stage ${prefix}_route.odb
    exit
  }
  set closed [close_macro_pin_gaps $pin_gap_masters $pin_gap_layer $pin_gap_reach $pin_gap_stub $pin_gap_max]
  set routed [unrouted_count]
  set counts [route_eco_rounds ${prefix}_drc.rpt $end_round]
  set opened [remove_obstructions]
  puts "pass $pass: $routed nets routed with $closed macro pin gaps closed ($opened opened again), markers after each round: $counts"
  save_stage ${prefix}_route.odb
  exit
}

if {$step eq "report"} {
  open_stage ${prefix}_route.odb
  if {[file exists ${prefix}_unchanged]} {
    file copy -force ${prefix}_before.spef ${prefix}_after.spef
  } else {
    extract_to ${prefix}_after.spef
  }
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
read_parasitics ${prefix}_before.spef
# Port budgets from the register at the mean of the extracted clock arrivals
read_sdc $func_sdc
puts "pass $pass on $start_odb"
report_stage_timing ${prefix}_before.rpt
set slow_nets [report_slews ${prefix}_before_slew.rpt $clock_slew_target $signal_slew_target]
set markers [read_markers $start_markers]

# What is left
set setup [worst_slack -max -scene ss]
set hold_func [worst_slack -min -scene ff]
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_en]
set hold_shift [worst_slack -min -scene ff]
read_sdc $func_sdc
set far_sinks [far_clock_sinks $far_sink_um]
puts [format "pass %d start: setup %.1f ps at SS, hold %.1f ps (func) and %.1f ps (shift) at FF, %d nets over the slew targets, %d far clock sinks, %d markers" \
  $pass $setup $hold_func $hold_shift $slow_nets [llength $far_sinks] [llength $markers]]
if {$setup >= ($pass == 1 ? $setup_margin : 0.0) && min($hold_func, $hold_shift) >= $hold_target && $slow_nets == 0 \
    && ![llength $far_sinks] && ![llength $markers]} {
  puts "pass $pass: nothing to mend, database saved unchanged"
  close [open ${prefix}_unchanged w]
  save_stage ${prefix}_edit.odb
  exit
}
file delete ${prefix}_unchanged

set placed [placement_snapshot]
set kept [keep_wires]
puts "wires of [dict size $kept] nets kept"
# The repair's incremental global routes only estimate the changed nets for the detailed
# route that follows, which judges every wire. Without -allow_congestion, pass 1's hold
# repair stopped with GRT-0232 in run rel12a.
global_route -start_incremental -allow_congestion

# Setup
# Setup repair swaps Vt, sizes, swaps pins and clones only. On a routed block the global
# router routes none of the routed nets, and the guides that it saved miss pins whose access
# points detailed routing put in another gcell, so the buffering moves, which build a net's
# tree from its global route, stop repair with RSZ-0074 (run pass1).
set setup_moves vt_swap,sizeup,swap,clone
# Hold buffers of earlier stages on the failing setup paths go first where hold no longer
# needs them (flow/lib/eco_hold_buffers.tcl): in run rel11a one such buffer cost the dlp
# dispatch ready paths 64.1 ps at SS while their hold kept 41.6 ps at FF with it.
if {$setup < ($pass == 1 ? $setup_margin : 0.0)} {
  set idle [remove_idle_hold_buffers $setup_margin $hold_target $hold_buffer_guard \
    [list $func_sdc {} $shift_sdc scan_en] $func_sdc]
  set setup [worst_slack -max -scene ss]
  puts [format "%d hold buffers taken off setup paths, setup now %.1f ps at SS" [llength $idle] $setup]
}
if {$setup < ($pass == 1 ? $setup_margin : 0.0)} {
  repair_timing -setup -sequence $setup_moves -setup_margin $setup_margin \
    -max_utilization [expr {$max_repair_utilization * 100}]
}

# Clock tree
# Sinks far from their leaf go to the nearest leaf of the same tree, and a buffer whose loads
# see too much slew and stand away from it goes to their centre. Either changes its
# registers' latency, which only the next pass's extraction shows.
foreach move $far_sinks {
  lassign $move load from to distance new_distance
  # The port leaves (clkbuf_port_*, flow/bizerte_vjr/clock.tcl) were each hung on the branch
  # that brings their registers nearest the mean clock arrival, which the port budgets are
  # taken from: their registers stay on them, and no other register joins them.
  if {[string match clkbuf_port_* $from] || [string match clkbuf_port_* $to]} {
    puts [format "clock sink %s: %.1f um from the driver of %s, left on its leaf (port leaf %s)" [[$load getInst] getName] $distance $from \
      [expr {[string match clkbuf_port_* $from] ? $from : $to}]]
    continue
  }
  $load disconnect
  $load connect [$block findNet $to]
  puts [format "clock sink %s: %.1f um from the driver of %s, now on %s at %.1f um" [[$load getInst] getName] $distance $from $to $new_distance]
}
foreach move [far_clock_buffers $clock_slew_target $clock_off_um] {
  lassign $move inst x y slew off
  # Only a leaf buffer moves. A buffer above other clock buffers sets the latency of every
  # register below it, and its move is timed only by the next pass: in trial t2 pass 1 moved
  # clkbuf_5_19__f_clk_regs 11.1 um for 0.5 ps over the slew target: the registers of the
  # port leaf under it were clocked 30.6 ps later (hold -21.9 ps on scan hops into them), and
  # the rerouted parent net clocked its sibling clkbuf_5_18__f_clk_regs 23.6 ps later (setup
  # -22.0 ps from its registers). Its slew is left to the sizing below and the SDC's limit.
  set branch 0
  foreach load [load_iterms [[$inst findITerm Y] getNet]] {
    if {![is_register_clock $load]} { set branch 1; break }
  }
  if {$branch} {
    puts [format "clock buffer %s: %.1f ps at SS at its loads, %.1f um from their centre, left as it is (it drives clock buffers)" [$inst getName] $slew $off]
    continue
  }
  place_at $inst $x $y
  puts [format "clock buffer %s: %.1f ps at SS at its loads, moved %.1f um to their centre (%.1f, %.1f)" [$inst getName] $slew $off $x $y]
}
puts "sized up [size_clock_drivers $clock_size_target] clock drivers"

# Slew
# One round a target: a split net keeps its extracted parasitics until the reroute, so a
# second round reads it as slow as before and splits it again (run rel11b: three buffers in
# series on each of nine nets in pass 1, five on one net with two targets of three rounds).
foreach {slew_target split_room} [list $signal_slew_limit $limit_split_room $signal_slew_target $split_setup_room] {
  lassign [size_for_slew $slew_target 1 $dont_use_cells $far_load_um $split_room] slew_changed slew_left slew_worst
  puts [format "slew: %d drivers stepped up or nets split, %d nets still over %.0f ps (worst %.1f ps)" \
    $slew_changed $slew_left $slew_target $slew_worst]
}

# Hold
# Pass 1 leaves hold to the resizer, which buffers shared fan-in once for many endpoints (run
# pass5: 229 buffers for 821 endpoints). A later pass puts a chain of buffers before each
# endpoint left, in both modes, where setup keeps room for it.
if {$pass == 1} {
  foreach sdc [list $func_sdc $shift_sdc] {
    read_sdc $sdc
    if {$sdc eq $shift_sdc} { unset_case_analysis [get_ports scan_en] }
    if {[worst_slack -min -scene ff] < $hold_target} {
      repair_timing -hold -hold_margin $hold_target -max_utilization [expr {$max_repair_utilization * 100}]
    }
  }
  read_sdc $func_sdc
  # Hold buffers take back some setup (-3.3 ps on a copy of run pass3)
  if {[worst_slack -max -scene ss] < 0} {
    repair_timing -setup -sequence $setup_moves -setup_margin $setup_margin \
      -max_utilization [expr {$max_repair_utilization * 100}]
  }
} else {
  set chains {}
  set chained {}
  foreach sdc [list $func_sdc $shift_sdc] {
    read_sdc $sdc
    if {$sdc eq $shift_sdc} { unset_case_analysis [get_ports scan_en] }
    foreach chain [plan_hold_chains [hold_ends $hold_target] $hold_target $hold_step $hold_setup_room] {
      set name "[[[lindex $chain 0] getInst] getName]/[[[lindex $chain 0] getMTerm] getName]"
      if {[dict exists $chained $name]} continue
      dict set chained $name 1
      lappend chains $chain
    }
  }
  read_sdc $func_sdc
  puts "[insert_hold_chains $chains $hold_master eco_hold_$pass] hold endpoints buffered"
}
puts [format "after the edits: setup %.1f ps at SS, hold %.1f ps at FF (func)" [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

# Legalisation and routes
set changed [legalise_changed $placed]
lassign [reroute_changed_nets $kept ${prefix}_congestion.rpt] removed restored

# Nets in the markers left lose their wires too and keep their guides. Beside an end-of-line
# marker at a macro pin, the gaps between the pins stay closed until the route step has
# routed them, which removes every obstruction.
lassign [close_marker_pin_gaps $markers $pin_gap_reach $pin_gap_spacing] gaps marker_pin_nets
set marker_names [lsort -unique [concat [marker_nets $start_markers] $marker_pin_nets]]
foreach name $marker_names {
  incr removed [destroy_wire [$block findNet $name]]
}
puts "$changed cells new or changed, [llength $marker_names] nets in markers, [llength $gaps] gaps at end-of-line markers, wires of $removed nets removed, $restored put back, [unrouted_count] nets to route"
save_stage ${prefix}_edit.odb
