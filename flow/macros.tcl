set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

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

# frame banks and plane buffers, columns 60 um apart from x 500 um
set bank RM_IHPSG13_1P_1024x64_c2_bm_bist
set bank_width [expr {[[[ord::get_db] findMaster $bank] getWidth] / double($dbu)}]
set gap 60.0
foreach {name column row orientation} {
  *bank_0r* 0 450 MX
  *bank_0g* 1 450 MX
  *bank_0b* 2 450 MX
  *bank_1r* 0 970 R0
  *bank_1g* 1 970 R0
  *bank_1b* 2 970 R0
  *plane_out*0.u_macro 1 50 R0
  *plane_out*1.u_macro 2 50 R0
} {
  set inst [find_macro $bank $name]
  set x [expr {$core_x + 500.0 + $column * ($bank_width + $gap)}]
  set y [expr {$core_y + $row}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# gain table against the north edge of the west part, pins down toward the lanes
set gain RM_IHPSG13_1P_256x32_c2_bm_bist
set inst [find_macro $gain *]
set gain_height [expr {[[[ord::get_db] findMaster $gain] getHeight] / double($dbu)}]
place_macro -macro_name [$inst getName] -location [list [expr {$core_x + 120.0}] [expr {$core_top - 20.0 - $gain_height}]] -orientation R0

# halos as hard blockages
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set halo [expr {round(20.0 * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# mouths of channels V1 and V2, where the placer would crowd the routes
foreach {column mouths} {1 {1280 1340 420 480} 2 {1280 1340 20 80}} {
  set x0 [expr {round(($core_x + 500.0 + $column * ($bank_width + $gap) - $gap) * $dbu)}]
  set x1 [expr {round(($core_x + 500.0 + $column * ($bank_width + $gap)) * $dbu)}]
  foreach {y0 y1} $mouths {
    set blockage [odb::dbBlockage_create $block $x0 [expr {round(($core_y + $y0) * $dbu)}] $x1 [expr {round(($core_y + $y1) * $dbu)}]]
    $blockage setSoft
  }
}
