# bizerte_vjr ECO on the routed database: timing on extracted parasitics, then the nets that
# the router's last round left with markers

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
set clock_tree_built 1
open_stage $build_dir/8_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Extracted parasitics
proc extract_and_read {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
define_process_corner -ext_model_index 0 X
extract_and_read $build_dir/8_eco_before.spef
report_stage_timing $build_dir/8_eco_before.rpt

# Nets under the markers
# The router names the nets of each marker on its srcs line.
set marker_nets {}
set markers 0
set report [open $build_dir/8_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    dict set marker_nets [string map {\\ {}} $name] 1
  }
}
close $report
puts "[dict size $marker_nets] nets under $markers markers of the last routing round"

# Cells as they stand, to find what repair changes
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Timing repair
# Setup at SS and hold at FF in func, then hold in shift with scan_en freed, as at global
# route. Repair sees the extracted parasitics of the nets that it does not touch.
set setup [worst_slack -max -scene ss]
set hold [worst_slack -min -scene ff]
puts [format "extracted: setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
global_route -start_incremental
if {$setup < 0 || $hold < 0} {
  repair_timing -setup -hold -repair_tns 100 -max_utilization [expr {$max_repair_utilization * 100}]
}
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_en]
if {[worst_slack -min -scene ff] < 0} {
  repair_timing -hold -max_utilization [expr {$max_repair_utilization * 100}]
}
read_sdc $func_sdc
detailed_placement
check_placement -verbose
global_connect

# Wires to route again
# Nets of new, resized or moved cells, and nets under the markers. Their guides stay, and
# global routing gives the new and changed nets theirs.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set marker_nets [$net getName] 1 }
  }
}
set destroyed 0
foreach name [dict keys $marker_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "$changed cells new or changed, wires of $destroyed nets removed"
global_route -end_incremental -congestion_report_file $build_dir/8_eco_congestion.rpt

# Detailed route of what was removed
if {$destroyed > 0} {
  detailed_route -output_drc $build_dir/8_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 12 -verbose 1
} else {
  close [open $build_dir/8_eco_drc.rpt w]
}
save_stage $build_dir/8_eco.odb

# Timing after the ECO
extract_and_read $build_dir/8_eco_after.spef
report_stage_timing $build_dir/8_eco_timing.rpt
