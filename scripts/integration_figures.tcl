# Figures of the integration notes, read from a final database
#
# Run as: FIGURES_ODB=build/bizerte_vjr/9_final.odb FIGURES_FILE=build/bizerte_vjr/integration_figures.txt
#   openroad -no_init -exit scripts/integration_figures.tcl
# Writes the die outline, the signal pins of each edge (layer, count, span, least and median
# pitch between neighbours, and the widest gap) and the supply straps on the top grid layer.
# The integration notes quote these figures with the run that made them. It stops with an
# error on a pin that lies on no edge, and on a database without pins or straps.

foreach name {FIGURES_ODB FIGURES_FILE} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set x0 [$die xMin]; set y0 [$die yMin]; set x1 [$die xMax]; set y1 [$die yMax]
set out [open $::env(FIGURES_FILE) w]
puts $out "database: $::env(FIGURES_ODB)"
puts $out "die: [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um"

# Signal pins by edge
set edges {north {} south {} west {} east {}}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {![llength $boxes]} { error "pin [$bterm getName] has no shape" }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == $y1} {
    set edge north; set position $cx
  } elseif {[$box yMin] == $y0} {
    set edge south; set position $cx
  } elseif {[$box xMin] == $x0} {
    set edge west; set position $cy
  } elseif {[$box xMax] == $x1} {
    set edge east; set position $cy
  } else {
    error "pin [$bterm getName] at ([um $cx], [um $cy]) lies on no edge"
  }
  dict lappend edges $edge [list $position $layer [$bterm getName]]
  incr pin_count
}
if {$pin_count == 0} { error "the database has no signal pins" }
puts $out "signal pins: $pin_count"
dict for {edge pins} $edges {
  if {![llength $pins]} {
    puts $out "$edge: no pins"
    continue
  }
  set pins [lsort -integer -index 0 $pins]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set pitches {}
  for {set i 1} {$i < [llength $pins]} {incr i} {
    lappend pitches [expr {[lindex $pins $i 0] - [lindex $pins [expr {$i - 1}] 0]}]
  }
  set span "[um [lindex $pins 0 0]] to [um [lindex $pins end 0]] um"
  if {![llength $pitches]} {
    puts $out "$edge: [llength $pins] pins on $layers at $span"
  } else {
    set pitches [lsort -integer $pitches]
    set median [lindex $pitches [expr {[llength $pitches] / 2}]]
    puts $out "$edge: [llength $pins] pins on $layers at $span, pitch [um [lindex $pitches 0]] least,\
[um $median] median, widest gap [um [lindex $pitches end]] um"
  }
}

# Supply straps on the highest layer that the supply nets use
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} { error "no supply net $supply" }
  set top 0
  set widths {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level > $top} {
        set top $level
        set straps {}
        set widths {}
        set top_name [$layer getName]
      }
      if {$level == $top} {
        lappend straps [$wire xMin]
        lappend widths [um [expr {[$wire xMax] - [$wire xMin]}]]
      }
    }
  }
  if {![llength $straps]} { error "supply $supply has no straps" }
  puts $out "$supply: [llength [lsort -unique $straps]] straps on $top_name, width [lsort -unique $widths] um"
}
close $out
puts [exec cat $::env(FIGURES_FILE)]
