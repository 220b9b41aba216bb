# Vt swaps on a routed database

# Master of each instance, by name
proc inst_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}

# Outline and pin shapes, with equal shapes numbered alike (pin_shape in flow/lib/eco.tcl)
proc master_shapes {master} {
  set found [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend found [$mterm getName] [pin_shape $mterm]
  }
  return $found
}

# Instances whose master differs from the one in masters (from inst_masters), as
# {name old new}. A swap must keep the outline and pin shapes, so that every wire still
# meets its pins, and no instance may come or go.
proc vt_swaps {masters} {
  set block [ord::get_db_block]
  if {[llength [$block getInsts]] != [dict size $masters]} {
    error "the cell count changed from [dict size $masters] to [llength [$block getInsts]]"
  }
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} { error "$name was added" }
    set before [dict get $masters $name]
    set after [$inst getMaster]
    if {$before eq $after} continue
    if {[master_shapes $before] ne [master_shapes $after]} {
      error "$name: [$before getName] became [$after getName], of another outline or pins"
    }
    puts "$name: [$before getName] now [$after getName]"
    lappend swaps [list $name [$before getName] [$after getName]]
  }
  return $swaps
}
