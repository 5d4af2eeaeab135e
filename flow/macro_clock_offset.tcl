# planned clock offset of the 1024x64 macros
# The read of a 1024x64 macro into its capture flop closes at 8.333 ns only if the macro's clock pin
# is about 0.3 ns early against those flops. Each macro clock pin moves up its own branch, one buffer
# at a time, until it is that early. The capture flops keep their place in the tree, so the offset
# never delays them, and the clock-tree script judges the offset within the skew limit.
set offset_aim 0.27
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
foreach inst $macros {
  set name [$inst getName]
  set clock_term [$inst findITerm A_CLK]
  set capture [capture_mean $name]
  set arrival [late_rise [get_pins $name/A_CLK]]
  set levels 0
  while {$capture - $arrival < $offset_aim} {
    set net [$clock_term getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || $levels == 3} {
      puts [format "macro clock offset: %s stops at %.3f ns, %d levels up" $name [expr {$capture - $arrival}] $levels]
      break
    }
    set upper [[$driver findITerm A] getNet]
    $clock_term disconnect
    $clock_term connect $upper
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr levels
    estimate_parasitics -placement
    set capture [capture_mean $name]
    set arrival [late_rise [get_pins $name/A_CLK]]
  }
  puts [format "macro clock offset: %s on %s, %d levels up, A_CLK %.3f ns, capture flops %.3f ns, offset %.3f ns" \
    $name [[$clock_term getNet] getName] $levels $arrival $capture [expr {$capture - $arrival}]]
}
