# balancing step over the clk_core domain
# The trunk is held, so the tree builder builds each regional subtree and the ungated leaf from its
# own root and cannot balance them against each other. Each branch whose registers arrive early on
# the mean gets a chain of buffers at its root, until every branch's mean lies within the tolerance
# of its target at the slow corner. The tree stage runs it on estimated wires before the macro
# offset step, and the ECO stage again on routed wires (below). On estimated wires a branch whose
# registers spread wider than the latest branch's is padded less, so that its last register does not
# pass the latest branch's, but never by more than 0.04 ns, which keeps it well within the 0.12 ns
# of the regional arrival rule.
set balance_tolerance 0.05
set balance_spread 0.04
if {![info exists balance_stage]} { set balance_stage placed }
set block [ord::get_db_block]

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# register clock pins below a net, through tree buffers, inverters and leaf gates; macros apart
proc balance_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$|^sg13g2_s?lgcp_} $master]} {
        set below [balance_output $inst]
        if {$below ne "NULL"} { lappend queue $below }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

proc balance_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc balance_latest {pins} {
  set latest 0.0
  foreach pin $pins { set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}] }
  return $latest
}

# one buffer at a branch's root
# A buf_2 stands behind a regional gate, so that the padding stops with the gate in standby, and in
# front of a trunk buffer and of the port gate, since one buf_2 behind them drove the builder's
# first buffer and added 0.15 to 0.21 ns at once.
proc balance_pad {region inst {cell sg13g2_buf_2} {front 0}} {
  set block [ord::get_db_block]
  set net [balance_output $inst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  set gate [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
  set shared 0
  if {$front && $region eq "ungated"} {
    # behind the ungated leaf's buffer, for every load but the port gate, whose registers are the
    # latest of the ungated region already, and but a tree buffer that the port gate hangs below
    set port_pin [[$block findInst u_plane_out.u_port_gate.u_cell] findITerm CLK]
    set above [balance_above $port_pin]
    set kept {}
    foreach load $loads {
      if {$load eq $port_pin} continue
      if {[lsearch -exact $above [[$load getInst] getName]] >= 0} {
        set shared 1
        continue
      }
      lappend kept $load
    }
    set loads $kept
  }
  if {$shared && $::balance_ports_deficit > $::balance_least} {
    # The port gate shares a tree buffer with ungated registers, and its own branch lacks as much:
    # one buffer in front of the ungated leaf's buffer serves both. Behind it, a buf_2 that drove
    # the builder's three first buffers across 340 um, the port gate's among them, added 0.345 ns to
    # both branches for 0.11 ns foretold, with 0.256 ns of slew at the slow corner.
    set loads [list [$inst findITerm A]]
  } elseif {!($front && $region eq "ungated") && ($front || !$gate || $region eq "ports" || [llength $loads] != 1)} {
    set loads [list [$inst findITerm [expr {$gate ? "CLK" : "A"}]]]
  }
  if {![llength $loads]} { error "clock balance: no load left to pad on $region" }

  # the held cells and nets around the new buffer are released for the edit and held again
  set released {}
  foreach load $loads {
    foreach object [list [$load getInst] [$load getNet]] {
      if {[$object isDoNotTouch] && [lsearch -exact $released $object] < 0} {
        $object setDoNotTouch 0
        lappend released $object
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set pad [insert_buffer -buffer_cell $cell -load_pins [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name balance_[string map {/ _} $region] -net_name balance_[string map {/ _} $region]]
  foreach object $released { $object setDoNotTouch 1 }
  return [get_full_name $pad]
}

# tree cells between a pin and the trunk, nearest first: the driver of its net, then the driver
# of that cell's clock input, and so on
proc balance_above {pin} {
  set names {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    lappend names [$cell getName]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return $names
}

# timing after a round of padding
# On routed wires the new buffers are legalized alone, every other cell held where it is, and
# routed before the arrivals are read again.
proc balance_update {stage pads} {
  if {$stage eq "placed"} {
    estimate_parasitics -placement
    return
  }
  set block [ord::get_db_block]
  remove_fillers
  set held {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "PLACED" && [lsearch -exact $pads [$other getName]] < 0} {
      $other setPlacementStatus FIRM
      lappend held $other
    }
  }
  detailed_placement
  foreach other $held { $other setPlacementStatus PLACED }
  global_route -end_incremental
  detailed_route
  eco_update_routed
}

# branch roots: the regional gates, the ungated leaf's trunk buffer and the port gate
# The port bus and sh_clk are timed from the mean arrival of the domain, and the sign-off command
# holds registers on port paths to 300 ps of it, so they are padded to the common target as a
# branch of their own. Left with the ungated leaf they arrived 0.3 ns early, and sh_clk missed hold
# at its pin by 0.056 ns (r94).
set roots {}
foreach region {fw cor pb cfg} {
  set inst [$block findInst u_clock_ctrl.u_${region}_gate.u_cell]
  if {$inst eq "NULL"} { error "no regional gate $region" }
  lappend roots $region $inst
}
foreach inst [$block getInsts] {
  if {[string match trunk_leaf* [$inst getName]]} { lappend roots ungated $inst }
}
set port_gate [$block findInst u_plane_out.u_port_gate.u_cell]
if {$port_gate eq "NULL"} { error "no port gate" }
lappend roots ports $port_gate
if {[llength $roots] != 12} { error "clock balance: branch roots not found" }
set sinks [dict create]
foreach {region inst} $roots {
  set pins [balance_sinks [balance_output $inst]]
  if {![llength $pins]} { error "clock balance: no registers behind $region" }
  dict set sinks $region $pins
}

# targets: the latest branch's mean, less what a branch's wider spread would add over the latest
# branch's own last register, by at most the margin that keeps every mean near the domain's
if {$balance_stage eq "placed"} { estimate_parasitics -placement } else { eco_update_routed }
set means [dict create]
set latest [dict create]
foreach {region inst} $roots {
  dict set means $region [balance_mean [dict get $sinks $region]]
  dict set latest $region [balance_latest [dict get $sinks $region]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
set reference [lindex [lsort -real -decreasing -stride 2 -index 1 $means] 0]
set ceiling [dict get $latest $reference]
set sum 0.0
set count 0
foreach {region inst} $roots {
  if {$region eq "ports"} continue
  set sum [expr {$sum + [dict get $means $region] * [llength [dict get $sinks $region]]}]
  incr count [llength [dict get $sinks $region]]
}
set domain [expr {$sum / $count}]
if {$balance_stage eq "placed"} {
  set targets [dict create]
  foreach {region inst} $roots {
    set mean [dict get $means $region]
    set room [expr {$ceiling - [dict get $latest $region]}]
    set pad [expr {max($target - $mean - $balance_spread, min($target - $mean, $room))}]
    if {$region eq "ports"} { set pad [expr {$target - $mean}] }
    dict set targets $region [expr {$mean + max(0.0, $pad)}]
    puts [format "clock balance (%s): %-8s mean %.3f ns, last register %.3f ns, target %.3f ns" \
      $balance_stage $region $mean [dict get $latest $region] [dict get $targets $region]]
  }

  # rounds of padding
  # One buffer goes on each early branch a round, and a branch stops once what it lacks is under half
  # of what its last buffer added.
  set steps [dict create]
  set rounds 16
  set padded_total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set counts [dict create]
    set pads {}
    foreach {region inst} $roots {
      set mean [dict get $means $region]
      set deficit [expr {[dict get $targets $region] - $mean}]
      puts [format "clock balance (%s) round %d: %-8s mean %.3f ns, %.3f ns before its target" $balance_stage $round $region $mean $deficit]
      if {$deficit <= $balance_tolerance} continue
      set count 1
      if {[dict exists $steps $region] && $deficit < 0.5 * [dict get $steps $region]} continue
      for {set k 0} {$k < $count} {incr k} { lappend pads [balance_pad $region $inst] }
      dict set counts $region $count
    }
    if {![llength $pads]} {
      break
    }
    incr padded_total [llength $pads]
    balance_update $balance_stage $pads
    foreach {region inst} $roots {
      set mean [balance_mean [dict get $sinks $region]]
      if {[dict exists $counts $region]} {
        dict set steps $region [expr {max(0.02, ($mean - [dict get $means $region]) / [dict get $counts $region])}]
      }
      dict set means $region $mean
    }
  }
} else {
  # on routed wires: every branch within balance_window of the latest branch's mean
  # A branch mean within [L, L + window], with L the latest mean less the window, lies within the
  # window of the domain's mean, wherever that falls. Up to r106 this stage padded only the branches
  # more than 0.1 ns before the domain's mean, one buf_2 at a time, which added 0.10 to 0.26 ns once
  # routed; a late branch then stood over the 0.12 ns of the regional arrival rule with nothing to
  # mend it (pb +0.122 ns with cor, the largest branch, 0.14 ns earlier than the rest, on a layout of
  # this stage's trials). Each early branch now gets a buffer in front of its root, the one whose
  # delay, corrected by what its last one measured, comes nearest to what it lacks. Behind a gate a
  # buf_16 added 0.149 ns, since the gate itself slowed with the larger load; in front, driven by the
  # trunk, the delay is the buffer's own. The port gate's branch is left as it is: its registers
  # belong to the ungated region, and a buf_16 in front of it added 0.258 ns (this stage's trials).
  set balance_window 0.10
  # a branch less than this under the floor is left: the least pad added about 0.1 ns once routed,
  # and took cor, the largest branch, 0.08 ns over the floor and its last register to 2.631 ns
  set ::balance_least 0.04
  set balance_cells {sg13g2_buf_16 0.06 sg13g2_buf_8 0.07 sg13g2_buf_4 0.085 sg13g2_buf_2 0.11}
  set latest_mean 0.0
  foreach {region inst} $roots {
    if {$region ne "ports"} { set latest_mean [expr {max($latest_mean, [dict get $means $region])}] }
  }
  set floor [expr {$latest_mean - $balance_window}]
  set corrections [dict create]
  set padded_total 0
  for {set round 0} {$round < 3} {incr round} {
    set pads {}
    set foretold [dict create]
    global_route -start_incremental
    foreach {region inst} $roots {
      set mean [dict get $means $region]
      set deficit [expr {$floor - $mean}]
      puts [format "clock balance (routed) round %d: %-8s mean %.3f ns, %.3f ns under the floor %.3f ns" $round $region $mean $deficit $floor]
      if {$deficit <= $::balance_least || $region eq "ports"} continue
      set ::balance_ports_deficit [expr {$floor - [dict get $means ports]}]
      set correction [expr {[dict exists $corrections $region] ? [dict get $corrections $region] : 0.0}]
      set best ""
      foreach {cell delay} $balance_cells {
        set miss [expr {abs($delay + $correction - $deficit - 0.015)}]
        if {$best eq "" || $miss < [lindex $best 2]} { set best [list $cell $delay $miss] }
      }
      lappend pads [balance_pad $region $inst [lindex $best 0] 1]
      dict set foretold $region [lindex $best 1]
    }
    if {![llength $pads]} {
      global_route -end_incremental
      break
    }
    incr padded_total [llength $pads]
    balance_update routed $pads
    foreach {region inst} $roots {
      set mean [balance_mean [dict get $sinks $region]]
      if {[dict exists $foretold $region]} {
        dict set corrections $region [expr {$mean - [dict get $means $region] - [dict get $foretold $region]}]
      }
      dict set means $region $mean
    }
  }
}
puts "clock balance ($balance_stage): $padded_total buffers added"

# the chains are held through the repairs that follow
foreach inst [$block getInsts] {
  if {[string match balance_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    [balance_output $inst] setSigType CLOCK
  }
}
if {$balance_stage eq "placed"} { detailed_placement }
