set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

# the port that a net is driven from, through buffers, gates and the functional arm of the root muxes
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {A0 CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# the register behind a port, through buffers
proc port_register {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "$name has no driver" }
    if {[$driver findITerm SCD] ne "NULL"} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  error "$name: no register found"
}

# flops by clock root, each clock net traced once
set roots {}
proc flop_root {inst} {
  upvar 1 roots roots
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $roots $key]} { dict set roots $key [clock_source $net] }
  return [dict get $roots $key]
}
set tails {}
for {set k 0} {$k < 8} {incr k} { lappend tails [port_register "scan_out\[$k\]"] }
set tail_set {}
foreach tail $tails { dict set tail_set $tail 1 }
set core_flops {}
set rx_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  if {[dict exists $tail_set $inst]} continue
  set root [flop_root $inst]
  switch -- $root {
    clk_core { lappend core_flops $inst }
    clk_rx { lappend rx_flops $inst }
    default { error "[$inst getName] is clocked from '$root'" }
  }
}
for {set k 0} {$k < 8} {incr k} {
  set root [flop_root [lindex $tails $k]]
  set want [expr {$k < 7 ? "clk_core" : "clk_rx"}]
  if {$root ne $want} { error "scan_out\[$k\] comes from a $root register" }
}

# serpentine order in bands of 20 um, so each link is short
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / 20000}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# seven clk_core chains of equal length, and the clk_rx chain
set ordered [serpentine $core_flops]
set chains {}
set size [expr {int(ceil([llength $ordered] / 7.0))}]
for {set k 0} {$k < 7} {incr k} {
  lappend chains [concat [lrange $ordered [expr {$k * $size}] [expr {($k + 1) * $size - 1}]] [list [lindex $tails $k]]]
}
lappend chains [concat [serpentine $rx_flops] [list [lindex $tails 7]]]

# a lockup latch wherever a chain passes from one clock tree to another
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups 0
proc link {from_net inst} {
  set pin [$inst findITerm SCD]
  $pin disconnect
  $pin connect $from_net
}

for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] findITerm X] ne "NULL" && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
      set net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set previous ""
  foreach inst $chain {
    if {$previous ne ""} {
      set net [[$previous findITerm Q] getNet]
      set clock [[$previous findITerm CLK] getNet]
      if {[flop_root $previous] ne [flop_root $inst]} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$lockups"]
        set high [odb::dbNet_create $block "scan_lockup_high_$lockups"]
        set out [odb::dbNet_create $block "scan_lockup_q_$lockups"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm GATE_N] connect $clock
        [$latch findITerm D] connect $net
        [$latch findITerm Q] connect $out
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set net $out
        incr lockups
      }
    }
    link $net $inst
    set previous $inst
  }
  puts "scan chain $k: [llength $chain] flops, from scan_in\[$k\] to [[lindex $chain end] getName]"
}
puts "scan: $lockups lockup latches"
