source $::env(FLOW_DIR)/floorplan_query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [macro_grid] columns rows core
lassign $core core_x core_y
set channel_v1 [expr {([lindex $columns 0 1] + [lindex $columns 1 0]) / 2}]
set channel_v2 [expr {([lindex $columns 1 1] + [lindex $columns 2 0]) / 2}]
set channel_c [expr {([lindex $rows 1 1] + [lindex $rows 2 0]) / 2}]
set channel_c_mid [expr {([lindex $columns 0 0] + [lindex $columns 2 1]) / 2}]
set north_foot [expr {[lindex $rows 2 1] + 24.0}]
set south_end [expr {$core_y + 24.0}]
set corridor_x [expr {($core_x + [lindex $columns 0 0] - 20.0) / 2}]

# regional gates at their taps, each enable flop one site beside its gate
# The cor and cfg taps are placed again from their placed sinks before the tree is built.
set taps [list \
  fw $channel_c_mid $channel_c \
  cor $channel_v1 $north_foot \
  pb $channel_v2 $south_end \
  cfg $corridor_x $channel_c]
foreach {region x y} $taps {
  set gate [$block findInst u_clock_ctrl.u_${region}_gate.u_cell]
  if {$gate eq "NULL"} { error "no regional gate $region" }
  set width [fix_at [$gate getName] $x $y]
  fix_at [enable_flop $gate] [expr {$x + $width + 0.48}] $y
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
