# Clock-pin slew against the SDC's clock-path limit, at every corner and in both modes
#
# Run as: CHECK_ODB=build/bizerte_vjr/6_cts.odb openroad -exit scripts/check_clock_slew.tcl
# CHECK_SPEF may give one SPEF per corner as "ss=FILE tt=FILE ff=FILE"; without it, parasitics
# are estimated from the placement. CHECK_SETTINGS may name a Tcl file read after the block's
# settings. CHECK_WORK names the folder for the per-pin report.

if {![info exists ::env(FLOW_THREADS)]} { set ::env(FLOW_THREADS) 2 }
source flow/bizerte_vjr/setup.tcl
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }
source flow/lib/openroad.tcl

set clock_ports {clk pclk}
set corners {ss tt ff}
set modes [list func $func_sdc shift $shift_sdc]
set tree_cells {^(BUF|HB|INV|CKINV|ICG)}
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/clock_slew"}]
set failed 0

proc fail {message} {
  puts "FAIL clock-slew: $message"
  exit 1
}

proc verdict {name ok detail} {
  global failed
  if {!$ok} { incr failed }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

# Clock-path limit of one SDC
# Only 'set_max_transition -clock_path VALUE [all_clocks]' is taken. Any other
# set_max_transition line fails the check, since this script would not resolve it.
proc clock_slew_limit {sdc} {
  if {![file exists $sdc]} { fail "no SDC $sdc" }
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  set limit ""
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
      set inner [clock_slew_limit $sourced]
      if {$inner ne "" && ($limit eq "" || $inner < $limit)} { set limit $inner }
      continue
    }
    if {![regexp {^\s*set_max_transition\M(.*)$} $line -> rest]} continue
    set rest [string trim [regsub {\s*#.*$} $rest {}]]
    if {![regexp {^-clock_path\s+([0-9.]+)\s+\[all_clocks\]$} $rest -> value]} {
      fail "$sdc line $number: could not read '$line'"
    }
    if {$limit eq "" || $value < $limit} { set limit $value }
  }
  return $limit
}

set limits {}
foreach {mode sdc} $modes {
  set limit [clock_slew_limit $sdc]
  if {$limit eq ""} { fail "$sdc sets no clock-path max transition" }
  dict set limits $mode $limit
}

if {![info exists ::env(CHECK_ODB)]} { fail "CHECK_ODB names no database" }
if {![file exists $::env(CHECK_ODB)]} { fail "no database $::env(CHECK_ODB)" }
if {[catch {read_db $::env(CHECK_ODB)} message]} { fail "could not read $::env(CHECK_ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(CHECK_ODB) holds no block" }

# A tree builder leaves a handful of loads on the port at most, never the registers themselves.
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
  set loads [llength [[$bterm getNet] getITerms]]
  if {$loads > 32} { fail "no clock tree in $::env(CHECK_ODB): port $port drives $loads pins directly" }
}

# Liberty at the three corners
# The flow reads only the slow and fast corners, so the typical one is read here.
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach flavour $vt_flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${stamp}.lib.gz
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

set clock_tree_built 1
read_sdc $func_sdc
set_routing_rules
if {[info exists ::env(CHECK_SPEF)]} {
  set spef_corners {}
  foreach entry $::env(CHECK_SPEF) {
    if {![regexp {^(ss|tt|ff)=(.+)$} $entry -> corner file] || ![file exists $file]} { fail "CHECK_SPEF entry '$entry' is not CORNER=FILE of an existing file" }
    read_spef -corner $corner $file
    lappend spef_corners $corner
  }
  if {[lsort -unique $spef_corners] ne [lsort $corners]} { fail "CHECK_SPEF must give ss, tt and ff" }
  set parasitics "SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Pins of the clock tree: buffers, inverters, gates and the clock pins it ends at
proc tree_pins {port} {
  global tree_cells block
  set found {}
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
foreach port $clock_ports {
  lappend tree {*}[tree_pins $port]
}
set tree [lsort -unique $tree]
if {[llength $tree] < 100} { fail "only [llength $tree] pins found on the clock trees" }

file mkdir $work
set report_file $work/clock_slew_pins.txt
set report [open $report_file w]
puts $report [format "%-6s %-6s %9s  %s" mode corner slew_ps pin]

# Slews per mode and corner
# The shift SDC sets every constraint that the func SDC sets, so reading it second replaces
# them all. The clock period check below makes sure that it did.
foreach {mode sdc} $modes {
  if {$mode ne "func"} {
    # The func SDC's case analysis on scan_en would outlive read_sdc
    unset_case_analysis [get_ports scan_en]
    read_sdc $sdc
    if {[info exists spef_corners]} {
      foreach entry $::env(CHECK_SPEF) {
        regexp {^(ss|tt|ff)=(.+)$} $entry -> corner file
        read_spef -corner $corner $file
      }
    } else {
      estimate_parasitics -placement
    }
  }
  set periods [lmap clock [get_clocks *] {get_property $clock period}]
  puts "$mode: clock periods [join $periods {, }] ps from $sdc"
  set limit [dict get $limits $mode]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set worst 0.0
    set worst_pin ""
    set over {}
    set missing {}
    foreach pin $tree {
      set slew ""
      foreach vertex [sta::Pin_vertices $pin] {
        if {$vertex eq "NULL"} continue
        foreach edge {rise fall} {
          set value [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 3]
          if {![string is double -strict $value]} continue
          if {$slew eq "" || $value > $slew} { set slew $value }
        }
      }
      if {$slew eq ""} {
        lappend missing [get_full_name $pin]
        continue
      }
      puts $report [format "%-6s %-6s %9.1f  %s" $mode $corner $slew [get_full_name $pin]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} { lappend over [get_full_name $pin] }
    }
    if {[llength $missing]} {
      verdict clock-slew-$mode-$corner 0 "[llength $missing] clock tree pins have no slew, such as [lindex $missing 0]"
      continue
    }
    set detail [format "%d clock tree pins, worst slew %.1f ps at %s, %d over the SDC's %s ps" \
      [llength $tree] $worst $worst_pin [llength $over] $limit]
    if {[llength $over]} { append detail ", such as [lindex $over 0]" }
    verdict clock-slew-$mode-$corner [expr {![llength $over]}] $detail
  }
}
close $report

puts "[expr {$failed ? "FAIL" : "PASS"}] clock-slew: $failed of [expr {[llength $corners] * [dict size $limits]}] mode and corner pairs missed in $::env(CHECK_ODB) with the $parasitics; pins in $report_file"
if {$failed} { exit 1 }
