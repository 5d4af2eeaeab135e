# floorplan geometry from the core, the macro masters and the placed macros, in microns

proc core_box {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

# planned macro places before the macros are placed
# The row of three frame-bank columns with two 60 um channels ends one halo inside the east edge of
# the core, and the west corridor takes the rest of the width, on the 0.48 um site grid. Row P stands
# 30 um above the south halo line, for the south strip, row F0 sits one halo pair above it, and row
# F1 stands over row F0 across channel C, which keeps the 183.54 um of release 2.1.
proc macro_plan {} {
  set halo 20.0
  set gap 60.0
  set south_strip 30.0
  set channel_c 183.54
  lassign [core_box] core_x core_y core_right core_top
  lassign [master_size RM_IHPSG13_1P_1024x64_c2_bm_bist] width height
  set corridor [expr {floor(($core_right - $core_x - 3 * $width - 2 * $gap - $halo) / 0.48) * 0.48}]
  if {$corridor < 2 * $halo + 100.0} { error "core too narrow for the row of three frame-bank columns" }
  set columns {}
  for {set column 0} {$column < 3} {incr column} {
    lappend columns [expr {$core_x + $corridor + $column * ($width + $gap)}]
  }
  set row_p [expr {$core_y + $halo + $south_strip}]
  set row_f0 [expr {$row_p + $height + 2 * $halo}]
  set row_f1 [expr {$row_f0 + $height + $channel_c}]
  if {$row_f1 + $height + $halo > $core_top} { error "core too low for rows P, F0 and F1" }
  return [dict create halo $halo gap $gap width $width height $height corridor $corridor \
    columns $columns rows [list $row_p $row_f0 $row_f1] core [list $core_x $core_y $core_right $core_top]]
}

# columns and rows of the placed 1024x64 macros: three frame-bank columns, and rows P, F0 and F1
proc macro_grid {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set columns {}
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    if {[string match "u_frame_store.*" [$inst getName]]} {
      lappend columns [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
    }
    lappend rows [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set columns [lsort -unique -real -index 0 $columns]
  set rows [lsort -unique -real -index 0 $rows]
  if {[llength $columns] != 3 || [llength $rows] != 3} {
    error "1024x64 macros are not in three columns and rows P, F0 and F1"
  }
  return [list $columns $rows [core_box]]
}

# an instance fixed on the row and site nearest to x, y; returns its width
proc fix_at {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "$name is not in the design" }
  set want_x [expr {round($x * $dbu)}]
  set want_y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$want_x < [$box xMin] || $want_x > [$box xMax]} continue
    set gap [expr {abs([$box yMin] - $want_y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $row] }
  }
  if {$best eq ""} { error "no row under $name at $x $y" }
  set row [lindex $best 1]
  lassign [$row getOrigin] row_x row_y
  set site [$row getSpacing]
  set cell_x [expr {$row_x + round(($want_x - $row_x) / double($site)) * $site}]
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus FIRM
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

# the flop that drives a regional gate's enable
proc enable_flop {gate} {
  foreach iterm [[[$gate findITerm GATE] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  error "[$gate getName] has no enable flop"
}
