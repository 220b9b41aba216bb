# bizerte_vjr fill, final netlist and DEF

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
set clock_tree_built 1
open_stage $build_dir/8_eco_hold.odb

# Fill
# The placer fills a gap only with cells of its neighbours' implant (DPL-0050 otherwise), so
# every flavour's fill is listed.
set fill_masters {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

report_design_area
write_verilog $build_dir/9_final.v
write_def $build_dir/9_final.def
save_stage $build_dir/9_final.odb

# Timing on extracted parasitics
# Extraction comes after the save, so its results stay out of the database. A failed report
# takes the outputs away again, so that make runs the stage once more.
# The kit gives one set of extraction rules, so both corners take the same SPEF.
set outputs [lmap suffix {odb v def} {file join $build_dir 9_final.$suffix}]
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/9_final.spef
  read_spef $build_dir/9_final.spef
  report_stage_timing $build_dir/9_final_timing.rpt
  report_clock_skew
} message]} {
  file delete {*}$outputs
  error "timing on extracted parasitics: $message"
}
