# bizerte_vjr ECO on the routed database: timing on extracted parasitics, then the changed
# nets and the markers that the route stage left

source flow/bizerte_vjr/setup.tcl

# Steps
# Each step runs in a session of its own, started from this one, which holds no database.
# On run pass1's database at 3 threads, the router's first round passed 13.8 GB beside the
# repair's timing data, and in a session of its own it peaked at 12.8 GB. Extraction
# rewrites the wires that it measures, and the rewrite can leave shorts and spacing markers
# on a clean route, so no session that extracts saves its database.
if {![info exists ::env(BVJR_ECO_STEP)]} {
  foreach step {extract repair route report} {
    exec env BVJR_ECO_STEP=$step openroad -no_init -threads $::env(FLOW_THREADS) -exit [info script] \
      >@ stdout 2>@ stderr
  }
  exit
}
source flow/lib/openroad.tcl
source flow/lib/eco_route.tcl
source flow/lib/eco_sizing.tcl
set clock_tree_built 1
set step $::env(BVJR_ECO_STEP)

# Extracted parasitics of the routed database
if {$step eq "extract"} {
  read_db $build_dir/8_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $build_dir/8_eco_before.spef
  write_spef $build_dir/8_eco_before.spef
  exit
}

# Markers of the route stage
set route_markers 0
set report [open $build_dir/8_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr route_markers }
}
close $report

# Detailed route of the repaired database
# BVJR_ECO_ROUTE_END_ITER caps the rounds, for a trial on a scratch database. A signal net
# of two pins or more without wires is one that the repair step changed.
if {$step eq "route"} {
  read_db $build_dir/8_eco_repair.odb
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] >= 2} { incr unrouted }
  }
  set end_round 16
  if {[info exists ::env(BVJR_ECO_ROUTE_END_ITER)] && $::env(BVJR_ECO_ROUTE_END_ITER) ne ""} {
    set end_round $::env(BVJR_ECO_ROUTE_END_ITER)
  }
  if {$unrouted > 0 || $route_markers > 0} {
    set counts [route_eco_rounds $build_dir/8_eco_drc.rpt $end_round]
    puts "markers: $route_markers after the route stage, [lindex $counts end] after the ECO (round and markers: $counts)"
  } else {
    close [open $build_dir/8_eco_drc.rpt w]
  }
  save_stage $build_dir/8_eco.odb
  exit
}

# Timing after the ECO
if {$step eq "report"} {
  open_stage $build_dir/8_eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/8_eco_after.spef
  read_spef $build_dir/8_eco_after.spef
  report_stage_timing $build_dir/8_eco_timing.rpt
  exit
}

if {$step ne "repair"} { error "BVJR_ECO_STEP is $step" }

# Repair on the extracted parasitics
open_stage $build_dir/8_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
read_spef $build_dir/8_eco_before.spef
report_stage_timing $build_dir/8_eco_before.rpt
puts "$route_markers markers after the route stage"

# Pins of each net as they stand
# A net keeps its wire through the ECO when every pin on it is the same pin of a cell in the
# same place with the same pin shapes, as after a Vt swap. Equal pin shapes get one number.
set shape_numbers {}
set pin_numbers {}
proc pin_shape {mterm} {
  global shape_numbers pin_numbers
  set pin [[$mterm getMaster] getName]/[$mterm getName]
  if {[dict exists $pin_numbers $pin]} { return [dict get $pin_numbers $pin] }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend boxes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shape [lsort $boxes]
  if {![dict exists $shape_numbers $shape]} { dict set shape_numbers $shape [dict size $shape_numbers] }
  dict set pin_numbers $pin [dict get $shape_numbers $shape]
  return [dict get $pin_numbers $pin]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    lappend pins [list [$inst getName]/[$mterm getName] [$inst getLocation] [$inst getOrient] [pin_shape $mterm]]
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

# Wires kept through repair
# The global router takes up every net that repair touches, even for a Vt swap or for a
# move that repair then takes back, and removes its wires. A copy of each wire is kept
# outside its net and put back after repair where the net's pins are as they were.
set kept {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set copy [odb::dbWire_create $block]
  $copy append $wire
  dict set kept [$net getName] [list $copy [net_pins $net]]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "wires of [dict size $kept] nets kept"

# Timing repair
# Setup at SS and hold at FF in func, then hold in shift with scan_en freed, as at global
# route. Repair sees the extracted parasitics of the nets that it does not touch.
# BVJR_ECO_REPAIR_TNS lowers the share of failing endpoints repaired, for a trial on a
# scratch database.
set setup [worst_slack -max -scene ss]
set hold [worst_slack -min -scene ff]
puts [format "extracted: setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
set repair_tns 100
if {[info exists ::env(BVJR_ECO_REPAIR_TNS)] && $::env(BVJR_ECO_REPAIR_TNS) ne ""} {
  set repair_tns $::env(BVJR_ECO_REPAIR_TNS)
}

# Setup repair swaps Vt, sizes, swaps pins and clones only. On a routed block the global
# router routes none of the routed nets, and the guides that it saved miss pins whose access
# points detailed routing put in another gcell. The buffer and unbuffer moves build a net's
# tree from its global route, and a tree that misses a pin stops repair with RSZ-0074 (run
# pass1: net _001786_, one of three loads found). The moves kept build no such tree. Hold
# buffers go on load pins and need none either.
set setup_moves vt_swap,sizeup,swap,clone
# Run pass3's repair reached +0.4 ps of setup, and the reroute of its 201 nets then lost
# 7 ps, so repair aims above zero by margins that cover such a loss.
set eco_setup_margin 10.0
set eco_hold_margin 4.0
global_route -start_incremental
if {$setup < $eco_setup_margin} {
  repair_timing -setup -sequence $setup_moves -repair_tns $repair_tns -setup_margin $eco_setup_margin \
    -max_utilization [expr {$max_repair_utilization * 100}]
}

# Slew
# Run pass3 left 184 pins over the 0.32 ns slew limit at SS after routing. repair_design
# stops here with RSZ-0074 as the buffering moves of repair_timing do (net12203 of run
# pass3, one of three loads found on its global route), so slew is repaired by sizing
# alone: each driver of a net whose loads see more than $eco_slew_target ps at SS steps up
# one drive strength, in up to three passes. Nets that a step cannot mend (a driver at its
# family's largest usable size) are counted in the log and stay for sign-off to judge.
set eco_slew_target 300.0
lassign [size_for_slew $eco_slew_target 3 $dont_use_cells] slew_resized slew_left slew_worst
puts [format "slew: %d drivers stepped up, %d nets still over %.0f ps (worst %.1f ps)" \
  $slew_resized $slew_left $eco_slew_target $slew_worst]

# Clock drivers for slew
# A routed clock net can load its driver more than the estimate of the clock stage did (run
# pass3: 72.7 ps at TT at an ids FIFO entry, 9 clock pins over the SDC's 60 ps). A buffer or
# gate of the tree whose loads see more than $clock_slew_target ps at SS steps up one size.
set clock_steps {BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx4f BUFx5 BUFx5 BUFx6f BUFx6f BUFx8 BUFx8 BUFx10
  BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24 ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
set clock_sized 0
foreach inst [$block getInsts] {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} continue
  if {![dict exists $clock_steps $size]} continue
  set worst 0.0
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {$pin in {"" NULL}} { error "no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]" }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $clock_slew_target} continue
  set master "[dict get $clock_steps $size]$flavour"
  puts [format "%s: %.1f ps at its loads, now %s" [$inst getName] $worst $master]
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr clock_sized
}
puts "sized up $clock_sized clock drivers"

if {[worst_slack -min -scene ff] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization [expr {$max_repair_utilization * 100}]
}
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_en]
if {[worst_slack -min -scene ff] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization [expr {$max_repair_utilization * 100}]
}
read_sdc $func_sdc

# Hold buffers took back some setup on a copy of run pass3 (-3.3 ps after them), so setup
# is repaired once more with the same moves.
if {[worst_slack -max -scene ss] < 0} {
  repair_timing -setup -sequence $setup_moves -repair_tns $repair_tns -setup_margin $eco_setup_margin \
    -max_utilization [expr {$max_repair_utilization * 100}]
}
puts [format "after repair: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

# Legalisation
# Cells that repair left alone are locked, so that only new and resized cells move and no
# neighbour's wires are opened.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires to route again
# Nets whose pins changed lose their wires, and global routing gives them guides. The kept
# copies go back on the other nets that repair left without wires, after global routing, so
# that it does not take them up again.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $kept $name] && [lindex [dict get $kept $name] 1] eq [net_pins $net]} continue
  incr moved [destroy_wire $net]
}
global_route -end_incremental -congestion_report_file $build_dir/8_eco_congestion.rpt
set restored 0
# A copy outside any net warns when destroyed (ODB-0062).
suppress_message ODB 62
dict for {name entry} $kept {
  lassign $entry copy pins
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && $pins eq [net_pins $net]} {
    $copy attach $net
    incr restored
  } else {
    odb::dbWire_destroy $copy
  }
}
unsuppress_message ODB 62
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  lappend unrouted [$net getName]
}
puts "$changed cells new or changed, wires of $moved nets with changed pins removed, $restored wires put back, [llength $unrouted] nets to route"
set out [open $build_dir/8_eco_nets.txt w]
puts $out [join [lsort $unrouted] \n]
close $out

save_stage $build_dir/8_eco_repair.odb
