# Route guides, gcell grid and per-gcell capacity and usage of a globally routed database
# GRT_ODB names the database and DIAG_DIR the folder the tables are written to.

set out_dir $::env(DIAG_DIR)
read_db $::env(GRT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$::env(GRT_ODB) has no gcell grid" }
set layers {M2 M3 M4 M5 M6 M7}

# Grid
set xs [$grid getGridX]
set ys [$grid getGridY]
set out [open $out_dir/gcell_grid.txt w]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "x $xs"
puts $out "y $ys"
foreach name $layers {
  set layer [$tech findLayer $name]
  puts $out "layer $name [$layer getDirection] [$layer getPitch]"
}
close $out

# Capacity and usage
# The router stores both after global_route. A database saved by an older stage may carry
# the capacity with a zero usage, so usage is also counted from the guides.
set out [open $out_dir/gcell_capacity.txt w]
foreach name $layers {
  set layer [$tech findLayer $name]
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set capacities {}
    set usages {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
      lappend capacities [expr {int([$grid getCapacity $layer $i $j])}]
      lappend usages [expr {int([$grid getUsage $layer $i $j])}]
    }
    puts $out "$name $j C $capacities"
    puts $out "$name $j U $usages"
  }
}
close $out

# Guides
set out [open $out_dir/guides.txt w]
set count 0
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {![llength $guides]} continue
  puts $out "net [$net getName]"
  foreach guide $guides {
    set box [$guide getBox]
    puts $out "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr count
  }
}
close $out
if {$count == 0} { error "$::env(GRT_ODB) holds no route guides" }
puts "$count guides written to $out_dir/guides.txt"
