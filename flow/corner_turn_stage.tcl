source $::env(FLOW_DIR)/floorplan_query.tcl

# corner turn's stage registers in channel C
# The placer put a third of stage 0's registers above row F1 beside the lanes, so their slot gates
# clocked registers on both sides of the row. The router took those tree nets round the macros, the
# slot registers became the latest sinks of the domain (2.764 ns), and 111 tree pins passed 150 ps
# at the typical corner (r95). Every stage register and slot gate of the unit that lies above
# channel C moves straight down into the channel's top rows at its own x, for the legalizer to
# spread, so that each slot's tree stays on one side of the row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [macro_grid] columns rows core
set ceiling [expr {round(([lindex $rows 2 0] - 20.0 - 2 * 3.78) * $dbu)}]
set floor [expr {round(([lindex $rows 1 1] + 20.0) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_corner_turn.g_stage* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$y <= $ceiling} continue
  $inst setLocation $x $ceiling
  incr moved
}
puts "corner turn: $moved stage cells moved into channel C"
