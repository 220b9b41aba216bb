# The ECO library's hold search, on the placed database with placement parasitics
#
# Run as: CHECK_ODB=placed.odb openroad -exit tests/cases/eco_hold_ends.tcl
#
# First, hold_ends must return exactly the endpoints whose hold slack at FF lies under the
# target, counted here from each endpoint's own slack; the target is set 10 ps above the
# worst hold, so that endpoints with slack above zero fall under it too (a target given in
# the wrong unit returned only those below zero). A miss prints 'FAIL eco-hold-ends-count'.
# Then, with the path search made to return nothing, hold_ends must stop with its error, and
# this script prints 'FAIL eco-hold-ends:' with the message and exits non-zero, as its bad
# case expects.

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/eco.tcl
open_stage $::env(CHECK_ODB)
estimate_parasitics -placement

set worst [worst_slack -min -scene ff]
set target [expr {max($worst, 0.0) + 10.0}]
set found [hold_ends $target]
set expected 0
set above_zero 0
foreach pin [sta::endpoints] {
  set slack [expr {[get_property $pin slack_min] * 1.0}]
  if {$slack < $target} {
    incr expected
    if {$slack >= 0} { incr above_zero }
  }
}
puts [format "worst hold %.2f ps, target %.2f ps: %d endpoints found, %d counted (%d of them at or above zero)" \
  $worst $target [llength $found] $expected $above_zero]
if {[llength $found] != $expected || $above_zero == 0} {
  puts "FAIL eco-hold-ends-count: hold_ends found [llength $found] endpoints under $target ps, the endpoints' own slacks give $expected ($above_zero at or above zero)"
  exit 1
}
foreach entry $found {
  if {[lindex $entry 1] >= $target} {
    puts "FAIL eco-hold-ends-count: [lindex $entry 0] at [lindex $entry 1] ps is not under $target ps"
    exit 1
  }
}

rename find_timing_paths real_find_timing_paths
proc find_timing_paths {args} { return {} }
if {[catch {hold_ends $target} message]} {
  puts "FAIL eco-hold-ends: $message"
  exit 1
}
puts "PASS eco-hold-ends: an empty search with the worst hold at $worst ps was not refused"
