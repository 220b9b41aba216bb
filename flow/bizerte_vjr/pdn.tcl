# bizerte_vjr power grid and pins
#
# Pins go in after the grid, so that they keep clear of its straps.

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
open_stage $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell grid
# M1 and M2 rails under the rows, M5 and M6 straps, and M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[strap_options $m7_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 straps need more room than pdngen gives them, or V6 spacing fails.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Macros
# All macros stand upright, so their M4 supply strips run east to west and M5 straps cross them.
define_pdn_grid -name macros -voltage_domains Core -macro -orient {R0 R180 MX MY} \
  -cells {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Pins
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} { error "no port matches $patterns" }
  return $names
}

# Engine pins by plan
# Each engine's dispatch and verdict pins are spread at one pitch over the parts of its own
# quarter of the north edge that no macro spans, the banks' spans included although the banks
# stand on the south edge, so that the port registers and FIFOs that follow the pins stay in
# the engine's own quarter and out of the band above a bank. The pin placer, given the whole
# quarter, had packed them into about 13 um, over bank 0 for ids and over bank 1 for app.
# Pins go in order of name (dispatch, then verdict) from west to east, in proportion to the
# length of each free span and centred in it, on M5 tracks.
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set die_north [expr {[[$block getDieArea] yMax] / double($dbu)}]
set quarter [expr {($core_east - $core_west) / 4}]
set sections {}
set column 0
foreach engine $engines {
  dict set sections $engine [list [expr {$core_west + $column * $quarter}] [expr {$core_west + ($column + 1) * $quarter}]]
  incr column
}

# In the stacked arrangement the ids and app pins keep to the end sections, and the mal and dlp
# pins to the central region between their column and the order fence.
if {$floorplan_arrangement eq "stacked"} {
  lassign [macro_edges *u_alloc*u_bank0*] bank0_west -
  lassign [macro_edges *u_alloc*u_bank1*] - bank1_east
  lassign [macro_edges *u_vrd_mal*] - column0_east
  lassign [macro_edges *u_vrd_dlp*] column1_west -
  set fence [lindex [[$block findRegion order] getBoundaries] 0]
  set sections [dict create ids [list $core_west $bank0_west] \
    mal [list $column0_east [expr {[$fence xMin] / double($dbu)}]] \
    dlp [list [expr {[$fence xMax] / double($dbu)}] $column1_west] \
    app [list $bank1_east $core_east]]
}

set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend spans [list [expr {[[$inst getBBox] xMin] / double($dbu) - $pin_edge_clearance}] \
    [expr {[[$inst getBBox] xMax] / double($dbu) + $pin_edge_clearance}]]
}
# In the central arrangement the column between the banks belongs to the central units, so
# the mal and dlp pins keep to the part of their quarter beside their own stores.
if {$floorplan_arrangement eq "central"} {
  lassign [macro_edges *u_alloc*u_bank0*] bank0_west -
  lassign [macro_edges *u_alloc*u_bank1*] - bank1_east
  lappend spans [list [expr {$bank0_west - $pin_edge_clearance}] [expr {$bank1_east + $pin_edge_clearance}]]
}
lassign [dict get $pin_tracks vertical] track_offset track_pitch
set pin_width [expr {[[$tech findLayer $pin_ver_layer] getWidth] / double($dbu)}]
foreach engine $engines {
  lassign [dict get $sections $engine] section_west section_east
  set free [list [list [expr {$section_west + $pin_edge_clearance}] [expr {$section_east - $pin_edge_clearance}]]]
  foreach span $spans {
    lassign $span s0 s1
    set cut {}
    foreach piece $free {
      lassign $piece f0 f1
      if {$s1 <= $f0 || $s0 >= $f1} { lappend cut $piece; continue }
      if {$s0 - $f0 > 1.0} { lappend cut [list $f0 $s0] }
      if {$f1 - $s1 > 1.0} { lappend cut [list $s1 $f1] }
    }
    set free $cut
  }
  set free [lsort -real -index 0 $free]
  # Each bus's valid and ready stand in the middle of its data pins, since they reach every
  # data register of the port. At the end of the span (run list-west) the dlp disp_ready net
  # ran 34 um to its farthest output register.
  set names {}
  foreach {bus controls} [list ${engine}_disp_data [list ${engine}_disp_ready ${engine}_disp_valid] \
    ${engine}_vrd_data [list ${engine}_vrd_ready ${engine}_vrd_valid]] {
    set bits [lsort -dictionary [port_names "${bus}*"]]
    set half [expr {[llength $bits] / 2}]
    lappend names {*}[lrange $bits 0 $half-1] {*}$controls {*}[lrange $bits $half end]
  }
  if {[lsort $names] ne [lsort [port_names "${engine}_disp_* ${engine}_vrd_*"]]} {
    error "engine $engine: pin order does not hold exactly its dispatch and verdict ports"
  }
  set length 0.0
  foreach piece $free { set length [expr {$length + [lindex $piece 1] - [lindex $piece 0]}] }
  set pitch [expr {$track_pitch * floor($length / [llength $names] / $track_pitch)}]
  if {$pitch < 2 * $track_pitch} { error "engine $engine: [llength $names] pins in $length um of free edge" }
  set placed 0
  set used 0.0
  foreach piece $free {
    lassign $piece f0 f1
    set used [expr {$used + $f1 - $f0}]
    set count [expr {round([llength $names] * $used / $length) - $placed}]
    set start [expr {($f0 + $f1) / 2 - ($count - 1) * $pitch / 2}]
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$start + $i * $pitch}]
      set x [expr {$track_offset + $track_pitch * round(($x - $track_offset) / $track_pitch)}]
      place_pin -pin_name [lindex $names $placed] -layer $pin_ver_layer -location [list $x $die_north] \
        -pin_size [list $pin_width [expr {3.5 * $pin_width}]] -force_to_die_boundary
      incr placed
    }
    puts [format "pins of %s: %d from x %.3f at a pitch of %.3f um" $engine $count $start $pitch]
  }
  if {$placed != [llength $names]} { error "engine $engine: placed $placed of [llength $names] pins" }
}

# North macros stand flush with the edge, so no pin goes above them. In the stacked
# arrangement they stand up to a track pitch below it.
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getBBox] yMax] < [[$block getCoreArea] yMax] - 0.05 * $dbu} continue
  lassign [macro_edges [$inst getName]] x0 x1
  lappend excluded -exclude top:[expr {$x0 - $pin_edge_clearance}]-[expr {$x1 + $pin_edge_clearance}]
}

# Descriptor pins west of the policy macro, release pins east of it, both between the banks
lassign [macro_edges *u_alloc*u_bank0*] - bank0_east
lassign [macro_edges *u_alloc*u_bank1*] bank1_west -
lassign [macro_edges *u_release*u_policy*] policy_west policy_east
set_io_pin_constraint -pin_names [port_names desc_*] \
  -region bottom:[expr {$bank0_east + $pin_edge_clearance}]-[expr {$policy_west - $pin_edge_clearance}]
set_io_pin_constraint -pin_names [port_names rel_*] \
  -region bottom:[expr {$policy_east + $pin_edge_clearance}]-[expr {$bank1_west - $pin_edge_clearance}]

set_io_pin_constraint -pin_names [port_names {apb_* clk pclk rst_n presetn scan_*}] -region left:*

# The central column packs the desc_* and rel_* pins on every track
set spacing [expr {$floorplan_arrangement eq "central" ? {-min_distance 1 -min_distance_in_tracks} : {}}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer {*}$excluded {*}$spacing

save_stage $build_dir/3_pdn.odb
