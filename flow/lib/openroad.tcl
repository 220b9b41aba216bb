# Common procedures of the openroad stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)
source $platform_dir/liberty_suppressions.tcl

# Technology, cells and macros, for a stage that starts from a netlist
proc read_lefs {} {
  global platform_dir vt_flavours macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Liberty for the slow (setup) and fast (hold) corners; the macros have one typical view
proc read_libraries {} {
  global platform_dir vt_flavours macro_masters
  define_corners ss ff
  foreach {corner kit_corner} {ss SS ff FF} {
    foreach flavour $vt_flavours {
      set vt [dict get {L LVT R RVT SL SLVT} $flavour]
      foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${stamp}.lib.gz
      }
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

# Routing layers and parasitics per unit length
proc set_routing_rules {} {
  global platform_dir min_signal_layer max_signal_layer min_clock_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
}

# {width 0.12 pitch 5.4} as -width 0.12 -pitch 5.4
proc strap_options {settings} {
  set words {}
  dict for {key value} $settings { lappend words -$key $value }
  return $words
}

# Area of a master in um2
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}
}

# The one instance of a master whose path matches
proc macro_instance {master_name path_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "expected one $master_name at $path_pattern, found [llength $found]" }
  return [lindex $found 0]
}

# West and east edges in um of the macros whose path matches
proc macro_edges {pattern} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set west {}
  set east {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    lappend west [expr {[[$inst getBBox] xMin] / double($dbu)}]
    lappend east [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
  list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$east]
}

# Centre of an instance, and the mean centre of a list of them, in um
proc centre_um {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [centre_um $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# Opens the database that an earlier stage saved
proc open_stage {odb} {
  global func_sdc
  read_db $odb
  read_libraries
  read_sdc $func_sdc
  set_routing_rules
}

proc save_stage {odb} {
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
  puts "saved $odb"
}

# Worst setup at the slow corner and worst hold at the fast one, then the worst paths
proc report_stage_timing {report_file} {
  set out [open $report_file w]
  foreach {corner kind} {ss max ff min} {
    puts $out [format "%s %s worst slack %.1f ps, total negative slack %.1f ps" $corner \
      [expr {$kind eq "max" ? "setup" : "hold"}] [worst_slack -$kind -scene $corner] [total_negative_slack -$kind -scene $corner]]
  }
  close $out
  puts [exec cat $report_file]
  report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end >> $report_file
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report_file
  report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report_file
}

# Extraction
# Extraction rewrites the wires that it measures, and the rewrite can leave shorts and spacing
# markers on a clean route, so no session that extracts saves its database.
proc extract_to {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $spef
  write_spef $spef
}

# The kit gives one set of extraction rules, so one SPEF serves both corners, but it is read
# once for each. Read once for both, each net's load model keeps the pin capacitances of the
# corner whose Liberty was read first, and FF timed hold with SS pin capacitances (run
# rel11b: +4.69 ps on a path where sign-off and a read for each corner give +2.25 ps).
proc read_parasitics {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Final netlist, DEF and database in a folder, then timing on their extracted parasitics. A
# failed report takes the outputs away again, so that make runs the stage once more. extra is
# a script for more reports, run at global level.
proc write_final {folder {extra {}}} {
  global func_sdc
  write_verilog $folder/9_final.v
  write_def $folder/9_final.def
  save_stage $folder/9_final.odb
  if {[catch {
    extract_to $folder/9_final.spef
    read_parasitics $folder/9_final.spef
    read_sdc $func_sdc
    report_stage_timing $folder/9_final_timing.rpt
    uplevel #0 $extra
  } message]} {
    file delete {*}[lmap suffix {odb v def} {file join $folder 9_final.$suffix}]
    error "timing on extracted parasitics: $message"
  }
}
