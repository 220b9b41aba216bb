# Box file of the pictures drawn by flow/lib/picture.py
# Each line holds a kind and four corners in database units, and a macro's line ends with its
# instance name. kind_command is called with each instance and returns its kind.
proc write_boxes {block path kind_command} {
  set out [open $path.tmp w]
  set die [$block getDieArea]
  puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    set kind [{*}$kind_command $inst]
    set box [$inst getBBox]
    set line "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {$kind eq "macro"} { append line " [$inst getName]" }
    puts $out $line
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $out
  file rename -force $path.tmp $path
}
