# bizerte_vjr hold after the last ECO step
#
# Each ECO step that reroutes nets moves hold by a few ps: the last step's leaf sizing for
# port-register skew (since taken out) rerouted the clock net above the release leaves and
# the alloc bank 1 low macro and left four endpoints from -3.3 to -0.1 ps at FF on its
# extraction (run pass5f). This stage changes no clock net: it
# reads the last step's parasitics, puts a chain of buffers before each endpoint under the
# 2 ps target at FF (one buffer per 10 ps lacking, where setup at SS keeps room for them),
# routes the new nets, and extracts again for its report.
#
# The buffer chain repeats the one in flow/bizerte_vjr/eco_last.tcl, whose change would make
# run pass5f redo that step; the hold code of the ECO steps is to be merged before the next
# run from the global route.

source flow/bizerte_vjr/setup.tcl
if {![info exists ::env(BVJR_HOLD_STEP)]} {
  foreach step {edit route report} {
    exec env BVJR_HOLD_STEP=$step openroad -no_init -threads $::env(FLOW_THREADS) -exit [info script] \
      >@ stdout 2>@ stderr
  }
  exit
}
source flow/lib/openroad.tcl
source flow/lib/eco_route.tcl
set clock_tree_built 1
set step $::env(BVJR_HOLD_STEP)
set hold_target 2.0
set hold_step 10.0
set hold_setup_room 40.0
set hold_master BUFx2_ASAP7_75t_R

if {$step eq "route"} {
  open_stage $build_dir/8_eco_hold_edit.odb
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] >= 2} { incr unrouted }
  }
  if {$unrouted > 0} {
    set counts [route_eco_rounds $build_dir/8_eco_hold_drc.rpt 16]
    puts "$unrouted nets routed (round and markers: $counts)"
  } else {
    file copy -force $build_dir/8_eco_last_drc.rpt $build_dir/8_eco_hold_drc.rpt
    puts "no net to route"
  }
  save_stage $build_dir/8_eco_hold.odb
  exit
}

if {$step eq "report"} {
  open_stage $build_dir/8_eco_hold.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/8_eco_hold_after.spef
  read_spef $build_dir/8_eco_hold_after.spef
  report_stage_timing $build_dir/8_eco_hold_timing.rpt
  exit
}

if {$step ne "edit"} { error "BVJR_HOLD_STEP is $step" }
open_stage $build_dir/8_eco_last.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
read_spef $build_dir/8_eco_last_after.spef
report_stage_timing $build_dir/8_eco_hold_before.rpt

# Endpoints under the target; a path end lives only until the next path search, so the
# endpoints are read first.
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -scenes ff -slack_max $hold_target \
    -group_path_count 200 -endpoint_path_count 1] {
  lappend hold_ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
}
set hold_pins {}
foreach entry $hold_ends {
  lassign $entry name slack
  set count [expr {max(1, int(ceil(($hold_target - $slack) / $hold_step)))}]
  set pin [get_pins $name]
  set setup_ends [find_timing_paths -to $pin -path_delay max -scenes ss -group_path_count 1 -endpoint_path_count 1]
  set setup [expr {[llength $setup_ends] ? [[lindex $setup_ends 0] slack] * 1e12 : 1e6}]
  if {$setup < $hold_setup_room + $count * $hold_step} {
    puts [format "hold endpoint %s: %.2f ps at FF, setup %.1f ps at SS leaves no room for %d buffers" $name $slack $setup $count]
    continue
  }
  lappend hold_pins [list [sta::sta_to_db_pin $pin] $slack $setup $count]
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
set buffer_count 0
global_route -start_incremental
set edited {}
foreach entry $hold_pins {
  lassign $entry iterm slack setup count
  set net [$iterm getNet]
  dict set edited [$net getName] 1
  set box [[$iterm getInst] getBBox]
  set names {}
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    set master [[ord::get_db] findMaster $hold_master]
    while {[$block findInst hold_end_[incr buffer_count]] ne "NULL"} {}
    set buffer [odb::dbInst_create $block $master hold_end_$buffer_count]
    set out [odb::dbNet_create $block [$buffer getName]_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $out
    lappend names [$buffer getName]
  }
  $iterm connect $net
  puts [format "hold endpoint %s/%s: %.2f ps at FF, setup %.1f ps at SS, %d buffers (%s)" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $slack $setup $count [join $names ", "]]
}

# Only the new buffers move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set removed 0
foreach name [dict keys $edited] {
  incr removed [destroy_wire [$block findNet $name]]
}
global_route -end_incremental -congestion_report_file $build_dir/8_eco_hold_congestion.rpt
puts "[llength $hold_pins] hold endpoints buffered, wires of $removed nets removed"
save_stage $build_dir/8_eco_hold_edit.odb
