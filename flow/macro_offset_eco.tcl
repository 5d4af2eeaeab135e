# the 1024x64 clock offset again on routed wires
# The tree stage makes each macro's offset on estimated wires, and routing moved it by up to 0.2 ns
# (r106). Each macro whose routed offset lies outside offset_low to offset_high is then delayed on
# one side: a macro too early (offset over offset_high) gets delay cells in front of its clock pin,
# and a macro too late (under offset_low) gets them in front of the clock pin of its capture gate,
# which clocks the macro's capture flops and nothing else. Either way no other register moves.
# The cells stand beside the pin that they drive, so their delay hardly depends on the routing
# around them. Each round takes, for each macro still outside, the untried chain whose foretold
# offset is nearest offset_aim, and then legalizes, routes and times the edits; a macro's later
# foretellings are corrected by what its chain measured. A macro keeps the best chain it measured.
#
# Earlier forms of this step moved a too-late pin onto another net up its branch or up to 400 um
# away, foretold by the arrival at a load of that net. Once routed, a plane buffer moved for 0.367 ns
# came out at 0.140 to 0.196 ns (r106 and a layout without wide clock wires), and the nets up a
# branch built from buf_2 delay stages lay 0.25 to 0.3 ns apart, more than the band is wide.
#
# The aim sits low in the specification's band of offset_floor to offset_ceiling, since a macro
# clock pin is the earliest sink of the domain and its offset counts into the skew of clk_core. A
# macro at offset_low or more is left alone: a capture chain, which moves by 0.08 ns at the least,
# took a frame bank from 0.263 to 0.365 ns and its capture flops to the latest of the domain.
set offset_aim 0.29
set offset_low 0.26
set offset_high 0.33
# a chain that leaves a macro outside the step's band is kept only this far inside the specification's
set offset_margin 0.02
set offset_floor 0.25
set offset_ceiling 0.40
set offset_rounds 4
# chains and the delay foretold for each on routed wires (ns), before a macro's own correction
set offset_chains {
  {sg13g2_buf_16} 0.07
  {sg13g2_buf_8} 0.08
  {sg13g2_buf_4} 0.10
  {sg13g2_buf_2} 0.13
  {sg13g2_buf_1} 0.17
  {sg13g2_buf_2 sg13g2_buf_2} 0.26
  {sg13g2_buf_1 sg13g2_buf_1} 0.34
}

source $::env(PROJECT_DIR)/flow/clock_nets.tcl

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" ? $inst : [continue]}
}]
if {[llength $macros] != 8} { error "[llength $macros] 1024x64 macros found, expected 8" }

proc offset_measure {inst} {
  return [expr {[clock_capture_mean [$inst getName]] - [clock_pin_arrival [$inst findITerm A_CLK]]}]
}

# the clock pin of the gate that clocks a macro's capture flops, and only them
proc offset_capture_gate {inst} {
  set gates {}
  foreach iterm [$inst getITerms] {
    if {![string match {*A_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set clock [[$load getInst] findITerm CLK]
      if {$clock eq "NULL"} continue
      set branch [clock_branch [$clock getNet]]
      set root [clock_driver [lindex $branch end 0]]
      if {$root eq "" || ![string match sg13g2_*lgcp_* [[$root getMaster] getName]]} {
        error "offset: the capture flop [[$load getInst] getName] of [$inst getName] is not behind a clock gate"
      }
      dict set gates [$root getName] 1
    }
  }
  if {[dict size $gates] != 1} { error "offset: [$inst getName] has [dict size $gates] capture gates, expected 1" }
  return [[[ord::get_db_block] findInst [lindex [dict keys $gates] 0]] findITerm CLK]
}

# a chain of cells in front of a pin, beside it; held cells and nets are released for the edit
proc offset_chain {pin cells label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$pin getAvgXY] ok x y
  set released {}
  foreach object [list [$pin getInst] [$pin getNet]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend released $object
    }
  }
  set names {}
  set k 0
  foreach cell $cells {
    set new [insert_buffer -buffer_cell $cell -load_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${label}_$k -net_name ${label}_$k]
    set buffer [$block findInst [get_full_name $new]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    lappend names [$buffer getName]
    incr k
  }
  foreach object $released { $object setDoNotTouch 1 }
  return $names
}

# the chain in front of a pin taken out, the pin back on the chain's input net
proc offset_unchain {pin} {
  set block [ord::get_db_block]
  set keep [$pin getNet]
  set cells {}
  while 1 {
    set driver [clock_driver $keep]
    if {$driver eq "" || ![string match offset_* [$driver getName]]} break
    lappend cells $driver
    set keep [[$driver findITerm A] getNet]
  }
  if {![llength $cells]} return
  set released {}
  foreach object [list [$pin getInst] $keep] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend released $object
    }
  }
  set old [$pin getNet]
  $pin disconnect
  $pin connect $keep
  foreach cell $cells {
    set out [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
  }
  if {[$keep getWire] ne "NULL"} { odb::dbWire_destroy [$keep getWire] }
  foreach object $released { $object setDoNotTouch 1 }
}

# legalize the new cells alone, every other cell held where it is, then route and time
proc offset_update {names} {
  set block [ord::get_db_block]
  remove_fillers
  set held {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$other getName]] < 0} {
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

proc offset_inside {offset} {
  return [expr {$offset >= $::offset_low && $offset <= $::offset_high}]
}

# two passes: the side that each macro's offset calls for, and then, for a macro that one side
# left outside the step's band, the other side on top of it (a plane buffer at 0.390 ns went to
# 0.211 to 0.247 ns with any one cell in front of its clock pin)
set sides [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  # the side of each macro outside the step's band
  set state [dict create]
  foreach inst $macros {
    set name [$inst getName]
    set offset [offset_measure $inst]
    if {[offset_inside $offset]} {
      if {$pass == 0} { puts [format "eco (%s): %s offset %.3f ns on routed wires, kept" $mode $name $offset] }
      continue
    }
    set side [expr {$offset > $offset_high ? "pin" : "capture"}]
    if {$pass == 1 && (![dict exists $sides $name] || [dict get $sides $name] eq $side)} continue
    dict set sides $name $side
    if {$side eq "pin"} {
      set pin [$inst findITerm A_CLK]
      set need [expr {$offset - $offset_aim}]
    } else {
      set pin [offset_capture_gate $inst]
      set need [expr {$offset_aim - $offset}]
    }
    dict set state $name [dict create inst $inst pin $pin side $side need $need start $offset \
      tried [dict create {} $offset] current {} correction 0.0]
    puts [format "eco (%s) offset pass %d: %s offset %.3f ns on routed wires, delayed at its %s" $mode $pass $name $offset \
      [expr {$side eq "pin" ? "clock pin" : "capture gate [[$pin getInst] getName]"}]]
  }

  for {set round 0} {$round < $offset_rounds} {incr round} {
    set edits {}
    set names {}
    global_route -start_incremental
    dict for {name entry} $state {
      if {[offset_inside [dict get $entry tried [dict get $entry current]]]} continue
      # the untried chain whose delay, corrected, comes nearest to what the macro needs
      set best ""
      foreach {cells delay} $offset_chains {
        if {[dict exists $entry tried $cells]} continue
        set miss [expr {abs($delay + [dict get $entry correction] - [dict get $entry need])}]
        if {$best eq "" || $miss < [lindex $best 2]} { set best [list $cells $delay $miss] }
      }
      if {$best eq ""} continue
      lassign $best cells delay
      set pin [dict get $entry pin]
      offset_unchain $pin
      lappend names {*}[offset_chain $pin $cells offset_[string map {. _} $name]]
      dict set state $name current $cells
      dict set state $name delay $delay
      lappend edits $name
    }
    if {![llength $edits]} {
      global_route -end_incremental
      break
    }
    offset_update $names
    foreach name $edits {
      set entry [dict get $state $name]
      set offset [offset_measure [dict get $entry inst]]
      dict set state $name tried [dict get $entry current] $offset
      set moved [expr {abs($offset - [dict get $entry start])}]
      dict set state $name correction [expr {$moved - [dict get $entry delay]}]
      puts [format "eco (%s) offset pass %d round %d: %s with %s at its %s, %.3f ns moved for %.3f ns foretold, offset %.3f ns" \
        $mode $pass $round $name [join [dict get $entry current] +] [dict get $entry side] $moved [dict get $entry delay] $offset]
    }
  }

  # each macro on the best chain that it measured: inside the step's band nearest the aim, else
  # nearest the specification's band. In the first pass a macro delayed at its clock pin that no
  # chain brought inside the step's band keeps, if it has one, the chain that took it under the
  # band, nearest the aim, and the second pass adds a capture chain on top: left over the band with
  # no chain, two red frame banks kept their clock pins 0.6 ns before the latest register of
  # clk_core, over the skew limit, since a single cell at the pin moves 0.13 ns at the least.
  set names {}
  set restore 0
  global_route -start_incremental
  dict for {name entry} $state {
    set best ""
    set under [expr {$pass == 0 && [dict get $entry side] eq "pin"}]
    dict for {cells offset} [dict get $entry tried] {
      set miss [expr {[offset_inside $offset] ? abs($offset - $offset_aim) - 1.0 : 10.0 * max($offset_floor + $offset_margin - $offset, $offset - $offset_ceiling + $offset_margin, 0.0) + abs($offset - $offset_aim)}]
      if {$under && ![offset_inside $offset]} {
        set miss [expr {$offset < $offset_low ? abs($offset - $offset_aim) : 10.0 + abs($offset - $offset_aim)}]
      }
      if {$best eq "" || $miss < [lindex $best 1]} { set best [list $cells $miss] }
    }
    set cells [lindex $best 0]
    if {$cells eq [dict get $entry current]} continue
    set pin [dict get $entry pin]
    offset_unchain $pin
    if {[llength $cells]} { lappend names {*}[offset_chain $pin $cells offset_[string map {. _} $name]] }
    dict set state $name current $cells
    incr restore
  }
  if {$restore} {
    offset_update $names
  } else {
    global_route -end_incremental
  }
  dict for {name entry} $state {
    set offset [offset_measure [dict get $entry inst]]
    set verdict [expr {$offset >= $offset_floor && $offset <= $offset_ceiling ? "within" : "outside"}]
    puts [format "eco (%s) offset pass %d: %s offset %.3f ns with %s at its %s after %d tries, %s the specification's band" \
      $mode $pass $name $offset [expr {[llength [dict get $entry current]] ? [join [dict get $entry current] +] : "no chain"}] \
      [dict get $entry side] [expr {[dict size [dict get $entry tried]] - 1}] $verdict]
  }

}
