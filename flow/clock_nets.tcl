# procedures on the built clock tree, for the ECO stage's clock steps
# A tree net's root is the output of the first cell up that is no buffer or inverter (a gate, a root
# multiplexer or a port). Nets below one root through buffers and inverters are one subtree, and a
# clock pin may move to any net of its subtree with the polarity of its own net without a change of
# function.

proc clock_late_rise {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_capture_mean {name} {
  set arrivals {}
  foreach out [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    if {![string match {*/A_DOUT*} [get_full_name $out]]} continue
    set net [get_nets -quiet -of_objects $out]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set clock [get_pins -quiet -of_objects [$load instance] -filter "lib_pin_name == CLK"]
      if {$clock ne ""} { lappend arrivals [clock_late_rise $clock] }
    }
  }
  if {![llength $arrivals]} { error "$name has no capture flop on its read port" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# buffer or inverter of the tree: its input and output pins, and whether it inverts
proc clock_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_\d+$} $master]} { return [list A X 0] }
  if {[regexp {^sg13g2_inv_\d+$} $master]} { return [list A Y 1] }
  return ""
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# the nets up a branch to its root (the output of the first cell up that is no buffer or inverter),
# each with its inversions counted from the start
proc clock_branch {net} {
  set branch [list [list $net 0]]
  set inversions 0
  for {set level 0} {$level < 64} {incr level} {
    set driver [clock_driver $net]
    if {$driver eq ""} { return $branch }
    set cell [clock_tree_cell $driver]
    if {$cell eq ""} { return $branch }
    incr inversions [lindex $cell 2]
    set net [[$driver findITerm [lindex $cell 0]] getNet]
    lappend branch [list $net $inversions]
  }
  error "clock tree: no clock root within 64 levels"
}

# every net below a root through buffers and inverters, with its inversions from the root
proc clock_subtree {root} {
  set found [list [list $root 0]]
  set queue $found
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [clock_tree_cell $inst]
      if {$cell eq ""} continue
      set out [[$inst findITerm [lindex $cell 1]] getNet]
      if {$out eq "NULL"} continue
      set next [list $out [expr {$inversions + [lindex $cell 2]}]]
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

# the input pin of a net nearest to a point, and its distance in microns
proc clock_nearest_load {net x y dbu} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} continue
    set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $iterm $distance] }
  }
  return $best
}

proc clock_pin_arrival {iterm} {
  return [clock_late_rise [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}


# a clock pin onto another net of its subtree, inside an incremental global route: the wires of both
# nets go; the old net's name is returned for clock_prune
proc clock_move {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  foreach changed [list $old $net] {
    if {[$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
  }
  return [$old getName]
}

# cells of the old branches that are left without a load, removed once all moves are made
proc clock_prune {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set old [$block findNet $name]
    while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set driver [clock_driver $old]
      if {$driver eq "" || [clock_tree_cell $driver] eq ""} break
      set next [[$driver findITerm A] getNet]
      if {[$next getWire] ne "NULL"} { odb::dbWire_destroy [$next getWire] }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $next
    }
  }
}
