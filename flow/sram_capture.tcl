set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM read capture flops beside the DOUT pins
# Clock-to-output leaves the read path about 1.5 ns at the slow corner, so every DOUT bit goes
# straight into a flop placed outside the halo, in one of three rows nearest the pin.
set halo [expr {round(20.0 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

set moved 0
set unbuffered 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set index 0
  foreach iterm [$inst getITerms] {
    if {![string match "*_DOUT*" [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # buffers and inverter pairs that placement put on a long read net come out again
    set buffers {}
    set inversions 0
    while 1 {
      set loads [lsearch -all -inline -not -exact [$net getITerms] [expr {[llength $buffers] ? [output_of [lindex $buffers end]] : $iterm}]]
      if {[llength $loads] == 0 && ![llength $buffers]} break
      if {[llength $loads] != 1} { error "[$net getName] from [$inst getName] does not drive exactly one flop" }
      set load [lindex $loads 0]
      set master [[[$load getInst] getMaster] getName]
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
        lappend buffers [$load getInst]
        if {[string match "sg13g2_inv_*" $master]} { incr inversions }
        set net [[output_of [$load getInst]] getNet]
        continue
      }
      if {[[$load getMTerm] getName] ne "D"} { error "[$net getName] from [$inst getName] does not drive exactly one flop" }
      break
    }
    if {![llength $loads]} continue
    set flop [$load getInst]
    if {$inversions % 2} { error "[$inst getName]/[[$iterm getMTerm] getName] reaches its flop inverted" }
    if {[llength $buffers]} {
      $load disconnect
      $load connect [$iterm getNet]
      foreach buffer $buffers {
        set out [[output_of $buffer] getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$out getITerms]] == 0} { odb::dbNet_destroy $out }
      }
      incr unbuffered [llength $buffers]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set depth [expr {$halo + (1 + $index % 3) * $row_height}]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $depth - $row_height}]
    } else {
      set y [expr {[$box yMax] + $depth}]
    }
    set x [expr {$pin_x - [[$flop getMaster] getWidth] / 2}]
    $flop setLocation $x $y
    incr index
    incr moved
  }
}
puts "sram capture: $moved flops moved to their DOUT pins, $unbuffered buffers removed"
