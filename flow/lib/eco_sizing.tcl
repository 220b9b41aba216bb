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

# A buffer on a net that sizing cannot mend: the driver has no larger usable size (a scan
# flop, whose larger sizes the scan check and its models do not know, or a cell at its
# family's largest size), or it stepped up once and its loads still see more than the
# target, so that the wire's own delay dominates. The buffer takes every load and stands
# halfway between the driver and the centre of its loads, which splits the wire. It is a
# BUFx4 of the driver's flavour, made and connected in the database and legalised with the
# other new cells. (insert_buffer stopped with a floating-point exception in the detailed
# placer's legal position search on run pass5's global-route database.)
set slew_buffer_count 0
proc buffer_net {net inst} {
  global slew_buffer_count
  set block [ord::get_db_block]
  set parts [size_parts [[$inst getMaster] getName]]
  set flavour [expr {[llength $parts] ? [lindex $parts 2] : "_ASAP7_75t_R"}]
  set master [[ord::get_db] findMaster BUFx4$flavour]
  if {$master eq "NULL"} { error "no master BUFx4$flavour" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {![llength $loads]} { error "net [$net getName] has no loads to buffer" }
  set sx 0.0; set sy 0.0
  foreach load $loads {
    set box [$load getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$inst getBBox]
  set x [expr {round((([$box xMin] + [$box xMax]) / 2.0 + $sx / [llength $loads]) / 2.0)}]
  set y [expr {round((([$box yMin] + [$box yMax]) / 2.0 + $sy / [llength $loads]) / 2.0)}]
  incr slew_buffer_count
  set name slew_buffer_$slew_buffer_count
  if {[$block findInst $name] ne "NULL"} { error "instance $name exists already" }
  set driver [net_cell_driver $net]
  set buffer [odb::dbInst_create $block $master $name]
  set driven [odb::dbNet_create $block ${name}_net]
  $driver disconnect
  $driver connect $driven
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $name
}

# Steps up the drivers of signal nets whose loads see more than target_ps, or buffers those
# that cannot step or stepped already, for at most passes rounds, and returns the list
# {changed left worst_left}: drivers stepped up and nets buffered, nets still
# over the target and their worst slew. Clock nets are left to the clock drivers' own sizing.
proc size_for_slew {target_ps passes dont_use} {
  set block [ord::get_db_block]
  set resized 0
  set stepped_drivers {}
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
      if {$next eq "" || [dict exists $stepped_drivers [$inst getName]]} {
        set reason [expr {$next eq "" ? "has no larger usable size" : "stepped up in an earlier pass"}]
        set buffer [buffer_net $net $inst]
        puts [format "slew pass %d: %s %.1f ps at its loads, %s (%s) %s, buffered by %s" \
          $pass [$net getName] $slew [$inst getName] [[$inst getMaster] getName] $reason $buffer]
        incr stepped
        continue
      }
      puts [format "slew pass %d: %s %.1f ps at its loads, %s now %s" $pass [$net getName] $slew \
        [$inst getName] [$next getName]]
      if {![$inst swapMaster $next]} { error "swapMaster of [$inst getName] to [$next getName] failed" }
      dict set stepped_drivers [$inst getName] 1
      incr stepped
    }
    incr resized $stepped
    puts "slew pass $pass: [llength $over] nets over $target_ps ps, $stepped stepped up or buffered"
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
