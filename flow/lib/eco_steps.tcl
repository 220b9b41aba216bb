# Units of steps of an ECO stage, each step an OpenROAD session of its own, resumed after a stop
#
# An ECO pass runs for one to two hours, and a stop of the run in the middle of it (the end of
# the session that runs it) would start it again from its first step. Here each unit of steps
# that ends writes a mark holding the stage's stamp, the content hashes of its inputs that
# flow/lib/stamp.sh wrote before the stage started. When the stage runs again, a unit whose
# mark equals the stamp as it stands and whose outputs all exist is not run again, and its
# log is printed in its place, so the stage's log reads as one that ran through. Once a unit
# runs, every unit after it runs too, and their marks go first. Each step reads and writes
# files only, so a resumed stage writes the files of one that ran through. A step that
# rewrites the outputs of another in place (the off-access step rewrites the edit database)
# belongs to the same unit. Without a stamp file, as for a stage run outside make, every unit
# runs.

proc eco_file_text {path} {
  set in [open $path r]
  set text [read $in]
  close $in
  return $text
}

# Runs a command with its output and errors written to the running unit's log and to this
# session's output; a command that fails stops the stage, as exec does.
proc eco_unit_exec {args} {
  exec {*}$args |& tee -a $::eco_unit_log >@ stdout 2>@ stderr
}

# A step of the stage script SCRIPT, in an OpenROAD session of its own
proc eco_step {script step} {
  eco_unit_exec env BVJR_ECO_STEP=$step openroad -no_init -threads $::env(FLOW_THREADS) -exit $script
}

# The edit step, then the one that takes away wires ending on a pin away from its access points
# (flow/lib/eco_off_access.py; in trial s2 each one stopped the route with DRT-1231), unless the
# edit found nothing to mend. That step rewrites the edit database, so the two form one unit.
proc eco_edit_unit {script prefix} {
  eco_step $script edit
  if {![file exists ${prefix}_unchanged]} {
    eco_unit_exec env BVJR_ACCESS_ODB=${prefix}_edit.odb BVJR_ACCESS_REPORT=${prefix}_off_access.rpt \
      openroad -python -no_init -exit flow/lib/eco_off_access.py
  }
}

# The stage's database, the target that make judges the stage by, appears only once the
# stage has ended: a copy of the route's database under a temporary name, then renamed. A stop
# in the last unit, after the route, so leaves no database that make takes for the stage's
# and no extraction half written beside it.
proc eco_publish {from to} {
  file copy -force $from $to.tmp
  file rename -force $to.tmp $to
  puts "saved $to"
}

# units: a list of {name outputs script}. A script runs at the global level and runs its
# steps with eco_unit_exec. Marks and logs are PREFIX_NAME.done and PREFIX_NAME.log.
proc run_eco_units {prefix stamp_file units} {
  set stamp [expr {[file exists $stamp_file] ? [eco_file_text $stamp_file] : ""}]
  if {$stamp eq ""} { puts "no stamp $stamp_file: every step runs" }
  set resume [expr {$stamp ne ""}]
  set names [lmap unit $units { lindex $unit 0 }]
  for {set index 0} {$index < [llength $units]} {incr index} {
    lassign [lindex $units $index] name outputs script
    set mark ${prefix}_$name.done
    set log ${prefix}_$name.log
    if {$resume && [file exists $mark] && [file exists $log] && [eco_file_text $mark] eq $stamp} {
      set missing [lmap output $outputs { if {[file exists $output]} continue; set output }]
      if {![llength $missing]} {
        puts "== $name: kept from an earlier run of the same inputs ($mark); its log, $log:"
        puts -nonewline [eco_file_text $log]
        continue
      }
      puts "== $name: run again, since [join $missing {, }] is missing"
    }
    set resume 0
    foreach later [lrange $names $index end] { file delete ${prefix}_$later.done }
    file delete $log
    set ::eco_unit_log $log
    uplevel #0 $script
    if {$stamp ne ""} {
      set out [open $mark w]
      puts -nonewline $out $stamp
      close $out
    }
  }
}
