# Revision A1 as a metal-only change of A0's final database (ECO_START) into ECO_OUT
#
# The spare groups are taken from the list ECO_SPARES. With ECO_DRY_RUN=1 the database is
# left alone and the list is written instead, with the estimated slack of each candidate.
# With ECO_NETLIST (a synthesized netlist) the changes are only matched and proved.

source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/eco.tcl
set clock_tree_built 1

set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]
set netlist_only [info exists ::env(ECO_NETLIST)]
if {$netlist_only} {
  read_lefs
  read_libraries
  read_verilog $::env(ECO_NETLIST)
  link_design $design
} else {
  foreach name [expr {$dry_run ? {ECO_START ECO_SPARES} : {ECO_START ECO_OUT ECO_SPARES}}] {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  open_stage $::env(ECO_START)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Netlist queries
# Instance and net names keep the backslashes of escaped identifiers, so patterns match them
# without.
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc find_flop {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm QN] ne "NULL" && [regexp $pattern [plain_name $inst]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one register matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# The net behind any chain of buffers
proc root_net {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Loads that only feed scan inputs
proc scan_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  if {![is_buffer $inst]} { return 0 }
  set loads [loads_of [[$inst findITerm Y] getNet]]
  if {![llength $loads]} { return 0 }
  foreach load $loads {
    if {![scan_only $load]} { return 0 }
  }
  return 1
}

proc distance_um {a b} {
  lassign [centre_um $a] xa ya
  lassign [centre_um $b] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

# Logic simulation
# A net's truth table over a set of leaf nets, as an integer with one bit per pattern, from
# the Liberty functions of the cells in its cone. Registers, macros and ports are leaves.
# Tables given in forced replace those of their nets, so that a change can be simulated
# before it is wired.
set functions {}
proc cell_function {master pin} {
  global functions
  set key [list $master $pin]
  if {![dict exists $functions $key]} {
    set text ""
    foreach lib_cell [get_lib_cells -quiet */$master] {
      set iter [$lib_cell liberty_port_iterator]
      while {[$iter has_next]} {
        set port [$iter next]
        if {[get_name $port] eq $pin && [$port function] ne ""} { set text [$port function] }
      }
      $iter finish
      if {$text ne ""} break
    }
    # !A*B+C becomes ~$in(A)&$in(B)|$in(C)
    set code ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|\S} $text] {
      switch -regexp -- $token {
        {^[A-Za-z_]} { append code "\$in($token)" }
        {^0$} { append code 0 }
        {^1$} { append code "\$all" }
        {^!$} { append code ~ }
        {^[*&]$} { append code & }
        {^[+|]$} { append code | }
        {^[\^()]$} { append code $token }
        default { error "cannot read the function '$text' of $master/$pin" }
      }
    }
    dict set functions $key $code
  }
  dict get $functions $key
}

proc is_leaf {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return 1 }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} { return 1 }
  expr {[cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] eq ""}
}

proc leaves_of {net {seen {}}} {
  if {[dict exists $seen $net]} { return $seen }
  dict set seen $net 1
  if {[is_leaf $net]} {
    dict set seen $net leaf
    return $seen
  }
  set inst [[driver_of $net] getInst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set seen [leaves_of [$iterm getNet] $seen]
  }
  return $seen
}

proc simulate {net leaves forced} {
  set all [expr {(1 << (1 << [llength $leaves])) - 1}]
  set values {}
  set index 0
  foreach leaf $leaves {
    # Leaf i is high in the patterns whose bit i is set
    set table 0
    for {set pattern 0} {$pattern < (1 << [llength $leaves])} {incr pattern} {
      if {($pattern >> $index) & 1} { set table [expr {$table | (1 << $pattern)}] }
    }
    dict set values $leaf $table
    incr index
  }
  dict for {name table} $forced { dict set values $name $table }
  evaluate $net $all values
}

proc evaluate {net all values_name} {
  upvar $values_name values
  if {[dict exists $values $net]} { return [dict get $values $net] }
  if {[is_leaf $net]} { error "[plain_name $net] lies outside the simulated cone" }
  set inst [[driver_of $net] getInst]
  set code [cell_function [[$inst getMaster] getName] [[[driver_of $net] getMTerm] getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set in([[$iterm getMTerm] getName]) [evaluate [$iterm getNet] $all values]
  }
  set table [expr "($code) & \$all"]
  dict set values $net $table
  return $table
}

# Credit stop level
# A0 tests both counts that the next edge can load, kept (count + credit_in) and taken (one
# less), and registers each result in u_credit.credit_ok_NAME. The low term of each copy is a
# kit cell of its own that drives the net u_credit.above_low_NAME from bits 2:0 of
# u_credit.count_NAME. A1 replaces each one by b2 & b1 | b2 & b0, the AO22 of one spare group
# with A1 and B1 on bit 2, A2 on bit 1 and B2 on bit 0. B1 leaves the group's inverter.
puts "credit stop level"
set credit_copies {}
foreach net [$block getNets] {
  if {![regexp {^u_credit\.above_low_(\w+)$} [plain_name $net] -> copy]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} { error "u_credit.above_low_$copy has no driver" }
  set gate [$driver getInst]

  # Bits 2:0 of the copy, each at one input of the low term, by the name behind any buffer
  set bits {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_net [$iterm getNet]
    if {![regexp "^u_credit\\.count_$copy\\\[(\[0-2\])\\\]\$" [plain_name [root_net $pin_net]] -> bit]} {
      error "[plain_name $gate]/[[$iterm getMTerm] getName] is on [plain_name $pin_net], not on bit 2:0 of u_credit.count_$copy"
    }
    if {[dict exists $bits $bit]} { error "[plain_name $gate] reads bit $bit of u_credit.count_$copy twice" }
    dict set bits $bit $pin_net
  }
  if {[lsort [dict keys $bits]] ne {0 1 2}} {
    error "[plain_name $gate] reads bits [lsort [dict keys $bits]] of u_credit.count_$copy, not 2:0"
  }
  set loads [loads_of $net]
  if {![llength $loads]} { error "[plain_name $gate] drives nothing" }
  set register [find_flop "^u_credit\\.credit_ok_$copy\\\$"]
  dict set credit_copies $copy [dict create gate $gate net $net bits $bits loads $loads register $register]
}
if {[lsort [dict keys $credit_copies]] ne {kept taken}} {
  set found [lmap copy [lsort [dict keys $credit_copies]] {format u_credit.above_low_%s $copy}]
  error "expected the low terms u_credit.above_low_kept and u_credit.above_low_taken, found [expr {[llength $found] ? [join $found {, }] : {none}}]"
}

# Proof of the match
# Each register's D is simulated over every value of its leaves: as A0 stands against the
# stop test at level 0, and with the copy's low net replaced by the A1 term against level 4
# (and once more after the wiring). A low term that synthesis went round, or shared with other
# logic, fails here. The leaves must be the count and credit_in registers and one more, the
# local reset. Synthesis merges the units' reset registers, so the reset is not found by name.
proc prove_credit {copy stop_level mode} {
  global credit_copies
  set fields [dict get $credit_copies $copy]
  set register [dict get $fields register]
  set d_net [[$register findITerm D] getNet]
  set leaves {}
  set names {}
  dict for {net kind} [leaves_of $d_net] {
    if {$kind ne "leaf"} continue
    set driver [driver_of $net]
    set name [expr {$driver eq "NULL" ? [plain_name $net] : [plain_name [$driver getInst]]}]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
      error "[plain_name $register]/D reads $name, which is not the QN of a register"
    }
    if {[regexp {^u_credit\.(count\[[0-7]\]|credit_in)\$} $name -> short]} {
      lappend names $short
    } elseif {"reset" ni $names} {
      lappend names reset
      set reset_name $name
    } else {
      error "[plain_name $register]/D reads $reset_name and $name besides the credit count, so neither is known as the reset"
    }
    lappend leaves $net
  }
  set leaf_count [llength $leaves]
  foreach name {count[0] count[1] count[2] count[3] count[4] count[5] count[6] count[7] credit_in reset} {
    set position($name) [lsearch -exact $names $name]
    if {$position($name) < 0} { error "[plain_name $register]/D does not read u_credit.$name" }
  }

  # The stop test as the RTL gives it. A leaf is a QN, so the register holds its inverse.
  set want 0
  set step [expr {$copy eq "taken" ? 1 : 0}]
  for {set pattern 0} {$pattern < (1 << $leaf_count)} {incr pattern} {
    set count 0
    foreach bit {0 1 2 3 4 5 6 7} {
      if {!(($pattern >> $position(count\[$bit\])) & 1)} { incr count [expr {1 << $bit}] }
    }
    set credit [expr {!(($pattern >> $position(credit_in)) & 1)}]
    set reset [expr {!(($pattern >> $position(reset)) & 1)}]
    if {!$reset && (($count + $credit - $step) & 255) > $stop_level} { set want [expr {$want | (1 << $pattern)}] }
  }

  set forced {}
  if {$mode eq "replaced"} {
    foreach bit {0 1 2} { set b$bit [simulate [dict get $fields bits $bit] $leaves {}] }
    dict set forced [dict get $fields net] [expr {$b2 & $b1 | $b2 & $b0}]
  }
  if {[simulate $d_net $leaves $forced] != $want} {
    error "[plain_name $register]/D is not the $copy stop test at level $stop_level ($mode)"
  }
  puts "  proved: [plain_name $register]/D is the $copy stop test at level $stop_level ($mode), over all [expr {1 << $leaf_count}] values\
    of count, credit_in and $reset_name"
}

dict for {copy fields} $credit_copies {
  puts "  A0 $copy term [plain_name [dict get $fields net]] from [plain_name [dict get $fields gate]] ([[[dict get $fields gate] getMaster] getName])\
    on [join [lmap bit {2 1 0} {plain_name [dict get $fields bits $bit]}] {, }], read by\
    [join [lmap iterm [dict get $fields loads] {plain_name [$iterm getInst]}] {, }]"
  prove_credit $copy 0 as-is
  prove_credit $copy 4 replaced
}

# Data-loss enforce bit
# Policy bit 2 is registered as dlp_enforce in A0's netlist and feeds only the enforce
# logic. Its loads, scan aside, move to the new QN, !(q2 & !q4).
puts "data-loss enforce bit"
set enforce_flop [find_flop {^u_release\.(dlp_enforce|enforce\[2\]|policy_q\[2\])\$}]
set audit_flop [find_flop {^u_release\.(audit|policy_q\[4\])\$}]
foreach {flop bit} [list $enforce_flop 2 $audit_flop 4] {
  set driver [driver_of [root_net [[$flop findITerm D] getNet]]]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "fakeram7_64x28" ||
      [[$driver getMTerm] getName] ne "rd_out\[$bit\]"} {
    error "[$flop getName] is not loaded from policy bit $bit"
  }
}
set enforce_qn [[$enforce_flop findITerm QN] getNet]
set audit_qn [[$audit_flop findITerm QN] getNet]
set enforce_loads {}
foreach iterm [loads_of $enforce_qn] {
  if {![scan_only $iterm]} { lappend enforce_loads $iterm }
}
if {![llength $enforce_loads]} { error "[$enforce_flop getName] feeds no logic" }
puts "  A0 bit [plain_name $enforce_qn] from [plain_name $enforce_flop], [llength $enforce_loads] loads besides scan"
if {$netlist_only} {
  puts "both changes matched in $::env(ECO_NETLIST)"
  exit
}
lassign [centroid [concat [list $enforce_flop $audit_flop] [lmap iterm $enforce_loads {$iterm getInst}]]] dlp_x dlp_y

# Spare groups
# A cell is free while its inputs stay on its group's tie net (the mux's B1 on the group's
# inverter) and its output drives nothing but the inverter net.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z]+)$} [$inst getName] -> index role]} {
    dict set groups $index $role $inst
  }
}
if {![dict size $groups]} { error "no spare groups in $::env(ECO_START)" }

proc free_cell {index role} {
  global groups
  if {![dict exists $groups $index $role]} { return 0 }
  set inst [dict get $groups $index $role]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [$net getName] ne "spare_${index}_inverted"} { return 0 }
    } elseif {$net eq "NULL" || [$net getName] ni [list spare_${index}_low spare_${index}_inverted]} {
      return 0
    }
  }
  return 1
}

# Groups with the roles free, nearest first
proc candidate_groups {x y roles count} {
  global groups
  set found {}
  dict for {index group} $groups {
    if {![dict exists $group tie]} continue
    set ok 1
    foreach role $roles {
      if {![free_cell $index $role]} { set ok 0 }
    }
    if {!$ok} continue
    lassign [centre_um [dict get $group [lindex $roles 0]]] gx gy
    lappend found [list $index [expr {abs($gx - $x) + abs($gy - $y)}]]
  }
  if {![llength $found]} { error "no spare group left with $roles" }
  lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]
}

# Spare choice by slack
# A dry run estimates, for each candidate, the worst setup slack at SS and hold slack at FF
# at the pins that the change reconnects: A0's slack of the worst path through each such
# pin, moved by the change of its arrival. The new arrival starts from the worst (or, for
# hold, best) arrival at each source pin and adds each spare's Liberty arc delay, as
# report_dcalc gives it at the spare's present load, plus every new wire. A wire of length L
# (Manhattan, between cell centres) costs its driver's load slope times the wire's and the
# pin's capacitance, and its own Elmore delay, at the platform's signal RC per um. Arcs are
# taken without regard to rise and fall, and the delay that the new loads add to the other
# paths of a source net is left out.
if {$dry_run} {
  if {[info exists ::env(ECO_SPEF)]} {
    foreach {corner spef} [string map {= " "} $::env(ECO_SPEF)] {
      read_spef -corner $corner $spef
    }
  } elseif {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) in {global_routing placement}} {
    estimate_parasitics -$::env(ECO_PARASITICS)
  } else {
    error "give ECO_SPEF (ss=FILE ff=FILE) or ECO_PARASITICS=global_routing (or placement) for the dry run"
  }
  read_sdc $func_sdc

  set rc [exec cat $platform_dir/setRC.tcl]
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc -> wire_r wire_c]} {
    error "no signal wire RC in $platform_dir/setRC.tcl"
  }
  set candidate_count [expr {[info exists ::env(ECO_CANDIDATES)] ? $::env(ECO_CANDIDATES) : 6}]

  # Worst path through a pin: {slack arrival pin-before} in ps, the last being the input pin of
  # the same cell that the path enters by, if any. Results are kept, as the same pins come
  # back for every candidate.
  set known_paths {}
  set known_arcs {}
  proc path_at {iterm kind scene} {
    global known_paths
    set key [list $iterm $kind $scene]
    if {![dict exists $known_paths $key]} { dict set known_paths $key [find_path_at $iterm $kind $scene] }
    dict get $known_paths $key
  }

  proc find_path_at {iterm kind scene} {
    set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set target [get_full_name $pin]
    set owner [string range $target 0 [expr {[string last / $target] - 1}]]
    set ends [find_timing_paths -through $pin -path_delay $kind -scenes $scene]
    if {![llength $ends]} { error "no $kind path at $scene through $target" }
    set end [lindex $ends 0]
    set before ""
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      if {$name eq $target} {
        return [list [get_property $end slack] [get_property $point arrival] $before]
      }
      set split [string last / $name]
      set before [expr {[string range $name 0 [expr {$split - 1}]] eq $owner ? [string range $name [expr {$split + 1}] end] : ""}]
    }
    error "the $kind path at $scene through $target does not list the pin"
  }

  # Arc of an instance at a corner: {largest delay, smallest delay, load slope in ps/fF}
  proc arc {inst from to corner} {
    global known_arcs
    set key [list $inst $from $to $corner]
    if {![dict exists $known_arcs $key]} { dict set known_arcs $key [find_arc $inst $from $to $corner] }
    dict get $known_arcs $key
  }

  proc find_arc {inst from to corner} {
    set name [string map {\\ {}} [$inst getName]]
    sta::redirect_string_begin
    report_dcalc -from [get_pins $name/$from] -to [get_pins $name/$to] -corner $corner -digits 4
    set text [sta::redirect_string_end]
    set delays {}
    set slopes {}
    set slope ""
    foreach line [split $text \n] {
      if {[regexp {^\|\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> load0 load1]} {
        set slope ""
      } elseif {$slope eq "" && [info exists load0] && [regexp {^\s*[0-9.]+\s+\|\s+([0-9.]+)\s+([0-9.]+)} $line -> delay0 delay1]} {
        set slope [expr {($delay1 - $delay0) / ($load1 - $load0)}]
      } elseif {[regexp {^Delay = ([-0-9.]+)} $line -> delay]} {
        lappend delays $delay
        if {$slope eq ""} { error "no load table for $name $from to $to at $corner" }
        lappend slopes $slope
      } elseif {[regexp {^Slew = } $line]} {
        set slope ""
      }
    }
    if {![llength $delays]} { error "report_dcalc gave no delay for $name $from to $to at $corner" }
    list [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$slopes]
  }

  proc pin_cap {inst pin} {
    set caps [lmap port [get_lib_pins */[[$inst getMaster] getName]/$pin] {get_property $port capacitance}]
    if {![llength $caps]} { error "no Liberty pin [[$inst getMaster] getName]/$pin" }
    tcl::mathfunc::max {*}$caps
  }

  # Delay that a wire of length um from a driver of the given slope to a pin adds
  proc wire_ps {slope length cap} {
    global wire_r wire_c
    expr {$slope * ($wire_c * $length + $cap) + $wire_r * $length * ($wire_c * $length / 2.0 + $cap)}
  }

  # Arrival, per kind, of a source net at a spare input. The driver's slope is that of the
  # arc by which its worst path enters it.
  proc source_arrival {net spare pin scene kind} {
    set driver [driver_of $net]
    set inst [$driver getInst]
    lassign [path_at $driver $kind $scene] slack arrival from
    # A register's path starts at its output, so its arc is the clock's
    if {$from eq "" && [$inst findITerm CLK] ne "NULL"} { set from CLK }
    if {$from eq ""} { error "the $kind path through [plain_name $inst] enters it by no input pin" }
    lassign [arc $inst $from [[$driver getMTerm] getName] $scene] slow fast slope
    expr {$arrival + [wire_ps $slope [distance_um $inst $spare] [pin_cap $spare $pin]]}
  }

  # Wire length and pin capacitance of a spare's output net to its loads
  proc load_wiring {spare loads} {
    set length 0.0
    set cap 0.0
    foreach iterm $loads {
      set length [expr {$length + [distance_um $spare [$iterm getInst]]}]
      set cap [expr {$cap + [pin_cap [$iterm getInst] [[$iterm getMTerm] getName]]}]
    }
    list $length $cap
  }

  # Estimated slack at the reconnected loads, given the arrival at the last spare's output
  proc slack_at_loads {loads spare arrival scene kind} {
    set worst ""
    foreach iterm $loads {
      lassign [path_at $iterm $kind $scene] slack old_arrival
      set new_arrival [expr {$arrival + [wire_ps 0.0 [distance_um $spare [$iterm getInst]] \
        [pin_cap [$iterm getInst] [[$iterm getMTerm] getName]]]}]
      set estimate [expr {$kind eq "max" ? $slack - ($new_arrival - $old_arrival) : $slack + ($new_arrival - $old_arrival)}]
      set worst [expr {$worst eq "" ? $estimate : min($worst, $estimate)}]
    }
    return $worst
  }

  # A0's slack of the worst path through the loads that a change moves
  proc a0_slack {loads scene kind} {
    tcl::mathfunc::min {*}[lmap iterm $loads {lindex [path_at $iterm $kind $scene] 0}]
  }

  proc pick {kind values} {
    expr {$kind eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}
  }

  # Credit, one copy: AO22 with bit 2 on A1 and B1, bit 1 on A2, bit 0 on B2
  proc credit_estimate {copy mux scene kind} {
    global credit_copies
    set fields [dict get $credit_copies $copy]
    set side [expr {$kind eq "max" ? 0 : 1}]
    set inputs {}
    foreach {bit pin} {2 A1 2 B1 1 A2 0 B2} {
      lappend inputs [expr {[source_arrival [dict get $fields bits $bit] $mux $pin $scene $kind] + [lindex [arc $mux $pin Y $scene] $side]}]
    }
    lassign [load_wiring $mux [dict get $fields loads]] length cap
    set slope [lindex [arc $mux A1 Y $scene] 2]
    set out [expr {[pick $kind $inputs] + $slope * ($::wire_c * $length + $cap)}]
    slack_at_loads [dict get $fields loads] $mux $out $scene $kind
  }

  # Data-loss: NOR2 (q2), then NAND2 with the audit QN, one group
  proc dlp_estimate {nor nand scene kind} {
    global enforce_qn audit_qn enforce_loads
    set side [expr {$kind eq "max" ? 0 : 1}]
    lassign [arc $nor A Y $scene] slow fast slope
    set raw [expr {[source_arrival $enforce_qn $nor A $scene $kind] + [lindex [list $slow $fast] $side] +
      [wire_ps $slope [distance_um $nor $nand] [pin_cap $nand A]]}]
    set inputs [list [expr {$raw + [lindex [arc $nand A Y $scene] $side]}] \
      [expr {[source_arrival $audit_qn $nand B $scene $kind] + [lindex [arc $nand B Y $scene] $side]}]]
    lassign [load_wiring $nand $enforce_loads] length cap
    set slope [lindex [arc $nand A Y $scene] 2]
    set out [expr {[pick $kind $inputs] + $slope * ($::wire_c * $length + $cap)}]
    slack_at_loads $enforce_loads $nand $out $scene $kind
  }

  # Candidates
  # Each copy of the stop test takes the mux of its own group, so a credit candidate is a
  # pair of groups, kept first. Its slack is the worse of the two copies.
  set rows {}
  set copy_estimates {}
  set credit_loads {}
  dict for {copy fields} $credit_copies {
    lappend credit_loads {*}[dict get $fields loads]
    set cells [concat [list [dict get $fields gate]] [lmap iterm [dict get $fields loads] {$iterm getInst}] \
      [lmap bit {0 1 2} {[driver_of [dict get $fields bits $bit]] getInst}]]
    lassign [centroid $cells] x y
    foreach candidate [candidate_groups $x $y mux $candidate_count] {
      lassign $candidate index distance
      set mux [dict get $groups $index mux]
      dict set copy_estimates $copy $index [list $distance [credit_estimate $copy $mux ss max] [credit_estimate $copy $mux ff min]]
    }
  }
  set credit_a0 [list [a0_slack $credit_loads ss max] [a0_slack $credit_loads ff min]]
  dict for {kept_group kept} [dict get $copy_estimates kept] {
    dict for {taken_group taken} [dict get $copy_estimates taken] {
      if {$kept_group == $taken_group} continue
      lappend rows [list a1_credit "$kept_group $taken_group" [format %.1f [expr {[lindex $kept 0] + [lindex $taken 0]}]] \
        {*}[lmap value $credit_a0 {format %.1f $value}] \
        [format %.1f [expr {min([lindex $kept 1], [lindex $taken 1])}]] [format %.1f [expr {min([lindex $kept 2], [lindex $taken 2])}]]]
    }
  }
  set dlp_a0 [list [a0_slack $enforce_loads ss max] [a0_slack $enforce_loads ff min]]
  foreach candidate [candidate_groups $dlp_x $dlp_y {nor nand} $candidate_count] {
    lassign $candidate index distance
    set nor [dict get $groups $index nor]
    set nand [dict get $groups $index nand]
    lappend rows [list a1_dlp $index [format %.1f $distance] {*}[lmap value $dlp_a0 {format %.1f $value}] \
      [format %.1f [dlp_estimate $nor $nand ss max]] [format %.1f [dlp_estimate $nor $nand ff min]]]
  }

  # Choice: best setup among those that keep hold, the shorter wiring on a tie. The list is
  # written whatever the choice, and a change with no candidate that keeps hold fails after.
  set chosen {}
  foreach change {a1_credit a1_dlp} {
    set best ""
    foreach row $rows {
      lassign $row name spares distance a0_setup a0_hold setup hold
      if {$name ne $change || $hold < 0} continue
      if {$best eq "" || $setup > [lindex $best 5] + 0.5 ||
          (abs($setup - [lindex $best 5]) <= 0.5 && $distance < [lindex $best 2])} {
        set best $row
      }
    }
    if {$best ne ""} { dict set chosen $change [lindex $best 1] }
  }

  set out [open $::env(ECO_SPARES).tmp w]
  puts $out "# spare candidates of revision A1 on $::env(ECO_START), written by eco/a1_eco.tcl (ECO_DRY_RUN=1)"
  puts $out "# slack in ps: A0's of the paths that a change moves, and the estimate with the change; groups are the"
  puts $out "# muxes of a1_credit's kept and taken copies, and the NOR2 and NAND2 group of a1_dlp"
  puts $out [join {change groups distance_um a0_setup_ss_ps a0_hold_ff_ps setup_ss_ps hold_ff_ps choice} "\t"]
  foreach row [lsort -index 5 -real -decreasing $rows] {
    set choice [expr {[dict exists $chosen [lindex $row 0]] && [dict get $chosen [lindex $row 0]] eq [lindex $row 1] ? "chosen" : "-"}]
    puts $out [join [concat $row $choice] "\t"]
    puts [format "%-10s %-8s %6s um  A0 setup %7s ps, hold %7s ps  estimate setup %7s ps, hold %7s ps  %s" {*}$row $choice]
  }
  close $out
  file rename -force $::env(ECO_SPARES).tmp $::env(ECO_SPARES)
  puts "spare candidates written to $::env(ECO_SPARES)"
  foreach change {a1_credit a1_dlp} {
    if {![dict exists $chosen $change]} { error "no candidate for $change keeps hold at FF" }
  }
  exit
}

# Chosen groups
set chosen {}
set columns {}
set list_file [open $::env(ECO_SPARES)]
foreach line [split [read $list_file] \n] {
  if {[string match #* $line] || $line eq ""} continue
  set fields [split $line \t]
  if {![llength $columns]} {
    set columns $fields
    foreach column {change groups choice} {
      if {$column ni $columns} { error "$::env(ECO_SPARES): no column $column" }
    }
    continue
  }
  if {[llength $fields] != [llength $columns]} { error "$::env(ECO_SPARES): unreadable line '$line'" }
  set row [dict create {*}[concat {*}[lmap column $columns field $fields {list $column $field}]]]
  if {[dict get $row choice] eq "chosen"} { dict set chosen [dict get $row change] [dict get $row groups] }
}
close $list_file
foreach change {a1_credit a1_dlp} {
  if {![dict exists $chosen $change]} { error "$::env(ECO_SPARES) chooses no spares for $change" }
}
set credit_groups [dict create kept [lindex [dict get $chosen a1_credit] 0] taken [lindex [dict get $chosen a1_credit] 1]]
set dlp_group [dict get $chosen a1_dlp]
foreach {index roles} [list [dict get $credit_groups kept] mux [dict get $credit_groups taken] mux $dlp_group {nor nand}] {
  foreach role $roles {
    if {![free_cell $index $role]} { error "spare_${index}_$role, chosen in $::env(ECO_SPARES), is not free" }
  }
}
puts "spares chosen by slack: a1_credit groups [dict get $credit_groups kept] (kept) and [dict get $credit_groups taken] (taken),\
  a1_dlp group $dlp_group"
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

# Rewiring
set touched {}

proc rewire {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  puts "  [$inst getName]/$pin: [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
  odb::dbNet_create $block $name
}

proc spare {index role} {
  global groups
  set inst [dict get $groups $index $role]
  $inst setDoNotTouch 0
  return $inst
}

# Every net that gains or loses a pin is rerouted, and no other.
global_route -start_incremental

# Credit edit, one AO22 for each copy
puts "credit stop level"
dict for {copy fields} $credit_copies {
  set low [new_net a1_credit_low_$copy]
  set gate [spare [dict get $credit_groups $copy] mux]
  rewire $gate A1 [dict get $fields bits 2]
  rewire $gate B1 [dict get $fields bits 2]
  rewire $gate A2 [dict get $fields bits 1]
  rewire $gate B2 [dict get $fields bits 0]
  rewire $gate Y $low
  foreach iterm [dict get $fields loads] {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $low
  }
  prove_credit $copy 4 wired
}

# Data-loss edit
# NOR2 with B tied low inverts qn2, NAND2 adds the audit bit's QN
puts "data-loss enforce bit"
set raw [new_net a1_dlp_enforce_raw]
set enforce_n [new_net a1_dlp_enforce_n]
set gate [spare $dlp_group nor]
rewire $gate A $enforce_qn
rewire $gate Y $raw
set gate [spare $dlp_group nand]
rewire $gate A $raw
rewire $gate B $audit_qn
rewire $gate Y $enforce_n
foreach iterm $enforce_loads {
  rewire [$iterm getInst] [[$iterm getMTerm] getName] $enforce_n
}

# Spares stay dont_touch
dict for {index group} $groups {
  dict for {role inst} $group {
    if {$role ne "flop"} { $inst setDoNotTouch 1 }
  }
}

# Changed nets
dict for {name net} $touched {
  destroy_wire $net
}
puts "[dict size $touched] nets to reroute: [join [lsort [dict keys $touched]] { }]"
global_route -end_incremental -congestion_report_file $out_dir/9_eco_congestion.rpt

# ECO_ROUTE_END_ITER caps the router's rounds, for a rehearsal on a database that is not clean.
# Without it the router runs its own schedule.
if {[info exists ::env(ECO_ROUTE_THREADS)]} { set_thread_count $::env(ECO_ROUTE_THREADS) }
set route_options {}
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  set route_options [list -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
}
# The register files' pin gaps stay closed during the route, as in A0's routes
close_macro_pin_gaps $pin_gap_masters $pin_gap_layer $pin_gap_reach $pin_gap_stub $pin_gap_max
route_eco -output_drc $out_dir/9_eco_drc.rpt -output_maze $out_dir/9_eco_maze.log {*}$route_options -verbose 1
remove_obstructions
check_antennas
report_design_area

write_final $out_dir {
  foreach name {a1_credit_low_kept a1_credit_low_taken a1_dlp_enforce_n} {
    report_checks -path_delay max -scenes ss -through [get_nets $name] -digits 1 >> $out_dir/9_final_timing.rpt
    report_checks -path_delay min -scenes ff -through [get_nets $name] -digits 1 >> $out_dir/9_final_timing.rpt
  }
}
