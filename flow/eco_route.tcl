# routing of the change on Metal2 and Metal3 around wires that stay
# Every net with wires from Via3 up is held as special wires, so that nothing from Metal4 up moves.
# The pieces of the nets that gained a pin each get a pin where a Via3 stands on them, so that
# their wires count as connected; the Via3 themselves are put back by the splice.
source [file dirname [info script]]/eco_session.tcl
set metal3 [$tech findLayer Metal3]

set piece_pins 0
foreach line [lines_of $::env(ECO_WORK)/piece_pins.txt] {
  if {[string index $line 0] eq "#"} continue
  lassign $line name pin x y via_name
  set bterm [odb::dbBTerm_create [$block findNet $name] $pin]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach box [[$tech findVia $via_name] getBoxes] {
    if {[$box getTechLayer] eq $metal3} {
      odb::dbBox_create $bpin $metal3 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
  $bpin setPlacementStatus FIRM
  incr piece_pins
}

proc special_wire {net} {
  set wires [$net getSWires]
  if {[llength $wires]} { return [lindex $wires 0] }
  return [odb::dbSWire_create $net ROUTED]
}

foreach line [lines_of $::env(ECO_WORK)/upper_shapes.txt] {
  lassign $line name kind what
  if {$kind eq "via" && [string match Via3_* $what]} continue
  set net [$block findNet $name]
  $net setSpecial
  if {$kind eq "via"} {
    odb::dbSBox_create [special_wire $net] [$tech findVia $what] {*}[lrange $line 3 4] NONE
  } else {
    odb::dbSBox_create [special_wire $net] [$tech findLayer $what] {*}[lrange $line 3 6] NONE
  }
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || ![has_upper [$net getWire]]} continue
  set wire [special_wire $net]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      odb::dbSBox_create $wire [$shape getTechVia] {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
puts "eco: $held nets held, $piece_pins pins at the Via3 of the pieces"

set_routing_layers -signal Metal2-Metal3
global_route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 -output_drc $::env(ECO_WORK)/route_drc.rpt -verbose 1

# The held wires go back from the edited DEF; only the routing of the other nets is written.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  if {[$net isSpecial]} { $net clearSpecial }
}
write_def $::env(ECO_WORK)/routed.def
