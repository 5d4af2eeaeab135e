source $::env(FLOW_DIR)/floorplan_query.tcl

# clock trunk of clk_core, placed before the tree builder runs
# The trunk's buffers stand at planned places along channel C and up and down the macro channels,
# and are held, so that every tree of the same placement gets the same trunk. The builder then
# builds the trees below the regional gates and the ungated leaf, and balances them from the root.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [macro_grid] columns rows core
lassign $core core_x core_y core_right core_top
set channel_v1 [expr {([lindex $columns 0 1] + [lindex $columns 1 0]) / 2}]
set channel_v2 [expr {([lindex $columns 1 1] + [lindex $columns 2 0]) / 2}]
set channel_c [expr {([lindex $rows 1 1] + [lindex $rows 2 0]) / 2}]
set channel_c_mid [expr {([lindex $columns 0 0] + [lindex $columns 2 1]) / 2}]
set north_foot [expr {[lindex $rows 2 1] + 24.0}]
set south_end [expr {$core_y + 24.0}]

proc gate_clock {region} {
  set inst [[ord::get_db_block] findInst u_clock_ctrl.u_${region}_gate.u_cell]
  if {$inst eq "NULL"} { error "no regional gate $region" }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# clock pins behind a net, through the leaf gates
proc gated_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      set below [output_net $inst]
      if {$below ne "NULL"} { lappend found {*}[gated_sinks $below] }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# a trunk buffer at its planned place, driving the given pins
proc trunk_buffer {name loads x y} {
  set inst [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -load_pins_on_diff_nets \
    -location [list $x $y] -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  puts [format "trunk buffer %s at %.1f %.1f, %d loads" [$inst getName] $x $y [llength $loads]]
  return "[$inst getName]/A"
}
# cor tap at the foot of the north band, halfway across the span of its placed sinks
# Its sinks fill the band from the west to the east edge, so a tap above one of the macro channels
# would leave its subtree up to 1.7 mm long. The trunk reaches the tap over row F1 on the upper
# layers, from the channel buffer nearer to it.
set cor_gate [gate_clock cor]
set low ""
set high ""
set count 0
foreach iterm [gated_sinks [output_net $cor_gate]] {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} continue
  set x [expr {$x / double($dbu)}]
  if {$low eq "" || $x < $low} { set low $x }
  if {$high eq "" || $x > $high} { set high $x }
  incr count
}
if {!$count} { error "cor gate has no placed sinks" }
set cor_x [expr {($low + $high) / 2}]
set width [fix_at [$cor_gate getName] $cor_x $north_foot]
fix_at [enable_flop $cor_gate] [expr {$cor_x + $width + 0.48}] $north_foot
puts [format "clock tap cor at %.1f %.1f, its %d sinks from x %.1f to %.1f" $cor_x $north_foot $count $low $high]

# ungated leaf: every load of the root net other than the regional gates
set root_inst [$block findInst u_clock_ctrl.u_core_mux.u_cell]
set root_net [output_net $root_inst]
set ungated {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[regexp {^u_clock_ctrl\.u_(fw|cor|pb|cfg)_gate\.u_cell$} [[$iterm getInst] getName]]} continue
  lassign [$iterm getAvgXY] ok x y
  lappend ungated "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set sum_x [expr {$sum_x + $x / double($dbu)}]
  set sum_y [expr {$sum_y + $y / double($dbu)}]
}
set ungated_x [expr {$sum_x / [llength $ungated]}]
set ungated_y [expr {$sum_y / [llength $ungated]}]

# trunk buffers, from the far ends back to the root
# Every gate is two or three buffers from the root: pb was five deep through a buffer in the middle of
# channel C and another halfway down V2, and its branch came out the latest of the domain, 0.16 ns
# after the mean once routed (r98).
set leaf [trunk_buffer trunk_leaf $ungated $ungated_x $ungated_y]
set east_loads [list u_clock_ctrl.u_pb_gate.u_cell/CLK]
set west_loads [list u_clock_ctrl.u_fw_gate.u_cell/CLK]
if {abs($cor_x - $channel_v2) < abs($cor_x - $channel_v1)} {
  lappend east_loads u_clock_ctrl.u_cor_gate.u_cell/CLK
} else {
  lappend west_loads u_clock_ctrl.u_cor_gate.u_cell/CLK
}
lappend west_loads [trunk_buffer trunk_v2 $east_loads $channel_v2 $channel_c]
set west [trunk_buffer trunk_v1 $west_loads $channel_v1 $channel_c]
set corridor_x [expr {($core_x + [lindex $columns 0 0] - 20.0) / 2}]
trunk_buffer trunk_root [list $west $leaf u_clock_ctrl.u_cfg_gate.u_cell/CLK] $corridor_x $channel_c

# legal places next to the planned ones, then held through the tree builder and the repairs
# The nets that insert_buffer makes are signal nets, so the trunk's are marked as clock nets for the
# ECO stage's clock steps, which size and route wide only clock nets.
# The trunk's nets are held too, so that the builder builds trees only below the regional gates and
# the ungated leaf; the balancing step after the builder pads the early branches.
detailed_placement
set_dont_touch [get_nets [$root_net getName]]
foreach inst [$block getInsts] {
  if {![string match trunk_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
  [output_net $inst] setSigType CLOCK
  if {![string match trunk_leaf* [$inst getName]]} {
    set_dont_touch [get_nets [[output_net $inst] getName]]
  }
}
