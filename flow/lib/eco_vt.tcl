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

# Clock drivers by Vt
# The ECO passes leave drivers of clock buffers and gates as they are, since a resized branch
# driver's net is routed again (run rel12b: 73.0 ps at its far load after pass 3). A Vt twin
# keeps the outline, pins and wires, so here each such driver whose loads read over target at
# SS takes its SLVT twin. The clock below it then comes earlier, so the swap stays only where
# setup at SS, hold at FF in the func and shift modes, and the largest offset of the port
# registers of clock from the mean clock arrival each stay at their figure before it or
# within their floor (floors: a dict of setup, hold and port offset, in ps). sdcs is
# {func_sdc shift_sdc}; the func SDC is loaded at the end. Returns the swaps as
# {name old new slew_before slew_after}.

# Worst setup at SS and worst hold at FF over both modes, in ps
proc timing_both_modes {sdcs} {
  lassign $sdcs func_sdc shift_sdc
  read_sdc $func_sdc
  set setup [worst_slack -max -scene ss]
  set hold [worst_slack -min -scene ff]
  read_sdc $shift_sdc
  unset_case_analysis [get_ports scan_en]
  set setup [expr {min($setup, [worst_slack -max -scene ss])}]
  set hold [expr {min($hold, [worst_slack -min -scene ff])}]
  read_sdc $func_sdc
  list $setup $hold
}

# Register names of the port groups whose registers clock names
proc clock_port_registers {clock} {
  set names {}
  dict for {group registers} [port_group_registers] {
    dict for {name pin} $registers {
      if {[get_full_name [get_property $pin clocks]] eq $clock} { dict set names $name 1 }
    }
  }
  return $names
}

# Largest offset of those registers from the mean clock arrival of all registers of clock,
# at SS or FF, in ps
proc port_register_offset {clock names} {
  set worst 0.0
  foreach scene {ss ff} {
    set delays [register_insertion_delays $clock $scene]
    set all [lmap entry [dict values $delays] {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict for {name entry} $delays {
      if {[dict exists $names $name]} { set worst [expr {max($worst, abs([lindex $entry 1] - $mean))}] }
    }
  }
  return $worst
}

proc swap_slow_clock_drivers {target clock floors sdcs} {
  set block [ord::get_db_block]
  set port_names [clock_port_registers $clock]
  lassign [timing_both_modes $sdcs] setup hold
  set offset [port_register_offset $clock $port_names]
  set swaps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_cell_driver $net]
    if {$driver eq "NULL"} continue
    set slew [net_load_slew $net ss]
    if {$slew <= $target} continue
    set inst [$driver getInst]
    set old [$inst getMaster]
    set branch 0
    foreach load [load_iterms $net] {
      if {![is_register_clock $load]} { set branch 1 }
    }
    if {!$branch} {
      puts [format "clock driver %s: %.1f ps at its loads, drives registers only (the passes size those)" [$inst getName] $slew]
      continue
    }
    if {![regexp {^(.+_ASAP7_75t_)[A-Z]+$} [$old getName] -> stem] || [$old getName] eq "${stem}SL"} {
      puts [format "clock driver %s: %.1f ps at its loads, no SLVT twin of %s" [$inst getName] $slew [$old getName]]
      continue
    }
    set new [[ord::get_db] findMaster "${stem}SL"]
    if {$new eq "NULL" || [master_shapes $new] ne [master_shapes $old]} {
      puts [format "clock driver %s: %.1f ps at its loads, no SLVT twin of %s with its shapes" [$inst getName] $slew [$old getName]]
      continue
    }
    $inst swapMaster $new
    set after [net_load_slew $net ss]
    lassign [timing_both_modes $sdcs] new_setup new_hold
    set new_offset [port_register_offset $clock $port_names]
    set why {}
    if {$after >= $slew} { lappend why [format "slew %.1f ps" $after] }
    if {$new_setup < min($setup, [dict get $floors setup])} { lappend why [format "setup %.1f ps at SS" $new_setup] }
    if {$new_hold < min($hold, [dict get $floors hold])} { lappend why [format "hold %.1f ps at FF" $new_hold] }
    if {$new_offset > max($offset, [dict get $floors offset])} { lappend why [format "port registers %.1f ps from the mean" $new_offset] }
    if {[llength $why]} {
      $inst swapMaster $old
      puts [format "clock driver %s: %.1f ps at its loads, %s taken back (%s)" [$inst getName] $slew [$new getName] [join $why ", "]]
      continue
    }
    puts [format "clock driver %s: %.1f ps at its loads, now %s: %.1f ps; setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps at FF, port registers %.1f to %.1f ps from the mean" \
      [$inst getName] $slew [$new getName] $after $setup $new_setup $hold $new_hold $offset $new_offset]
    lappend swaps [list [$inst getName] [$old getName] [$new getName] $slew $after]
    set setup $new_setup
    set hold $new_hold
    set offset $new_offset
  }
  return $swaps
}
