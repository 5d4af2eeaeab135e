# the 1024x64 clock offset again on routed wires
# The tree stage makes each macro's offset on estimated wires. Once routed, the offsets came out up
# to 0.045 ns under and 0.031 ns over that estimate, and one frame bank fell to 0.247 ns, under the
# 0.25 ns of the specification (r60). With the capture flops behind gates of their own, a plane
# buffer came out at 0.430 ns, over the 0.4 ns of the specification. A macro whose routed offset
# lies outside offset_low to offset_high moves its clock pin once more, to the net of its own
# subtree (below the same gate or root multiplexer, through buffers and inverters only, with the
# polarity of its own net) whose routed arrival comes nearest to the aim within that band. The nets
# are those up its own branch and those that pass within offset_reach of the pin. The moved nets are
# routed again. A macro that finds no such net keeps its pin if it is within the specification's
# band of offset_floor to offset_ceiling. A macro over offset_high that finds no such net is delayed
# instead (below). The reach is 400 um, since with 150 um no plane buffer found a later net of its
# subtree and every delay left one under 0.25 ns (r98).
# This stage read the routed offsets 0.005 to 0.045 ns over the clock-tree check in the compact
# outline (r100), so its band starts 0.05 ns over the specification's floor and its keep rules
# leave check_bias over it.
set offset_aim 0.33
set offset_low 0.30
set offset_high 0.38
set check_bias 0.045
set offset_floor 0.25
set offset_ceiling 0.40
set offset_reach 400.0

source $::env(PROJECT_DIR)/flow/clock_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" ? $inst : [continue]}
}]
if {[llength $macros] != 8} { error "[llength $macros] 1024x64 macros found, expected 8" }

set moves {}
set early {}
set low {}
foreach inst $macros {
  set name [$inst getName]
  set clock_term [$inst findITerm A_CLK]
  set capture [clock_capture_mean $name]
  set own [$clock_term getNet]
  set offset [expr {$capture - [clock_pin_arrival $clock_term]}]
  if {$offset >= $offset_low && $offset <= $offset_high} {
    puts [format "eco (%s): %s offset %.3f ns on routed wires, kept" $mode $name $offset]
    continue
  }
  lassign [$clock_term getAvgXY] ok x y
  set branch [clock_branch $own]
  lassign [lindex $branch end] root root_inversions
  set parity [expr {$root_inversions % 2}]

  # candidates: the branch up, and the subtree's nets within reach, each of the pin's polarity
  set candidates {}
  foreach entry [lrange $branch 1 end] {
    lassign $entry net inversions
    if {$inversions % 2} continue
    set driver [clock_driver [lindex [lindex $branch [expr {[lsearch -index 0 $branch $net] - 1}]] 0]]
    lappend candidates [list $net [clock_pin_arrival [$driver findITerm A]] 0.0]
  }
  foreach entry [clock_subtree $root] {
    lassign $entry net inversions
    if {$net eq $own || ($inversions % 2) != $parity || [lsearch -index 0 $candidates $net] >= 0} continue
    set load [clock_nearest_load $net $x $y $dbu]
    if {$load eq "" || [lindex $load 1] > $offset_reach} continue
    lappend candidates [list $net [clock_pin_arrival [lindex $load 0]] [lindex $load 1]]
  }

  set best ""
  foreach candidate $candidates {
    set candidate_offset [expr {$capture - [lindex $candidate 1]}]
    if {$candidate_offset < $offset_low || $candidate_offset > $offset_high} continue
    if {$best eq "" || abs($candidate_offset - $offset_aim) < abs([lindex $best 3] - $offset_aim)} {
      set best [list {*}$candidate $candidate_offset]
    }
  }
  if {$best eq "" && $offset > $offset_high} {
    lappend early $inst
    continue
  }
  if {$best eq ""} {
    if {$offset >= $offset_floor + $check_bias && $offset <= $offset_ceiling} {
      puts [format "eco (%s): %s offset %.3f ns on routed wires, kept, since none of %d nets of its subtree gives %.2f to %.2f ns" \
        $mode $name $offset [llength $candidates] $offset_low $offset_high]
      continue
    }
    # too late and nothing in the band: a delay buffer fed from higher up its branch (below)
    if {$offset < $offset_low} {
      puts [format "eco (%s): %s offset %.3f ns on routed wires, and none of %d nets of its subtree gives %.2f to %.2f ns; a delay buffer fed from higher up follows" \
        $mode $name $offset [llength $candidates] $offset_low $offset_high]
      lappend early $inst
      lappend low $inst
      continue
    }
    error [format "macro offset: %s at %.3f ns on routed wires, and none of %d nets of its subtree gives %.2f to %.2f ns" \
      $name $offset [llength $candidates] $offset_low $offset_high]
  }
  lappend moves [list $inst $best]
  puts [format "eco (%s): %s offset %.3f ns on routed wires, moves to %s (%d nets), load %.0f um away, offset %.3f ns before the move" \
    $mode $name $offset [[lindex $best 0] getName] [llength $candidates] [lindex $best 2] [lindex $best 3]]
}

if {[llength $moves]} {
  global_route -start_incremental
  set old {}
  foreach move $moves {
    lassign $move inst best
    lappend old [clock_move [$inst findITerm A_CLK] [lindex $best 0]]
  }
  clock_prune $old
  global_route -end_incremental
  detailed_route
  eco_update_routed
}
puts "eco ($mode): [llength $moves] macro clock pins moved for the offset"

# clock pins too early, each delayed by a buffer in front of it
# The capture flops sit behind their own gates, so a macro's own net can arrive more than
# offset_high before them, and its subtree holds no later net that stays ahead of the gate. A
# buffer delays the pin alone, by 0.1 to 0.2 ns once placed and routed. It is kept where it leaves
# the offset at offset_low or more, and taken out again otherwise. The margin over offset_floor
# covers the clock-tree check's own timing, which read 0.246 ns where this stage read 0.25 ns.
set delayed {}
if {[llength $early]} {
  global_route -start_incremental
  foreach inst $early {
    set label [string map {. _ [ _ ] {}} [$inst getName]]
    set before [expr {[clock_capture_mean [$inst getName]] - [clock_pin_arrival [$inst findITerm A_CLK]]}]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [$inst getName]/A_CLK \
      -buffer_name offset_delay_$label -net_name offset_delay_$label
    lappend delayed [list $inst $before]
  }

  # the new buffers legalized alone, every other cell held where it is
  # Fill goes back at the end of the stage.
  remove_fillers
  set held {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "PLACED" && ![string match offset_delay_* [$other getName]]} {
      $other setPlacementStatus FIRM
      lappend held $other
    }
  }
  detailed_placement
  foreach other $held { $other setPlacementStatus PLACED }
  global_route -end_incremental
  detailed_route
  eco_update_routed

  set removed 0
  set stronger {}
  global_route -start_incremental
  foreach entry $delayed {
    lassign $entry inst before
    set pin [$inst findITerm A_CLK]
    set after [expr {[clock_capture_mean [$inst getName]] - [clock_pin_arrival $pin]}]
    if {$after >= $offset_low} {
      puts [format "eco (%s): %s offset %.3f ns, %.3f ns with a delay buffer, kept" $mode [$inst getName] $before $after]
      continue
    }
    if {$before > $offset_ceiling || [lsearch -exact $low $inst] >= 0} {
      lappend stronger [list $inst $before $after]
      continue
    }
    set buffer [clock_driver [$pin getNet]]
    set source [[$buffer findITerm A] getNet]
    set delay_net [$pin getNet]
    clock_move $pin $source
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
    incr removed
    puts [format "eco (%s): %s offset %.3f ns, %.3f ns with a delay buffer, which is taken out" $mode [$inst getName] $before $after]
  }
  global_route -end_incremental
  if {$removed} {
    detailed_route
    eco_update_routed
  }

  # a pin that the buffer takes from over the ceiling to under offset_low: the buffer fed from a net
  # higher up the branch
  # A buffer delays the pin by 0.14 to 0.16 ns whatever its size, and three pins went from 0.404 to
  # 0.414 ns to 0.248 to 0.262 ns (r98). Fed from the net that drives its own driver, with the same
  # polarity, it starts earlier by that level's delay (0.2 ns, 0.463 ns in r98), and a second
  # buffer in series then brings it into the band.
  set raised {}
  if {[llength $stronger]} { global_route -start_incremental }
  foreach entry $stronger {
    lassign $entry inst before weaker
    set buffer [clock_driver [[$inst findITerm A_CLK] getNet]]
    set input [$buffer findITerm A]
    set branch [clock_branch [$input getNet]]
    set target ""
    foreach step [lrange $branch 1 end] {
      lassign $step net inversions
      if {$inversions % 2 == 0} {
        set target $net
        break
      }
    }
    if {$target eq ""} {
      error [format "macro offset: %s at %.3f ns, %.3f ns with a delay buffer, and no net up its branch" [$inst getName] $before $weaker]
    }
    lappend raised [list $inst $before $weaker [clock_move $input $target]]
  }
  if {[llength $raised]} {
    global_route -end_incremental
    detailed_route
    eco_update_routed
  }
  # fed from higher up, a pin that lands over the ceiling gets a second buffer in series
  set doubled {}
  foreach entry $raised {
    lassign $entry inst before weaker
    set after [expr {[clock_capture_mean [$inst getName]] - [clock_pin_arrival [$inst findITerm A_CLK]]}]
    if {$after <= $offset_ceiling} continue
    if {![llength $doubled]} { global_route -start_incremental }
    set buffer [clock_driver [[$inst findITerm A_CLK] getNet]]
    set label [string map {. _ [ _ ] {}} [$inst getName]]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [$buffer getName]/A -buffer_name offset_delay_$label -net_name offset_delay_$label
    lappend doubled $inst
  }
  if {[llength $doubled]} {
    remove_fillers
    set held {}
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] eq "PLACED" && ![string match offset_delay_* [$other getName]]} {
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
  # a pin that lands under the floor from higher up goes back to its own net behind a buf_8
  # Between no buffer (0.414 ns) and one (0.22 to 0.26 ns) a plane buffer found nothing in the band,
  # and its capture gate one level up gave 0.133 ns (r98). It keeps the buffer on its own net where
  # that stays within the specification's band, and the clock-tree check judges it; a pin still
  # outside the band is reported, and the check fails it.
  set lowered {}
  set unused {}
  foreach entry $raised {
    lassign $entry inst before weaker old
    set after [expr {[clock_capture_mean [$inst getName]] - [clock_pin_arrival [$inst findITerm A_CLK]]}]
    if {$after >= $offset_floor + $check_bias} {
      lappend unused $old
      continue
    }
    if {![llength $lowered]} { global_route -start_incremental }
    set buffer [clock_driver [[$inst findITerm A_CLK] getNet]]
    clock_move [$buffer findITerm A] [$block findNet $old]
    lappend lowered $inst

    # a pin that was late to begin with goes back to its own net without the buffer
    if {[lsearch -exact $low $inst] >= 0} {
      set pin [$inst findITerm A_CLK]
      set delay_net [$pin getNet]
      clock_move $pin [$block findNet $old]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delay_net
      continue
    }
    set keep [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    replace_cell [$buffer getName] sg13g2_buf_8
    $buffer setDoNotTouch $keep
  }
  if {[llength $unused]} {
    if {![llength $lowered]} { global_route -start_incremental }
    clock_prune $unused
  }
  if {[llength $unused] || [llength $lowered]} {
    global_route -end_incremental
    detailed_route
    eco_update_routed
  }
  foreach entry $raised {
    lassign $entry inst before weaker
    set after [expr {[clock_capture_mean [$inst getName]] - [clock_pin_arrival [$inst findITerm A_CLK]]}]
    if {[lsearch -exact $low $inst] >= 0 && [lsearch -exact $lowered $inst] >= 0} {
      puts [format "eco (%s): %s offset %.3f ns, %.3f ns with a delay buffer fed from higher up, back to %.3f ns on its own net; left to the clock-tree check" $mode [$inst getName] $before $weaker $after]
      continue
    }
    if {[lsearch -exact $lowered $inst] >= 0} {
      if {$after < $offset_floor + $check_bias || $after > $offset_ceiling} {
        puts [format "eco (%s): %s offset %.3f ns, %.3f ns with a delay buffer, and %.3f ns with a buf_8 on its own net, outside the specification's band; left to the clock-tree check" $mode [$inst getName] $before $weaker $after]
        continue
      }
      puts [format "eco (%s): %s offset %.3f ns, %.3f ns with a buf_8 on its own net, within the specification's band but under %.2f ns, kept" $mode [$inst getName] $before $after $offset_low]
      continue
    }
    if {$after > $offset_ceiling} {
      error [format "macro offset: %s at %.3f ns, %.3f ns with a delay buffer and %.3f ns with it fed from higher up" [$inst getName] $before $weaker $after]
    }
    puts [format "eco (%s): %s offset %.3f ns, %.3f ns with a delay buffer fed from higher up, kept" $mode [$inst getName] $before $after]
  }
}
puts "eco ($mode): [llength $delayed] delay buffers tried in front of macro clock pins"
