# bizerte_vjr detailed route, from the globally routed and repaired database

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
set clock_tree_built 1
open_stage $build_dir/7_grt.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# The guides of global routing are kept in the database that it saved.
# A placement that routes clean converges in a few rounds, so the cap only stops a run that
# does not. What is left stands in the DRC report for the ECO stage.
set route_end_iteration 12
detailed_route -output_drc $build_dir/8_route_drc.rpt -output_maze $build_dir/8_maze.log \
  -drc_report_iter_step 1 -droute_end_iter $route_end_iteration -verbose 1
report_design_area
save_stage $build_dir/8_route.odb

# The kit gives no antenna rules, so this finds nothing to judge; it comes after the save
# because on a net of thousands of pins it runs for a long time on one thread.
check_antennas
