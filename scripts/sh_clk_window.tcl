source [file join [file dirname [info script]] load_layout.tcl]

set window 1.2
set output_count 53
set faults {}

# arrival at a port of the transitions launched by the clk_core edge at 0
proc port_arrival {port side} {
  set times {}
  foreach edge {rise fall} {
    set value [get_property [sta::find_pin $port] arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend times $value
    }
  }
  return $times
}

# sh_clk's fall at its pin
# Where sh_clk is a generated clock on its port, the arrival there is counted from the clock's own
# fall, which the divider launches on the clk_core edge at that time, so the fall is taken off.
set pin [sta::find_pin sh_clk]
if {$pin eq "NULL" || $pin eq ""} {
  puts "sh_clk window ($corner): FAIL, no port sh_clk"
  exit 1
}
set fall_early [get_property $pin arrival_min_fall]
set fall_late [get_property $pin arrival_max_fall]
if {![string is double -strict $fall_early] || ![string is double -strict $fall_late] || abs($fall_late) > 1e6} {
  puts "sh_clk window ($corner): FAIL, no arrival of sh_clk's fall at its pin"
  exit 1
}
set generated [sta::find_clock sh_clk]
if {$generated ne "NULL" && $generated ne ""} {
  set fall_time [sta::time_sta_ui [lindex [$generated waveform] 1]]
  set fall_early [expr {$fall_early - $fall_time}]
  set fall_late [expr {$fall_late - $fall_time}]
  puts [format "sh_clk is a generated clock on its port, falling at %.3f ns of its waveform" $fall_time]
}
puts [format "sh_clk falls at its pin %.3f to %.3f ns after the clk_core edge" $fall_early $fall_late]

# every port_* output against it, early against early and late against late
set outputs [lsort -dictionary [lmap port [get_ports -quiet port_*] { get_full_name $port }]]
if {[llength $outputs] != $output_count} {
  lappend faults "[llength $outputs] port_* outputs found, expected $output_count"
}
set rows {}
foreach port $outputs {
  set early [port_arrival $port min]
  set late [port_arrival $port max]
  if {![llength $early] || ![llength $late]} {
    lappend faults "$port has no arrival from clk_core"
    continue
  }
  set before [expr {$fall_early - [tcl::mathfunc::min {*}$early]}]
  set after [expr {[tcl::mathfunc::max {*}$late] - $fall_late}]
  lappend rows [list $port [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $before $after]
}

puts [format "%-14s %8s %8s %8s %8s" output early late lead lag]
foreach row [lsort -real -decreasing -index 4 $rows] {
  puts [format "%-14s %8.3f %8.3f %8.3f %8.3f" {*}$row]
}
if {[llength $rows]} {
  set lags [lmap row $rows { lindex $row 4 }]
  set leads [lmap row $rows { lindex $row 3 }]
  puts [format "window ($corner): outputs change from %.3f to %.3f ns after sh_clk's fall, allowed 0 to %.1f" \
    [expr {-[tcl::mathfunc::max {*}$leads]}] [tcl::mathfunc::max {*}$lags] $window]

  # outputs outside the window, counted with the worst of each side
  set early_rows [lmap row $rows { expr {[lindex $row 3] > 0 ? $row : [continue]} }]
  set late_rows [lmap row $rows { expr {[lindex $row 4] > $window ? $row : [continue]} }]
  if {[llength $early_rows]} {
    set worst [lindex [lsort -real -decreasing -index 3 $early_rows] 0]
    lappend faults [format "%d outputs change before sh_clk falls, worst %s by %.3f ns" \
      [llength $early_rows] [lindex $worst 0] [lindex $worst 3]]
  }
  if {[llength $late_rows]} {
    set worst [lindex [lsort -real -decreasing -index 4 $late_rows] 0]
    lappend faults [format "%d outputs change more than %.1f ns after sh_clk falls, worst %s at %.3f ns" \
      [llength $late_rows] $window [lindex $worst 0] [lindex $worst 4]]
  }
}

foreach fault $faults {
  puts "sh_clk window ($corner): FAIL, $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "sh_clk window ($corner): PASS"
exit 0
