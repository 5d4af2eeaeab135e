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
# band of offset_floor to offset_ceiling. A macro over offset_high is delayed instead (below).
set offset_aim 0.30
set offset_low 0.27
set offset_high 0.38
set offset_floor 0.25
set offset_ceiling 0.40
set offset_reach 150.0

source $::env(PROJECT_DIR)/flow/clock_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" ? $inst : [continue]}
}]
if {[llength $macros] != 8} { error "[llength $macros] 1024x64 macros found, expected 8" }

set moves {}
set early {}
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
  if {$offset > $offset_high} {
    lappend early $inst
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
  if {$best eq ""} {
    if {$offset >= $offset_floor && $offset <= $offset_ceiling} {
      puts [format "eco (%s): %s offset %.3f ns on routed wires, kept, since none of %d nets of its subtree gives %.2f to %.2f ns" \
        $mode $name $offset [llength $candidates] $offset_low $offset_high]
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
  global_route -start_incremental
  foreach entry $delayed {
    lassign $entry inst before
    set pin [$inst findITerm A_CLK]
    set after [expr {[clock_capture_mean [$inst getName]] - [clock_pin_arrival $pin]}]
    if {$after >= $offset_low} {
      puts [format "eco (%s): %s offset %.3f ns, %.3f ns with a delay buffer, kept" $mode [$inst getName] $before $after]
      continue
    }
    if {$before > $offset_ceiling} {
      error [format "macro offset: %s at %.3f ns, and %.3f ns with a delay buffer" [$inst getName] $before $after]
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
}
puts "eco ($mode): [llength $delayed] delay buffers tried in front of macro clock pins"
