# bizerte_vjr repair and detailed placement

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
open_stage $build_dir/4_gpl.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Stop-test low terms
# Revision A1 replaces exactly these two kit cells, so repair must not resize, clone or
# remove them.
set low_terms [get_cells -hierarchical u_credit.u_low_*]
if {[llength $low_terms] != 2} { error "expected the two low-term cells of u_credit, found [llength $low_terms]" }
set_dont_touch $low_terms

# Scan enable tree: buffers, depth, fanout and the worst slew at either corner
proc report_enable_tree {root report_file} {
  global scan_enable_fanout
  set nets [list $root]
  set buffers 0
  set depth 0
  set widest 0
  set sinks 0
  set worst {ss 0.0 ff 0.0}
  while {[llength $nets]} {
    incr depth
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        foreach corner {ss ff} {
          foreach vertex [sta::Pin_vertices $pin] {
            foreach edge {rise fall} {
              set slew [sta::Vertex_slew_scenes_string $vertex $edge [sta::find_scene $corner] max 0 1]
              if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin] at $corner" }
              if {$slew > [dict get $worst $corner]} { dict set worst $corner $slew }
            }
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
  }
  set line [format "scan_en tree: %d buffers, %d levels, %d sinks, fanout at most %d (limit %d), worst slew %.1f ps at ss and %.1f ps at ff" \
    $buffers $depth $sinks $widest $scan_enable_fanout [dict get $worst ss] [dict get $worst ff]]
  set out [open $report_file w]
  puts $out $line
  close $out
  puts $line
  if {$widest > $scan_enable_fanout} { error "scan_en tree has a fanout of $widest, above $scan_enable_fanout" }
}

# Port buffers
# buffer_ports leaves out scan_en, which the SDC holds by case analysis.
buffer_ports -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_buffer -net_name scan_en_buffered
global_connect

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_utilization [expr {$max_repair_utilization * 100}]
global_connect

# Scan enable tree
# The func SDC holds scan_en and the shift SDC the scan flops' SE pins by case analysis, which
# leaves the net without slews, so repair_design passes it over. We read the shift
# constraints over the func ones, take both holds off for this session and repair that one
# net to a fanout limit of our own. A limit in the SDC would bind every net.
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set_max_fanout $scan_enable_fanout [current_design]
estimate_parasitics -placement
# insert_buffer appends a number to the buffer's name, so it is found from the port.
set enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_root [[$enable_buffer findITerm Y] getNet]
rsz::repair_net_cmd [get_nets [$enable_root getName]] [rsz::find_max_wire_length] 20 20
global_connect

# Detailed placement
# The padding of global placement holds here too, so that pins stay reachable.
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_enable_tree $enable_root $build_dir/5_place_scan_en.rpt

# Timing in the functional mode
read_sdc $func_sdc
report_stage_timing $build_dir/5_place_timing.rpt
report_design_area
save_stage $build_dir/5_place.odb
