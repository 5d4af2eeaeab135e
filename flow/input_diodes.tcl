set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]

# a diode on every input port net, in the row nearest its pin
# Clock inputs get one too. Its 1.1 fF sits ahead of the root mux, where the tree's latency and the
# port budgets that follow it absorb the change.
set diodes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max([$box xMin] - $pin_x, 0, $pin_x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $pin_y, 0, $pin_y - [$box yMax])}]
    set gap [expr {$dx + $dy}]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $row] }
  }
  set row [lindex $nearest 1]
  set box [$row getBBox]
  lassign [$row getOrigin] row_x row_y
  set site [$row getSpacing]
  set x [expr {min(max($pin_x - $diode_width / 2, [$box xMin]), [$box xMax] - $diode_width)}]
  set x [expr {$row_x + (($x - $row_x) / $site) * $site}]

  # brackets stay out of instance names, which the DEF writes unescaped
  set label [string map {[ _ ] {}} [$bterm getName]]
  set diode [odb::dbInst_create $block $diode_master input_diode_$label]
  [$diode findITerm A] connect $net
  $diode setOrient [$row getOrient]
  $diode setLocation $x $row_y
  $diode setPlacementStatus PLACED
  lappend diodes [list $diode $pin_x $pin_y [$bterm getName]]
}

global_connect
detailed_placement

# kept where the legalizer put them, out of reach of the repairs
set farthest 0
set farthest_port ""
foreach entry $diodes {
  lassign $entry diode pin_x pin_y port
  set box [$diode getBBox]
  set dx [expr {max([$box xMin] - $pin_x, 0, $pin_x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $pin_y, 0, $pin_y - [$box yMax])}]
  if {$dx + $dy > $farthest} {
    set farthest [expr {$dx + $dy}]
    set farthest_port $port
  }
  $diode setPlacementStatus FIRM
  $diode setDoNotTouch 1
}
puts [format "input diodes: %d placed, farthest %.2f um from its pin (%s)" [llength $diodes] \
  [expr {double($farthest) / $dbu}] $farthest_port]

# A diode pushed far from its pin no longer guards the gates behind the pin.
if {$farthest > 25 * $dbu} { error "input diode of $farthest_port lies over 25 um from its pin" }
