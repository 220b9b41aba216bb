# bizerte_vjr clock tree, and repair at both corners in both modes

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
open_stage $build_dir/5_place.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set clock_buffer BUFx12_ASAP7_75t_L

# Spare cells
# The spare groups stay where placement left them. In run rel12b this stage's legalisations
# moved cells of the groups near the north edge by up to 16.0 um, and the farthest point from
# a complete group went from 13.89 um on the placed database to 17.59 um, over the 15 um
# reach. Every PLACED spare cell is LOCKED from here on; the FIRM status stays the mark of the
# groups beside the respin's logic.
set locked_spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked_spares
  }
}
puts "$locked_spares spare cells locked"

# Macro clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# flops. We take their clock pins off the port nets here and give each macro a buffer of its
# own once the tree stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set neighbours {}
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$other getInst] getMaster] getName]]} {
        lappend neighbours [$other getInst]
      }
    }
    if {![llength $neighbours]} { error "no register shares [$net getName] with [$inst getName]" }
    dict lappend macro_pins [$inst getName] [list $iterm $neighbours]
    $iterm disconnect
  }
}
puts "took [llength [dict values $macro_pins]] clock pins of [dict size $macro_pins] macros off the port nets"

# Clock gates split by location
# Each enable has one gate after synthesis, wherever its registers were placed. The registers
# of the four allocation gates lie 70 to 210 um along the strip, and the branches below them
# gave 74 to 90 ps edges at the slow corner. A gate whose registers span more than
# $gate_span um is cloned at the widest gap between them, and each gate stands among its own.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {int(($macro_halo + 1.0) * $dbu)}]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [list $x $y] }
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest point outside every macro box
proc off_macros {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
    set best [lindex [lsort -integer -index 2 [lmap move $moves {list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]}]] 0]
    set x [expr {$x + [lindex $best 0]}]
    set y [expr {$y + [lindex $best 1]}]
  }
  list $x $y
}

set span_limit [expr {$gate_span * $dbu}]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lsort -integer -index 1 [lmap iterm [clock_loads $output] {list $iterm {*}[pin_location $iterm]}]]
  if {[llength $sinks] < 2 || [lindex $sinks end 1] - [lindex $sinks 0 1] <= $span_limit} continue
  set cut 1
  set widest 0
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set gap [expr {[lindex $sinks $index 1] - [lindex $sinks $index-1 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone"]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set clone_net [odb::dbNet_create $block "[$output getName]_clone"]
  $clone_net setSigType CLOCK
  [$clone findITerm GCLK] connect $clone_net
  foreach entry [lrange $sinks $cut end] {
    [lindex $entry 0] disconnect
    [lindex $entry 0] connect $clone_net
  }
  foreach inst [list $gate $clone] group [list [lrange $sinks 0 $cut-1] [lrange $sinks $cut end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    lassign [off_macros $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "%s: %d registers stay, %d go to %s, %.1f um gap" [$gate getName] $cut [expr {[llength $sinks] - $cut}] \
    [$clone getName] [expr {$widest / double($dbu)}]]
  incr clones
}
puts "cloned $clones clock gates"
global_connect

# Clock tree
# The platform estimates clock wires at 51 ohm/um, against 19 on M5, where the trunks run.
# The builder moves a buffer whose branch point falls on an SRAM to a corner of it. In run
# route-320 that left one upper buffer 40 to 60 um from its ten leaf buffers, with a 159 ps
# edge at them and the latest registers of the tree. Without the moves, detailed placement
# puts such a buffer beside the SRAM, a few um from its branch point.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -no_obstruction_aware -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Macro clock pins back on the register tree
# A macro clock pin loads 25 fF, twice that for a register file, which a leaf buffer can't
# take on top of its registers. Each macro gets its own buffer, driven from the net above the
# leaf buffer of the nearest register, so its clock arrives with the registers' around it.
# A BUFx12 gave those pins 63 to 66 ps at the slow corner, so the buffer is a BUFx24.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
dict for {name pins} $macro_pins {
  lassign [lindex $pins 0] iterm neighbours
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "no pin shapes on $name/[[$iterm getMTerm] getName]" }
  set best ""
  set best_distance 0
  foreach other $neighbours {
    lassign [[$other findITerm CLK] getAvgXY] found other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_driver ""
  foreach candidate [$leaf getITerms] {
    if {[$candidate isOutputSignal]} { set leaf_driver [$candidate getInst] }
  }
  if {$leaf_driver eq ""} { error "leaf net [$leaf getName] has no driver" }
  set upper [[$leaf_driver findITerm A] getNet]
  if {$upper eq "NULL"} { error "leaf buffer [$leaf_driver getName] has no input net" }

  set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set clock_net [odb::dbNet_create $block "${buffer_name}_net"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $clock_net
  foreach entry $pins {
    [lindex $entry 0] connect $clock_net
  }
  # Beside the pin, outside the halo; detailed placement legalises it.
  set halo_dbu [expr {int(($macro_halo + 1.0) * $dbu)}]
  set box [[$iterm getInst] getBBox]
  set buffer_x [expr {$x <= [$box xMin] + $halo_dbu ? [$box xMin] - $halo_dbu - [$buffer_master getWidth] : $x}]
  set core [$block getCoreArea]
  set buffer_x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], $buffer_x))}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on %s, fed from %s (above %s, %.1f um from the pin)" $name [llength $pins] \
    $buffer_name [$upper getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# Loads handed to a nearer sibling
# An H-tree split can fall across an SRAM bank. In run clock-4, on run list-west's placement,
# a last-level buffer west of bank 0 drove two leaf buffers 53 um away on its east side, and
# their inputs had 70 and 71 ps edges at the slow corner. A load beyond $clock_fanout_reach um from its
# buffer moves to a buffer on the same input net that is at most half as far, so that it keeps
# its number of stages.
set reach [expr {$clock_fanout_reach * $dbu}]
proc tree_buffer {inst} {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_macro_* $name] || [string match clkbuf_regs_* $name]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}
}
set handed 0
foreach inst [$block getInsts] {
  if {![tree_buffer $inst]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} continue
  set siblings {}
  foreach iterm [clock_loads $input] {
    set other [$iterm getInst]
    if {$other ne $inst && [tree_buffer $other]} { lappend siblings $other }
  }
  if {![llength $siblings]} continue
  lassign [pin_location [$inst findITerm Y]] x0 y0
  set loads [clock_loads [[$inst findITerm Y] getNet]]
  set remaining [llength $loads]
  foreach load $loads {
    if {$remaining < 2} break
    lassign [pin_location $load] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance <= $reach} continue
    set best ""
    set best_distance $distance
    foreach other $siblings {
      lassign [pin_location [$other findITerm Y]] x1 y1
      set other_distance [expr {abs($x - $x1) + abs($y - $y1)}]
      if {$other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best eq "" || 2 * $best_distance > $distance} continue
    $load disconnect
    $load connect [[$best findITerm Y] getNet]
    incr remaining -1
    incr handed
  }
}
puts "handed $handed clock loads to sibling buffers"

# Fanout buffers beside their loads
# The builder leaves a last-level buffer on its H-tree point, which can lie 30 to 70 um from
# the leaf buffers that it drives. Their inputs then had 70 to 90 ps edges at the slow corner.
# A buffer with three loads or more, the farthest beyond $clock_fanout_reach um, is moved to
# the centre of its loads, off the macros.
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set loads [clock_loads $net]
  if {[llength $loads] < 3} continue
  lassign [pin_location [$inst findITerm Y]] x0 y0
  set farthest 0
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [pin_location $load] x y
    set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
    incr sum_x $x
    incr sum_y $y
  }
  if {$farthest <= $reach} continue
  lassign [off_macros [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr moved
}
puts "moved $moved clock fanout buffers"

# Repeaters on long clock wires
# The tree builder joined the clock port on the west edge to the root with two buffers 113
# and 115 um apart. Every load of a clock net with two loads or fewer gets the same number of
# evenly spaced buffers, one for each whole $clock_repeater_distance um to the farthest load
# less one, so that the branches keep the same number of stages. A repeater on one branch of
# the root net alone had moved the gated registers 12 ps later than the others at the slow
# corner.
set repeater_master [[ord::get_db] findMaster $clock_buffer]
set stretch [expr {$clock_repeater_distance * $dbu}]
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [clock_loads $net]
  if {![llength $loads] || [llength $loads] > 2} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [pin_location $iterm] }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { set driver [list $x $y] }
  }
  if {$driver eq ""} continue
  lassign $driver x0 y0
  set farthest 0
  foreach load $loads {
    lassign [pin_location $load] x1 y1
    set farthest [expr {max($farthest, abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  set count [expr {$farthest / $stretch - 1}]
  foreach load $loads {
    lassign [pin_location $load] x1 y1
    set target $load
    for {set index $count} {$index >= 1} {incr index -1} {
      lassign [off_macros [expr {$x0 + ($x1 - $x0) * $index / ($count + 1)}] [expr {$y0 + ($y1 - $y0) * $index / ($count + 1)}]] x y
      set repeater [odb::dbInst_create $block $repeater_master clock_repeater_$repeaters]
      set repeater_net [odb::dbNet_create $block clock_repeater_net_$repeaters]
      $repeater_net setSigType CLOCK
      $target disconnect
      $target connect $repeater_net
      [$repeater findITerm Y] connect $repeater_net
      [$repeater findITerm A] connect $net
      $repeater setLocation [expr {$x - [$repeater_master getWidth] / 2}] [expr {$y - [$repeater_master getHeight] / 2}]
      $repeater setPlacementStatus PLACED
      set target [$repeater findITerm A]
      incr repeaters
    }
  }
}
puts "inserted $repeaters clock repeaters"
global_connect

# Legalise the tree buffers
detailed_placement
check_placement -verbose

# Constraints with the built tree
# The port budgets count from the register nearest the mean clock arrival, which the SDC
# picks from the parasitics that stand when it is read, as sign-off does. Read before any
# estimate, it picked a gated register by cell delays alone, 15 ps early at global route
# (run r10), and every stage from here on reads it again once its parasitics stand.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $func_sdc
report_stage_timing $build_dir/6_cts_pre_repair.rpt

# Clock drivers sized for the checked wire
# The tree is built with M5 wires, while the clock-slew check takes the platform's clock wire
# of 51 ohm/um. A buffer or clock gate of the tree whose loads see more than
# $clock_slew_target ps with that wire at the slow corner steps up one size, for two rounds.
# The target stays close to the limit because a larger buffer also loads the net above it and
# delays the registers under its neighbours.
proc clock_tree_cells {} {
  global block
  set cells {}
  set nets [lmap port {clk pclk} {get_nets [[[$block findBTerm $port] getNet] getName]}]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(BUF|ICG)} [get_property [get_property $cell liberty_cell] name]]} continue
      lappend cells $cell
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[llength $output]} { lappend nets $output }
    }
  }
  return $cells
}

set next_size {BUFx12 BUFx16f BUFx16f BUFx24 ICGx1 ICGx2 ICGx2 ICGx3}
source $platform_dir/setRC.tcl
set sized 0
foreach round {1 2} {
  estimate_parasitics -placement
  set steps {}
  foreach cell [clock_tree_cells] {
    set master [get_property [get_property $cell liberty_cell] name]
    if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> size flavour] || ![dict exists $next_size $size]} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $clock_slew_target} { lappend steps $cell "[dict get $next_size $size]$flavour" $worst }
  }
  foreach {cell master worst} $steps {
    puts [format "%s: %.1f ps at its loads, now %s" [get_full_name $cell] $worst $master]
    replace_cell $cell $master
    incr sized
  }
}
set_wire_rc -clock -layer M5
puts "sized up $sized clock drivers"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Port register leaves
# The port budgets count from the mean clock arrival at the registers, and the registers next
# to the ports are aimed within 30 ps of it. The builder's last branch buffers get the clock
# over a 27 ps span, and a branch that also feeds a macro clock buffer reaches its far leaves
# later still (run r10 at the clock tree: the release output registers east of the policy
# macro 38 ps after the mean at SS). Port registers more than $port_skew_aim ps from the mean
# move, by leaf, to a leaf buffer of their own at their centre. It is fed from the branch net
# nearby, without a macro clock buffer, that gives them the arrival nearest the mean, tried in
# turn on the placement estimate.
source flow/lib/port_groups.tcl
set port_skew_aim 12.0
set port_parent_tries 4
set port_parent_reach [expr {90 * $dbu}]
set delays [register_insertion_delays clk ss]
set arrivals [lmap entry [dict values $delays] {lindex $entry 1}]
set clock_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_location $iterm] }
  }
  return {}
}

# The clock gate above a clock net, or "root" for the ungated tree
proc clock_gate_above {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return root }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "clock driver [$driver getName] has no input net" }
    set net [$input getNet]
  }
}

proc clock_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
  }
  expr {$sum / [llength $iterms]}
}

# Off registers by leaf net
set off_by_leaf {}
dict for {group registers} [port_group_registers] {
  dict for {name pin} $registers {
    if {[get_full_name [get_property $pin clocks]] ne "clk" || ![dict exists $delays $name]} continue
    set delay [lindex [dict get $delays $name] 1]
    if {abs($delay - $clock_mean) <= $port_skew_aim} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict set off_by_leaf [[$iterm getNet] getName] [$iterm getInst] $iterm
  }
}

# Branch nets: the nets above the leaf buffers, without a macro clock buffer
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set register_loads 0
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr register_loads
    } else {
      incr other_loads
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || !$register_loads || $other_loads} continue
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL" || [dict exists $branches [$parent getName]]} continue
  set macro_branch 0
  foreach iterm [$parent getITerms] {
    if {[string match clkbuf_macro_* [[$iterm getInst] getName]]} { set macro_branch 1 }
  }
  set parent_driver [net_driver_location $parent]
  if {!$macro_branch && [llength $parent_driver]} { dict set branches [$parent getName] [list {*}$parent_driver [clock_gate_above $parent]] }
}

# Each off leaf's registers go to a new leaf buffer at their centre, and the candidate
# branches are tried in rounds, every new leaf on one of its candidates at once, with one
# estimate a round, since a full estimate takes about 15 s.
set leaf_master [[ord::get_db] findMaster $clock_buffer]
set moves {}
dict for {leaf registers} $off_by_leaf {
  set iterms [dict values $registers]
  lassign [centroid [dict keys $registers]] x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  # Only a branch under the same clock gate keeps the registers' function
  set gate [clock_gate_above [$block findNet $leaf]]
  set nearest {}
  dict for {name branch} $branches {
    lassign $branch branch_x branch_y branch_gate
    if {$branch_gate eq $gate} { lappend nearest [list $name [expr {abs($branch_x - $x) + abs($branch_y - $y)}]] }
  }
  set tries {}
  foreach entry [lrange [lsort -integer -index 1 $nearest] 0 $port_parent_tries-1] {
    if {[lindex $entry 1] <= $port_parent_reach} { lappend tries [lindex $entry 0] }
  }
  if {![llength $tries]} continue
  dict set moves $leaf [dict create iterms $iterms tries $tries x $x y $y before [clock_arrival $iterms] best "" \
    best_off [expr {abs([clock_arrival $iterms] - $clock_mean)}]]
}

set count 0
dict for {leaf move} $moves {
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_port_$count]
  set leaf_net [odb::dbNet_create $block clkbuf_port_${count}_net]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  lassign [off_macros [dict get $move x] [dict get $move y]] bx by
  $buffer setLocation [expr {$bx - [$leaf_master getWidth] / 2}] [expr {$by - [$leaf_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  foreach iterm [dict get $move iterms] {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  dict set moves $leaf buffer $buffer
  dict set moves $leaf net $leaf_net
  incr count
}

# A branch takes one new leaf a round, so that each try sees the branch as it would alone.
dict for {leaf move} $moves { dict set moves $leaf untried [dict get $move tries] }
while 1 {
  set used {}
  set tried {}
  dict for {leaf move} $moves {
    foreach name [dict get $move untried] {
      if {[dict exists $used $name]} continue
      dict set used $name 1
      dict set moves $leaf untried [lsearch -all -inline -not -exact [dict get $move untried] $name]
      dict set moves $leaf trying $name
      [[dict get $move buffer] findITerm A] connect [$block findNet $name]
      lappend tried $leaf
      break
    }
  }
  if {![llength $tried]} break
  estimate_parasitics -placement
  foreach leaf $tried {
    set move [dict get $moves $leaf]
    set off [expr {abs([clock_arrival [dict get $move iterms]] - $clock_mean)}]
    dict set moves $leaf offs [dict get $move trying] $off
    [[dict get $move buffer] findITerm A] disconnect
  }
}

# Each branch takes two new leaves at most, since those measured alone add up: eight on one
# branch left their registers 30.7 ps from the mean (run t4). The leaves farthest off choose
# first.
set taken {}
set order [lsort -real -decreasing -index 1 [lmap {leaf move} $moves {list $leaf [dict get $move best_off]}]]
foreach entry $order {
  set leaf [lindex $entry 0]
  set move [dict get $moves $leaf]
  if {![dict exists $move offs]} continue
  foreach {name off} [lsort -real -stride 2 -index 1 [dict get $move offs]] {
    if {$off >= [dict get $move best_off]} break
    if {[dict exists $taken $name] && [dict get $taken $name] >= 2} continue
    dict incr taken $name
    dict set moves $leaf best $name
    dict set moves $leaf best_off $off
    break
  }
}

set port_leaves 0
dict for {leaf move} $moves {
  set buffer [dict get $move buffer]
  set before [expr {[dict get $move before] - $clock_mean}]
  if {[dict get $move best] eq ""} {
    foreach iterm [dict get $move iterms] {
      $iterm disconnect
      $iterm connect [$block findNet $leaf]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy [dict get $move net]
    puts [format "%d port registers on %s, %.1f ps from the mean at SS: no branch nearby does better" \
      [llength [dict get $move iterms]] $leaf $before]
    continue
  }
  [$buffer findITerm A] connect [$block findNet [dict get $move best]]
  set old_net [$block findNet $leaf]
  if {![llength [clock_loads $old_net]]} {
    foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old_net
  }
  puts [format "%d port registers on %s, %.1f ps from the mean at SS: on %s under %s, %.1f ps" [llength [dict get $move iterms]] \
    $leaf $before [$buffer getName] [dict get $move best] [dict get $move best_off]]
  incr port_leaves
}
estimate_parasitics -placement
set worst_off 0.0
dict for {leaf move} $moves {
  if {[dict get $move best] eq ""} continue
  set worst_off [expr {max($worst_off, abs([clock_arrival [dict get $move iterms]] - $clock_mean))}]
}
puts [format "%d port register leaves, the farthest %.1f ps from the mean at SS with all of them in place" $port_leaves $worst_off]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
read_sdc $func_sdc

# Dispatch ready inputs
# Each ready input fans out to its dispatch FIFO's pointer and data registers, whose setup
# paths carry the port's budget, and through two gates to its valid register, whose hold is
# short. Hold repair put its buffer on the port's own net, ahead of them all, and setup at
# the pointer then missed by 29 ps (run t3). With that net kept as it is, the buffer goes on
# the short branch.
foreach engine $engines {
  [[$block findBTerm ${engine}_disp_ready] getNet] setDoNotTouch 1
}

# Repair in the functional mode
# The SRAM inputs need about 50 ps of hold at every corner, so the hold repair adds buffers
# in front of them. Hold is repaired to a margin here and to a larger one at global route,
# since the block keeps 6 ps at FF for flat timing at the top. A 10 ps margin here took 7,052
# buffers against 2,931 without one (runs t2 and r10).
set hold_margin 5.0
repair_design
repair_timing -setup -hold -repair_tns 100 -hold_margin $hold_margin -max_utilization [expr {$max_repair_utilization * 100}]
set func_hold_buffers [rsz::hold_buffer_count]

# Hold in the shift mode
# The shift SDC sets every constraint that the func SDC sets, so reading it over them switches
# the session to shift, but for the func SDC's case analysis on scan_en, which it leaves
# standing. That is taken off, since the shift SDC holds the scan flops' SE pins instead.
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing $build_dir/6_cts_shift_pre_repair.rpt
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {$max_repair_utilization * 100}]
puts "hold buffers: $func_hold_buffers in func, [rsz::hold_buffer_count] in shift"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Clock net rule
# Given after repair, since the resizer can stop on a clock net with a rule (ODB-0445).
# Double spacing at the default width, on the clock layers only. Double width broke the kit's
# rect-only rule wherever a via landed: on M2 and M3 it gave 17,516 rect-only markers in the
# first routing round, and on M4 to M6 all 2,401 rect-only markers of run a0-320's last round
# were on ruled clock nets.
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $min_clock_layer] getRoutingLevel]
set highest [[$tech findLayer $max_signal_layer] getRoutingLevel]
set spacings {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
  lappend spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_spaced -spacing $spacings
assign_ndr -ndr clock_spaced -all_clocks

# Leaf nets on the default rule
# The rule on every leaf net raised the first routing round of run a0-320 to 86,257
# violations, against 60,546 in run drt-trial without it. It stays on nets that drive a
# buffer, an inverter or a clock gate of the tree.
set ruled 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set branch 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} { set branch 1 }
  }
  if {$branch} {
    incr ruled
  } else {
    $net setNonDefaultRule NULL
    incr leaves
  }
}
puts "clock_spaced on $ruled trunk and branch nets, $leaves leaf nets on the default rule"

# Timing in both modes
estimate_parasitics -placement
report_stage_timing $build_dir/6_cts_shift_timing.rpt
read_sdc $func_sdc
report_clock_skew
report_clock_min_period
report_stage_timing $build_dir/6_cts_timing.rpt
report_port_group_skew $build_dir/6_cts_port_skew.rpt
report_design_area
save_stage $build_dir/6_cts.odb
