source [file join [file dirname [info script]] load_layout.tcl]

set ratio_limit 15.0
set scope $env(POWER_SCOPE)
set faults {}

# standard-cell power of one workload: every group of the report but the macros and pads
proc cell_power {vcd} {
  global scope faults
  if {![file exists $vcd]} {
    lappend faults "missing activity $vcd"
    return {}
  }
  read_vcd -scope $scope $vcd
  with_output_to_variable annotation { report_activity_annotation }
  with_output_to_variable report { report_power -digits 6 }
  set groups [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
      lappend faults "no $group line in the power report for $vcd"
      puts $report
      return {}
    }
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  return [list $cells $groups $annotation]
}

set results {}
foreach {name vcd} [list workload $env(POWER_WORKLOAD) standby $env(POWER_STANDBY)] {
  lassign [cell_power $vcd] cells groups annotation
  if {$cells eq ""} {
    continue
  }
  puts "\n$name activity $vcd"
  if {[regexp {vcd\s+(\d+)} $annotation -> annotated] && [regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    set coverage [expr {100.0 * $annotated / max($annotated + $missing, 1)}]
    puts [format "  activity of %d pins from the simulation (%.1f%%), %d at the default activity%s" $annotated \
      $coverage $missing [expr {$coverage < 95.0 ? " (estimate)" : ""}]]
  } else {
    lappend faults "unread activity annotation for $vcd"
    puts $annotation
  }
  dict for {group power} $groups {
    puts [format "  %-14s %10.3f mW" $group [expr {$power * 1e3}]]
  }
  puts [format "  %-14s %10.3f mW" "standard cells" [expr {$cells * 1e3}]]
  dict set results $name $cells
}

if {[dict size $results] == 2} {
  set ratio [expr {100.0 * [dict get $results standby] / [dict get $results workload]}]
  puts [format "\nstandby %.3f mW against full load %.3f mW: %.1f%% (limit %.0f%%)" \
    [expr {[dict get $results standby] * 1e3}] [expr {[dict get $results workload] * 1e3}] $ratio $ratio_limit]
  if {$ratio > $ratio_limit} {
    lappend faults [format "standby is %.1f%% of full load, over %.0f%%" $ratio $ratio_limit]
  }
}

foreach fault $faults {
  puts "power ratio: FAIL, $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "power ratio: PASS"
exit 0
