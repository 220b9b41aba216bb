# bizerte_vjr global route and repair on its parasitics
#
# Saved as a database of its own, so that detailed routing starts from it and a stopped
# detailed route loses nothing before it.

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
set clock_tree_built 1
# Steps
# The clock balance edits the block inside incremental global-route windows, and after such
# an edit repair_design stops with EST-0104 (inconsistent parasitics state), which another
# estimate does not clear (run rel13 and three short tests, runs/a0_rel13.rst). The stage
# therefore saves the balanced block and repairs it in a session of its own, started from
# this one, which routes it afresh (a fourth test: repair_design then ran).
source flow/lib/eco.tcl
source flow/lib/port_groups.tcl
source flow/lib/clock_balance.tcl
set clock_grt_slew_target 55.0
set port_skew_aim 12.0
set clock_move_reach 30.0
set clock_move_tries 4
# A leaf buffer moved for slew keeps its input's arrival within this many ps
set clock_move_shift 8.0
set clock_delay_buffer BUFx4_ASAP7_75t_L
set route_adjustment [expr {[info exists ::env(BVJR_GRT_ADJUSTMENT)] ? $::env(BVJR_GRT_ADJUSTMENT) : $grt_layer_adjustment}]
if {![info exists ::env(BVJR_GRT_STEP)]} {
  open_stage $build_dir/6_cts.odb
  set block [ord::get_db_block]
  set_dont_use $dont_use_cells
  puts "routing layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"

  # Global route
  # At the platform's adjustment ($grt_layer_adjustment), as the plan's gate asks. With the
  # next-slot list at the west end of the order fence the first route there had no overflow
  # (run list-west). BVJR_GRT_ADJUSTMENT sets another for a trial, and the gate then misses.
  # Overflow is counted from the congestion report and written down.
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
  file delete -force $build_dir/7_congestion.rpt
  global_route -congestion_report_file $build_dir/7_congestion.rpt -allow_congestion -verbose
  set overflow_gcells 0
  if {[file exists $build_dir/7_congestion.rpt]} {
    set report [open $build_dir/7_congestion.rpt]
    set overflow_gcells [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  set summary [open $build_dir/7_grt_overflow.txt w]
  puts $summary "gcells with overflow after the first global route at adjustment $route_adjustment: $overflow_gcells"
  close $summary
  puts "gcells with overflow at adjustment $route_adjustment: $overflow_gcells"

  estimate_parasitics -global_routing
  read_sdc $func_sdc
  report_stage_timing $build_dir/7_grt_pre_repair.rpt

  # Clock tree on the global routes
  # The clock stage sizes the tree and hangs the port register leaves on placement estimates,
  # and the routes read otherwise: on run rel12b's clock-tree database two branch nets read 63.8
  # and 72.3 ps at SS at their loads, and the port registers spread from -24.2 to +29.3 ps about
  # the mean at SS, the late end on port leaves hung on the latest branch. That branch net's
  # rerouting in the ECO passes then took its far load to 73.0 ps, and the registers below it to
  # +33.3 ps at SS and +37.4 ps at FF. Here drivers over the target step up and the farthest
  # leaf buffers of nets still over it try other branch nets of their level nearby; then port
  # leaves more than $port_skew_aim ps from the mean at SS or FF try the same, twice, and those
  # still early get a buffer ahead of them. Each try is judged on its own incremental route
  # (flow/lib/clock_balance.tcl, report 7_grt_clock.rpt). The target stands below the SDC's
  # 60 ps for the detailed route.
  lassign [balance_clock_tree $build_dir/7_grt_clock.rpt $build_dir/7_congestion_balance.rpt clk $clock_grt_slew_target \
    $port_skew_aim $clock_move_reach $clock_move_tries $clock_move_shift $clock_delay_buffer] clock_slow clock_port_offset
  save_stage $build_dir/7_grt_clock.odb
  exec env BVJR_GRT_STEP=repair openroad -no_init -threads $::env(FLOW_THREADS) -exit [info script] >@ stdout 2>@ stderr
  exit
}
if {$::env(BVJR_GRT_STEP) ne "repair"} { error "BVJR_GRT_STEP is $::env(BVJR_GRT_STEP)" }

# Repair session: the balanced block, routed afresh
open_stage $build_dir/7_grt_clock.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
set summary [open $build_dir/7_grt_overflow.txt]
if {![regexp {: (\d+)$} [string trim [read $summary]] -> overflow_gcells]} { error "no overflow count in 7_grt_overflow.txt" }
close $summary
file delete -force $build_dir/7_congestion_clock.rpt
global_route -congestion_report_file $build_dir/7_congestion_clock.rpt -allow_congestion
set clock_overflow_gcells 0
if {[file exists $build_dir/7_congestion_clock.rpt]} {
  set report [open $build_dir/7_congestion_clock.rpt]
  set clock_overflow_gcells [regexp -all -line {^violation type:} [read $report]]
  close $report
}
estimate_parasitics -global_routing
read_sdc $func_sdc
set port_names {}
dict for {group registers} [port_group_registers] {
  dict for {name pin} $registers {
    if {[get_full_name [get_property $pin clocks]] eq "clk"} { dict set port_names $name 1 }
  }
}
set clock_slow [slow_clock_nets $clock_grt_slew_target]
set clock_port_offset 0.0
dict for {name off} [port_leaf_offsets clk $port_names] { set clock_port_offset [expr {max($clock_port_offset, abs($off))}] }
set report [open $build_dir/7_grt_clock.rpt a]
puts $report [format "repair session, after a new global route: %d clock nets over %.1f ps at SS, port registers at most %.1f ps from the mean at SS or FF, %d gcells with overflow" \
  [dict size $clock_slow] $clock_grt_slew_target $clock_port_offset $clock_overflow_gcells]
dict for {name slew} $clock_slow { puts $report [format "repair session: %s %.1f ps at SS" $name $slew] }
close $report
puts [format "clock tree on the global routes: %d nets over %.1f ps at SS, port registers at most %.1f ps from the mean, %d gcells with overflow" \
  [dict size $clock_slow] $clock_grt_slew_target $clock_port_offset $clock_overflow_gcells]
report_stage_timing $build_dir/7_grt_clock_timing.rpt

# Repair on the global routes
# In run drt-trial one round reached +0.2 ps, and legalising and rerouting its changes then
# cost the pick loop 40 ps. A second round repairs on the rerouted nets. Each round routes
# only the nets that its changes touch (incremental global route): rerouting the whole block
# moved the worst paths by tens of ps from one round to the next (run t8: +20.2 ps before the
# reroute of round 1, -85.2 ps after it), and the incremental route ended the stage at +20.1
# and 0.0 ps on the same tree (run t9). On the staggered placement with clock rules it had
# stopped with GRT-0229 (an edge usage of 65535, a counter wrapped below zero).
# Repair aims 20 ps above zero (BVJR_GRT_SETUP_MARGIN, ps), because setup on the extracted
# parasitics of run pass1 came out 74 ps worse than on its global routes. 20 ps took the first
# new-RTL trial from -19.8 to +7.1 ps; the margin is to follow the correlation measured on the
# first route of the stacked floorplan.
set setup_margin_ps [expr {[info exists ::env(BVJR_GRT_SETUP_MARGIN)] ? $::env(BVJR_GRT_SETUP_MARGIN) : 20}]
if {![string is double -strict $setup_margin_ps] || $setup_margin_ps < 0} {
  error "BVJR_GRT_SETUP_MARGIN is '$setup_margin_ps', not a setup margin in ps of 0 or more"
}
# Hold is repaired to zero here, and the ECO passes take it to 8 ps on the extracted
# parasitics. With whole-block reroutes, a 12 ps margin found 3,642 endpoints, took 40
# minutes a round and swung setup to -277 ps (run t5), and 4 ps ended at -41.5 ps of setup
# (run t8).
set hold_margin_ps 0.0
repair_design
foreach round {1 2} {
  global_route -start_incremental
  repair_timing -setup -hold -repair_tns 100 -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps \
    -max_utilization [expr {$max_repair_utilization * 100}]
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $build_dir/7_congestion_repair$round.rpt
  estimate_parasitics -global_routing
  read_sdc $func_sdc
  puts [format "repair round %d: setup %.1f ps at SS, hold %.1f ps at FF" $round \
    [worst_slack -max -scene ss] [worst_slack -min -scene ff]]
}

# Hold in the shift mode
# As at the clock tree, the shift SDC is read over the func one and the func SDC's case
# analysis on scan_en is taken off. The func constraints are then read again.
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization [expr {$max_repair_utilization * 100}]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/7_congestion_shift.rpt
estimate_parasitics -global_routing
report_stage_timing $build_dir/7_grt_shift_timing.rpt

# Hold once more in both modes
# Each round's legalisation and reroute take back part of the margin, so the few endpoints
# that they leave under it are buffered again on the last routes.
global_route -start_incremental
foreach sdc [list $func_sdc $shift_sdc] {
  read_sdc $sdc
  if {$sdc eq $shift_sdc} { unset_case_analysis [get_ports scan_en] }
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization [expr {$max_repair_utilization * 100}]
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/7_congestion_hold.rpt
estimate_parasitics -global_routing
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_en]
puts [format "after the last hold round: hold %.1f ps at FF in shift" [worst_slack -min -scene ff]]

# Antennas
# The kit's technology LEF has no antenna rules and the platform no diode cell (GRT-0246), so
# repair_antennas has nothing to work with. check_antennas on the global routes ran for over
# 15 minutes on one thread in run drt-trial, so the check waits for the detailed routes.

estimate_parasitics -global_routing
read_sdc $func_sdc
report_stage_timing $build_dir/7_grt_timing.rpt
report_port_groups $build_dir/7_grt_ports.rpt
report_port_group_skew $build_dir/7_grt_port_skew.rpt
report_design_area
save_stage $build_dir/7_grt.odb

# A1 dry run
# eco/a1_eco.tcl opens its own database and exits when it is done, so it runs in a child
# session on the saved stage, with the parent's thread count.
set a1_spares $build_dir/7_grt_a1_spares.tsv
set a1_log $build_dir/7_grt_a1.log
file delete -force $a1_spares
set a1_failure ""
if {[catch {
  exec env ECO_DRY_RUN=1 ECO_START=$build_dir/7_grt.odb ECO_PARASITICS=global_routing ECO_SPARES=$a1_spares \
    openroad -no_init -threads $::env(FLOW_THREADS) -exit eco/a1_eco.tcl >& $a1_log
} message]} {
  set a1_failure $message
  set log [open $a1_log]
  foreach line [split [read $log] \n] {
    if {[regexp {^(Error|\[ERROR)} $line]} { set a1_failure $line }
  }
  close $log
} elseif {![file exists $a1_spares]} {
  set a1_failure "no list $a1_spares"
}

# Chosen spares of each change, by column name
set a1_changes {}
set a1_chosen {}
if {$a1_failure eq ""} {
  set columns {}
  set list_file [open $a1_spares]
  foreach line [split [read $list_file] \n] {
    if {$a1_failure ne ""} break
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {![llength $columns]} {
      set columns $fields
      foreach column {change groups a0_setup_ss_ps a0_hold_ff_ps setup_ss_ps hold_ff_ps choice} {
        if {$column ni $columns} { set a1_failure "no column $column in $a1_spares" }
      }
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      set a1_failure "unreadable line '$line' in $a1_spares"
      break
    }
    set row {}
    foreach column $columns field $fields { dict set row $column $field }
    foreach column {a0_setup_ss_ps a0_hold_ff_ps setup_ss_ps hold_ff_ps} {
      if {![string is double -strict [dict get $row $column]]} { set a1_failure "$column is not a number in '$line'" }
    }
    dict set a1_changes [dict get $row change] 1
    if {[dict get $row choice] eq "chosen"} { dict set a1_chosen [dict get $row change] $row }
  }
  close $list_file
  if {$a1_failure eq "" && ![dict size $a1_changes]} { set a1_failure "no candidate in $a1_spares" }
}

# Gate for detailed routing
# The plan's gate: no overflow at the platform's adjustment ($grt_layer_adjustment), setup at
# SS within 5 ps and hold at FF met after repair, and each A1 change, on its chosen spares,
# estimated to meet setup at SS and hold at FF. Each miss is written to 7_grt_gate.txt. With
# BVJR_GATES=stop (the default, for trials) a miss stops the stage and renames the database;
# with BVJR_GATES=report (make signoff) the stage goes on and make signoff reports the misses.
set route_setup_floor_ps -5.0
set route_hold_floor_ps 0.0
set a1_setup_floor_ps 0.0
set a1_hold_floor_ps 0.0
set setup [worst_slack -max -scene ss]
set hold [worst_slack -min -scene ff]
set notes [list [format "repair setup margin %.1f ps (BVJR_GRT_SETUP_MARGIN), setup %.1f ps at SS, hold %.1f ps at FF" \
  $setup_margin_ps $setup $hold]]
lappend notes [format "clock tree after its balance: %d nets over %.1f ps at SS, port registers at most %.1f ps from the mean at SS or FF, %d gcells with overflow" \
  [dict size $clock_slow] $clock_grt_slew_target $clock_port_offset $clock_overflow_gcells]
set misses {}
# The SDC's 60 ps clock transition and the 30 ps port skew, on the global routes
set clock_slew_floor 60.0
set port_skew_floor 30.0
dict for {name slew} $clock_slow {
  if {$slew > $clock_slew_floor} { lappend misses [format "clock net %s at %.1f ps at SS, over %.1f ps" $name $slew $clock_slew_floor] }
}
if {$clock_port_offset > $port_skew_floor} {
  lappend misses [format "port registers %.1f ps from the mean clock arrival, over %.1f ps" $clock_port_offset $port_skew_floor]
}
# Overflow after the balance and after repair is written down, not gated. The plan's gate
# judges the placement on the first global route. The later routes move a few nets by a track
# or two. Global route -end_incremental writes its congestion to the file of the last full
# route, so 7_congestion_clock.rpt ends with the overflow after the last repair. In run rel12a
# that route left 8 gcells 1 or 2 tracks over, and detailed routing ended with 0 violations.
set final_overflow_gcells 0
if {[file exists $build_dir/7_congestion_clock.rpt]} {
  set report [open $build_dir/7_congestion_clock.rpt]
  set final_overflow_gcells [regexp -all -line {^violation type:} [read $report]]
  close $report
}
lappend notes "$final_overflow_gcells gcells with overflow after the last repair route (not gated)"
if {$route_adjustment < $grt_layer_adjustment} {
  lappend misses [format "global route at adjustment %.2f, not the platform's %.2f (%d gcells with overflow at %.2f)" \
    $route_adjustment $grt_layer_adjustment $overflow_gcells $route_adjustment]
} elseif {$overflow_gcells > 0} {
  lappend misses "$overflow_gcells gcells with overflow at adjustment $route_adjustment"
}
if {$setup < $route_setup_floor_ps} {
  lappend misses [format "setup %.1f ps at SS, below %.1f ps" $setup $route_setup_floor_ps]
}
if {$hold < $route_hold_floor_ps} {
  lappend misses [format "hold %.1f ps at FF, below %.1f ps" $hold $route_hold_floor_ps]
}
if {$a1_failure ne ""} {
  lappend misses "A1 dry run failed, see 7_grt_a1.log: $a1_failure"
} else {
  foreach change [lsort [dict keys $a1_changes]] {
    if {![dict exists $a1_chosen $change]} {
      lappend misses "A1 dry run chose no spares for $change"
      continue
    }
    set row [dict get $a1_chosen $change]
    lappend notes [format "A1 %s on spare groups %s: A0 setup %s ps at SS, hold %s ps at FF; A1 estimate setup %s ps, hold %s ps" \
      $change [dict get $row groups] [dict get $row a0_setup_ss_ps] [dict get $row a0_hold_ff_ps] \
      [dict get $row setup_ss_ps] [dict get $row hold_ff_ps]]
    if {[dict get $row setup_ss_ps] < $a1_setup_floor_ps} {
      lappend misses [format "A1 %s estimated at %s ps of setup at SS, below %.1f ps" $change [dict get $row setup_ss_ps] $a1_setup_floor_ps]
    }
    if {[dict get $row hold_ff_ps] < $a1_hold_floor_ps} {
      lappend misses [format "A1 %s estimated at %s ps of hold at FF, below %.1f ps" $change [dict get $row hold_ff_ps] $a1_hold_floor_ps]
    }
  }
}
set gate [open $build_dir/7_grt_gate.txt w]
foreach note $notes { puts $gate $note }
foreach miss $misses { puts $gate "MISS $miss" }
if {![llength $misses]} { puts $gate "PASS" }
close $gate
puts [exec cat $build_dir/7_grt_gate.txt]
set gates [expr {[info exists ::env(BVJR_GATES)] ? $::env(BVJR_GATES) : "stop"}]
if {$gates ni {stop report}} { error "BVJR_GATES is $gates, not stop or report" }
if {[llength $misses]} {
  puts "global-route gate missed: [join $misses {; }]"
  if {$gates eq "stop"} {
    file rename -force $build_dir/7_grt.odb $build_dir/7_grt_rejected.odb
    error "global-route gate missed, database renamed 7_grt_rejected.odb (BVJR_GATES=report goes on)"
  }
}
