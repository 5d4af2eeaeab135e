source $::env(FLOW_DIR)/floorplan_query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [macro_plan]
lassign [dict get $plan core] core_x core_y core_right core_top
set halo [dict get $plan halo]
set gap [dict get $plan gap]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern of $master: [llength $found] instances found"
  }
  return [lindex $found 0]
}

# frame banks in rows F0 and F1, plane buffers in row P under columns 1 and 2
# Row F0 is mirrored so that the pins of both frame-bank rows face channel C.
set bank RM_IHPSG13_1P_1024x64_c2_bm_bist
foreach {name column row orientation} {
  *bank_0r* 0 1 MX
  *bank_0g* 1 1 MX
  *bank_0b* 2 1 MX
  *bank_1r* 0 2 R0
  *bank_1g* 1 2 R0
  *bank_1b* 2 2 R0
  *plane_out*0.u_macro 1 0 R0
  *plane_out*1.u_macro 2 0 R0
} {
  set inst [find_macro $bank $name]
  set x [lindex [dict get $plan columns] $column]
  set y [lindex [dict get $plan rows] $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# gain table in the north-east corner of the band, pins down toward the lanes
# The lanes sit in the east half of the band, beside the corner turn above channel V2, and the
# configuration unit takes the west corridor, so the table is read where it is used.
set gain RM_IHPSG13_1P_256x32_c2_bm_bist
set inst [find_macro $gain *]
lassign [master_size $gain] gain_width gain_height
# The corner is taken down to the site and row grid less one site and one row, since the placer
# rounds a macro's place and at the exact corner it left the halo 0.26 um outside the core.
set gain_x [expr {$core_x + (floor(($core_right - $halo - $gain_width - $core_x) / 0.48) - 1) * 0.48}]
set gain_y [expr {$core_y + (floor(($core_top - $halo - $gain_height - $core_y) / 3.78) - 1) * 3.78}]
place_macro -macro_name [$inst getName] -location [list $gain_x $gain_y] -orientation R0

# halos as hard blockages
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# mouths of channels V1 and V2, where the placer would crowd the routes
# V1 opens north into the band and south into the packet area below row F0, V2 north into the band
# and south into the south strip below row P.
lassign [macro_grid] columns rows
set north [lindex $rows 2 1]
foreach {column south} [list 1 [lindex $rows 1 0] 2 [lindex $rows 0 0]] {
  set x0 [expr {round([lindex $columns [expr {$column - 1}] 1] * $dbu)}]
  set x1 [expr {round([lindex $columns $column 0] * $dbu)}]
  foreach edge [list $north $south] {
    set blockage [odb::dbBlockage_create $block $x0 [expr {round(($edge - 30.0) * $dbu)}] $x1 [expr {round(($edge + 30.0) * $dbu)}]]
    $blockage setSoft
  }
}
