set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fix an instance on the row and site nearest to x, y in um
proc fix_at {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "$name is not in the design" }
  set want_x [expr {round($x * $dbu)}]
  set want_y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$want_x < [$box xMin] || $want_x > [$box xMax]} continue
    set gap [expr {abs([$box yMin] - $want_y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $row] }
  }
  if {$best eq ""} { error "no row under $name at $x $y" }
  set row [lindex $best 1]
  lassign [$row getOrigin] row_x row_y
  set site [$row getSpacing]
  set cell_x [expr {$row_x + round(($want_x - $row_x) / double($site)) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus FIRM
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# macro columns and rows from the placed frame banks
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match "u_frame_store.u_bank_*" [$inst getName]]} continue
  set box [$inst getBBox]
  lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set columns [lsort -unique -real -index 0 $columns]
set rows [lsort -unique -real -index 0 $rows]
if {[llength $columns] != 3 || [llength $rows] != 2} { error "frame banks are not in three columns and two rows" }
set channel_v1 [expr {([lindex $columns 0 1] + [lindex $columns 1 0]) / 2}]
set channel_v2 [expr {([lindex $columns 1 1] + [lindex $columns 2 0]) / 2}]
set channel_c [expr {([lindex $rows 0 1] + [lindex $rows 1 0]) / 2}]
set channel_c_mid [expr {([lindex $columns 0 0] + [lindex $columns 2 1]) / 2}]
set north_foot [expr {[lindex $rows 1 1] + 24.0}]
set south_end [expr {$core_y + 24.0}]

# regional gates at their taps, each enable flop one site beside its gate
set taps [list \
  fw $channel_c_mid $channel_c \
  cor $channel_v1 $north_foot \
  pb $channel_v2 $south_end \
  cfg [expr {$core_x + 300.0}] $north_foot]
foreach {region x y} $taps {
  set gate u_clock_ctrl.u_${region}_gate.u_cell
  set width [fix_at $gate $x $y]
  set enable ""
  foreach iterm [[[[$block findInst $gate] findITerm GATE] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set enable [[$iterm getInst] getName] }
  }
  if {$enable eq ""} { error "$gate has no enable flop" }
  fix_at $enable [expr {$x + $width + 0.48}] $y
  puts [format "clock tap %s at %.1f %.1f" $region $x $y]
}

# root muxes at their clock pins
foreach {mux port} {u_core_mux clk_core u_rx_mux clk_rx} {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {max([$box xMin] / double($dbu), $core_x + 2.0)}]
  set y [expr {max([$box yMin] / double($dbu), $core_y)}]
  fix_at u_clock_ctrl.${mux}.u_cell $x $y
}
