# ECO library: hold buffers that cost setup and are no longer needed for hold
#
# Sourced by the ECO passes (flow/bizerte_vjr/eco.tcl) after flow/lib/eco.tcl; no earlier stage
# reads it. The hold repair of the clock and global-route stages buffers a net for the
# endpoints that it then judges short, on their estimates. After detailed routing such a
# buffer can sit on setup paths while every hold path through it keeps far more than the
# buffer gives: in the release 1.1 run rel11a, after ECO pass 1, hold14934 (BUFx2, 64.1 ps at
# SS) stood on the branch of the dlp_disp_ready fanout that feeds all the port's dispatch
# registers, setup there was -11.6 ps, and the hold paths through it kept +41.6 ps at FF in
# both modes with its 22.4 ps. The procedures below find such buffers and take them out.

# Instances named hold* (repair_timing -hold names its buffers so) on the setup paths whose
# slack at SS is under setup_floor ps, each once, as instance names
proc hold_buffers_on_setup_paths {setup_floor} {
  set block [ord::get_db_block]
  set names {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -slack_max $setup_floor \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {![string match hold*/Y $name]} continue
      set inst_name [string range $name 0 end-2]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
      dict set names $inst_name 1
    }
  }
  dict keys $names
}

# Worst hold slack at FF, in ps, of the paths through a pin in the mode loaded (1e6 without one)
proc hold_through {pin_name} {
  set ends [find_timing_paths -through [get_pins $pin_name] -path_delay min -scenes ff -group_path_count 1 \
    -endpoint_path_count 1]
  expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}
}

# The buffer's own delay at FF, in ps: the larger of the rise and fall differences between the
# earliest arrivals at its output and its input
proc buffer_min_delay {inst_name} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $inst_name/A] arrival_min_$edge]
    set out [get_property [get_pins $inst_name/Y] arrival_min_$edge]
    if {$in eq "" || $out eq ""} { error "no arrival at $inst_name for the $edge edge" }
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}

# Takes a buffer out: the loads of its output net go to its input net, and the buffer and its
# output net are destroyed. Returns 0, and changes nothing, where either net reaches a port
# or is kept from repair.
proc remove_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} { return 0 }
  foreach net [list $in_net $out_net] {
    if {[$net isDoNotTouch]} { return 0 }
  }
  if {[llength [$out_net getBTerms]]} { return 0 }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return 1
}

# Removes the hold buffers on setup paths under setup_floor whose hold paths, in every mode
# given as {sdc case_free_ports ...}, keep at least target + guard ps beyond the buffer's own
# delay at FF. The func SDC is loaded again at the end. Returns the names removed.
proc remove_idle_hold_buffers {setup_floor target guard modes func_sdc} {
  set candidates [hold_buffers_on_setup_paths $setup_floor]
  if {![llength $candidates]} { return {} }
  set hold_of {}
  foreach {sdc free_ports} $modes {
    read_sdc $sdc
    foreach port $free_ports { unset_case_analysis [get_ports $port] }
    foreach name $candidates {
      dict lappend hold_of $name [hold_through $name/Y]
    }
  }
  read_sdc $func_sdc
  set block [ord::get_db_block]
  set removed {}
  foreach name $candidates {
    set delay [buffer_min_delay $name]
    set hold [tcl::mathfunc::min {*}[dict get $hold_of $name]]
    if {$hold - $delay < $target + $guard} {
      puts [format "hold buffer %s: on setup paths under %.1f ps, but its hold paths keep %.1f ps with its %.1f ps; kept" \
        $name $setup_floor $hold $delay]
      continue
    }
    if {![remove_buffer [$block findInst $name]]} {
      puts "hold buffer $name: its nets reach a port or are kept from repair; kept"
      continue
    }
    puts [format "hold buffer %s: removed, its hold paths keep %.1f ps with its %.1f ps at FF" $name $hold $delay]
    lappend removed $name
  }
  return $removed
}
