set script_dir [file dirname [info script]]
source [file join $script_dir load_layout.tcl]
source [file join $script_dir power_classes.tcl]

set ratio_limit 15.0
set scope $env(POWER_SCOPE)
set faults {}

# Full load is the display running with sustained pixel traffic, which the workload run bounds with
# two figures in its log. Bring-up and the idle tail would otherwise lower the average.
proc full_load_window {vcd} {
  global faults script_dir
  set log [file rootname $vcd].log
  if {![file exists $log]} {
    lappend faults "no run log $log for the full-load window, whole run taken"
    return $vcd
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^FIGURE full_load_from_ns (\d+)$} $text -> from] || ![regexp -line {^FIGURE full_load_to_ns (\d+)$} $text -> to]} {
    lappend faults "no full_load_from_ns and full_load_to_ns figures in $log, whole run taken"
    return $vcd
  }
  set window [file rootname $vcd]_full_load.vcd
  if {[catch {exec python3 [file join $script_dir vcd_window.py] $vcd $window $from $to} message]} {
    lappend faults "no full-load window cut from $vcd: $message"
    return $vcd
  }
  puts "full load from $from to $to ns of the workload run"
  return $window
}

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

# the activity must come from runs at the constraints' clk_core period
set core_period [get_property [get_clocks clk_core] period]
foreach vcd [list $env(POWER_WORKLOAD) $env(POWER_STANDBY)] {
  if {[catch {exec python3 [file join $script_dir vcd_period.py] $vcd $scope/clk_core $core_period} message]} {
    lappend faults "activity at another clock period: $message"
  } else {
    puts $message
  }
}

set results {}
set workload $env(POWER_WORKLOAD)
if {[file exists $workload]} {
  set workload [full_load_window $workload]
}

# the whole standby run, without the bench's real-valued variables as in the full-load window
set standby $env(POWER_STANDBY)
if {[file exists $standby]} {
  set whole [file rootname $standby]_whole.vcd
  if {[catch {exec python3 [file join $script_dir vcd_window.py] $standby $whole 0 end} message]} {
    lappend faults "no copy of $standby without its real-valued variables: $message"
  } else {
    set standby $whole
  }
}
foreach {name vcd} [list workload $workload standby $standby] {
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
  if {[catch {power_classes} sum]} {
    lappend faults "no power by class for $name: $sum"
  } elseif {abs($sum - $cells) > 0.01 * $cells} {
    lappend faults [format "classes of $name add up to %.3f mW, not %.3f mW" [expr {$sum * 1e3}] [expr {$cells * 1e3}]]
  }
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
