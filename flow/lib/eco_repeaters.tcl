# Repeater chains on slow nets of a routed block, for the last ECO stage
#
# A net whose slew at its loads is set by its wire, not its driver, is mended by cutting the
# wire: stepping the driver up leaves the wire's resistance as it was and loads the driver's
# own input more. After run rel12b's pass 3 three nets stood over the SDC's 0.32 ns at SS, all
# long nets whose reroute had detoured on M2 to M4: adm_record[55] (16 dispatch FIFO data pins
# 39 and 71 um from its driver and a buffer 82 um away; 361 um of wire, 0.603 ns at the far
# pins), adm_record[58] (a buffer 181 um away; 424 um of wire, 0.410 ns) and the QN net of the
# register adm_record[58], an SDFHx1 that drives an inverter 40 um away (0.408 ns at that
# pin). Pass 3 had stepped the two inverters up, INVx6 to INVx11 on the second, and the QN
# net had gone from 0.278 to 0.408 ns with it.
#
# Needs flow/lib/eco.tcl. Lengths are Manhattan distances between cell centres, in um.

# Loads grouped so that each load lies within link_um of another load of its group
proc load_clusters {loads link_um} {
  set clusters {}
  foreach load $loads {
    set joined [list $load]
    set rest {}
    foreach cluster $clusters {
      set near 0
      foreach other $cluster {
        if {[distance_um [$load getInst] [$other getInst]] <= $link_um} { set near 1; break }
      }
      if {$near} { lappend joined {*}$cluster } else { lappend rest $cluster }
    }
    lappend rest $joined
    set clusters $rest
  }
  return $clusters
}

proc is_scan_input {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SI"}
}

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Worst hold slack at FF, in ps, of the paths to a pin in the mode loaded (1e6 without one)
proc hold_to {pin} {
  set ends [find_timing_paths -to $pin -path_delay min -scenes ff -group_path_count 1 -endpoint_path_count 1]
  expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}
}

# The plan for one net: the loads farther than reach_um from the driver, in clusters, each
# reached by a chain of buffers. A chain has n - 1 buffers evenly spaced on the straight line
# from the driver to the cluster's centre, n the distance over step_um rounded up, and one
# more at the centre when the cluster has more than one load. A register, whose size the flow
# keeps, gets a first buffer beside it, so that its output pin sees only its near loads and
# one buffer pin for each chain. Scan inputs stay on the driver, so that no scan hop changes.
# Returns a list of {loads points}, points as {x y} from the driver outward.
proc plan_repeater_chains {net reach_um link_um step_um} {
  set driver [net_cell_driver $net]
  set inst [$driver getInst]
  lassign [centre_um $inst] dx dy
  set far {}
  foreach load [load_iterms $net] {
    if {[is_scan_input $load]} continue
    if {[distance_um [$load getInst] $inst] > $reach_um} { lappend far $load }
  }
  set chains {}
  foreach cluster [load_clusters $far $link_um] {
    lassign [centroid [lmap load $cluster {$load getInst}]] cx cy
    set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set segments [expr {max(1, int(ceil($length / $step_um)))}]
    set points {}
    if {[is_register $inst]} { lappend points [list $dx $dy] }
    for {set k 1} {$k < $segments} {incr k} {
      set f [expr {double($k) / $segments}]
      lappend points [list [expr {$dx + $f * ($cx - $dx)}] [expr {$dy + $f * ($cy - $dy)}]]
    }
    if {[llength $cluster] > 1} { lappend points [list $cx $cy] }
    if {[llength $points]} { lappend chains [list $cluster $points] }
  }
  return $chains
}

# Puts a planned chain in: buffers from the cluster back to the driver, so that each new buffer
# takes the one after it as its load. Returns the buffers, driver side first.
proc insert_repeater_chain {net cluster points master prefix} {
  set loads $cluster
  set buffers {}
  foreach point [lreverse $points] {
    lassign $point x y
    set buffer [buffer_loads $net $loads $master $prefix $x $y]
    set buffers [linsert $buffers 0 $buffer]
    set loads [list [$buffer findITerm A]]
  }
  return $buffers
}

# Signal nets over limit_ps at SS get repeater chains where the paths through their far loads
# keep room_per_buffer_ps of setup for each buffer of the longest chain plus room_ps, and the
# loads left on the driver keep hold_guard_ps of hold at FF in func and in shift (a lighter
# net speeds them up). sdcs is {func_sdc shift_sdc}; the func SDC is loaded again at the
# end. Returns {nets_chained buffers nets_left}.
proc repeat_slow_nets {limit_ps reach_um link_um step_um room_ps room_per_buffer_ps hold_guard_ps sdcs prefix} {
  lassign $sdcs func_sdc shift_sdc
  set block [ord::get_db_block]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [net_cell_driver $net]
    if {$driver eq "NULL"} continue
    set slew [net_load_slew $net ss]
    if {$slew > $limit_ps} { lappend slow [list $net $slew] }
  }
  # Every check is read before any edit, on the parasitics read
  set plans {}
  set left 0
  foreach entry $slow {
    lassign $entry net slew
    set chains [plan_repeater_chains $net $reach_um $link_um $step_um]
    set driver_inst [[net_cell_driver $net] getInst]
    if {![llength $chains]} {
      puts [format "net %s: %.1f ps at SS, no load far enough for a chain, left as it is" [$net getName] $slew]
      incr left
      continue
    }
    set longest 0
    set room 1e6
    foreach chain $chains {
      lassign $chain cluster points
      set longest [expr {max($longest, [llength $points])}]
      foreach load $cluster { set room [expr {min($room, [setup_through [timing_pin $load]])}] }
    }
    set needed [expr {$room_ps + $room_per_buffer_ps * $longest}]
    set hold 1e6
    set moved {}
    foreach chain $chains { foreach load [lindex $chain 0] { dict set moved $load 1 } }
    set near [lmap load [load_iterms $net] { if {[dict exists $moved $load]} continue; set load }]
    if {[llength $near]} {
      foreach sdc [list $func_sdc $shift_sdc] {
        read_sdc $sdc
        if {$sdc eq $shift_sdc} { unset_case_analysis [get_ports scan_en] }
        foreach load $near { set hold [expr {min($hold, [hold_to [timing_pin $load]])}] }
      }
      read_sdc $func_sdc
    }
    if {$room < $needed || $hold < $hold_guard_ps} {
      puts [format "net %s: %.1f ps at SS, setup room %.1f ps (needs %.1f), hold at its near loads %.1f ps (needs %.1f), left as it is" \
        [$net getName] $slew $room $needed $hold $hold_guard_ps]
      incr left
      continue
    }
    lappend plans [list $net $slew $chains $room $hold]
  }
  set count 0
  foreach plan $plans {
    lassign $plan net slew chains room hold
    set driver_inst [[net_cell_driver $net] getInst]
    set parts [size_parts [[$driver_inst getMaster] getName]]
    set flavour [expr {[llength $parts] && [lindex $parts 2] ne "_ASAP7_75t_SL" ? [lindex $parts 2] : "_ASAP7_75t_R"}]
    foreach chain $chains {
      lassign $chain cluster points
      lassign [centroid [lmap load $cluster {$load getInst}]] cx cy
      set buffers [insert_repeater_chain $net $cluster $points BUFx4$flavour $prefix]
      incr count [llength $buffers]
      puts [format "net %s: %.1f ps at SS, %d loads %.1f um from %s reached by %s (setup room %.1f ps, near hold %s)" \
        [$net getName] $slew [llength $cluster] [expr {abs($cx - [lindex [centre_um $driver_inst] 0]) + abs($cy - [lindex [centre_um $driver_inst] 1])}] \
        [$driver_inst getName] [join [lmap buffer $buffers {$buffer getName}] ", "] $room \
        [expr {$hold >= 1e6 ? "none (no path or no near load)" : [format "%.1f ps" $hold]}]]
    }
  }
  list [llength $plans] $count $left
}
