set block [ord::get_db_block]
set db [ord::get_db]

# port-bus output stages at their pins
# Every port_* output and sh_clk leaves its register through the same buffer on the same short
# wire, so the outputs change together with sh_clk's fall. The data outputs then get a delay cell,
# which puts them inside the window after that fall with room at both ends. All of it is fixed and
# kept from the repairs, which otherwise buffer these nets one by one.
set register_master [$db findMaster sg13g2_sdfrbpq_1]
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set buffer_master [$db findMaster sg13g2_buf_4]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# the register behind a port, with the buffers and inverters between them
proc output_stage {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set cells {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { error "$name has no driver" }
    if {[$driver findITerm CLK] ne "NULL"} { return [list $driver $cells] }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      error "$name is driven through [$driver getName], which is no buffer"
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  error "$name: no register found"
}

# lowest row under an x range
proc bottom_row {x0 x1} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
    if {$best eq "" || [$box yMin] < [[$best getBBox] yMin]} { set best $row }
  }
  if {$best eq ""} { error "no row from $x0 to $x1" }
  return $best
}

proc place_firm {inst x row} {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSpacing]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + (($x - $row_x) / $site) * $site}] $row_y
  $inst setPlacementStatus FIRM
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match port_* [$bterm getName]] || [$bterm getName] eq "sh_clk" ? [$bterm getName] : [continue]}
}]]
if {[llength $ports] != 54} { error "[llength $ports] port-bus outputs found, expected 54" }

set spans {}
set kept {}
set port_registers {}
set port_stages {}
foreach name $ports {
  lassign [output_stage $name] register cells
  set port_net [[$block findBTerm $name] getNet]

  # buffers out, their loads onto the net before them, inverters kept in order
  set source [[$register findITerm Q] getNet]
  set inverters {}
  foreach cell [lreverse $cells] {
    set out [[lindex [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    if {[string match sg13g2_inv* [[$cell getMaster] getName]]} {
      [$cell findITerm A] disconnect
      [$cell findITerm A] connect $source
      set source $out
      lappend inverters $cell
      continue
    }
    odb::dbInst_destroy $cell
    if {$out eq $port_net} continue
    foreach iterm [$out getITerms] {
      $iterm disconnect
      $iterm connect $source
    }
    odb::dbNet_destroy $out
  }
  set label [string map {[ _ ] {}} $name]
  if {$source eq $port_net} {
    set source [odb::dbNet_create $block "port_stage_${label}_source"]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $source
    }
  }
  if {[[$register getMaster] getName] ne [$register_master getName]} {
    $register swapMaster $register_master
  }

  # delay cell on data, then the buffer onto the port
  set net $source
  set stage {}
  if {$name ne "sh_clk"} { lappend stage $delay_master X }
  lappend stage $buffer_master X
  lappend port_registers $register
  set placed [concat [list $register] $inverters]
  set index 0
  foreach {master output} $stage {
    set cell [odb::dbInst_create $block $master "port_stage_${label}_$index"]
    [$cell findITerm A] connect $net
    if {$index == [llength $stage] / 2 - 1} {
      set net $port_net
    } else {
      set net [odb::dbNet_create $block "port_stage_${label}_${index}_out"]
    }
    [$cell findITerm $output] connect $net
    lappend placed $cell
    incr index
  }

  # in the lowest row, the buffer over the pin and the rest to its west
  # sh_clk leaves the delay cell's place empty, so that its register sits where the others do.
  set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set buffer [lindex $placed end]
  set x1 [expr {$pin_x + [[$buffer getMaster] getWidth] / 2}]
  set x0 $x1
  foreach cell [lreverse $placed] { set x0 [expr {$x0 - [[$cell getMaster] getWidth]}] }
  if {$name eq "sh_clk"} { set x0 [expr {$x0 - [$delay_master getWidth]}] }
  set row [bottom_row $x0 $x1]
  set x $x0
  foreach cell $placed {
    place_firm $cell $x $row
    set x [expr {$x + [[$cell getMaster] getWidth]}]
    if {$name eq "sh_clk" && $cell eq $register} { set x [expr {$x + [$delay_master getWidth]}] }
  }
  lappend spans [list $x0 $x1 $name]
  lappend port_stages $placed
  lappend kept {*}$placed
}

# no two stages overlap
set spans [lsort -integer -index 0 $spans]
for {set k 1} {$k < [llength $spans]} {incr k} {
  if {[lindex $spans $k 0] < [lindex $spans [expr {$k - 1}] 1]} {
    error "output stages of [lindex $spans [expr {$k - 1}] 2] and [lindex $spans $k 2] overlap"
  }
}

# kept from sizing and buffering
# The registers and the nets before the delay cells stay free until the chains are stitched, since
# the database refuses new connections to a kept cell or net.
foreach cell $kept {
  if {[lsearch -exact $port_registers $cell] >= 0} continue
  $cell setDoNotTouch 1
  if {[string match sg13g2_inv* [[$cell getMaster] getName]]} continue
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
  }
}
puts "port cells: [llength $ports] output stages at their pins, [expr {[llength $ports] - 1}] with a delay cell"
