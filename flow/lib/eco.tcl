# ECO procedures on a routed block, shared by the ECO stages and revision A1
#
# Times are in the libraries' unit (ps) unless a name says otherwise; a path end's slack is in
# seconds. Lengths are in um.

# Router markers
# A report holds one entry per marker: its type line, its sources and its box.
proc marker_count {report} {
  if {![file exists $report]} { error "no marker report $report" }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $file
  return $count
}

# Markers as {type layer nets {x0 y0 x1 y1}}
proc read_markers {report} {
  if {![file exists $report]} { error "no marker report $report" }
  set markers {}
  set type ""
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type:\s*(\S+)} $line -> type]} {
      set nets {}
      continue
    }
    # Split on spaces, not as a Tcl list, which would take the backslashes out of escaped names
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} { lappend nets $name }
      }
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer $nets [list $x0 $y0 $x1 $y1]]
    }
  }
  close $file
  if {[llength $markers] != [marker_count $report]} {
    error "$report: [marker_count $report] markers, [llength $markers] read with a box"
  }
  return $markers
}

# Signal nets named in a marker report
proc marker_nets {report} {
  set block [ord::get_db_block]
  set names {}
  foreach marker [read_markers $report] {
    foreach name [lindex $marker 2] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "marker net $name of $report is not in the block" }
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set names $name 1
    }
  }
  dict keys $names
}

# Wires
proc destroy_wire {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return 0 }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}

# Signal nets of two pins or more without wires
proc unrouted_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] >= 2} { incr count }
  }
  return $count
}

# Runs a routing command, retrying after DRT-1231
# An ECO's route on a routed block can stop with DRT-1231 (a pin without access point) on a
# net that the ECO did not touch. The wires of that pin's net are destroyed and the route
# runs again, three times at most. The error carries only its code, so the pins are read
# from the log.
proc retry_pin_access {script} {
  set block [ord::get_db_block]
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [lsort -unique [lmap {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]]
    if {$message ne "DRT-1231" || ![llength $pins] || [incr attempts] > 3} { error $message }
    foreach pin $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} { error "DRT-1231 names $pin, which is not in the block" }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {![destroy_wire $net]} { error "DRT-1231 at $pin, whose net has no wires to remove" }
      puts "DRT-1231 at $pin: wires of [$net getName] removed, routing again"
    }
  }
}

proc route_eco {args} {
  retry_pin_access [list detailed_route {*}$args]
}

# Rounds of the router's schedule for an ECO, as {size offset maze_end_iter drc_cost
# marker_cost fixed_shape_cost marker_decay ripup_mode follow_guide} (FlexDR, costs with
# ROUTESHAPECOST 8 and MARKERCOST 32; ripup mode 0 takes the nets in markers, 1 every net of
# a clip, 3 the nets without wires).
# Round 0 routes only the nets without wires and keeps every other wire, as the router does
# for its first rounds on a routed block; it also builds the router's boundary pins, without
# which a rip-up round stopped in initDR_mergeBoundaryPin (run pass5c). Rounds 1 and 2 are the
# router's own rip-up rounds, taken only when the marker rounds stall with many markers left:
# on run pass5 those rounds stalled at 3,006 markers among the ECO's new cells, and rip-up
# rounds took them to 51. Rounds 3 to 16 take the markers and the nets in them. The table ends
# before round 17, which rips up every net of its clips.
set eco_first_round {7 0 3 8 0 8 0.95 3 1}
set eco_ripup_rounds {
  1  {7 -2 8  8 32  8 0.95 1 1}
  2  {7 -5 8  8 32  8 0.95 1 1}
}
set eco_marker_rounds {
  3  {7  0 8  8 32 16 0.95 0 0}
  4  {7 -1 8  8 32 16 0.95 0 0}
  5  {7 -2 8  8 32 16 0.95 0 0}
  6  {7 -3 8  8 32 16 0.95 0 0}
  7  {7 -4 8  8 32 16 0.95 0 0}
  8  {7 -5 8  8 32 16 0.95 0 0}
  9  {7 -6 8  8 32 16 0.95 0 0}
  10 {7  0 8 16 32 24 0.95 0 0}
  11 {7 -1 8 16 32 24 0.95 0 0}
  12 {7 -2 8 16 32 24 0.95 0 0}
  13 {7 -3 8 16 32 24 0.95 0 0}
  14 {7 -4 8 16 32 24 0.95 0 0}
  15 {7 -5 8 16 32 32 0.95 0 0}
  16 {7 -6 8 16 32 32 0.95 0 0}
}

# Marker rounds from the given table with the stall stop: routing ends when no marker is
# left, after end_round, or when three rounds in a row have not removed a tenth of the
# markers while more than few_markers stand. Run pass5f stopped at one end-of-line marker
# after round 11 without the last condition, before the rounds with higher costs. Returns
# {round markers ...}.
proc run_marker_rounds {rounds end_round few_markers label} {
  set counts {}
  dict for {round step} $rounds {
    if {$round > $end_round} break
    set start [clock seconds]
    drt::step_dr {*}$step
    set markers [detailed_route_num_drvs]
    lappend counts $round $markers
    puts [format "%s round %d: %d markers, %d s" $label $round $markers [expr {[clock seconds] - $start}]]
    if {$markers == 0} break
    if {[llength $counts] >= 8 && $markers > $few_markers && $markers > 0.9 * [lindex $counts end-6]} {
      puts "$label stalled: $markers markers, [lindex $counts end-6] three rounds before"
      break
    }
  }
  return $counts
}

# Detailed route of an ECO, one round at a time: the first round, the marker rounds, and the
# rip-up rounds with a second set of marker rounds when more than ripup_above markers stand
# after the first set. Returns {round markers ...} of every round run.
proc route_eco_rounds {drc_report end_round {few_markers 5} {ripup_above 50}} {
  global eco_first_round eco_ripup_rounds eco_marker_rounds
  set counts {}
  retry_pin_access {
    set counts {}
    detailed_route -single_step_dr -output_drc $drc_report -verbose 1
    drt::step_dr {*}$eco_first_round
    lappend counts 0 [detailed_route_num_drvs]
    puts "ECO routing round 0: [lindex $counts end] markers"
    if {[lindex $counts end] > 0} {
      lappend counts {*}[run_marker_rounds $eco_marker_rounds $end_round $few_markers "ECO routing"]
    }
    if {[lindex $counts end] > $ripup_above} {
      lappend counts {*}[run_marker_rounds $eco_ripup_rounds $end_round 0 "ECO rip-up"]
      lappend counts {*}[run_marker_rounds $eco_marker_rounds $end_round $few_markers "ECO routing after rip-up"]
    }
    drt::step_end
  }
  return $counts
}

# Placement
# The master and location of every instance, to tell new, resized and moved cells afterwards
proc placement_snapshot {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $placed
}

proc changed_insts {placed} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalises the cells that are new, resized or moved since the snapshot; every other cell is
# locked, so that no neighbour moves and opens its wires.
proc legalise_changed {placed} {
  set locked {}
  set changed [llength [changed_insts $placed]]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
  return $changed
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc distance_um {a b} {
  lassign [centre_um $a] ax ay
  lassign [centre_um $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# A new buffer named prefix_N, with the first N not in use
proc new_buffer {master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set number 0
  while {[$block findInst ${prefix}_[incr number]] ne "NULL"} {}
  odb::dbInst_create $block $master ${prefix}_$number
}

# Puts a new buffer between a net and the given load pins, at x y, and returns it
proc buffer_loads {net loads master_name prefix x y} {
  set buffer [new_buffer $master_name $prefix]
  set driven [odb::dbNet_create [ord::get_db_block] [$buffer getName]_net]
  foreach load $loads {
    $load disconnect
    $load connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  place_at $buffer $x $y
  return $buffer
}

# Wires kept through an edit
# The global router takes up every net that an edit or repair touches, even for a Vt swap or
# a move that repair takes back, and removes its wires. A copy of each wire is kept outside
# its net and put back after the edit where the net's pins are as they were. Equal pin shapes
# get one number, so that a Vt swap keeps its nets' wires.
set pin_shape_numbers {}
set pin_numbers {}
proc pin_shape {mterm} {
  global pin_shape_numbers pin_numbers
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
  if {![dict exists $pin_shape_numbers $shape]} { dict set pin_shape_numbers $shape [dict size $pin_shape_numbers] }
  dict set pin_numbers $pin [dict get $pin_shape_numbers $shape]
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

proc keep_wires {} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set copy [odb::dbWire_create [ord::get_db_block]]
    $copy append $wire
    dict set kept [$net getName] [list $copy [net_pins $net]]
  }
  return $kept
}

# After the edits: nets whose pins changed lose their wires and get guides from the global
# router, and the kept copies go back on the nets that lost theirs with their pins unchanged.
# Returns {removed restored}.
proc reroute_changed_nets {kept congestion_report} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $kept $name] && [lindex [dict get $kept $name] 1] eq [net_pins $net]} continue
    incr removed [destroy_wire $net]
  }
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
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
  list $removed $restored
}

# Timing at pins
proc load_iterms {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} { error "no timing pin for $name" }
  return $pin
}

# Worst slew at the input pins that a net drives, over the scenes given (all loaded ones by
# default)
proc net_load_slew {net {scenes {}}} {
  set worst 0.0
  foreach load [load_iterms $net] {
    set pin [timing_pin $load]
    if {![llength $scenes]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      continue
    }
    foreach scene $scenes {
      foreach vertex [sta::Pin_vertices $pin] {
        if {$vertex eq "NULL"} continue
        foreach edge {rise fall} {
          set value [sta::Vertex_slew_scenes_string $vertex $edge [sta::find_scene $scene] max 0 3]
          set worst [expr {max($worst, $value)}]
        }
      }
    }
  }
  return $worst
}

# Output pin of a net's standard-cell driver, or NULL
proc net_cell_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { return NULL }
    return $iterm
  }
  return NULL
}

# Worst setup slack at SS, in ps, of the paths through a pin (1e6 without one)
proc setup_through {pin} {
  set ends [find_timing_paths -through $pin -path_delay max -scenes ss -group_path_count 1 -endpoint_path_count 1]
  expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}
}

proc setup_to {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -scenes ss -group_path_count 1 -endpoint_path_count 1]
  expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}
}

# Nets over the slew targets at SS, clock and signal, as a report
proc report_slews {file clock_target signal_target} {
  set out [open $file w]
  set counts {CLOCK 0 SIGNAL 0}
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {CLOCK SIGNAL} || [net_cell_driver $net] eq "NULL"} continue
    set slew [net_load_slew $net ss]
    set target [expr {$type eq "CLOCK" ? $clock_target : $signal_target}]
    if {$slew <= $target} continue
    dict incr counts $type
    puts $out [format "%s %s %.1f ps at SS (target %.0f)" $type [$net getName] $slew $target]
  }
  close $out
  puts "nets over the slew targets at SS: [dict get $counts CLOCK] clock, [dict get $counts SIGNAL] signal (see $file)"
  expr {[dict get $counts CLOCK] + [dict get $counts SIGNAL]}
}

# Hold
# Endpoints under target at FF in the mode loaded, as {pin_name slack}. A path end lives only
# until the next path search, so the endpoints are read first. find_timing_paths takes
# -slack_max in the user's time unit, the SDC's ps, and a path end gives its slack in seconds.
# Given the target in seconds, the search returned only the endpoints below zero (release 1.1
# run, ECO pass 2: two endpoints buffered, hold 0.1 ps afterwards against the 8 ps target), so
# an empty list with the worst hold under the target stops the pass.
proc hold_ends {target} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes ff -slack_max $target \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
  set worst [worst_slack -min -scene ff]
  if {![llength $ends] && $worst < $target} {
    error [format "hold_ends: no endpoint under %.1f ps found, while the worst hold at FF is %.2f ps" $target $worst]
  }
  return $ends
}

# A chain of buffers before each endpoint, one per step ps that it lacks, where setup at SS
# keeps setup_room plus step for each buffer. Returns the chains as {iterm slack count}.
proc plan_hold_chains {ends target step setup_room} {
  set chains {}
  foreach entry $ends {
    lassign $entry name slack
    set count [expr {max(1, int(ceil(($target - $slack) / $step)))}]
    set pin [get_pins $name]
    set setup [setup_to $pin]
    if {$setup < $setup_room + $count * $step} {
      puts [format "hold endpoint %s: %.2f ps at FF, setup %.1f ps at SS leaves no room for %d buffers" $name $slack $setup $count]
      continue
    }
    lappend chains [list [sta::sta_to_db_pin $pin] $slack $setup $count]
  }
  return $chains
}

proc insert_hold_chains {chains master prefix} {
  foreach chain $chains {
    lassign $chain iterm slack setup count
    set net [$iterm getNet]
    lassign [centre_um [$iterm getInst]] x y
    $iterm disconnect
    set names {}
    for {set k 0} {$k < $count} {incr k} {
      set buffer [new_buffer $master $prefix]
      set out [odb::dbNet_create [ord::get_db_block] [$buffer getName]_net]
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
  llength $chains
}

# Clock tree
proc is_register_clock {iterm} {
  expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]}
}

# Leaf nets: clock nets driven by a buffer that drive register clock pins and nothing else,
# as a dict from net name to the net at the head of its tree
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_cell_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set loads [load_iterms $net]
    if {![llength $loads]} continue
    set all_registers 1
    foreach load $loads { if {![is_register_clock $load]} { set all_registers 0; break } }
    if {$all_registers} { dict set leaves [$net getName] [clock_root $net] }
  }
  return $leaves
}

# Net at the head of a clock net's tree: up through the tree's buffers and inverters to a
# clock gate's output or a port. Leaves with the same head share one tree, and only they may
# trade sinks; a family taken from the buffers' names put the leaves of the eight gates of
# a dispatch FIFO in one.
proc clock_root {net} {
  while 1 {
    set driver [net_cell_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return [$net getName] }
    set net $input
  }
}

# Clock sinks farther than reach from their leaf buffer, each with the nearest leaf of the
# same tree that is nearer, as {iterm from to distance new_distance}
proc far_clock_sinks {reach} {
  set block [ord::get_db_block]
  set leaves [clock_leaves]
  set moves {}
  dict for {name family} $leaves {
    set leaf [[net_cell_driver [$block findNet $name]] getInst]
    foreach load [load_iterms [$block findNet $name]] {
      set register [$load getInst]
      set distance [distance_um $register $leaf]
      if {$distance <= $reach} continue
      set best ""
      set best_distance 0
      dict for {other other_family} $leaves {
        if {$other eq $name || $other_family ne $family} continue
        set other_distance [distance_um $register [[net_cell_driver [$block findNet $other]] getInst]]
        if {$best eq "" || $other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq "" || $best_distance >= $distance} {
        puts [format "far clock sink %s: %.1f um from %s, no nearer leaf of its tree" [$register getName] $distance [$leaf getName]]
        continue
      }
      lappend moves [list $load $name $best $distance $best_distance]
    }
  }
  return $moves
}

# Clock buffers whose loads see more than target at SS and that stand more than off_limit
# from their loads' centre, as {inst x y slew off}
proc far_clock_buffers {target off_limit} {
  set moves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_cell_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set slew [net_load_slew $net ss]
    if {$slew <= $target} continue
    lassign [centroid [lmap load [load_iterms $net] {$load getInst}]] cx cy
    lassign [centre_um [$driver getInst]] dx dy
    set off [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$off < $off_limit} {
      puts [format "clock net %s: %.1f ps at SS with its driver %.1f um from its loads' centre, left as it is" [$net getName] $slew $off]
      continue
    }
    lappend moves [list [$driver getInst] $cx $cy $slew $off]
  }
  return $moves
}

# Clock drivers of the tree whose loads see more than target at SS step up one size. A driver
# of other clock buffers is left as it is: a new master changes its pins, so its nets lose
# their wires and are routed again, and in run rel12b passes 2 and 3 stepped the branch driver
# clkbuf_5_19__f_clk_regs from BUFx12 to BUFx24, whose rerouted net (111.5 um, 27.2 um of it
# on M2) took its far load from 55.5 to 73.0 ps at SS; on the final wires the size itself
# made 6.5 ps of difference. Branch nets are mended on the global routes
# (flow/lib/clock_balance.tcl).
set clock_steps {BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx4f BUFx5 BUFx5 BUFx6f BUFx6f BUFx8 BUFx8 BUFx10
  BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24 ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
proc size_clock_drivers {target} {
  global clock_steps
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} continue
    if {![dict exists $clock_steps $size]} continue
    set worst [net_load_slew [$output getNet] ss]
    if {$worst <= $target} continue
    set branch 0
    foreach load [load_iterms [$output getNet]] {
      if {![is_register_clock $load]} { set branch 1 }
    }
    if {$branch} {
      puts [format "%s: %.1f ps at its loads, left as it is (it drives clock buffers or gates)" [$inst getName] $worst]
      continue
    }
    set master "[dict get $clock_steps $size]$flavour"
    puts [format "%s: %.1f ps at its loads, now %s" [$inst getName] $worst $master]
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr sized
  }
  return $sized
}

# Sizing for slew
# repair_design stops with RSZ-0074 on a routed database (its buffering builds a net's tree
# from a global route that misses pins), so slew is repaired by sizing and by buffers made in
# the database: the driver of a net whose loads see more than the target steps up one drive
# strength in its own family, flavour and pin names.

# Drive strength of an ASAP7 size suffix: p33 is 0.33, 1p5 is 1.5, and a trailing f (the
# kit's faster buffer of the same strength) ranks just above its plain twin.
proc size_value {size} {
  set fast [string match *f $size]
  set number [string map {p .} [string trimright $size f]]
  if {[string index $number 0] eq "."} { set number 0$number }
  expr {$number + ($fast ? 0.1 : 0.0)}
}

# Family, size and flavour of a master's name, or an empty list for a name of another form
proc size_parts {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)(_ASAP7_75t_[A-Z]+)$} $name -> family size flavour]} {
    return {}
  }
  list $family $size $flavour
}

proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend pins [$mterm getName]
  }
  lsort $pins
}

# The next larger usable master of the same family, flavour and pins, or an empty string.
# dont_use is a list of glob patterns.
proc next_size {master dont_use} {
  set parts [size_parts [$master getName]]
  if {![llength $parts]} { return "" }
  lassign $parts family size flavour
  set value [size_value $size]
  set pins [master_pins $master]
  set best ""
  set best_value 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set candidate_parts [size_parts $name]
      if {![llength $candidate_parts]} continue
      lassign $candidate_parts candidate_family candidate_size candidate_flavour
      if {$candidate_family ne $family || $candidate_flavour ne $flavour} continue
      set candidate_value [size_value $candidate_size]
      if {$candidate_value <= $value} continue
      if {$best ne "" && $candidate_value >= $best_value} continue
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} { set barred 1; break }
      }
      if {$barred || [master_pins $candidate] ne $pins} continue
      set best $candidate
      set best_value $candidate_value
    }
  }
  return $best
}

# A BUFx4 of the driver's flavour (RVT for SLVT, whose share is limited) for the loads of a
# slow net that sizing cannot mend. The loads farther from the driver than half its farthest
# load, and beyond far_load_um, get the buffer halfway between the driver and their centre,
# so that the far group is not left at the end of a long wire (run pass5c: a buffer at the
# centre of all loads left one load 175 um away at 0.445 ns). A net with no such far group
# has every load taken over by a buffer halfway to their centre. Returns the buffer.
proc split_slow_net {net far_load_um} {
  set driver [net_cell_driver $net]
  set inst [$driver getInst]
  set parts [size_parts [[$inst getMaster] getName]]
  set flavour [expr {[llength $parts] && [lindex $parts 2] ne "_ASAP7_75t_SL" ? [lindex $parts 2] : "_ASAP7_75t_R"}]
  set loads [load_iterms $net]
  if {![llength $loads]} { error "net [$net getName] has no loads to buffer" }
  set farthest 0.0
  foreach load $loads { set farthest [expr {max($farthest, [distance_um [$load getInst] $inst])}] }
  set limit [expr {max($far_load_um, $farthest / 2.0)}]
  set far {}
  foreach load $loads {
    if {[distance_um [$load getInst] $inst] > $limit} { lappend far $load }
  }
  if {![llength $far]} { set far $loads }
  lassign [centroid [lmap load $far {$load getInst}]] fx fy
  lassign [centre_um $inst] dx dy
  set buffer [buffer_loads $net $far BUFx4$flavour slew_buffer [expr {($fx + $dx) / 2.0}] [expr {($fy + $dy) / 2.0}]]
  puts [format "net %s: %d of %d loads (farthest %.1f um) now on %s" [$net getName] [llength $far] [llength $loads] \
    $farthest [$buffer getName]]
  return $buffer
}

# Steps up the drivers of signal nets whose loads see more than target at SS, or splits the
# nets whose driver cannot step or stepped already and whose far loads keep split_room of
# setup, for at most passes rounds. Returns {changed left worst_left}.
proc size_for_slew {target passes dont_use far_load_um split_room} {
  set block [ord::get_db_block]
  set changed 0
  set stepped_drivers {}
  set refused {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [dict exists $refused [$net getName]]} continue
      set driver [net_cell_driver $net]
      if {$driver eq "NULL"} continue
      set slew [net_load_slew $net ss]
      if {$slew > $target} { lappend over [list $net $driver $slew] }
    }
    set stepped 0
    foreach entry $over {
      lassign $entry net driver slew
      set inst [$driver getInst]
      set next [next_size [$inst getMaster] $dont_use]
      if {$next ne "" && ![dict exists $stepped_drivers [$inst getName]]} {
        puts [format "slew pass %d: %s %.1f ps at its loads, %s now %s" $pass [$net getName] $slew \
          [$inst getName] [$next getName]]
        if {![$inst swapMaster $next]} { error "swapMaster of [$inst getName] to [$next getName] failed" }
        dict set stepped_drivers [$inst getName] 1
        incr stepped
        continue
      }
      # A buffer adds a stage, so it goes only where the paths through the loads keep room
      set room 1e6
      foreach load [load_iterms $net] { set room [expr {min($room, [setup_through [timing_pin $load]])}] }
      if {$room < $split_room} {
        puts [format "slew pass %d: %s %.1f ps at its loads, its paths keep %.1f ps of setup, no room for a buffer" \
          $pass [$net getName] $slew $room]
        dict set refused [$net getName] 1
        continue
      }
      split_slow_net $net $far_load_um
      incr stepped
    }
    incr changed $stepped
    puts "slew pass $pass: [llength $over] nets over $target ps, $stepped stepped up or split"
    if {$stepped == 0} break
  }
  set left 0
  set worst_left 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [net_cell_driver $net] eq "NULL"} continue
    set slew [net_load_slew $net ss]
    if {$slew > $target} {
      incr left
      set worst_left [expr {max($worst_left, $slew)}]
    }
  }
  list $changed $left $worst_left
}

# Gaps beside macro pins
# The fakeregfile macros have 24 nm square M4 pins at their west or east edge, 144 nm apart,
# with two M4 tracks between neighbours. A wire on a track next to a pin, within the pin's
# reach of the macro's edge, ends 24 nm from the pin's end and breaks M4's end-of-line
# keep-out (25 nm); the router's marker rounds cannot mend it (runs pass5c and pass5f). An
# obstruction over the gap between two neighbouring pins of one edge, less the minimum
# spacing to each, from the edge out to reach_um, keeps wires off both tracks there; one on
# the marker's track alone moved the wire to the gap's other track (run pass5f).

proc pin_on_layer {iterm layer} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} { return 1 }
    }
  }
  return 0
}

# Macro pins of a net on a layer, as {iterm {x0 y0 x1 y1}}
proc macro_pins {net layer} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock] || ![pin_on_layer $iterm $layer]} continue
    set box [$iterm getBBox]
    lappend found [list $iterm [lmap side {xMin yMin xMax yMax} {expr {[$box $side] / double($dbu)}}]]
  }
  return $found
}

# Obstructions over the gaps on both sides of a macro pin on its west or east edge. existing
# is a dict of the gaps closed so far, keyed by their corner; returns it with the new ones.
proc close_pin_gaps {iterm pin layer reach_um spacing existing} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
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
    return $existing
  }
  # Neighbouring pins of the same macro on the same edge, next below and above
  set below ""
  set above ""
  foreach other [$inst getITerms] {
    if {$other eq $iterm || [[$other getMTerm] getSigType] in {POWER GROUND} || ![pin_on_layer $other $layer]} continue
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
    if {$y1 <= $y0 || [dict exists $existing [list $ox0 $y0]]} continue
    dict set existing [list $ox0 $y0] [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {round($ox0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($ox1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  return $existing
}

# For each end-of-line marker at a macro pin: the gaps beside the pins of every net in the
# marker closed, and those nets. Returns {obstructions nets}.
proc close_marker_pin_gaps {markers reach_um spacing} {
  set block [ord::get_db_block]
  set gaps {}
  set nets {}
  foreach marker $markers {
    lassign $marker type layer names box
    if {![string match *EolKeepOut* $type]} continue
    set pins {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "marker net $name is not in the block" }
      lappend pins {*}[macro_pins $net $layer]
    }
    lassign $box x0 y0 x1 y1
    set touching 0
    foreach entry $pins {
      lassign [lindex $entry 1] px0 py0 px1 py1
      if {$x1 >= $px0 - 0.002 && $x0 <= $px1 + 0.002 && $y1 >= $py0 - 0.002 && $y0 <= $py1 + 0.002} { set touching 1 }
    }
    if {!$touching} {
      puts "end-of-line marker of [join $names {, }] on $layer at $box touches no macro pin"
      continue
    }
    foreach entry $pins {
      set before [dict size $gaps]
      set gaps [close_pin_gaps {*}$entry $layer $reach_um $spacing $gaps]
      puts [format "end-of-line marker of %s: %d gaps closed beside %s/%s" [join $names {, }] [expr {[dict size $gaps] - $before}] \
        [[[lindex $entry 0] getInst] getName] [[[lindex $entry 0] getMTerm] getName]]
    }
    foreach name $names { dict set nets $name 1 }
  }
  list [dict values $gaps] [dict keys $nets]
}

proc remove_obstructions {} {
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  return $removed
}

# The tracks between neighbouring pins on the west and east edges of the macros of the given
# masters closed on a layer, for a route, where the pins stand at most max_gap_um apart;
# returns the number of obstructions. Each obstruction is one wire wide on its track, since a
# wider shape counts as wide metal and wants 72 nm from the pins' own wires, and it stops
# stub_um short of the edge, clear of the end-of-line keep-out (48 nm back from a wire's
# end) of the wire that reaches each pin.
proc close_macro_pin_gaps {masters layer reach_um stub_um max_gap_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / double($dbu)}]
  set half_width [expr {[$tech_layer getWidth] / 2.0 / $dbu}]
  set spacing [expr {[$tech_layer getSpacing] / double($dbu)}]
  set closed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set macro [$inst getBBox]
    set edges {west {} east {}}
    # Every signal pin counts, connected or not, since the gap is in the pins' shapes
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![pin_on_layer $iterm $layer]} continue
      set box [$iterm getBBox]
      lassign [lmap side {xMin yMin xMax yMax} {expr {[$box $side] / double($dbu)}}] px0 py0 px1 py1
      if {abs([$macro xMin] / double($dbu) - $px0) < 0.002} {
        dict lappend edges west [list $py0 $py1 $px0]
      } elseif {abs([$macro xMax] / double($dbu) - $px1) < 0.002} {
        dict lappend edges east [list $py0 $py1 $px1]
      }
    }
    dict for {edge pins} $edges {
      set pins [lsort -real -index 0 $pins]
      for {set index 1} {$index < [llength $pins]} {incr index} {
        lassign [lindex $pins $index-1] low_bottom low_top x
        lassign [lindex $pins $index] high_bottom
        if {$high_bottom - $low_top > $max_gap_um} continue
        set x0 [expr {$edge eq "west" ? $x - $reach_um : $x + $stub_um}]
        set x1 [expr {$edge eq "west" ? $x - $stub_um : $x + $reach_um}]
        set track [expr {($low_bottom + $low_top) / 2.0 + $pitch}]
        while {$track + $half_width <= $high_bottom - $spacing + 0.0005} {
          odb::dbObstruction_create [ord::get_db_block] $tech_layer [expr {round($x0 * $dbu)}] \
            [expr {round(($track - $half_width) * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round(($track + $half_width) * $dbu)}]
          incr closed
          set track [expr {$track + $pitch}]
        }
      }
    }
  }
  return $closed
}
