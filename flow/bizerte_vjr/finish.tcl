# bizerte_vjr fill, final netlist and DEF

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
set clock_tree_built 1
open_stage $build_dir/8_eco_last.odb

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
source flow/lib/port_groups.tcl
write_final $build_dir {
  report_clock_skew
  report_port_group_skew $build_dir/9_final_port_skew.rpt
}
