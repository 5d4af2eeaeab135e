set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# spare cells for metal-only changes
# Each group holds scan flip-flops with reset and the gates that a small state machine or counter
# needs. Groups sit at a regular pitch over the core, and closer together beside the scan sequencer
# and the configuration registers, where the next change request is expected. Every input is tied
# low through tie cells shared by up to eight pins, outputs stay open and the flip-flops' clocks
# and resets are tied off, so the cells hold still. They join no scan chain and are kept from the
# repairs. Names start with spare_g, so that a change finds them by query.
set spare_mix {
  sg13g2_sdfrbpq_1 4  sg13g2_nand2_1 4  sg13g2_nor2_1 5  sg13g2_inv_1 3
  sg13g2_mux2_1 3  sg13g2_xor2_1 1  sg13g2_a21oi_1 3  sg13g2_buf_2 1
}
set grid_pitch {1000 560}
set grid_start {500 8}
# Each unit's groups stand around the median place of its cells, for the scan sequencer of its
# refresh and blanking control alone. Its window buffer, 3,088 of its 3,847 cells, lies 1.3 mm
# north of that control, which is where a change of the blanking would connect.
set unit_groups {
  u_scan_seq {^u_scan_seq\.(?!g_window|column_|north_|feed_|window_|read_)} 6
  u_cfg_regs {^u_cfg_regs\.} 4
}
set unit_ring 60
set macro_keepout 22
set group_width 45

set row_height 3.78
set mix_width 0.0
foreach {master_name count} $spare_mix {
  set mix_width [expr {$mix_width + $count * [[$db findMaster $master_name] getWidth] / double($dbu)}]
}
set group_height [expr {(ceil($mix_width / $group_width) + 1) * $row_height}]

set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
lassign $core_box core_x0 core_y0 core_x1 core_y1

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_keepout}] [expr {[$box yMin] / double($dbu) - $macro_keepout}] \
    [expr {[$box xMax] / double($dbu) + $macro_keepout}] [expr {[$box yMax] / double($dbu) + $macro_keepout}]]
}

proc spare_free {x y} {
  upvar 1 macro_boxes macro_boxes core_box core_box group_width group_width group_height group_height
  lassign $core_box x0 y0 x1 y1
  if {$x < $x0 + 2 || $y < $y0 + 2 || $x + $group_width > $x1 - 2 || $y + $group_height > $y1 - 2} { return 0 }
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x + $group_width > $bx0 && $x < $bx1 && $y + $group_height > $by0 && $y < $by1} { return 0 }
  }
  return 1
}

# nearest free place, searched outwards in 5 um steps
proc spare_place {x y} {
  upvar 1 macro_boxes macro_boxes core_box core_box group_width group_width group_height group_height
  for {set radius 0} {$radius <= 600} {incr radius 5} {
    for {set dx -$radius} {$dx <= $radius} {incr dx 5} {
      foreach dy [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]] {
        if {[spare_free [expr {$x + $dx}] [expr {$y + $dy}]]} { return [list [expr {$x + $dx}] [expr {$y + $dy}]] }
      }
    }
  }
  error "no free place for a spare group near $x $y"
}

# group places beside the units
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set places {}
foreach {unit pattern count} $unit_groups {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  if {![llength $xs]} { error "no cells of $unit found" }
  set cx [median $xs]
  set cy [median $ys]
  puts [format "spare cells: %s anchor at %.0f %.0f (median of %d cells)" $unit $cx $cy [llength $xs]]
  for {set k 0} {$k < $count} {incr k} {
    set angle [expr {2 * acos(-1) * $k / $count}]
    lappend places [concat [spare_place [expr {$cx + $unit_ring * cos($angle)}] [expr {$cy + $unit_ring * sin($angle)}]] $unit]
  }
}

# group places at a regular pitch, where no unit group lies close
# The first row lies in the south strip, under the port registers.
lassign $grid_pitch pitch_x pitch_y
lassign $grid_start start_x start_y
for {set y [expr {$core_y0 + $start_y}]} {$y < $core_y1} {set y [expr {$y + $pitch_y}]} {
  for {set x [expr {$core_x0 + $start_x}]} {$x < $core_x1} {set x [expr {$x + $pitch_x}]} {
    lassign [spare_place $x $y] px py
    set near 0
    foreach place $places {
      if {hypot([lindex $place 0] - $px, [lindex $place 1] - $py) < 150} { set near 1 }
    }
    if {!$near} { lappend places [list $px $py grid] }
  }
}

# the groups
set tielo [$db findMaster sg13g2_tielo]
set spares {}
set added 0
set ties 0
set group 0
foreach place $places {
  lassign $place gx gy where
  set prefix [format spare_g%02d $group]
  set x $gx
  set y $gy
  set inputs {}
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    regexp {^sg13g2_(\w+)$} $master_name -> kind
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
      if {$x - $gx + [$master getWidth] / double($dbu) > $group_width} {
        set x $gx
        set y [expr {$y + $row_height}]
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend spares $inst
      set x [expr {$x + [$master getWidth] / double($dbu)}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      incr added
    }
  }

  # tie cells, one for every eight inputs
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set index [expr {$first / 8}]
    set tie [odb::dbInst_create $block $tielo ${prefix}_tie_$index]
    if {$x - $gx + [$tielo getWidth] / double($dbu) > $group_width} {
      set x $gx
      set y [expr {$y + $row_height}]
    }
    $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    set x [expr {$x + [$tielo getWidth] / double($dbu)}]
    set net [odb::dbNet_create $block ${prefix}_lo_$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] { $iterm connect $net }
    lappend spares $tie
    $net setDoNotTouch 1
    incr ties
  }
  puts [format "spare cells: %s at %.0f %.0f (%s)" $prefix $gx $gy $where]
  incr group
}
foreach inst $spares { $inst setDoNotTouch 1 }
global_connect
puts "spare cells: $group groups, $added cells and $ties tie cells"
