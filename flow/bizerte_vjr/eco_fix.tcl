# bizerte_vjr last ECO on the cleaned routed database: the few misses that the ECO stage and
# its clean-up leave, each at its cause, on extracted parasitics
#
# Run pass5c's sign-off left, after the ECO stage and the clean-up (runs/a0_pass5.rst):
# - clock slew 71.9 ps at TT on 10 registers of the ids FIFO's entry 4, whose leaf buffer
#   stands 24 um east of them, beside the other entries' leaf buffers; sizing it up gained
#   2 ps, since the wire and not the driver sets the slew;
# - port-register skew 35.8 ps at SS (the project's check, 30 ps): 7 release output
#   registers on a leaf that also clocks one register 74 um away, whose wire slows the leaf;
# - 12 slew pins over 0.32 ns at SS on 6 nets, each with loads in two places far apart (the
#   ECO stage's wire split puts its buffer between the driver and the centre of all loads,
#   which leaves the far group at the end of a long wire);
# - hold -0.003 ps at FF on one scan input;
# - 2 end-of-line faults at the dlp store 0 macro's rdata pins, among the clean-up's last
#   router markers.
# This stage moves clock sinks that stand far from their leaf to the nearest leaf of the
# same tree, moves a clock buffer whose loads see too much slew to the centre of its loads,
# gives the far loads of a slow net a buffer of their own, puts a hold buffer in front of
# each endpoint that misses its margin, and routes those nets again together with every net
# in a marker that the clean-up left. Only new and moved cells are legalised.
#
# The stage runs in two passes. Moving a clock buffer or a sink changes its registers'
# latency, which only extraction after the route shows (run pass5f's first attempt: the
# moved ids entry-4 buffer clocked its registers earlier and 3 scan paths out of them missed
# hold by up to 17.6 ps at FF). The second pass reads the first pass's routed database
# afresh and makes the same checks, which then find hold endpoints and the markers left.
#
# Steps run in sessions of their own, as in the ECO stage: extraction rewrites the wires that
# it measures, so no session that extracts saves its database.

source flow/bizerte_vjr/setup.tcl
if {![info exists ::env(BVJR_FIX_STEP)]} {
  foreach {pass step} {1 extract 1 edit 1 route 2 extract 2 edit 2 route 2 report} {
    exec env BVJR_FIX_PASS=$pass BVJR_FIX_STEP=$step openroad -no_init -threads $::env(FLOW_THREADS) -exit [info script] \
      >@ stdout 2>@ stderr
  }
  file copy -force $build_dir/8_eco_fix_2.odb $build_dir/8_eco_fix.odb.tmp
  file rename -force $build_dir/8_eco_fix.odb.tmp $build_dir/8_eco_fix.odb
  exit
}
source flow/lib/openroad.tcl
source flow/lib/eco_route.tcl
source flow/lib/eco_sizing.tcl
set clock_tree_built 1
set step $::env(BVJR_FIX_STEP)
set pass $::env(BVJR_FIX_PASS)
# Each pass starts from the database and router markers that the one before it left
if {$pass == 1} {
  set start_odb $build_dir/8_eco_clean.odb
  set start_markers $build_dir/8_eco_clean_drc.rpt
} else {
  set start_odb $build_dir/8_eco_fix_[expr {$pass - 1}].odb
  set start_markers $build_dir/8_eco_fix_[expr {$pass - 1}]_drc.rpt
}
set prefix $build_dir/8_eco_fix_$pass

# Targets, each below the sign-off limit by a margin for the reroute
# Clock slew: the SDC's 60 ps, judged here at SS, the slowest corner.
set clock_slew_target 55.0
# Signal slew: Liberty's and the SDC's 0.32 ns at SS. A net under the limit is left alone:
# run pass5f's first attempt split nets from 290 ps up, and a buffer on the far load of an
# AO21x1 that drives a clock gate's enable cost that path 50 ps of setup.
set signal_slew_target 305.0
# A far load gets its buffer only where its worst path keeps this much setup at SS
set split_setup_room 80.0
# A clock sink farther than this from its leaf buffer loads the leaf with a wire of its own
set far_sink_um 35.0
# Loads farther than this from a slow net's driver, and beyond half its farthest load, get a
# buffer of their own
set far_load_um 30.0
# Hold at FF; a hold buffer goes only where setup at SS keeps this much after it
set hold_target 2.0
set hold_setup_room 40.0
set hold_master BUFx2_ASAP7_75t_R

if {$step eq "extract"} {
  read_db $start_odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete ${prefix}_before.spef
  write_spef ${prefix}_before.spef
  exit
}

# Route of the edited nets in the ECO stage's rounds (flow/lib/eco_route.tcl). The stall
# stop applies only while more than $few_markers markers stand: run pass5f's first attempt
# stopped at one end-of-line marker after round 11, before the rounds with higher costs.
# (The loop is that of route_eco_rounds with this one change; that file is an input of the
# global-route and ECO stages, so it is not changed here.)
set few_markers 5
if {$step eq "route"} {
  open_stage ${prefix}_edit.odb
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] >= 2} { incr unrouted }
  }
  if {$unrouted == 0} {
    puts "pass $pass: no net to route"
    file copy -force $start_markers ${prefix}_drc.rpt
    save_stage ${prefix}.odb
    exit
  }
  set counts {}
  retry_pin_access {
    set counts {}
    detailed_route -single_step_dr -output_drc ${prefix}_drc.rpt -verbose 1
    dict for {round round_step} $eco_route_rounds {
      set start [clock seconds]
      drt::step_dr {*}$round_step
      set markers [detailed_route_num_drvs]
      lappend counts $round $markers
      puts [format "pass %d routing round %d: %d markers, %d s" $pass $round $markers [expr {[clock seconds] - $start}]]
      if {$markers == 0} break
      if {[llength $counts] >= 8 && $markers > $few_markers && $markers > 0.9 * [lindex $counts end-6]} {
        puts "pass $pass routing stalled: $markers markers, [lindex $counts end-6] three rounds before"
        break
      }
    }
    drt::step_end
  }
  puts "pass $pass: $unrouted nets routed, markers after each round: $counts"
  save_stage ${prefix}.odb
  exit
}

# Worst slew (ps) at the load pins of a net at the slow corner
proc load_slew_ss {net} {
  set worst 0.0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {$pin eq ""} { error "no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]" }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Timing figures here are in the libraries' unit, ps; a path end's slack is in seconds.

# Slew over the targets, clock and signal, as a report
proc report_slews {file} {
  global clock_slew_target signal_slew_target
  set out [open $file w]
  set counts {CLOCK 0 SIGNAL 0}
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {CLOCK SIGNAL} || [net_cell_driver $net] eq "NULL"} continue
    set slew [load_slew_ss $net]
    set target [expr {$type eq "CLOCK" ? $clock_slew_target : $signal_slew_target}]
    if {$slew <= $target} continue
    dict incr counts $type
    puts $out [format "%s %s %.1f ps at SS (target %.0f)" $type [$net getName] $slew $target]
  }
  close $out
  puts "nets over the slew targets at SS: [dict get $counts CLOCK] clock, [dict get $counts SIGNAL] signal (see $file)"
}

if {$step eq "report"} {
  open_stage ${prefix}.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef ${prefix}_after.spef
  read_spef ${prefix}_after.spef
  report_stage_timing $build_dir/8_eco_fix_timing.rpt
  report_slews $build_dir/8_eco_fix_slew.rpt
  exit
}

if {$step ne "edit"} { error "BVJR_FIX_STEP is $step" }

open_stage $start_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
read_spef ${prefix}_before.spef
puts "pass $pass on $start_odb"
report_stage_timing ${prefix}_before.rpt
report_slews ${prefix}_before_slew.rpt

proc distance_um {a b} {
  lassign [centre_um $a] ax ay
  lassign [centre_um $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc place_at {inst x y} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
proc is_register_clock {iterm} {
  expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]}
}
proc load_iterms {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set edited_nets {}
set buffer_count 0
proc new_buffer {master_name prefix} {
  global block buffer_count
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  while {[$block findInst ${prefix}_[incr buffer_count]] ne "NULL"} {}
  odb::dbInst_create $block $master ${prefix}_$buffer_count
}

# All decisions are taken on the extracted timing before any edit.

# Clock leaves: buffers (not gates) that drive register clock pins and nothing else. A
# leaf's tree is the family of its name with the numbers taken out.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_cell_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set loads [load_iterms $net]
  if {![llength $loads]} continue
  set all_registers 1
  foreach load $loads { if {![is_register_clock $load]} { set all_registers 0; break } }
  if {$all_registers} { dict set leaves [$net getName] [regsub -all {[0-9]+} [[$driver getInst] getName] #] }
}

# Far clock sinks, each to the nearest other leaf of its tree
set sink_moves {}
dict for {name family} $leaves {
  set net [$block findNet $name]
  set leaf [[net_cell_driver $net] getInst]
  foreach load [load_iterms $net] {
    set reg [$load getInst]
    set d [distance_um $reg $leaf]
    if {$d <= $far_sink_um} continue
    set best ""
    set best_d 0
    dict for {other other_family} $leaves {
      if {$other eq $name || $other_family ne $family} continue
      set d_other [distance_um $reg [[net_cell_driver [$block findNet $other]] getInst]]
      if {$best eq "" || $d_other < $best_d} { set best $other; set best_d $d_other }
    }
    if {$best eq "" || $best_d >= $d} {
      puts [format "far clock sink %s: %.1f um from %s, no nearer leaf of its tree" [$reg getName] $d [$leaf getName]]
      continue
    }
    lappend sink_moves [list $load $name $best $d $best_d]
  }
}

# Clock buffers whose loads see too much slew and stand away from them
set clock_moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_cell_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set slew [load_slew_ss $net]
  if {$slew <= $clock_slew_target} continue
  set loads [lmap load [load_iterms $net] {$load getInst}]
  lassign [centroid $loads] cx cy
  lassign [centre_um [$driver getInst]] dx dy
  set off [expr {abs($cx - $dx) + abs($cy - $dy)}]
  if {$off < 8.0} {
    puts [format "clock net %s: %.1f ps at SS with its driver %.1f um from its loads' centre, left as it is" [$net getName] $slew $off]
    continue
  }
  lappend clock_moves [list [$driver getInst] $cx $cy $slew $off]
}

# Slow signal nets with a far group of loads
set split_candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [net_cell_driver $net]
  if {$driver eq "NULL"} continue
  set slew [load_slew_ss $net]
  if {$slew <= $signal_slew_target} continue
  set loads [load_iterms $net]
  set farthest 0.0
  foreach load $loads { set farthest [expr {max($farthest, [distance_um [$load getInst] [$driver getInst]])}] }
  set limit [expr {max($far_load_um, $farthest / 2.0)}]
  set far {}
  foreach load $loads {
    if {[distance_um [$load getInst] [$driver getInst]] > $limit} { lappend far $load }
  }
  if {![llength $far]} {
    puts [format "signal net %s: %.1f ps at SS with every load within %.1f um of its driver, left as it is" [$net getName] $slew $limit]
    continue
  }
  lappend split_candidates [list $net $driver $far $slew $farthest]
}
# A path end lives only until the next path search, so each slack is read at once.
set far_splits {}
foreach candidate $split_candidates {
  lassign $candidate net driver far slew farthest
  set room 1e6
  foreach load $far {
    set ends [find_timing_paths -through [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
      -path_delay max -scenes ss -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} { set room [expr {min($room, [[lindex $ends 0] slack] * 1e12)}] }
  }
  if {$room < $split_setup_room} {
    puts [format "signal net %s: %.1f ps at SS, its far loads' paths keep %.1f ps of setup, no room for a buffer" [$net getName] $slew $room]
    continue
  }
  lappend far_splits [list $net $driver $far $slew $farthest]
}

# Hold endpoints under the target at FF, with room for a buffer at SS
# A path end lives only until the next path search, so the endpoints are read first.
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -scenes ff -slack_max $hold_target \
    -group_path_count 200 -endpoint_path_count 1] {
  lappend hold_ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
}
set hold_pins {}
foreach entry $hold_ends {
  lassign $entry name slack
  set pin [get_pins $name]
  set setup_ends [find_timing_paths -to $pin -path_delay max -scenes ss -group_path_count 1 -endpoint_path_count 1]
  set setup [expr {[llength $setup_ends] ? [[lindex $setup_ends 0] slack] * 1e12 : 1e6}]
  if {$setup < $hold_setup_room} {
    puts [format "hold endpoint %s: %.2f ps at FF, setup %.1f ps at SS leaves no room for a buffer" $name $slack $setup]
    continue
  }
  lappend hold_pins [list [sta::sta_to_db_pin $pin] $slack $setup]
}

# Edits
# The global router watches the edits from here, so that it routes the new nets.
global_route -start_incremental
foreach move $sink_moves {
  lassign $move load from to d d_to
  set reg [$load getInst]
  $load disconnect
  $load connect [$block findNet $to]
  dict set edited_nets $from 1
  dict set edited_nets $to 1
  puts [format "clock sink %s: %.1f um from the driver of %s, now on %s at %.1f um" [$reg getName] $d $from $to $d_to]
}
foreach move $clock_moves {
  lassign $move inst cx cy slew off
  place_at $inst $cx $cy
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { dict set edited_nets [[$iterm getNet] getName] 1 }
  }
  puts [format "clock buffer %s: %.1f ps at SS at its loads, moved %.1f um to their centre (%.1f, %.1f)" \
    [$inst getName] $slew $off $cx $cy]
}
foreach split $far_splits {
  lassign $split net driver far slew farthest
  set load_count [llength [load_iterms $net]]
  set parts [size_parts [[[$driver getInst] getMaster] getName]]
  set flavour [expr {[llength $parts] && [lindex $parts 2] ne "_ASAP7_75t_SL" ? [lindex $parts 2] : "_ASAP7_75t_R"}]
  set buffer [new_buffer BUFx4$flavour far_buffer]
  set driven [odb::dbNet_create $block [$buffer getName]_net]
  foreach load $far {
    $load disconnect
    $load connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  lassign [centroid [lmap load $far {$load getInst}]] fx fy
  lassign [centre_um [$driver getInst]] dx dy
  place_at $buffer [expr {($fx + $dx) / 2.0}] [expr {($fy + $dy) / 2.0}]
  dict set edited_nets [$net getName] 1
  dict set edited_nets [$driven getName] 1
  puts [format "signal net %s: %.1f ps at SS, %d of %d loads beyond %.1f um (farthest %.1f um) now on %s" [$net getName] $slew \
    [llength $far] $load_count [expr {max($far_load_um, $farthest / 2.0)}] $farthest [$buffer getName]]
}
foreach entry $hold_pins {
  lassign $entry iterm slack setup
  set net [$iterm getNet]
  set buffer [new_buffer $hold_master fix_hold]
  set driven [odb::dbNet_create $block [$buffer getName]_net]
  $iterm disconnect
  $iterm connect $driven
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  lassign [centre_um [$iterm getInst]] x y
  place_at $buffer $x $y
  dict set edited_nets [$net getName] 1
  dict set edited_nets [$driven getName] 1
  puts [format "hold endpoint %s/%s: %.2f ps at FF, setup %.1f ps at SS, buffered by %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $slack $setup [$buffer getName]]
}
puts "[llength $sink_moves] clock sinks moved, [llength $clock_moves] clock buffers moved, [llength $far_splits] nets split, [llength $hold_pins] hold buffers"

# Legalisation of new and moved cells; the rest stay where they are
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [$inst getLocation]} {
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set edited_nets [$net getName] 1 }
  }
}

# Wires of the edited nets go; the global router gives them guides.
set removed 0
foreach name [dict keys $edited_nets] {
  incr removed [destroy_wire [$block findNet $name]]
}
global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt

# Nets in the clean-up's last markers lose their wires too and keep their guides.
set marker_nets {}
set report [open $start_markers]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  # Split on spaces, not as a Tcl list, which would take the backslashes out of escaped names
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "marker net $name of $start_markers is not in the block" }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set marker_nets $name 1
  }
}
close $report
foreach name [dict keys $marker_nets] {
  incr removed [destroy_wire [$block findNet $name]]
}
puts "$changed cells new or moved, [dict size $edited_nets] nets edited, [dict size $marker_nets] nets in the last markers, wires of $removed nets removed"
save_stage ${prefix}_edit.odb
