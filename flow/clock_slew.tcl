# slew inside the clock tree
# The builder aims its slew at the register pins only, and some of its inner nets reached 0.25 to
# 0.29 ns at the slow corner once routed, over the 150 ps that the clock-tree script allows at the
# typical corner. Each tree net over the aim gets its driver one size larger, the worst net first.
set slew_aim 0.16
set sizes {2 4 8 16}
set block [ord::get_db_block]

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach side {slew_max_rise slew_max_fall} {
      set value [get_property $pin $side]
      if {[string is double -strict $value] && $value > $worst} { set worst $value }
    }
  }
  return $worst
}

# drivers of the clock nets that are buffers or inverters of the tree
proc tree_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} continue
    set out [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend drivers $inst
  }
  return $drivers
}

set resized 0
for {set pass 0} {$pass < 3} {incr pass} {
  set over {}
  foreach inst [tree_drivers] {
    set master [[$inst getMaster] getName]
    set pin [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]
    set slew [net_slew [get_nets -of_objects [get_pins [$inst getName]/$pin]]]
    if {$slew > $slew_aim} { lappend over [list $slew $inst] }
  }
  if {![llength $over]} break
  set changed 0
  foreach entry [lsort -real -decreasing -index 0 $over] {
    set inst [lindex $entry 1]
    regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size
    set index [lsearch $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_[lindex $sizes [expr {$index + 1}]]]
    incr changed
  }
  incr resized $changed
  estimate_parasitics -placement
  puts [format "clock slew: pass %d, %d tree nets over %.2f ns, %d drivers one size up" $pass [llength $over] $slew_aim $changed]
  if {!$changed} break
}
