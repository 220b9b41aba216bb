# Clock insertion delay at the port registers and across the strip, and slew on the clock tree
#
# Run as: CHECK_ODB=build/bizerte_vjr/6_final.odb openroad -exit scripts/check_skew.tcl
# CHECK_SPEF may give one SPEF per corner as "ss=FILE ff=FILE" (a tt entry is passed over); without it, parasitics are
# estimated from the placement. CHECK_SETTINGS may name a Tcl file read after the block's
# settings. CHECK_WORK names the folder for the per-register report.

if {![info exists ::env(FLOW_THREADS)]} { set ::env(FLOW_THREADS) 2 }
source flow/bizerte_vjr/setup.tcl
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }
source flow/lib/openroad.tcl

set port_skew_ps 30.0
set strip_skew_ps 30.0
set clock_ports {clk pclk}
# Ports without a budget, so without port registers
set unbudgeted_ports {clk pclk rst_n presetn scan_en scan_in* scan_out*}
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks"}]
set failed 0

proc fail {message} {
  puts "FAIL skew: $message"
  exit 1
}

proc verdict {name ok detail} {
  global failed
  if {!$ok} { incr failed }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

if {![info exists ::env(CHECK_ODB)]} { fail "CHECK_ODB names no database" }
if {![file exists $::env(CHECK_ODB)]} { fail "no database $::env(CHECK_ODB)" }
if {[catch {read_db $::env(CHECK_ODB)} message]} { fail "could not read $::env(CHECK_ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(CHECK_ODB) holds no block" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock tree
# A tree builder leaves a handful of loads on the port at most, never the registers themselves.
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
  set loads [llength [[$bterm getNet] getITerms]]
  if {$loads > 32} {
    fail "no clock tree in $::env(CHECK_ODB): port $port drives $loads pins directly; run this on a database after clock tree synthesis"
  }
}

# Clock slew limits from the SDCs
# Only a set_max_transition on clocks, all clocks or the design reaches the tree; one on
# ports or pins does not. A line that can't be read fails the check.
set slew_limit ""
proc read_slew_limits {sdc} {
  global slew_limit
  if {![file exists $sdc]} { fail "no SDC $sdc" }
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  set number 0
  foreach line $lines {
    incr number
    # A project SDC that this one reads is read too; the sign-off helpers hold no limits.
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
      read_slew_limits $sourced
      continue
    }
    if {![regexp {^\s*set_max_transition\M(.*)$} $line -> rest]} continue
    set rest [regsub {\s*#.*$} $rest {}]
    set words [regexp -all -inline {\[[^\]]*\]|\S+} $rest]
    set value ""
    set flags {}
    set objects {}
    foreach word $words {
      if {[string match -* $word]} {
        lappend flags $word
      } elseif {$value eq "" && [string is double -strict $word]} {
        set value $word
      } else {
        lappend objects $word
      }
    }
    if {$value eq "" || [llength $objects] != 1} { fail "$sdc line $number: could not read '$line'" }
    if {"-data_path" in $flags} continue
    set object [lindex $objects 0]
    if {[regexp {^\[(get_clocks|all_clocks|current_design)\M} $object]} {
      if {$slew_limit eq "" || $value < $slew_limit} { set slew_limit $value }
    } elseif {"-clock_path" in $flags} {
      fail "$sdc line $number: a clock-path limit on '$object', which this script doesn't resolve"
    }
  }
}
read_slew_limits $func_sdc
read_slew_limits $shift_sdc

# Timing
read_libraries
set clock_tree_built 1
read_sdc $func_sdc
set_routing_rules
if {[info exists ::env(CHECK_SPEF)]} {
  set spef_files {}
  foreach entry $::env(CHECK_SPEF) {
    if {![regexp {^(ss|tt|ff)=(.+)$} $entry -> corner file] || ![file exists $file]} { fail "CHECK_SPEF entry '$entry' is not CORNER=FILE of an existing file" }
    # The skew targets stand at SS and FF, so a typical entry is not read
    if {$corner eq "tt"} continue
    read_spef -corner $corner $file
    dict set spef_files $corner $file
  }
  if {[llength [dict keys $spef_files]] != 2} { fail "CHECK_SPEF must give both ss and ff" }
  set parasitics "SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
foreach clock $clock_ports {
  if {![get_property [get_clocks $clock] is_propagated]} { fail "clock $clock is not propagated after reading $func_sdc" }
}

proc location {pin} {
  global dbu
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Port registers
# Every register that a path from a budgeted input ends at or a path to a budgeted output
# starts from, by port group (flow/lib/port_groups.tcl). The groups cover every port but
# the unbudgeted ones.
source flow/lib/port_groups.tcl
set grouped {}
foreach {group patterns} [port_group_list] {
  lassign [port_group_ports $group $patterns] inputs outputs
  foreach port [concat $inputs $outputs] { dict set grouped [get_full_name $port] 1 }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $unbudgeted_ports {
    if {[string match $pattern $name]} { set skip 1 }
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
  if {!$skip && ![dict exists $grouped $name]} { fail "budgeted port $name is in no port group" }
}
if {[catch {port_group_registers} group_registers]} { fail $group_registers }
set port_registers {}
dict for {group registers} $group_registers {
  set port_registers [dict merge $port_registers $registers]
}
if {![dict size $port_registers]} { fail "no port registers found" }

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set third [expr {[$core dx] / double($dbu) / 3}]
set report_file $work/skew_registers.txt
file mkdir $work
set report [open $report_file w]
puts $report [format "%-6s %-5s %-8s %9s %9s  %s" clock corner kind x_um delay_ps register]
foreach clock $clock_ports {
  set registers [llength [all_registers -clock [get_clocks $clock] -clock_pins]]
  if {!$registers} { fail "no registers on $clock" }
  foreach corner {ss ff} {
    set delays [register_insertion_delays $clock $corner]
    set all {}
    set ports {}
    set thirds {0 {} 1 {} 2 {}}
    dict for {name entry} $delays {
      lassign $entry pin delay
      lassign [location $pin] x y
      lappend all $delay
      dict lappend thirds [expr {min(2, max(0, int(($x - $core_x0) / $third)))}] $delay
      set kind register
      if {[dict exists $port_registers $name]} {
        lappend ports [list $delay $name]
        set kind port
      }
      puts $report [format "%-6s %-5s %-8s %9.1f %9.1f  %s" $clock $corner $kind $x $delay $name]
    }
    set missing {}
    dict for {name pin} $port_registers {
      if {[get_full_name [get_property $pin clocks]] eq $clock && ![dict exists $delays $name]} { lappend missing $name }
    }
    if {[llength $missing]} { fail "[llength $missing] port registers on $clock have no timed hold path at $corner, such as [lindex $missing 0]" }
    if {![llength $ports]} { fail "no port registers on $clock" }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set port_delays [lmap entry $ports {lindex $entry 0}]
    set port_mean [expr {[tcl::mathop::+ {*}$port_delays] / [llength $port_delays]}]
    set early [lindex [lsort -real -index 0 $ports] 0]
    set late [lindex [lsort -real -index 0 $ports] end]
    set spread [expr {max([lindex $late 0] - $mean, $mean - [lindex $early 0])}]
    puts [format "%s at %s: %d of %d registers timed, insertion delay %.1f to %.1f ps, mean %.1f ps" $clock $corner \
      [llength $all] $registers [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean]
    verdict port-skew-$clock-$corner [expr {$spread <= $port_skew_ps}] \
      [format "%d port registers from %.1f to %.1f ps (mean %.1f), at most %.1f ps from the mean of all registers (limit %.0f); earliest %s, latest %s" \
        [llength $ports] [lindex $early 0] [lindex $late 0] $port_mean $spread $port_skew_ps [lindex $early 1] [lindex $late 1]]
    # Each group's registers against the same mean
    dict for {group group_pins} $group_registers {
      set values {}
      foreach name [dict keys $group_pins] {
        if {[dict exists $delays $name]} { lappend values [lindex [dict get $delays $name] 1] }
      }
      if {![llength $values]} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "  %s at %s, %-24s %4d registers from %.1f to %.1f ps, at most %.1f ps from the mean" $clock $corner $group \
        [llength $values] $low $high [expr {max($high - $mean, $mean - $low)}]]
    }
    set means {}
    foreach index {0 1 2} {
      set values [dict get $thirds $index]
      lappend means [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : "none"}]
    }
    if {"none" in $means} {
      puts [format "NOT JUDGED strip-skew-%s-%s: registers only in some thirds of the strip (%s)" $clock $corner \
        [join [lmap value $means {expr {$value eq "none" ? "none" : [format %.1f $value]}}] ", "]]
    } else {
      set strip [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
      verdict strip-skew-$clock-$corner [expr {$strip <= $strip_skew_ps}] \
        [format "mean insertion delay %.1f ps west, %.1f centre, %.1f east, %.1f ps apart (limit %.0f)" {*}$means $strip $strip_skew_ps]
    }
  }
}
close $report

# Slew at every pin of the clock tree: buffers, inverters, gates and the clock pins it ends at
set tree_cells {^(BUF|HB|INV|CKINV|ICG)}
proc tree_pins {port} {
  global tree_cells
  set found {}
  global block
  set nets [get_nets [[[$block findBTerm $port] getNet] getName]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend found $pin
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {![regexp $tree_cells [get_property [get_property $cell liberty_cell] name]]} continue
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found $output
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} { lappend nets $next }
      }
    }
  }
  return [lsort -unique $found]
}

set tree {}
foreach clock $clock_ports {
  lappend tree {*}[tree_pins $clock]
}
set tree [lsort -unique $tree]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $tree {
    set slew 0.0
    foreach vertex [sta::Pin_vertices $pin] {
      if {$vertex eq "NULL"} continue
      foreach edge {rise fall} {
        set value [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 3]
        if {![string is double -strict $value]} { fail "no slew at [get_full_name $pin] at $corner" }
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} { incr over }
  }
  set detail [format "%d clock tree pins at %s, worst slew %.1f ps at %s" [llength $tree] $corner $worst $worst_pin]
  if {$slew_limit eq ""} {
    puts "NOT JUDGED clock-slew-$corner: $detail; neither SDC sets a max transition on clock paths"
  } else {
    verdict clock-slew-$corner [expr {$over == 0}] "$detail, $over over the SDC's $slew_limit ps"
  }
}

puts "[expr {$failed ? "FAIL" : "PASS"}] skew: $failed targets missed in $::env(CHECK_ODB) with the $parasitics; registers in $report_file"
if {$failed} { exit 1 }
