set block [ord::get_db_block]
set side_master [[ord::get_db] findMaster sg13g2_buf_1]

# other loads of the output stages behind a buffer of their own
# The enable feedback and the chain link of a port register, and the feedback of an inverted port,
# can lie hundreds of microns away. A buffer beside the stage takes them, so every stage drives the
# same short wires, and the repairs may buffer the far side freely.
set sides 0
foreach stage $port_stages {
  for {set k 0} {$k < [llength $stage] - 1} {incr k} {
    set cell [lindex $stage $k]
    set next [lindex $stage [expr {$k + 1}]]
    set net [[$next findITerm A] getNet]
    set others [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] || [$iterm getInst] eq $next ? [continue] : $iterm}
    }]
    if {![llength $others]} continue

    set side [odb::dbInst_create $block $side_master "port_side_$sides"]
    set far [odb::dbNet_create $block "port_side_${sides}_out"]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $far
    }
    [$side findITerm A] connect $net
    [$side findITerm X] connect $far

    # one row above the cell that drives it
    lassign [$cell getLocation] x y
    set height [[$cell getMaster] getHeight]
    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $y + $height && $x >= [$box xMin] && $x + [$side_master getWidth] <= [$box xMax]} { set row $candidate }
    }
    if {$row eq ""} { error "no row above [$cell getName]" }
    $side setOrient [$row getOrient]
    $side setLocation $x [expr {$y + $height}]
    $side setPlacementStatus FIRM
    $side setDoNotTouch 1
    incr sides
  }
  foreach cell [lrange $stage 0 end-1] {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
  }
}
puts "port cells: $sides side buffers"
