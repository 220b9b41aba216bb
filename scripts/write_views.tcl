# Hand-off views of a final database for one corner and mode
#
# Run as: VIEWS_ODB=build/bizerte_vjr/9_final.odb VIEWS_DIR=build/bizerte_vjr/views VIEWS_CORNER=ss
#   VIEWS_MODE=func VIEWS_SPEF=build/bizerte_vjr/9_final.spef openroad -exit scripts/write_views.tcl

source flow/bizerte_vjr/setup.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set clock_tree_built 1

foreach name {VIEWS_ODB VIEWS_DIR VIEWS_CORNER VIEWS_MODE} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set corner $::env(VIEWS_CORNER)
set kit_corners {ss SS tt TT ff FF}
if {![dict exists $kit_corners $corner]} { error "unknown corner $corner, not one of [dict keys $kit_corners]" }
set kit_corner [dict get $kit_corners $corner]
set mode $::env(VIEWS_MODE)
set mode_sdcs [list func $func_sdc shift $shift_sdc]
if {![dict exists $mode_sdcs $mode]} { error "unknown mode $mode, not one of [dict keys $mode_sdcs]" }
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir
read_db $::env(VIEWS_ODB)

# One corner's Liberty alone
# With more corners loaded, write_timing_model takes the slow clock-to-output into every
# view, so each corner is written in a session of its own.
define_corners $corner
foreach flavour $vt_flavours {
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Parasitics
# Without a SPEF the parasitics must be named: global_routing serves a stand-in database.
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
  if {$mode eq "func"} { file copy -force $::env(VIEWS_SPEF) $out_dir/${design}_$corner.spef }
} elseif {[info exists ::env(VIEWS_PARASITICS)] && $::env(VIEWS_PARASITICS) eq "global_routing"} {
  puts "no SPEF: the timing model of $corner uses global-route parasitics"
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
} else {
  error "give VIEWS_SPEF, or VIEWS_PARASITICS=global_routing for a database without one"
}

# Layout views, once, from the slow corner's functional session
if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  write_verilog $out_dir/$design.v
}

# Timing model, then constraints
# The model is read from a copy of the SDC without set_driving_cell, since write_timing_model
# counts the driving cell into every arc (25 ps on this kit) and the top has drivers of its
# own. The SDC is read whole afterwards for the hand-off copy, as one session holds one mode.
set sdc [dict get $mode_sdcs $mode]
set model_sdc $out_dir/${design}_${mode}_$corner.model.sdc
set handle [open $model_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp [split [exec cat $sdc] \n] {^\s*set_driving_cell\M}] \n]
close $handle
read_sdc $model_sdc
file delete $model_sdc
write_timing_model -library_name ${design}_${mode}_$corner $out_dir/${design}_${mode}_$corner.lib
puts "wrote $out_dir/${design}_${mode}_$corner.lib"

if {$corner eq "ss"} {
  read_sdc $sdc
  write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
  puts "wrote $out_dir/${design}_$mode.sdc"
}
