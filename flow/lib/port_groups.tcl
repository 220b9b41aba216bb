# Port groups against their external budgets

proc report_port_groups {report_file} {
  global engines

  # Groups and their port patterns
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

  set lines {}
  set worst_paths {}
  foreach {group patterns} $groups {
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
      set ports [get_ports -quiet $pattern]
      if {![llength $ports]} { error "port group '$group': no port matches $pattern" }
      foreach port $ports {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
      }
    }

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
