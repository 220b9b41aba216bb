# Fresh global route of a clock-tree database at a layer adjustment, saved for the maps
# GRT_ODB names the database, DIAG_DIR the scratch folder and GRT_ADJUSTMENT the adjustment.

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
set clock_tree_built 1
set adjustment [expr {[info exists ::env(GRT_ADJUSTMENT)] ? $::env(GRT_ADJUSTMENT) : 0.25}]
set out_dir $::env(DIAG_DIR)
open_stage $::env(GRT_ODB)
set_dont_use $dont_use_cells

set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $adjustment
set start [clock seconds]
global_route -allow_congestion -verbose -congestion_report_file $out_dir/grt_fresh_congestion.rpt
puts [format "global route at adjustment %s took %d s" $adjustment [expr {[clock seconds] - $start}]]

write_db $out_dir/grt_fresh.odb
