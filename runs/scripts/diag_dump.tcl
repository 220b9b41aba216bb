# Net, instance and macro tables of a placed database, for the marker and density analysis
# DIAG_ODB names the database and DIAG_DIR the folder the tables are written to.

set out_dir $::env(DIAG_DIR)
read_db $::env(DIAG_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global dbu
  format %.3f [expr {$value / $dbu}]
}

# Core and die
set out [open $out_dir/outline.txt w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$blockage getMaxDensity]"
}
close $out

# Scan enable tree
# Followed from the port through every buffer and inverter, as the placement stage built it.
set enable_nets [dict create]
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL"} { error "no port scan_en" }
set front [list [$bterm getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[dict exists $enable_nets [$net getName]]} continue
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set front $next
}
puts "scan_en tree: [dict size $enable_nets] nets"

# Nets
set out [open $out_dir/nets.tsv w]
puts $out [join {net sigtype ndr driver driver_master iterms bterms macro_pin clock_pin scan_en x0 y0 x1 y1} \t]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set name [$net getName]
  set ndr [expr {[$net getNonDefaultRule] ne "NULL"}]
  set driver -
  set driver_master -
  set macro_pin 0
  set clock_pin 0
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  set count 0
  foreach iterm [$net getITerms] {
    incr count
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
      set driver_master [$master getName]
    }
    if {[$master isBlock]} { set macro_pin 1 }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock_pin 1 }
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set ports 0
  foreach port [$net getBTerms] {
    incr ports
    set box [$port getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$count + $ports == 0} continue
  puts $out [join [list $name $type $ndr $driver $driver_master $count $ports $macro_pin $clock_pin \
    [dict exists $enable_nets $name] [um $x0] [um $y0] [um $x1] [um $y1]] \t]
}
close $out

# Instances
# Pins are the connected signal pins of the instance, counted at its centre.
set out [open $out_dir/insts.tsv w]
puts $out [join {inst master kind pins x0 y0 x1 y1} \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
  set pins 0
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND" || [$iterm getNet] eq "NULL"} continue
    incr pins
  }
  set box [$inst getBBox]
  puts $out [join [list [$inst getName] [$master getName] $kind $pins \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
close $out
puts "tables written to $out_dir"
