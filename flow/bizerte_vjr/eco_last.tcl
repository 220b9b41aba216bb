# bizerte_vjr last ECO step: hold endpoints that one buffer did not mend, and end-of-line
# faults at macro pins
#
# A step that sized the leaf buffers of late port registers up (BUFx12 to BUFx16f where a
# leaf stood over 26 ps after the mean at SS) ran once in run pass5f and is taken out: it
# rerouted the clock net above those leaves, and the project's skew check then read 35.7 ps
# at SS and 32.1 ps at FF, against 31.9 and 28.2 ps before it.
#
# Hold: the last ECO's second pass puts one BUFx2 before each endpoint under its 2 ps target.
# On run pass5f the two scan paths out of the ids FIFO's entry 4 (whose moved leaf buffer
# clocks them earlier) stood at -17.6 and -15.7 ps, and one buffer each left -3.1 and
# -0.4 ps at FF. Here each endpoint under the target gets a chain of buffers, one for each
# 10 ps that it lacks, where setup at SS keeps room for them.
#
# End-of-line faults: the fakeregfile macros have 24 nm square M4 pins at their west or east
# edge, 144 nm apart, with two M4 tracks between neighbours. A wire on the track next to a
# pin, within its reach of the macro's edge, ends 24 nm from the pin's end and breaks M4's
# end-of-line keep-out (25 nm). The router marks it and cannot mend it: in runs pass5c and
# pass5f the wire of u_vrd_dlp.u_store0.rdata[21], jogging on the track above the pin of
# rdata[22], came back to the same track through every marker round of the clean-up and of
# both passes of the last ECO (rounds 8 to 16 of each pass with that one marker). For each
# end-of-line marker that touches a macro pin, this step puts a temporary M4 obstruction on
# the track beside the pin, from the macro's edge out to 0.2 um, removes the wires of the
# two nets in the marker and routes them again; the obstructions are removed after the
# route and are no part of the layout.
#
# Steps in sessions of their own, as in the ECO stage (extraction rewrites wires). The edit
# step reads the parasitics that the last ECO's report step extracted from its database.
# The procedures new_buffer and place_at repeat those of flow/bizerte_vjr/eco_fix.tcl, whose
# change would make run pass5f redo both of its passes; they are to be merged before the
# next run from the global route.

source flow/bizerte_vjr/setup.tcl
if {![info exists ::env(BVJR_LAST_STEP)]} {
  foreach step {edit route report} {
    exec env BVJR_LAST_STEP=$step openroad -no_init -threads $::env(FLOW_THREADS) -exit [info script] \
      >@ stdout 2>@ stderr
  }
  exit
}
source flow/lib/openroad.tcl
source flow/lib/eco_route.tcl
set clock_tree_built 1
set step $::env(BVJR_LAST_STEP)
set reach_um 0.2
set hold_target 2.0
set hold_step 10.0
set hold_setup_room 40.0
set hold_master BUFx2_ASAP7_75t_R

if {$step eq "route"} {
  open_stage $build_dir/8_eco_last_edit.odb
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] >= 2} { incr unrouted }
  }
  set counts {}
  if {$unrouted > 0} {
    set counts [route_eco_rounds $build_dir/8_eco_last_drc.rpt 16]
  } else {
    file copy -force $build_dir/8_eco_fix_2_drc.rpt $build_dir/8_eco_last_drc.rpt
  }
  set removed 0
  # The edit step refuses a database with obstructions, so every one here is its own.
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  puts "$unrouted nets routed (round and markers: $counts), $removed obstructions removed"
  save_stage $build_dir/8_eco_last.odb
  exit
}

if {$step eq "report"} {
  open_stage $build_dir/8_eco_last.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/8_eco_last_after.spef
  read_spef $build_dir/8_eco_last_after.spef
  report_stage_timing $build_dir/8_eco_last_timing.rpt
  exit
}

if {$step ne "edit"} { error "BVJR_LAST_STEP is $step" }
open_stage $build_dir/8_eco_fix.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getObstructions]]} {
  error "8_eco_fix.odb holds [llength [$block getObstructions]] obstructions already; this step removes all that it finds"
}
set_dont_use $dont_use_cells
read_spef $build_dir/8_eco_fix_2_after.spef
report_stage_timing $build_dir/8_eco_last_before.rpt

# Markers as {type layer nets {x0 y0 x1 y1}}
set markers {}
set report [open $build_dir/8_eco_fix_2_drc.rpt]
set type ""
while {[gets $report line] >= 0} {
  if {[regexp {^violation type:\s*(\S+)} $line -> type]} continue
  # Split on spaces, not as a Tcl list, which would take the backslashes out of escaped names
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set nets [lmap source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set name
    }]
    continue
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list $type $layer $nets [list $x0 $y0 $x1 $y1]]
  }
}
close $report
puts "[llength $markers] markers after the last ECO"

# The macro pin that an end-of-line marker touches, as {iterm box}, or an empty list
proc marker_pin {layer nets box} {
  global block dbu
  lassign $box x0 y0 x1 y1
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "marker net $name is not in the block" }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set on_layer 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} { set on_layer 1 }
        }
      }
      if {!$on_layer} continue
      set shape [$iterm getBBox]
      set px0 [expr {[$shape xMin] / double($dbu)}]
      set py0 [expr {[$shape yMin] / double($dbu)}]
      set px1 [expr {[$shape xMax] / double($dbu)}]
      set py1 [expr {[$shape yMax] / double($dbu)}]
      if {$x1 >= $px0 - 0.002 && $x0 <= $px1 + 0.002 && $y1 >= $py0 - 0.002 && $y0 <= $py1 + 0.002} {
        return [list $iterm [list $px0 $py0 $px1 $py1]]
      }
    }
  }
  return {}
}

# Macro pins of a net on the given layer, as {iterm {x0 y0 x1 y1}} in um
proc macro_pins {net layer} {
  global dbu
  set found {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set on_layer 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} { set on_layer 1 }
      }
    }
    if {!$on_layer} continue
    set box [$iterm getBBox]
    lappend found [list $iterm [lmap side {xMin yMin xMax yMax} {expr {[$box $side] / double($dbu)}}]]
  }
  return $found
}

# The first run of this step put the obstruction on the one track where the marker stood,
# and the router moved the wire to the other track of the same gap, beside the next pin
# (run pass5f, rdata[21] then against rdata[23]). So both tracks of each gap beside the
# marker's pins are closed: the obstruction spans the gap between the pin and its
# neighbour on the same edge, less the minimum spacing to each, from the edge out.
set obstructions {}
set reroute {}
set spacing 0.024
foreach marker $markers {
  lassign $marker type layer nets box
  if {![string match *EolKeepOut* $type]} continue
  if {![llength [marker_pin $layer $nets $box]]} {
    puts "end-of-line marker of [join $nets {, }] on $layer at $box touches no macro pin, left to sign-off"
    continue
  }
  foreach name $nets {
    set net [$block findNet $name]
    foreach entry [macro_pins $net $layer] {
      lassign $entry iterm pin
      lassign $pin px0 py0 px1 py1
      set inst [$iterm getInst]
      set macro [$inst getBBox]
      if {abs([$macro xMin] / double($dbu) - $px0) < 0.002} {
        set ox0 [expr {$px0 - $reach_um}]
        set ox1 $px0
      } elseif {abs([$macro xMax] / double($dbu) - $px1) < 0.002} {
        set ox0 $px1
        set ox1 [expr {$px1 + $reach_um}]
      } else {
        puts "pin [$inst getName]/[[$iterm getMTerm] getName] is not on its macro's west or east edge: left to sign-off"
        continue
      }
      # Neighbouring pins of the same macro on the same edge and layer, next below and above
      set below ""
      set above ""
      foreach other [$inst getITerms] {
        if {$other eq $iterm || [$other getNet] eq "NULL"} continue
        set obox [$other getBBox]
        set oy0 [expr {[$obox yMin] / double($dbu)}]
        set oy1 [expr {[$obox yMax] / double($dbu)}]
        if {abs([$obox xMin] / double($dbu) - $px0) > 0.002} continue
        if {$oy1 <= $py0 && ($below eq "" || $oy1 > $below)} { set below $oy1 }
        if {$oy0 >= $py1 && ($above eq "" || $oy0 < $above)} { set above $oy0 }
      }
      foreach {gy0 gy1} [list $below $py0 $py1 $above] {
        if {$gy0 eq "" || $gy1 eq ""} continue
        set y0 [expr {$gy0 + $spacing}]
        set y1 [expr {$gy1 - $spacing}]
        if {$y1 <= $y0 || [dict exists $obstructions [list $ox0 $y0]]} continue
        dict set obstructions [list $ox0 $y0] [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
          [expr {round($ox0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($ox1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        puts [format "end-of-line marker of %s: %s obstruction %.3f %.3f %.3f %.3f beside %s/%s" [join $nets {, }] $layer \
          $ox0 $y0 $ox1 $y1 [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
    dict set reroute $name 1
  }
}
set obstructions [dict values $obstructions]

if {![llength $obstructions]} {
  puts "no end-of-line marker at a macro pin"
}

# Hold endpoints under the target at FF, with room at SS for their chain of buffers
# A path end lives only until the next path search, so the endpoints are read first.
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

proc new_buffer {master_name prefix} {
  global block buffer_count
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  while {[$block findInst ${prefix}_[incr buffer_count]] ne "NULL"} {}
  odb::dbInst_create $block $master ${prefix}_$buffer_count
}
proc place_at {inst x y} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set buffer_count 0
global_route -start_incremental
foreach entry $hold_pins {
  lassign $entry iterm slack setup count
  set net [$iterm getNet]
  lassign [centre_um [$iterm getInst]] x y
  $iterm disconnect
  set names {}
  for {set k 0} {$k < $count} {incr k} {
    set buffer [new_buffer $hold_master last_hold]
    set out [odb::dbNet_create $block [$buffer getName]_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    place_at $buffer $x $y
    set net $out
    lappend names [$buffer getName]
  }
  $iterm connect $net
  puts [format "hold endpoint %s/%s: %.2f ps at FF, setup %.1f ps at SS, %d buffers (%s)" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $slack $setup $count [join $names ", "]]
}

# Legalisation of the new cells; the rest stay where they are
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $placed [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set edited {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set edited [$net getName] 1 }
  }
}
set removed 0
foreach name [dict keys $edited] {
  incr removed [destroy_wire [$block findNet $name]]
}
global_route -end_incremental -congestion_report_file $build_dir/8_eco_last_congestion.rpt
foreach name [dict keys $reroute] {
  incr removed [destroy_wire [$block findNet $name]]
}
puts "[llength $hold_pins] hold endpoints buffered, [llength $obstructions] obstructions, [dict size $reroute] nets in end-of-line markers, wires of $removed nets removed"
save_stage $build_dir/8_eco_last_edit.odb
