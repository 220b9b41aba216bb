# Registers timed in every mode: each flop's data pin has a setup and a hold path
#
# Run as: CHECK_ODB=build/bizerte_vjr/5_place.odb openroad -exit scripts/check_timed.tcl
# CHECK_SHIFT_SDC may name another shift SDC, so that a bad copy can be run.

if {![info exists ::env(FLOW_THREADS)]} { set ::env(FLOW_THREADS) 2 }
source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
if {[info exists ::env(CHECK_SHIFT_SDC)]} { set shift_sdc $::env(CHECK_SHIFT_SDC) }

set modes [list func $func_sdc shift $shift_sdc]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/timed"}]
file mkdir $work
set tree_cells {^(BUF|HB|INV|CKINV)}
set failed 0

proc fail {message} {
  puts "FAIL timed: $message"
  exit 1
}

if {![info exists ::env(CHECK_ODB)]} { fail "CHECK_ODB names no database" }
if {![file exists $::env(CHECK_ODB)]} { fail "no database $::env(CHECK_ODB)" }
foreach {mode sdc} $modes {
  if {![file exists $sdc]} { fail "no SDC $sdc for $mode" }
}
if {[catch {read_db $::env(CHECK_ODB)} message]} { fail "could not read $::env(CHECK_ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(CHECK_ODB) holds no block" }
read_libraries
set_routing_rules

# Clocks are propagated once a tree stands, as sign-off times them
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { fail "no clock port clk" }
set clock_tree_built [expr {[llength [$clock_net getITerms]] <= 32}]

# Flops and the pin that each mode must time
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set plain_flops [get_cells -hierarchical -filter "ref_name =~ DFF*"]
set flop_count [expr {[llength $scan_flops] + [llength $plain_flops]}]
if {[llength $scan_flops] < 1000} { fail "only [llength $scan_flops] scan flops in $::env(CHECK_ODB)" }

# Clock pins behind the clock gates, through the buffers and inverters below each gate
proc gated_clock_pins {} {
  global tree_cells
  set found {}
  set nets [lmap pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == GCLK"] {
    get_nets -of_objects $pin
  }]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![regexp $tree_cells [get_property $cell ref_name]]} {
        dict set found [get_full_name $cell] 1
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} { lappend nets $next }
      }
    }
  }
  return $found
}

set gates [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
set gated [gated_clock_pins]
if {$gates == 0 || [dict size $gated] == 0} { fail "no register found behind a clock gate" }

# A pin is timed when it has a finite setup slack, and a finite hold slack but on the first
# stages of synchronisers, whose hold the crossing exceptions cut. Spare flops have their
# inputs tied and lie on no path.
proc finite {pin kind} {
  set slack [get_property $pin $kind]
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

proc untimed {cells pin_name} {
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[regexp {^spare_[0-9]+_flop$} $name]} continue
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
    if {[llength $pin] != 1} { fail "$name has no pin $pin_name" }
    set first_stage [regexp {\.(stage1|meta)(\[[0-9]+\])?(\$|$)} $name]
    if {![finite $pin slack_max] || (!$first_stage && ![finite $pin slack_min])} { lappend found $name }
  }
  return $found
}

set spares [llength [lsearch -all -regexp [lmap cell $scan_flops {get_full_name $cell}] {^spare_[0-9]+_flop$}]]
foreach {mode sdc} $modes {
  # The func SDC's case analysis on scan_en would outlive read_sdc
  if {$mode ne "func"} { unset_case_analysis [get_ports scan_en] }
  read_sdc $sdc
  estimate_parasitics -placement
  set scan_pin [expr {$mode eq "shift" ? "SI" : "D"}]
  set missed [concat [untimed $scan_flops $scan_pin] [untimed $plain_flops D]]
  set missed_gated [llength [lmap name $missed { if {[dict exists $gated $name]} { set name } else continue }]]
  set report [open $work/timed_$mode.txt w]
  puts $report [join $missed \n]
  close $report
  set detail [format "%s: %d of %d flops (%d spares left out) without a timed path at %s (D for plain flops), %d of them among the %d behind %d clock gates, with %s" \
    $mode [llength $missed] $flop_count $spares $scan_pin $missed_gated [dict size $gated] $gates $sdc]
  if {[llength $missed]} {
    incr failed
    puts "FAIL timed-$mode: $detail, such as [lindex $missed 0]"
  } else {
    puts "PASS timed-$mode: $detail"
  }
}
if {$failed} { exit 1 }
