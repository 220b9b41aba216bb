# Port groups: their registers' skew and their paths against the external budgets

# Port groups and their port patterns
proc port_group_list {} {
  global engines
  set groups [list "descriptors in" {desc_tvalid desc_tdata[*] desc_tready}]
  foreach engine $engines {
    lappend groups "dispatch data out $engine" [list ${engine}_disp_valid ${engine}_disp_data\[*\]]
  }
  foreach engine $engines {
    lappend groups "dispatch ready in $engine" [list ${engine}_disp_ready]
  }
  foreach engine $engines {
    lappend groups "verdicts in $engine" [list ${engine}_vrd_valid ${engine}_vrd_data\[*\]]
  }
  foreach engine $engines {
    lappend groups "verdict ready out $engine" [list ${engine}_vrd_ready]
  }
  lappend groups "release out" {rel_valid rel_data[*]} "credit in" rel_credit "APB in and out" apb_*
  return $groups
}

# Inputs and outputs of a group, as {inputs outputs}
proc port_group_ports {group patterns} {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { error "port group '$group': no port matches $pattern" }
    foreach port $ports {
      if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
  }
  list $inputs $outputs
}

proc register_clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return ""
}

# Port registers of each group: every register that a path from one of its inputs ends at or
# a path to one of its outputs starts from, as a dict from group to a dict from clock pin
# name to pin
proc port_group_registers {} {
  set registers {}
  foreach {group patterns} [port_group_list] {
    lassign [port_group_ports $group $patterns] inputs outputs
    set found {}
    if {[llength $inputs]} {
      foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [register_clock_pin [$path_end pin]]
        if {$pin eq ""} { error "a path from an input of '$group' ends at [get_full_name [$path_end pin]], which is no register" }
        dict set found [get_full_name $pin] $pin
      }
    }
    if {[llength $outputs]} {
      foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 16 \
          -unique_paths_to_endpoint] {
        set start ""
        foreach pin [[$path_end path] pins] {
          if {[get_property $pin is_register_clock]} {
            set start $pin
            break
          }
        }
        if {$start eq ""} { error "the path to [get_full_name [$path_end pin]] starts at no register" }
        dict set found [get_full_name $start] $start
      }
    }
    if {![dict size $found]} { error "port group '$group' has no port registers" }
    dict set registers $group $found
  }
  return $registers
}

# Insertion delay in ps at every register of a clock at a scene: the late arrival of the clock
# at the register, taken from the capture side of its hold check. A register without a timed
# hold path has no figure.
proc register_insertion_delays {clock scene} {
  set registers {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set delays {}
  foreach path_end [find_timing_paths -to [all_registers -clock [get_clocks $clock] -data_pins] -scenes $scene \
      -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [[$path_end target_clk_path] pin]
    if {![dict exists $registers [get_full_name $pin]]} continue
    dict set delays [get_full_name $pin] [list $pin [expr {[$path_end target_clk_delay] * 1e12}]]
  }
  return $delays
}

# Skew of each group's registers against the mean insertion delay of every register of their
# clock, at SS and FF. Writes a table and returns the largest distance from the mean.
proc report_port_group_skew {report_file} {
  set groups [port_group_registers]
  set lines {}
  set worst 0.0
  foreach scene {ss ff} {
    set delays {}
    set means {}
    foreach clock {clk pclk} {
      set clock_delays [register_insertion_delays $clock $scene]
      set values [lmap entry [dict values $clock_delays] {lindex $entry 1}]
      if {![llength $values]} { error "no timed register on $clock at $scene" }
      dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set delays [dict merge $delays [dict map {name entry} $clock_delays {list $clock [lindex $entry 1]}]]
    }
    dict for {group registers} $groups {
      set values {}
      set clock ""
      foreach name [dict keys $registers] {
        if {![dict exists $delays $name]} { error "port register $name of '$group' has no timed hold path at $scene" }
        lassign [dict get $delays $name] clock delay
        lappend values [list $delay $name]
      }
      set values [lsort -real -index 0 $values]
      set mean [dict get $means $clock]
      lassign [lindex $values 0] early early_name
      lassign [lindex $values end] late late_name
      set spread [expr {max($late - $mean, $mean - $early)}]
      if {$clock eq "clk"} { set worst [expr {max($worst, $spread)}] }
      lappend lines [format "%-24s %-5s %-4s %5d %8.1f %8.1f %8.1f %7.1f  %s" $group $scene $clock [llength $values] $mean \
        $early $late $spread [expr {$late - $mean > $mean - $early ? $late_name : $early_name}]]
    }
  }
  set out [open $report_file w]
  puts $out [format "%-24s %-5s %-4s %5s %8s %8s %8s %7s  %s" group scene clock regs mean_ps early_ps late_ps off_ps "farthest from the mean"]
  foreach line $lines { puts $out $line }
  close $out
  puts [exec cat $report_file]
  return $worst
}

proc report_port_groups {report_file} {
  set groups [port_group_list]

  set lines {}
  set worst_paths {}
  foreach {group patterns} $groups {
    lassign [port_group_ports $group $patterns] inputs outputs

    # Worst path and violators at each corner
    # A search frees the path ends of the one before, so each is read as it comes.
    set searches {}
    if {[llength $inputs]} { lappend searches [list -from $inputs] }
    if {[llength $outputs]} { lappend searches [list -to $outputs] }
    set figures {}
    foreach {delay scene} {max ss min ff} {
      set worst {}
      set violating {}
      foreach search $searches {
        foreach end [find_timing_paths {*}$search -path_delay $delay -scenes $scene \
                       -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
          set slack [get_property $end slack]
          if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_property $end startpoint] [get_property $end endpoint] \
              [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
          }
          if {$slack < 0} { dict set violating [get_full_name [get_property $end endpoint]] 1 }
        }
      }
      if {![llength $worst]} { error "port group '$group': no $delay path at $scene" }
      dict set figures $delay [list {*}$worst [dict size $violating]]
    }

    # Budget of the worst setup path
    # OpenSTA keeps no command that returns a port's external delay, and the func SDC sets it
    # against the mean clock arrival of a reference register, so the value is read from the
    # path's own report line rather than from its arrival times.
    lassign [dict get $figures max] setup_slack start_pin end_pin start_clock end_clock setup_violating
    lassign [dict get $figures min] hold_slack - - - - hold_violating
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    sta::redirect_string_begin
    report_checks -from $start_pin -to $end_pin \
      -path_delay max -scenes ss -fields {fanout cap slew} -digits 1
    set path_report [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[v^]\s+)?(input|output) external delay$} $path_report \
          -> budget direction]} {
      error "port group '$group': the worst setup path from $start to $end has no external delay"
    }
    set clock [expr {$direction eq "input" ? $start_clock : $end_clock}]
    lappend lines [format "%-24s %-6s %7.1f %-5s %9.1f %9.1f %11d %10d  %s -> %s" $group $direction \
      [expr {abs($budget)}] $clock $setup_slack $hold_slack $setup_violating $hold_violating $start $end]
    lappend worst_paths $group $path_report
  }

  set out [open $report_file w]
  puts $out [format "%-24s %-6s %7s %-5s %9s %9s %11s %10s  %s" group delay ps clock "setup ss" "hold ff" \
    "setup fails" "hold fails" "worst setup path"]
  foreach line $lines { puts $out $line }
  foreach {group path_report} $worst_paths {
    puts $out "\nWorst setup path of $group"
    puts -nonewline $out $path_report
  }
  close $out
  puts [join $lines \n]
}
