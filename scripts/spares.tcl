# Spare groups on a grid over the free core and beside the logic of the planned respin
#
# A group holds a NAND2, a NOR2, an inverter, an AO22, an XOR2, a scan flop and the tie cell
# that holds their inputs low. The inverter drives the AO22's B1, so the AO22 with it serves
# as a 2:1 mux: select on A1 and the inverter's input, data on A2 and B2. Gates are
# dont_touch; the flop is not, because a dont_touch flop stops the clock tree builder.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros with their halos, as {x0 y0 x1 y1} in um
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

proc free_point {x y} {
  global keep_out
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  return 1
}

# Group count
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
}
set group_area 0.0
set group_width 0.0
foreach {role master} $spare_masters {
  set group_area [expr {$group_area + [master_area $master]}]
  set group_width [expr {$group_width + [[$db findMaster $master] getWidth] / double($dbu)}]
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
foreach box $keep_out {
  lassign $box x0 y0 x1 y1
  set free_area [expr {$free_area - ($x1 - $x0) * ($y1 - $y0)}]
}
set wanted [expr {int(ceil($spare_share * $cell_area / $group_area))}]

# Grid points outside the macros, at the pitch that gives the wanted count
set pitch [expr {sqrt($free_area / $wanted)}]
while 1 {
  set points {}
  for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
      if {[free_point $x $y]} { lappend points [list $x $y] }
    }
  }
  if {[llength $points] >= $wanted} break
  set pitch [expr {$pitch * 0.97}]
}
set grid_groups [llength $points]

# Reach: every point of a 1 um raster outside the macro boxes lies within reach of a group,
# measured to the group's farthest cell, as the spare check measures it. Halos and the slivers
# between a north-edge macro and the core edge count as core there, so a point that the grid
# leaves beyond reach gets a group of its own at the nearest free point.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc on_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}
set raster {}
set raster_rows [expr {int(ceil($core_y1 - $core_y0))}]
set raster_columns [expr {int(ceil($core_x1 - $core_x0))}]
for {set row 0} {$row <= $raster_rows} {incr row} {
  set y [expr {min($core_y0 + $row, $core_y1)}]
  for {set column 0} {$column <= $raster_columns} {incr column} {
    set x [expr {min($core_x0 + $column, $core_x1)}]
    if {[on_macro $x $y]} continue
    set nearest 1e9
    foreach point $points {
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    lappend raster [list $x $y $nearest [free_point $x $y]]
  }
}
set reach_left [expr {$spare_reach - $group_width - 1.5}]
while 1 {
  set farthest [lindex [lsort -real -decreasing -index 2 $raster] 0]
  if {[lindex $farthest 2] <= $reach_left} break
  lassign $farthest fx fy
  set best 1e9
  foreach entry $raster {
    lassign $entry x y - free
    if {!$free} continue
    set distance [expr {hypot($x - $fx, $y - $fy)}]
    if {$distance < $best} {
      set best $distance
      set spot [list $x $y]
    }
  }
  if {$best >= $reach_left} { error "no free point within reach of ($fx, $fy)" }
  lassign $spot sx sy
  lappend points $spot
  set updated {}
  foreach entry $raster {
    lassign $entry x y nearest free
    lappend updated [list $x $y [expr {min($nearest, hypot($x - $sx, $y - $sy))}] $free]
  }
  set raster $updated
}
set farthest [lindex [lsort -real -decreasing -index 2 $raster] 0 2]

# One group, its cells side by side from x (um) in a row at y, in the row's orientation
set held {}
proc make_group {index x y orient status} {
  global block db dbu spare_masters held
  set cell_x $x
  set cells {}
  foreach {role master_name} $spare_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${index}_$role]
    $inst setOrient $orient
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus $status
    dict set cells $role $inst
    set cell_x [expr {$cell_x + [$master getWidth] / double($dbu)}]
  }

  set low [odb::dbNet_create $block spare_${index}_low]
  [[dict get $cells tie] findITerm L] connect $low
  set inverted [odb::dbNet_create $block spare_${index}_inverted]
  [[dict get $cells inv] findITerm Y] connect $inverted
  [[dict get $cells mux] findITerm B1] connect $inverted
  foreach {role pins} {nand {A B} nor {A B} inv {A} mux {A1 A2 B2} xor {A B} flop {D SI SE CLK}} {
    foreach pin $pins { [[dict get $cells $role] findITerm $pin] connect $low }
  }
  dict for {role inst} $cells {
    if {$role ne "flop"} { lappend held $inst }
  }
  return $cells
}

# Grid and reach groups
set index 0
foreach point $points {
  lassign $point x y
  set row_y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  make_group $index $x $row_y R0 PLACED
  incr index
}
set reach_groups [expr {$index - $grid_groups}]

# Groups beside the respin's logic
# The A1 changes patch the credit unit's stop test and the data-loss enforce bit of the
# release combine. A group in reach is not enough there: on run pass1 the credit change lost
# 87 ps in wires to spares 12 um away. These groups go to the nearest free legal spot to
# their target and are FIRM, so that detailed placement legalizes the other cells around
# them and the distance holds.
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc find_flops {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm QN] ne "NULL" && [$inst findITerm CLK] ne "NULL" && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

# Stop test
# Each registered copy of the test is its low-term gate (the driver of u_credit.above_low_NAME)
# and its register u_credit.credit_ok_NAME; each copy gets one group at its low-term gate.
# A netlist that tests the count register itself has one low-term gate, an AND4 on the QN of
# count bits 2:0, and both groups go to it.
set stop_sites {}
foreach net [$block getNets] {
  if {![regexp {^u_credit\.above_low_(\w+)$} [plain_name $net] -> copy]} continue
  set gate [driver_of $net]
  if {$gate eq "NULL"} { error "spares: u_credit.above_low_$copy has no driver" }
  set register [find_flops "^u_credit\\.credit_ok_$copy\\$"]
  if {[llength $register] != 1} {
    error "spares: expected one register u_credit.credit_ok_$copy for the stop test, found [llength $register]"
  }
  lappend stop_sites [list "stop test $copy" [centre_um $gate] [list $gate {*}$register]]
}
if {![llength $stop_sites]} {
  set count_qn {}
  foreach bit {0 1 2} {
    set flop [find_flops "^u_credit\\.count\\\[$bit\\\]\\$"]
    if {[llength $flop] != 1} { error "spares: no stop test: no u_credit.above_low_* net and no register u_credit.count\[$bit\]" }
    dict set count_qn [[[lindex $flop 0] findITerm QN] getNet] [lindex $flop 0]
  }
  set low_gates {}
  dict for {net flop} $count_qn {
    foreach inst [signal_loads $net] {
      if {![string match AND4* [[$inst getMaster] getName]]} continue
      set reads 0
      foreach pin {A B C D} {
        if {[dict exists $count_qn [[$inst findITerm $pin] getNet]]} { incr reads }
      }
      if {$reads == 3} { lappend low_gates $inst }
    }
  }
  set low_gates [lsort -unique $low_gates]
  if {[llength $low_gates] != 1} {
    error "spares: no stop test: no u_credit.above_low_* net, and [llength $low_gates] AND4 cells on the QN of count bits 2:0"
  }
  set gate [lindex $low_gates 0]
  set site [list "stop test" [centre_um $gate] [list $gate {*}[dict values $count_qn]]]
  set stop_sites [list $site $site]
}
if {[llength $stop_sites] != 2} { error "spares: expected two copies of the stop test, found [llength $stop_sites]" }

# Release combine
# The enforce and audit registers of policy bits 2 and 4, and the gates that read the enforce
# bit's QN (the enforced_drop and mirrored terms of engine 2). One group goes to the gates
# and one between the registers.
set enforce_flop [find_flops {^u_release\.(dlp_enforce|enforce\[2\]|policy_q\[2\])\$}]
set audit_flop [find_flops {^u_release\.(audit|policy_q\[4\])\$}]
if {[llength $enforce_flop] != 1 || [llength $audit_flop] != 1} {
  error "spares: no release combine: [llength $enforce_flop] data-loss enforce and [llength $audit_flop] audit registers in u_release"
}
set combine_gates [signal_loads [[$enforce_flop findITerm QN] getNet]]
set drop_net [$block findNet {u_release.enforced_drop\[2\]}]
if {$drop_net ne "NULL" && [driver_of $drop_net] ne "NULL"} { lappend combine_gates [driver_of $drop_net] }
set gates {}
foreach inst [lsort -unique $combine_gates] {
  if {[$inst findITerm CLK] eq "NULL"} { lappend gates $inst }
}
set combine_gates $gates
if {![llength $combine_gates]} { error "spares: no release combine: [plain_name $enforce_flop] feeds no gate" }
set registers [list $enforce_flop $audit_flop]
set combine_sites [list \
  [list "release combine" [centroid $combine_gates] [concat $combine_gates $registers]] \
  [list "enforce and audit registers" [centroid $registers] [concat $combine_gates $registers]]]

# Legal spots
# A group fits in one row segment, on the site grid, clear of fixed cells, hard blockages,
# macro halos and every group placed so far. Boxes are binned by row.
set bins {}
proc take_box {x0 y0 x1 y1} {
  global bins core_y0 row_height
  set first [expr {int(floor(($y0 - $core_y0) / $row_height + 1e-6))}]
  set last [expr {int(ceil(($y1 - $core_y0) / $row_height - 1e-6)) - 1}]
  for {set bin $first} {$bin <= $last} {incr bin} { dict lappend bins $bin [list $x0 $x1] }
}

foreach box $keep_out { take_box {*}$box }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![string match spare_* [$inst getName]]} continue
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  take_box [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  take_box [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# Rows nearest in y first; the search ends when a row lies farther than the best spot
proc nearest_spot {x y} {
  global block dbu bins core_y0 group_width
  set rows {}
  foreach row [$block getRows] {
    set site [$row getSite]
    set row_y0 [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
    lappend rows [list [expr {abs($row_y0 + [$site getHeight] / 2.0 / $dbu - $y)}] $row]
  }
  set best {}
  foreach entry [lsort -real -index 0 $rows] {
    lassign $entry dy row
    if {[llength $best] && $dy >= [lindex $best 0]} break
    lassign [$row getOrigin] row_x0 row_y0
    set site [$row getSite]
    set site_width [expr {[$site getWidth] / double($dbu)}]
    set row_height [expr {[$site getHeight] / double($dbu)}]
    set row_x0 [expr {$row_x0 / double($dbu)}]
    set row_y0 [expr {$row_y0 / double($dbu)}]
    set row_x1 [expr {$row_x0 + [$row getSiteCount] * [$row getSpacing] / double($dbu)}]
    set bin [expr {int(round(($row_y0 - $core_y0) / $row_height))}]
    set spans {}
    if {[dict exists $bins $bin]} {
      foreach span [dict get $bins $bin] {
        lassign $span x0 x1
        if {$x1 > $row_x0 && $x0 < $row_x1} { lappend spans $span }
      }
    }
    set start $row_x0
    foreach span [concat [lsort -real -index 0 $spans] [list [list $row_x1 $row_x1]]] {
      lassign $span x0 x1
      set left [expr {$row_x0 + ceil(($start - $row_x0) / $site_width - 1e-6) * $site_width}]
      set right [expr {$row_x0 + floor(($x0 - $group_width - $row_x0) / $site_width + 1e-6) * $site_width}]
      if {$right >= $left - 1e-6} {
        set spot_x [expr {$row_x0 + round(($x - $group_width / 2 - $row_x0) / $site_width) * $site_width}]
        set spot_x [expr {min(max($spot_x, $left), $right)}]
        set distance [expr {hypot($spot_x + $group_width / 2 - $x, $dy)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $spot_x $row_y0 [$row getOrient]]
        }
      }
      set start [expr {max($start, $x1)}]
    }
  }
  if {![llength $best]} { error "spares: no free row spot near ([format %.1f $x], [format %.1f $y])" }
  return $best
}

set focus_lines {}
foreach site [concat $stop_sites $combine_sites] {
  lassign $site label target cells
  lassign $target x y
  lassign [nearest_spot $x $y] distance spot_x spot_y orient
  set group [make_group $index $spot_x $spot_y $orient FIRM]
  take_box $spot_x $spot_y [expr {$spot_x + $group_width}] [expr {$spot_y + $row_height}]
  lassign [centroid [dict values $group]] group_x group_y
  set nearest [tcl::mathfunc::min {*}[lmap inst $cells {
    lassign [centre_um $inst] cx cy
    expr {hypot($cx - $group_x, $cy - $group_y)}
  }]]
  lappend focus_lines [format "  spare_%d beside the %s: centre (%.2f, %.2f), %.2f um from its target, %.2f um from the nearest of its %d cells" \
    $index $label $group_x $group_y [expr {hypot($group_x - $x, $group_y - $y)}] $nearest [llength $cells]]
  incr index
}

# Supplies first: global_connect skips a cell that is already dont_touch
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set spare_area [expr {$index * $group_area}]
puts [format "spares: %d groups of %.3f um2, %d at a %.1f um pitch, %d for points beyond reach of the grid and %d beside the respin's logic, %.1f um2 or %.2f%% of %.0f um2 of cells, farthest point %.1f um from a grid or reach group" \
  $index $group_area $grid_groups $pitch $reach_groups [expr {$index - $grid_groups - $reach_groups}] \
  $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area $farthest]
foreach line $focus_lines { puts $line }
