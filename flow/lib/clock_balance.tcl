# Clock tree balance on the global routes
#
# The clock stage sizes the tree and hangs the port register leaves on placement estimates.
# Routed, the tree came out otherwise: on run rel12b's clock-tree database at global route,
# branch nets of 100 um read 63.8 and 72.3 ps at their loads at SS (SDC limit 60 ps), and the
# port leaves that the clock stage had hung on the latest branch were the port registers' late
# end (+29 ps from the mean). These procedures mend both on the global routes, before repair:
# a driver steps up, a tree buffer moves to another branch net of the same level of the same
# tree, and each try is judged on its own incremental global route.
#
# Sourced after flow/lib/eco.tcl (load_iterms, net_cell_driver, net_load_slew, the placement
# snapshot and legalisation) and
# flow/lib/port_groups.tcl (register_insertion_delays).

# Clock gate above a clock net ("root" for the ungated tree) and the number of tree buffers
# between it and the net, as {gate depth}
proc clock_net_level {net} {
  set depth 0
  while 1 {
    set driver [net_cell_driver $net]
    if {$driver eq "NULL"} { return [list root $depth] }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [list [$inst getName] $depth] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "clock driver [$inst getName] has no input net" }
    incr depth
    set net [$input getNet]
  }
}

proc is_tree_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL" &&
    [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"}
}

# Branch nets: clock nets driven by a tree buffer that drive tree buffers only, none of them a
# macro clock buffer, as a dict from net name to {gate depth}
proc clock_branch_nets {} {
  set branches {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_cell_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set loads [load_iterms $net]
    if {![llength $loads]} continue
    set ok 1
    foreach load $loads {
      set inst [$load getInst]
      if {![is_tree_buffer $inst] || [string match clkbuf_macro_* [$inst getName]]} { set ok 0; break }
    }
    if {$ok} { dict set branches [$net getName] [clock_net_level $net] }
  }
  return $branches
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [list $x $y] }
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Distance in dbu from a pin to the nearest pin of a net
proc distance_to_net {iterm net} {
  lassign [pin_xy $iterm] x y
  set best ""
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    lassign [pin_xy $other] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $d < $best} { set best $d }
  }
  return $best
}

# Branch nets other than the buffer's own, at its level, with a pin within reach (dbu) of its
# input, nearest first
proc rehang_candidates {inst branches reach} {
  set input [$inst findITerm A]
  set home [$input getNet]
  set level [clock_net_level $home]
  set found {}
  dict for {name branch_level} $branches {
    if {$name eq [$home getName] || $branch_level ne $level} continue
    set d [distance_to_net $input [[ord::get_db_block] findNet $name]]
    if {$d ne "" && $d <= $reach} { lappend found [list $name $d] }
  }
  lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}
}

# Routes the nets changed since global_route -start_incremental (with a congestion report
# when a file is given) and times them
proc clock_route_update {{congestion_file ""}} {
  if {$congestion_file ne ""} {
    file delete -force $congestion_file
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
  } else {
    global_route -end_incremental -allow_congestion
  }
  estimate_parasitics -global_routing
  set ::clock_balance_offsets {}
}

# Moves the tree buffers named in moves (a dict from buffer name to its candidate nets) in
# rounds. A round hangs each buffer with an untried candidate on its next one, a net taking
# one buffer a round, routes the changed nets and scores every buffer tried with the command
# prefix score (called with the buffer's name and its own net's name; lower is better), and
# puts the buffers back. Each buffer then goes to its best-scoring net if that beats its own
# net's score by more than gain, a net taking at most max_new buffers. Returns a list of
# {buffer from to before after}.
proc rehang_rounds {moves score gain max_new} {
  set block [ord::get_db_block]
  set state {}
  dict for {name tries} $moves {
    set inst [$block findInst $name]
    set home [[$inst findITerm A] getNet]
    dict set state $name [dict create inst $inst home [$home getName] untried $tries scores {} \
      before [{*}$score $name [$home getName]]]
  }
  while 1 {
    set used {}
    set tried {}
    global_route -start_incremental
    dict for {name entry} $state {
      foreach net [dict get $entry untried] {
        if {[dict exists $used $net]} continue
        dict set used $net 1
        dict set state $name untried [lsearch -all -inline -not -exact [dict get $entry untried] $net]
        set input [[dict get $entry inst] findITerm A]
        $input disconnect
        $input connect [$block findNet $net]
        lappend tried $name $net
        break
      }
    }
    if {![llength $tried]} {
      clock_route_update
      break
    }
    clock_route_update
    foreach {name net} $tried {
      dict set state $name scores $net [{*}$score $name [dict get $state $name home]]
    }
    # Back home for the next round
    global_route -start_incremental
    foreach {name net} $tried {
      set input [[dict get $state $name inst] findITerm A]
      $input disconnect
      $input connect [$block findNet [dict get $state $name home]]
    }
    clock_route_update
  }
  # The buffers farthest off choose first
  set taken {}
  set done {}
  global_route -start_incremental
  foreach entry [lsort -real -decreasing -index 1 [lmap {name entry} $state {list $name [dict get $entry before]}]] {
    set name [lindex $entry 0]
    set before [lindex $entry 1]
    set best ""
    foreach {net value} [lsort -real -stride 2 -index 1 [dict get $state $name scores]] {
      if {$value > $before - $gain} break
      if {[dict exists $taken $net] && [dict get $taken $net] >= $max_new} continue
      set best $net
      break
    }
    if {$best eq ""} continue
    dict incr taken $best
    set input [[dict get $state $name inst] findITerm A]
    $input disconnect
    $input connect [$block findNet $best]
    lappend done [list $name [dict get $state $name home] $best $before [dict get [dict get $state $name scores] $best]]
  }
  clock_route_update
  return $done
}

# Clock arrival offsets of the port registers on each leaf net, at each scene, from the mean
# arrival of all the clock's registers there: a dict from leaf driver name to the offset
# farthest from zero, in ps (signed, late positive)
proc port_leaf_offsets {clock port_names} {
  set worst {}
  foreach scene {ss ff} {
    set delays [register_insertion_delays $clock $scene]
    set all [lmap entry [dict values $delays] {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict set ::clock_balance_means $scene $mean
    dict for {name entry} $delays {
      if {![dict exists $port_names $name]} continue
      set iterm [sta::sta_to_db_pin [lindex $entry 0]]
      set driver [net_cell_driver [$iterm getNet]]
      if {$driver eq "NULL"} continue
      set leaf [[$driver getInst] getName]
      set off [expr {[lindex $entry 1] - $mean}]
      if {![dict exists $worst $leaf] || abs($off) > abs([dict get $worst $leaf])} { dict set worst $leaf $off }
    }
  }
  return $worst
}

# Score of a leaf buffer for the port balance: its port registers' largest offset, or a large
# value where the net above it reads more than the slew target at SS. The offsets are read
# once a route update.
set clock_balance_offsets {}
set clock_balance_means {}
proc port_leaf_score {clock port_names slew_target name home} {
  set inst [[ord::get_db_block] findInst $name]
  if {[net_load_slew [[$inst findITerm A] getNet] ss] > $slew_target} { return 1e6 }
  if {![dict size $::clock_balance_offsets]} {
    set ::clock_balance_offsets [port_leaf_offsets $clock $port_names]
  }
  set offsets $::clock_balance_offsets
  expr {[dict exists $offsets $name] ? abs([dict get $offsets $name]) : 1e6}
}

# Latest clock arrival at a buffer's input, in ps
proc buffer_arrival {inst} {
  get_property [get_pins "[$inst getName]/A"] arrival_max_rise
}

# Score of a leaf buffer for the slew mend: the worse slew at SS of its own net's loads and of
# the net that it left, or a large value where its input's arrival moved more than shift from
# start_arrival, or where it heads a port leaf whose registers end more than port_aim from the
# mean.
proc slew_move_score {clock port_names port_aim shift start_arrivals name home} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {abs([buffer_arrival $inst] - [dict get $start_arrivals $name]) > $shift} { return 1e6 }
  if {![dict size $::clock_balance_offsets]} {
    set ::clock_balance_offsets [port_leaf_offsets $clock $port_names]
  }
  if {[dict exists $::clock_balance_offsets $name] && abs([dict get $::clock_balance_offsets $name]) > $port_aim} { return 1e6 }
  expr {max([net_load_slew [[$inst findITerm A] getNet] ss], [net_load_slew [$block findNet $home] ss])}
}

# Clock nets whose loads read more than target at SS, as a dict from net name to slew
proc slow_clock_nets {target} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_cell_driver $net] eq "NULL"} continue
    set slew [net_load_slew $net ss]
    if {$slew > $target} { dict set slow [$net getName] $slew }
  }
  return $slow
}

# Tree buffers whose loads read over target at SS step up one size, and the changed nets are
# routed. The cells are legalised at the end of the balance.
proc size_slow_clock_drivers {report target} {
  set block [ord::get_db_block]
  set next_size {BUFx12 BUFx16f BUFx16f BUFx24}
  set sized 0
  global_route -start_incremental
  dict for {name slew} [slow_clock_nets $target] {
    set inst [[net_cell_driver [$block findNet $name]] getInst]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour] ||
        ![dict exists $next_size $size]} {
      puts $report [format "size %s: %.1f ps at its loads, no larger size" [$inst getName] $slew]
      continue
    }
    set master "[dict get $next_size $size]$flavour"
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts $report [format "size %s: %.1f ps at its loads, now %s" [$inst getName] $slew $master]
    incr sized
  }
  clock_route_update
  puts "clock balance: $sized tree drivers sized up"
  return $sized
}

# A report line with the state after a step: the mean clock arrival at SS and FF, the port
# registers' largest offset from it and the clock nets over the slew target
proc balance_state {report step clock port_names slew_target} {
  set worst 0.0
  dict for {name off} [port_leaf_offsets $clock $port_names] { set worst [expr {max($worst, abs($off))}] }
  puts $report [format "after %s: mean %.1f ps at SS and %.1f ps at FF, port registers at most %.1f ps from it, %d clock nets over %.1f ps" \
    $step [dict get $::clock_balance_means ss] [dict get $::clock_balance_means ff] $worst \
    [dict size [slow_clock_nets $slew_target]] $slew_target]
  flush $report
}

# The two farthest leaf buffers of each branch net over the slew target try other branch
# nets, where their input's arrival moves by shift ps at most
proc move_far_leaves {report clock port_names slew_target port_aim reach_dbu tries shift} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set branches [clock_branch_nets]
  set moves {}
  set start_arrivals {}
  dict for {name slew} [slow_clock_nets $slew_target] {
    if {![dict exists $branches $name]} {
      puts $report [format "slow net %s: %.1f ps, not a branch net" $name $slew]
      continue
    }
    set net [$block findNet $name]
    lassign [pin_xy [net_cell_driver $net]] dx dy
    set far {}
    foreach load [load_iterms $net] {
      set inst [$load getInst]
      set leaf 1
      foreach sink [load_iterms [[$inst findITerm Y] getNet]] {
        if {![is_register_clock $sink]} { set leaf 0 }
      }
      if {!$leaf} continue
      lassign [pin_xy $load] x y
      lappend far [list $inst [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    foreach entry [lrange [lsort -integer -decreasing -index 1 $far] 0 1] {
      set inst [lindex $entry 0]
      set candidates [lrange [rehang_candidates $inst $branches $reach_dbu] 0 $tries-1]
      puts $report [format "slow net %s: %.1f ps, load %s %.1f um from the driver, %d candidate branches" $name $slew \
        [$inst getName] [expr {[lindex $entry 1] / double($dbu)}] [llength $candidates]]
      if {[llength $candidates]} {
        dict set moves [$inst getName] $candidates
        dict set start_arrivals [$inst getName] [buffer_arrival $inst]
      }
    }
  }
  set done [rehang_rounds $moves [list slew_move_score $clock $port_names $port_aim $shift $start_arrivals] 2.0 1]
  foreach move $done {
    puts $report [format "slew move %s: from %s to %s, %.1f to %.1f ps" {*}$move]
  }
  puts "clock balance: [llength $done] of [dict size $moves] far leaf buffers moved"
}

# Port leaves more than port_aim from the mean try other branch nets, one new leaf a net
proc move_port_leaves {report clock port_names slew_target port_aim reach_dbu tries} {
  set block [ord::get_db_block]
  set branches [clock_branch_nets]
  set moves {}
  dict for {name off} [port_leaf_offsets $clock $port_names] {
    if {abs($off) <= $port_aim} continue
    if {![is_tree_buffer [$block findInst $name]]} {
      puts $report [format "port leaf %s: %+.1f ps off, not a tree buffer" $name $off]
      continue
    }
    set candidates [lrange [rehang_candidates [$block findInst $name] $branches $reach_dbu] 0 $tries-1]
    puts $report [format "port leaf %s: %+.1f ps off, %d candidate branches" $name $off [llength $candidates]]
    if {[llength $candidates]} { dict set moves $name $candidates }
  }
  set done [rehang_rounds $moves [list port_leaf_score $clock $port_names $slew_target] 2.0 1]
  foreach move $done {
    puts $report [format "port leaf %s: from %s to %s, %.1f to %.1f ps off" {*}$move]
  }
  puts "clock balance: [llength $done] of [dict size $moves] port leaves moved"
}

# Port leaves still earlier than port_aim before the mean each get a tree buffer ahead of their
# leaf buffer, kept where it brings them nearer the mean by more than gain ps. The new buffers
# stand on their leaf buffers until the cells are legalised at the end of the balance.
proc delay_early_port_leaves {report clock port_names slew_target port_aim master_name gain} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set rule [$block findNonDefaultRule clock_spaced]
  set before {}
  set inserted {}
  global_route -start_incremental
  dict for {name off} [port_leaf_offsets $clock $port_names] {
    if {$off >= -$port_aim} continue
    set leaf [$block findInst $name]
    if {![is_tree_buffer $leaf]} continue
    dict set before $name [expr {abs($off)}]
    set input [$leaf findITerm A]
    set branch [$input getNet]
    set count [dict size $inserted]
    set buffer [odb::dbInst_create $block $master clkbuf_skew_$count]
    set net [odb::dbNet_create $block clkbuf_skew_${count}_net]
    $net setSigType CLOCK
    if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    set box [$leaf getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    dict set inserted $name [list $buffer $net $branch]
  }
  clock_route_update
  global_route -start_incremental
  set kept 0
  dict for {name entry} $inserted {
    lassign $entry buffer net branch
    set after [port_leaf_score $clock $port_names $slew_target $name ""]
    if {$after < [dict get $before $name] - $gain} {
      puts $report [format "port leaf %s: %s ahead of it, %.1f to %.1f ps off" $name [$buffer getName] [dict get $before $name] $after]
      incr kept
      continue
    }
    puts $report [format "port leaf %s: a buffer ahead of it left it %.1f ps off (%.1f without), taken out" $name $after [dict get $before $name]]
    set input [[$block findInst $name] findITerm A]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $branch
  }
  clock_route_update
  puts "clock balance: $kept of [dict size $inserted] early port leaves delayed"
}

# The steps, with a line for each change in the report file. Lengths in um, times in ps.
# Returns {slow_nets worst_port_offset}: the clock nets still over slew_target at SS and the
# largest offset of a port register from the mean at SS or FF.
proc balance_clock_tree {report_file congestion_file clock slew_target port_aim reach tries shift delay_master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach_dbu [expr {round($reach * $dbu)}]
  set report [open $report_file w]
  set port_names {}
  dict for {group registers} [port_group_registers] {
    dict for {name pin} $registers {
      if {[get_full_name [get_property $pin clocks]] eq $clock} { dict set port_names $name 1 }
    }
  }
  set ::clock_balance_offsets {}
  set placed [placement_snapshot]
  balance_state $report start $clock $port_names $slew_target

  # Slew first: drivers step up, far leaf buffers of the nets still over the target move, and
  # drivers step up once more
  size_slow_clock_drivers $report $slew_target
  balance_state $report sizing $clock $port_names $slew_target
  move_far_leaves $report $clock $port_names $slew_target $port_aim $reach_dbu $tries $shift
  balance_state $report "far leaf moves" $clock $port_names $slew_target
  size_slow_clock_drivers $report $slew_target
  balance_state $report sizing $clock $port_names $slew_target
  # Then the port leaves, twice, since each round's moves shift the mean and their branches;
  # those still early get a buffer ahead of them
  move_port_leaves $report $clock $port_names $slew_target $port_aim $reach_dbu $tries
  balance_state $report "port leaf moves" $clock $port_names $slew_target
  move_port_leaves $report $clock $port_names $slew_target $port_aim $reach_dbu $tries
  balance_state $report "port leaf moves" $clock $port_names $slew_target
  delay_early_port_leaves $report $clock $port_names $slew_target $port_aim $delay_master 2.0
  balance_state $report "delays" $clock $port_names $slew_target

  # New and resized cells are legalised with every other cell locked (flow/lib/eco.tcl), and
  # the block is routed afresh. Incremental routes had detoured the tree's nets: after a
  # legalisation and an incremental route two branch nets read up to 6.8 ps more at their
  # loads and the port registers on them came 10 ps later (trial cb4 on run rel12b's clock-tree
  # database).
  legalise_changed $placed
  file delete -force $congestion_file
  global_route -congestion_report_file $congestion_file -allow_congestion
  estimate_parasitics -global_routing
  set ::clock_balance_offsets {}
  balance_state $report "legalisation and a new global route" $clock $port_names $slew_target

  # The new route leaves some tree nets over the target again (trial cb6: seven, up to
  # 70.7 ps): their drivers step up, twice at most, each time legalised with every other cell
  # locked and routed incrementally.
  foreach round {1 2} {
    set placed [placement_snapshot]
    if {![size_slow_clock_drivers $report $slew_target]} break
    global_route -start_incremental
    legalise_changed $placed
    clock_route_update $congestion_file
    balance_state $report "sizing and legalisation" $clock $port_names $slew_target
  }

  # What is left
  set slow [slow_clock_nets $slew_target]
  dict for {name slew} $slow { puts $report [format "left: %s %.1f ps at SS" $name $slew] }
  set worst 0.0
  dict for {name off} [port_leaf_offsets $clock $port_names] {
    if {abs($off) > $port_aim} { puts $report [format "left: port leaf %s %+.1f ps off" $name $off] }
    set worst [expr {max($worst, abs($off))}]
  }
  puts $report [format "left: %d clock nets over %.1f ps at SS; port registers at most %.1f ps from the mean at SS or FF" \
    [dict size $slow] $slew_target $worst]
  close $report
  list $slow $worst
}
