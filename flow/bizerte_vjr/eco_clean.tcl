# bizerte_vjr clean-up of the markers that the ECO stage's routing left
#
# The ECO stage routes the nets that its repair changed in rounds that take only the markers
# and the nets in them. On run pass5 (1,549 nets after 229 hold buffers, slew sizing and
# setup sizing) those rounds stalled at 3,006 markers, half of them in the dispatch units
# under the north edge (x 240 to 300 um), where 122 of the new cells stand. Rounds that rip
# up only the nets in a marker cannot move the wires around them. This stage runs the
# router's own opening rounds again on the routed database, which rip up every net in each
# clip (as rounds 1 and 2 of the detailed route stage do), and then the marker rounds, each
# with the stall stop of the ECO stage. With no marker left by the ECO stage it saves the
# database unchanged.

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/eco_route.tcl
set clock_tree_built 1

set markers 0
set report [open $build_dir/8_eco_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $report

open_stage $build_dir/8_eco.odb
if {$markers == 0} {
  puts "no marker after the ECO stage: database saved unchanged"
  close [open $build_dir/8_eco_clean_drc.rpt w]
  save_stage $build_dir/8_eco_clean.odb
  exit
}
puts "$markers markers after the ECO stage"

# Rounds as {size offset maze_end_iter drc_cost marker_cost fixed_shape_cost marker_decay
# ripup_mode follow_guide}, with the ECO stage's costs (ripup mode 1 rips up every net of a
# clip, 0 only the nets in markers, 3 only the nets without wires). Round 0 is the ECO
# stage's first round, which finds nothing to route here but builds the router's boundary
# pins: without it the first rip-up round stopped in initDR_mergeBoundaryPin (an index out
# of range, run pass5c's first attempt). Rounds 1 and 2 are the router's own rounds 1 and 2;
# the rest are the ECO stage's marker rounds.
set clean_rounds {
  0  {7  0 3  8  0  8 0.95 3 1}
  1  {7 -2 8  8 32  8 0.95 1 1}
  2  {7 -5 8  8 32  8 0.95 1 1}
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

# The stall stop counts only from round 3, since rounds 1 and 2 sweep the whole block.
set counts {}
retry_pin_access {
  set counts {}
  detailed_route -single_step_dr -output_drc $build_dir/8_eco_clean_drc.rpt -verbose 1
  dict for {round step} $clean_rounds {
    set start [clock seconds]
    drt::step_dr {*}$step
    set left [detailed_route_num_drvs]
    lappend counts $round $left
    puts [format "clean-up round %d: %d markers, %d s" $round $left [expr {[clock seconds] - $start}]]
    if {$left == 0} break
    if {$round >= 6 && $left > 0.9 * [lindex $counts end-6]} {
      puts "clean-up stalled: $left markers, [lindex $counts end-6] three rounds before"
      break
    }
  }
  drt::step_end
}
puts "markers: $markers after the ECO stage, [lindex $counts end] after the clean-up (round and markers: $counts)"
save_stage $build_dir/8_eco_clean.odb
