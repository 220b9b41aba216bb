# Spread of each dispatch FIFO and the worst setup from its ready pin, at SS
#
# Run as: ODB=build/bizerte_vjr/5_place.odb FLOW_THREADS=4 openroad -no_init -exit runs/scripts/dispatch_ready.tcl
# With IDEAL set the clocks stay ideal, for a database before the clock tree.

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
if {![info exists ::env(IDEAL)]} { set clock_tree_built 1 }
open_stage $::env(ODB)
estimate_parasitics -placement

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int([llength $sorted] * $fraction)}]
}

foreach engine $engines {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "u_disp_$engine.*" [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
  if {![llength $xs]} { error "no cell of u_disp_$engine" }
  puts [format "%s FIFO registers %d, x %.1f / %.1f / %.1f um, y %.1f / %.1f / %.1f um (10th, 50th, 90th percentile)" \
    $engine [llength $xs] [percentile $xs 0.1] [percentile $xs 0.5] [percentile $xs 0.9] \
    [percentile $ys 0.1] [percentile $ys 0.5] [percentile $ys 0.9]]
  set path [lindex [find_timing_paths -from [get_ports ${engine}_disp_ready] -scenes ss -path_delay max] 0]
  if {$path eq ""} { error "no path from ${engine}_disp_ready" }
  puts [format "  worst from %s_disp_ready: %.1f ps to %s" $engine [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
