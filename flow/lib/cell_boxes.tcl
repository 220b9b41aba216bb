# Boxes of a database's cells by unit, for the cell picture; ODB names the database, BOXES the file

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/units.tcl
source flow/lib/boxes.tcl
foreach name {ODB BOXES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
if {![file readable $::env(ODB)]} { error "no database $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]

# The order fence's units are kept apart from the other central units, as the stacked
# arrangement places them.
set units [cell_units $block 1]

proc cell_kind {inst} {
  global units
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  switch [$master getType] {
    CORE_SPACER { return fill }
    CORE_WELLTAP { return tap }
  }
  if {[string match spare_* [$inst getName]]} { return spare }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return clock }
  }
  if {[dict exists $units $inst]} { return [dict get $units $inst] }
  return other
}
write_boxes $block $::env(BOXES) cell_kind

# Count by kind
set counts {}
set in [open $::env(BOXES)]
while {[gets $in line] >= 0} { dict incr counts [lindex $line 0] }
close $in
puts "boxes by kind: $counts"
if {![dict exists $counts macro]} { error "no macros in $::env(ODB)" }
