# planned clock offset of the 1024x64 macros
# The read of a 1024x64 macro into its capture flop closes at 8.333 ns only if the macro's clock pin
# is about 0.3 ns early against those flops. Each macro clock pin moves up its own branch to the net,
# at most three buffers up, whose arrival comes nearest to that offset without falling under 0.25 ns.
# The capture flops keep their place in the tree, so the offset never delays them, and the
# clock-tree script judges the offset within the skew limit.
set offset_aim 0.30
set offset_floor 0.25
set block [ord::get_db_block]

proc late_rise {pin} {
  return [get_property $pin arrival_max_rise]
}

proc capture_mean {name} {
  set arrivals {}
  foreach out [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    if {![string match {*/A_DOUT*} [get_full_name $out]]} continue
    set net [get_nets -quiet -of_objects $out]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set clock [get_pins -quiet -of_objects [$load instance] -filter "lib_pin_name == CLK"]
      if {$clock ne ""} { lappend arrivals [late_rise $clock] }
    }
  }
  if {![llength $arrivals]} { error "$name has no capture flop on its read port" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" ? $inst : [continue]}
}]
if {[llength $macros] != 8} { error "[llength $macros] 1024x64 macros found, expected 8" }

# the nets up each branch, with the arrival that a clock pin would see on each
set moves {}
foreach inst $macros {
  set name [$inst getName]
  set clock_term [$inst findITerm A_CLK]
  set capture [capture_mean $name]
  set net [$clock_term getNet]
  set choices [list [list $net [late_rise [get_pins $name/A_CLK]] {}]]
  set buffers {}
  for {set level 1} {$level <= 3} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
    lappend choices [list $net [late_rise [get_pins [$driver getName]/A]] $buffers]
  }

  # nearest to the aim at or over the floor, else the earliest net found
  set best ""
  foreach choice $choices {
    set offset [expr {$capture - [lindex $choice 1]}]
    if {$offset < $offset_floor} continue
    if {$best eq "" || abs($offset - $offset_aim) < abs([lindex $best 3] - $offset_aim)} {
      set best [list {*}$choice $offset]
    }
  }
  if {$best eq ""} {
    set best [list {*}[lindex $choices end] [expr {$capture - [lindex $choices end 1]}]]
  }
  lappend moves [list $inst $best [expr {[llength $choices] - 1}]]
}

# the moves, and the buffers that are left without a load
foreach move $moves {
  lassign $move inst best
  lassign $best net arrival buffers offset
  set clock_term [$inst findITerm A_CLK]
  if {[$clock_term getNet] ne $net} {
    $clock_term disconnect
    $clock_term connect $net
  }
  foreach buffer $buffers {
    set out [[$buffer findITerm X] getNet]
    if {[llength [$out getITerms]] > 1} break
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  puts [format "macro clock offset: %s on %s, %d levels up, A_CLK %.3f ns, offset %.3f ns (estimate before the move)" \
    [$inst getName] [$net getName] [llength $buffers] $arrival $offset]
}
estimate_parasitics -placement
