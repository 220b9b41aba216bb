# bizerte_vjr detailed route, from the globally routed and repaired database

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/eco.tcl
set clock_tree_built 1
open_stage $build_dir/7_grt.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# The guides of global routing are kept in the database that it saved.
# The router changes its rip-up strategy over the rounds of its own schedule, and a placement
# that is not clean can still lose a fifth of its violations a round at round 10 (run
# drt-trial: 6,783 at round 8, 4,161 at round 10). So the schedule runs to its end unless
# BVJR_ROUTE_END_ITER caps it, which a run does only to end within its time budget; the run's
# record names the cap. Whatever is left stands in the DRC report for the ECO stage.
set route_options {}
if {[info exists ::env(BVJR_ROUTE_END_ITER)] && $::env(BVJR_ROUTE_END_ITER) ne ""} {
  set route_options [list -droute_end_iter $::env(BVJR_ROUTE_END_ITER)]
  puts "detailed routing capped at round $::env(BVJR_ROUTE_END_ITER)"
}

# Register file pins
# The gaps between the register files' pins are closed while the router works, and opened
# again before the save, since they stand for no layout.
set closed [close_macro_pin_gaps $pin_gap_masters $pin_gap_layer $pin_gap_reach $pin_gap_stub $pin_gap_max]
puts "$closed gaps between macro pins closed on $pin_gap_layer"
detailed_route -output_drc $build_dir/8_route_drc.rpt -output_maze $build_dir/8_maze.log \
  -drc_report_iter_step 1 {*}$route_options -verbose 1
puts "[remove_obstructions] obstructions removed"
report_design_area
save_stage $build_dir/8_route.odb

# The kit gives no antenna rules, so this finds nothing to judge; it comes after the save
# because on a net of thousands of pins it runs for a long time on one thread.
check_antennas
