# balancing step over the clk_core domain
# The trunk is held, so the tree builder builds each regional subtree and the ungated leaf from its
# own root and cannot balance them against each other. Each branch whose registers arrive early on
# the mean gets a chain of buffers at its root, behind the regional gate where there is one, so that
# the padding stops with the gate in standby, until every branch's mean lies within the tolerance of
# the latest one at the slow corner on estimated wires. A branch whose registers spread wider than
# the latest branch's is padded less, so that its last register does not pass the latest branch's,
# but never by more than 0.08 ns, which keeps it well within the 0.12 ns of the regional arrival
# rule. The macro offset step follows.
set balance_tolerance 0.05
set balance_spread 0.08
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

# branch roots: the fw, pb and cfg gates, the two heads of the cor region and the ungated leaf's
# trunk buffer
set roots {}
foreach region {fw pb cfg} {
  set inst [$block findInst u_clock_ctrl.u_${region}_gate.u_cell]
  if {$inst eq "NULL"} { error "no regional gate $region" }
  lappend roots $region $inst
}
foreach inst [$block getInsts] {
  if {[regexp {^trunk_(leaf|cor_band|cor_channel|cor_south)} [$inst getName] -> part]} {
    lappend roots [dict get {leaf ungated cor_band cor/band cor_channel cor/channel cor_south cor/south} $part] $inst
  }
}
# the port registers and sh_clk, behind their leaf gate on the ungated leaf
# The port bus and sh_clk are timed from the mean arrival of the domain, and the sign-off command
# holds registers on port paths to 300 ps of it, so they are padded to the common target as a
# branch of their own. Left with the ungated leaf they arrived 0.3 ns early, and sh_clk missed hold
# at its pin by 0.056 ns (r94).
set port_gate [$block findInst u_plane_out.u_port_gate.u_cell]
if {$port_gate eq "NULL"} { error "no port gate" }
lappend roots ports $port_gate
if {[llength $roots] < 14} { error "clock balance: branch roots not found" }
set sinks [dict create]
foreach {region inst} $roots {
  set pins [balance_sinks [balance_output $inst]]
  if {![llength $pins]} { error "clock balance: no registers behind $region" }
  dict set sinks $region $pins
}

# chains at the roots against the latest branch of the built tree
# A chain of buf_2 stands behind a regional gate, so that the padding stops with the gate in
# standby, and in front of a trunk buffer and of the port gate, since one buf_2 behind them drove
# the builder's first buffer and added 0.15 to 0.21 ns at once. One buffer goes on each early
# branch a round, and a branch stops once what it still lacks is under half of what its last buffer
# added.
proc balance_pad {region inst} {
  set net [balance_output $inst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  set gate [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
  set held 0
  if {!$gate || $region eq "ports" || [llength $loads] != 1} {
    set input [expr {$gate ? "CLK" : "A"}]
    set loads [list "[$inst getName]/$input"]
    set held [$inst isDoNotTouch]
    set feed [[$inst findITerm $input] getNet]
    if {$held} { unset_dont_touch [get_cells [$inst getName]] }
    if {[$feed isDoNotTouch]} { unset_dont_touch [get_nets [$feed getName]] }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name balance_[string map {/ _} $region] -net_name balance_[string map {/ _} $region]
  if {$held} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$feed getName]]
  }
}

# targets: the latest branch's mean, less what a branch's wider spread would add over the latest
# branch's own last register, by at most the margin that keeps every mean near the domain's
estimate_parasitics -placement
set means [dict create]
set latest [dict create]
foreach {region inst} $roots {
  dict set means $region [balance_mean [dict get $sinks $region]]
  dict set latest $region [balance_latest [dict get $sinks $region]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
set reference [lindex [lsort -real -decreasing -stride 2 -index 1 $means] 0]
set ceiling [dict get $latest $reference]
set targets [dict create]
foreach {region inst} $roots {
  set mean [dict get $means $region]
  set room [expr {$ceiling - [dict get $latest $region]}]
  set pad [expr {max($target - $mean - $balance_spread, min($target - $mean, $room))}]
  if {$region eq "ports"} { set pad [expr {$target - $mean}] }
  dict set targets $region [expr {$mean + max(0.0, $pad)}]
  puts [format "clock balance: %-11s mean %.3f ns, last register %.3f ns, target %.3f ns" $region $mean [dict get $latest $region] [dict get $targets $region]]
}
set steps [dict create]
set counts [dict create]
for {set round 0} {$round < 16} {incr round} {
  set padded 0
  foreach {region inst} $roots {
    set mean [dict get $means $region]
    set deficit [expr {[dict get $targets $region] - $mean}]
    puts [format "clock balance round %d: %-11s mean %.3f ns, %.3f ns before its target" $round $region $mean $deficit]
    if {$deficit <= $balance_tolerance} continue
    set count 1
    if {[dict exists $steps $region] && $deficit < 0.5 * [dict get $steps $region]} continue
    for {set k 0} {$k < $count} {incr k} { balance_pad $region $inst }
    dict set counts $region $count
    incr padded $count
  }
  if {!$padded} break
  estimate_parasitics -placement
  foreach {region inst} $roots {
    set mean [balance_mean [dict get $sinks $region]]
    if {[dict exists $counts $region]} {
      dict set steps $region [expr {max(0.02, ($mean - [dict get $means $region]) / [dict get $counts $region])}]
    }
    dict set means $region $mean
  }
  set counts [dict create]
}

# the chains are held through the repairs that follow
foreach inst [$block getInsts] {
  if {[string match balance_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
detailed_placement
