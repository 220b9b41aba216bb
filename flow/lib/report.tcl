# Reports of the placed block: timing at both corners, worst paths with their depth, and congestion

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
open_stage $build_dir/5_place.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# Timing
report_stage_timing $build_dir/5_report_timing.rpt

# Worst setup paths at the slow corner: start, end, slack and the cells on the path
set out [open $build_dir/5_report_paths.txt w]
puts $out [format "%-9s %-6s %-60s %s" slack cells start end]
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set pins [[$path_end path] pins]
  set outputs 0
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} { incr outputs }
  }
  # A register path ends, read backwards, with the clock port and the register's clock pin
  if {[get_full_name [lindex $pins end]] in {clk pclk} && [llength $pins] > 2} {
    set start [get_full_name [lindex $pins end-1]]
    set levels [expr {$outputs - 1}]
  } else {
    set start [get_full_name [lindex $pins end]]
    set levels $outputs
  }
  puts $out [format "%-9.1f %-6d %-60s %s" [sta::time_sta_ui [$path_end slack]] $levels $start [get_full_name [$path_end pin]]]
}
close $out
puts [exec head -15 $build_dir/5_report_paths.txt]

# Cells
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [string match TAPCELL* [$master getName]] ? "tap" : [string match spare_* [$inst getName]] ? "spare" : "logic"}]
  dict incr counts $kind
  foreach flavour {SL L R} {
    if {[string match *_ASAP7_75t_$flavour [$master getName]]} { dict incr counts $flavour; break }
  }
}
foreach key {logic spare macro tap L R SL} {
  if {![dict exists $counts $key]} { dict set counts $key 0 }
}
puts "cells: $counts"
set cells [expr {[dict get $counts logic] + [dict get $counts spare]}]
puts [format "SLVT share of standard cells: %.1f%%" [expr {100.0 * [dict get $counts SL] / ($cells + [dict get $counts tap])}]]
report_design_area

# Congestion estimate by global routing, which is not kept
global_route -allow_congestion -congestion_report_file $build_dir/5_report_congestion.rpt -verbose

# Boxes of the placement, by kind, for the picture
proc placement_kind {inst} {
  global scan_flop
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  if {[string match TAPCELL* [$master getName]]} { return tap }
  if {[string match spare_* [$inst getName]]} { return spare }
  if {[string match ${scan_flop}_* [$master getName]]} { return flop }
  return cell
}
source flow/lib/boxes.tcl
write_boxes $block $build_dir/5_place_boxes.txt placement_kind
