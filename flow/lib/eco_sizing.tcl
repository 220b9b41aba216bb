# Sizing for slew on a routed block, for the ECO stage
#
# repair_design stops with RSZ-0074 on the routed database (its buffering builds a net's tree
# from a global route that misses pins), so slew is repaired here by sizing alone: the driver
# of a net whose loads see more than the target steps up one drive strength in its own
# family, flavour and pin names. A resized cell keeps its place until legalisation, and its
# nets are routed again since their pin shapes change.

# Drive strength of an ASAP7 size suffix: p33 is 0.33, 1p5 is 1.5, and a trailing f (the
# kit's faster buffer of the same strength) ranks just above its plain twin.
proc size_value {size} {
  set fast [string match *f $size]
  set number [string map {p .} [string trimright $size f]]
  if {[string index $number 0] eq "."} { set number 0$number }
  expr {$number + ($fast ? 0.1 : 0.0)}
}

# Family, size and flavour of a master's name, or an empty list for a name of another form
proc size_parts {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)(_ASAP7_75t_[A-Z]+)$} $name -> family size flavour]} {
    return {}
  }
  list $family $size $flavour
}

# Signal pin names of a master, sorted
proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend pins [$mterm getName]
  }
  lsort $pins
}

# The next larger usable master of the same family, flavour and pins, or an empty string.
# dont_use is a list of glob patterns.
proc next_size {master dont_use} {
  set parts [size_parts [$master getName]]
  if {![llength $parts]} { return "" }
  lassign $parts family size flavour
  set value [size_value $size]
  set pins [master_pins $master]
  set best ""
  set best_value 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set candidate_parts [size_parts $name]
      if {![llength $candidate_parts]} continue
      lassign $candidate_parts candidate_family candidate_size candidate_flavour
      if {$candidate_family ne $family || $candidate_flavour ne $flavour} continue
      set candidate_value [size_value $candidate_size]
      if {$candidate_value <= $value} continue
      if {$best ne "" && $candidate_value >= $best_value} continue
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} { set barred 1; break }
      }
      if {$barred || [master_pins $candidate] ne $pins} continue
      set best $candidate
      set best_value $candidate_value
    }
  }
  return $best
}

# Worst slew (ps, all loaded corners) at the input pins that a net drives
proc net_load_slew {net} {
  set worst 0.0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} { error "no timing pin for $name" }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Output pin of a net's standard-cell driver, or NULL
proc net_cell_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { return NULL }
    return $iterm
  }
  return NULL
}

# A buffer after a driver that cannot step up (a scan flop, whose larger sizes the scan
# check and its models do not know, or a cell at its family's largest usable size): it
# stands at the driver and takes every load, so that the driver sees one short wire. The
# buffer is a BUFx4 of the driver's flavour; it is placed at the driver's origin and
# legalised with the other new cells.
set slew_buffer_count 0
proc buffer_after_driver {net inst} {
  global slew_buffer_count
  set parts [size_parts [[$inst getMaster] getName]]
  set flavour [expr {[llength $parts] ? [lindex $parts 2] : "_ASAP7_75t_R"}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  incr slew_buffer_count
  set name slew_buffer_$slew_buffer_count
  insert_buffer -buffer_cell BUFx4$flavour -net [get_nets -of_objects [sta::find_pin \
    "[$inst getName]/[[[net_cell_driver $net] getMTerm] getName]"]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  return $name
}

# Steps up the drivers of signal nets whose loads see more than target_ps, or buffers those
# that cannot step, for at most passes rounds, and returns the list {resized left worst_left}: cells resized, nets still
# over the target and their worst slew. Clock nets are left to the clock drivers' own sizing.
proc size_for_slew {target_ps passes dont_use} {
  set block [ord::get_db_block]
  set resized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} continue
      set driver [net_cell_driver $net]
      if {$driver eq "NULL"} continue
      set slew [net_load_slew $net]
      if {$slew > $target_ps} { lappend over [list $net $driver $slew] }
    }
    set stepped 0
    foreach entry $over {
      lassign $entry net driver slew
      set inst [$driver getInst]
      set next [next_size [$inst getMaster] $dont_use]
      if {$next eq ""} {
        set buffer [buffer_after_driver $net $inst]
        puts [format "slew pass %d: %s %.1f ps at its loads, %s (%s) has no larger usable size, buffered by %s" \
          $pass [$net getName] $slew [$inst getName] [[$inst getMaster] getName] $buffer]
        incr stepped
        continue
      }
      puts [format "slew pass %d: %s %.1f ps at its loads, %s now %s" $pass [$net getName] $slew \
        [$inst getName] [$next getName]]
      if {![$inst swapMaster $next]} { error "swapMaster of [$inst getName] to [$next getName] failed" }
      incr stepped
    }
    incr resized $stepped
    puts "slew pass $pass: [llength $over] nets over $target_ps ps, $stepped drivers stepped up"
    if {$stepped == 0} break
  }
  set left 0
  set worst_left 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [net_cell_driver $net] eq "NULL"} continue
    set slew [net_load_slew $net]
    if {$slew > $target_ps} {
      incr left
      set worst_left [expr {max($worst_left, $slew)}]
    }
  }
  list $resized $left $worst_left
}
