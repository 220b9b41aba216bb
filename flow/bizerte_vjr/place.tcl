# bizerte_vjr global placement, spares and scan chains

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
open_stage $build_dir/3_pdn.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Fill of the area outside the macros, padding included, against the density target
set core [$block getCoreArea]
set free_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set padded [expr {[$master getWidth] / double($dbu) + 2 * $cell_padding * $site_width}]
    set cell_area [expr {$cell_area + $padded * [$master getHeight] / double($dbu)}]
  }
}
set fill [expr {$cell_area / $free_area}]
if {$place_density < $fill} { error [format "density target %.2f below the fill %.3f" $place_density $fill] }
puts [format "fill %.1f%% of %.0f um2 outside the macros with padding, density target %.2f" \
  [expr {100 * $fill}] $free_area $place_density]

# Global placement
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding \
  -timing_driven -routability_driven

# Dispatch units under their pins
# Left free, the placer spread the dlp dispatch FIFO from x 109 to 319 um, its read mux landed
# about 130 um west of the dlp pins, and disp_ready reached the output registers through some
# 300 um of wire (run list-west: -58.1 ps at global route). Fences under the pins were tried
# first. Sized for the placer's accounting they took 1,600 um2 each from the central units
# (setup -142 ps after placement), and a dlp fence alone made the placer diverge (GPL-0305).
# Instead, the unit's registers and the logic that feeds all but its FIFO entries (the read mux
# and the pop, found by tracing back to registers and ports) are moved into the
# x span of the engine's dispatch pins when they lie more than $dispatch_reach um beyond it,
# in their old x order and at their old height, and detailed placement legalises them. Only
# the mal and dlp units move, since the other two have a store pair within their pin span.
proc dispatch_cone {insts} {
  set cone {}
  set queue $insts
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      # A register is traced from its data pin alone, not from the scan chain or scan enable
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} continue
      foreach source [[$iterm getNet] getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $cone $driver]} continue
        dict set cone $driver 1
        lappend queue $driver
      }
    }
  }
  dict keys $cone
}

foreach engine $engines {
  set pin_xs {}
  foreach bterm [$block getBTerms] {
    if {![string match ${engine}_disp_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend pin_xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
  set pin_west [tcl::mathfunc::min {*}$pin_xs]
  set pin_east [tcl::mathfunc::max {*}$pin_xs]

  # The ids and app pins stand on both sides of their store pair, and cells moved into that span
  # piled onto the stores: detailed placement then pushed spare cells apart, and a point above
  # the app pair lay 17.65 um from a complete group (CI on commit 06d25a7).
  set over_macro 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) > $pin_west && [$box xMin] / double($dbu) < $pin_east} { set over_macro 1 }
  }
  if {$over_macro} {
    puts "dispatch $engine: a macro stands within the pin span, cells left where they are"
    continue
  }

  set registers {}
  set ends {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_disp_${engine}.* $name] && ![string match ${engine}_disp_* $name]} continue
    lappend registers $inst
    if {![string match *g_entry* $name]} { lappend ends $inst }
  }
  set members [concat $registers [dispatch_cone $ends]]

  set far {}
  foreach inst $members {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$x < $pin_west - $dispatch_reach || $x > $pin_east + $dispatch_reach} { lappend far [list $inst $x] }
  }
  set far [lsort -real -index 1 $far]
  set index 0
  foreach entry $far {
    set inst [lindex $entry 0]
    set x [expr {$pin_west + ($pin_east - $pin_west) * ($index + 0.5) / [llength $far]}]
    lassign [$inst getLocation] - y
    $inst setLocation [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2.0)}] $y
    incr index
  }
  puts [format "dispatch %s: %d of %d cells moved into the pin span x %.1f to %.1f um" $engine [llength $far] \
    [llength $members] $pin_west $pin_east]
}

# Unit fences
# The detailed placer keeps every cell that is not in a group out of the groups' regions. The
# clock, hold and repair buffers and the spare groups join no group, and they must stand among
# their loads, so the fences of the central arrangement are lifted once global placement has
# used them. Each group also holds its engine's store pair, so that the placer sees them.
foreach group [$block getGroups] {
  set members [$group getInsts]
  foreach inst $members { $group removeInst $inst }
  puts "fence [$group getName] lifted from [llength $members] instances"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Spares and scan, both placed by location
source scripts/spares.tcl
source scripts/scan_stitch.tcl
global_connect
save_stage $build_dir/4_gpl.odb
