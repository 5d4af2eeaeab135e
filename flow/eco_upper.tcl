# nets with wires from Via3 up: held as they are, or cut into pieces where they gained a pin
source [file dirname [info script]]/eco_session.tcl

set gained [dict create]
foreach name [lines_of $::env(ECO_WORK)/eco_gained.txt] { dict set gained $name 1 }

set classes [open $::env(ECO_WORK)/classes.txt w]
set upper [open $::env(ECO_WORK)/upper_shapes.txt w]
set counts [dict create held 0 split 0]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || ![has_upper [$net getWire]]} continue
  set class [expr {[dict exists $gained [$net getName]] ? "split" : "held"}]
  puts $classes "$class [$net getName]"
  dict incr counts $class
  if {$class eq "held"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![upper_shape $shape]} continue
    if {[$shape isVia]} {
      puts $upper "[$net getName] via [[$shape getTechVia] getName] [join [$shape getViaXY]]"
    } else {
      puts $upper "[$net getName] rect [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $classes
close $upper
puts "eco: [dict get $counts held] nets with wires from Via3 up held, [dict get $counts split] cut into pieces"
