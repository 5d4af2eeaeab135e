source [file join [file dirname [info script]] load_layout.tcl]

set insertion_limit 2.7
set skew_limit 0.6
set typical_slew_limit 0.150
set macro_count 9
set faults {}

# each region's mean register arrival may stray this far from the domain's register mean
set region_tolerance 0.12
if {[info exists env(REGION_TOLERANCE_NS)]} {
  set region_tolerance $env(REGION_TOLERANCE_NS)
}
if {![string is double -strict $region_tolerance] || $region_tolerance <= 0} {
  puts "FAIL: region tolerance '$region_tolerance' is not a positive time in ns"
  exit 1
}

# the input through which each tree cell passes the functional clock
proc clock_input {master} {
  switch -regexp -- $master {
    {^sg13g2_(buf|inv|dlygate)} { return A }
    {^sg13g2_s?lgcp_} { return CLK }
    {^sg13g2_mux2_} { return A0 }
  }
  return ""
}

# root port and regional gate of a clock net, remembered for every net on the way
proc trace_net {net} {
  global traced tree_cells clock_nets
  set path {}
  while {![info exists traced([get_full_name $net])]} {
    lappend path [get_full_name $net]
    set clock_nets([get_full_name $net]) $net
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $ports]} {
      set result [list [get_full_name [lindex $ports 0]] ungated]
      break
    }
    if {[llength $drivers] != 1 || [llength $path] > 200} {
      set result [list "undriven [get_full_name $net]" ungated]
      break
    }
    set instance [[lindex $drivers 0] instance]
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    set through [clock_input $master]
    if {$through eq ""} {
      set result [list "logic $name ($master)" ungated]
      break
    }
    set tree_cells($name) $master
    set next ""
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin lib_pin_name] eq $through} {
        set next [get_nets -quiet -of_objects $pin]
      }
    }
    if {$next eq ""} {
      set result [list "unconnected $name/$through" ungated]
      break
    }
    if {[regexp {^u_clock_ctrl\.u_(\w+)_gate\.} $name -> region] && [string match sg13g2_slgcp_* $master]} {
      set result [list [lindex [trace_net $next] 0] $region]
      break
    }
    set net $next
  }
  if {![info exists result]} {
    set result $traced([get_full_name $net])
  }
  foreach step $path {
    set traced($step) $result
  }
  return $result
}

# sinks: register clock pins and macro clock pins
# spare flip-flops whose clocks are tied off are counted apart
proc tied_off {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [$driver instance] ref_name]]} { return 1 }
  }
  return 0
}
set sinks [dict create]
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_g* [get_full_name $pin]] && [tied_off $pin]} {
    incr spare_flops
  } elseif {![string match sg13g2_*lgcp_* [get_property [$pin instance] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
puts "spare flip-flops left out: $spare_flops"
set macro_pins 0
set macro_sinks [dict create]
foreach pin [get_pins -quiet -hierarchical */A_CLK] {
  dict set sinks [get_full_name $pin] $pin
  dict set macro_sinks [get_full_name $pin] 1
  incr macro_pins
}
if {$macro_pins != $macro_count} {
  lappend faults "$macro_pins SRAM clock pins (A_CLK) found, expected $macro_count"
}

# arrival of the rising edge at every sink
array set traced {}
array set tree_cells {}
array set clock_nets {}
set arrivals [dict create]
set unclocked {}
dict for {name pin} $sinks {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    lappend unclocked $name
    continue
  }
  lassign [trace_net $net] root region
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  dict lappend arrivals $root [list $arrival $region $name]
}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
}
set buffers [llength [lsearch -all -regexp [lmap {name master} [array get tree_cells] { set master }] {^sg13g2_(buf|inv|dlygate)}]]
puts "tree cells on clock paths: [array size tree_cells], of which $buffers buffers and inverters"
if {!$buffers} {
  puts "no clock tree is built: the clock nets are timed unbuffered, as placed"
}

proc summary {entries} {
  set times [lmap entry $entries { lindex $entry 0 }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $mean $high]
}

# insertion and skew by domain, judged at the slow corner and printed at every corner for the
# latency that a chip's tree must balance
puts "\nlate arrival of the rising edge at the sinks, with the constraints' derates (ns)"
puts [format "%-10s %-9s %7s %7s %7s %7s" domain region sinks min mean max]
set shift [llength [get_clocks -quiet scan_clk]]
foreach domain {clk_core clk_rx} {
  if {![dict exists $arrivals $domain]} {
    lappend faults "no sinks traced to $domain"
    continue
  }
  set entries [dict get $arrivals $domain]
  foreach region {fw cor pb cfg ungated} {
    set part [lsearch -all -inline -index 1 -exact $entries $region]
    if {[llength $part]} {
      puts [format "%-10s %-9s %7d %7.3f %7.3f %7.3f" $domain $region {*}[summary $part]]
    }
  }
  lassign [summary $entries] count low mean high
  set skew [expr {$high - $low}]
  set sorted [lsort -real -index 0 $entries]
  if {$shift} {
    puts [format "%-10s %-9s %7d %7.3f %7.3f %7.3f   tree on scan_clk, judged as one domain below" $domain all $count $low $mean $high]
    continue
  }
  if {$corner ne "slow"} {
    puts [format "%-10s %-9s %7d %7.3f %7.3f %7.3f   insertion %.3f, skew %.3f (limits apply at the slow corner)" \
      $domain all $count $low $mean $high $high $skew]
    continue
  }
  puts [format "%-10s %-9s %7d %7.3f %7.3f %7.3f   insertion %.3f (limit %.1f), skew %.3f (limit %.1f)" \
    $domain all $count $low $mean $high $high $insertion_limit $skew $skew_limit]
  puts "  earliest [lindex $sorted 0 2], latest [lindex $sorted end 2]"
  if {$high > $insertion_limit} {
    lappend faults [format "%s insertion %.3f ns over %.1f ns" $domain $high $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend faults [format "%s skew %.3f ns over %.1f ns" $domain $skew $skew_limit]
  }
}
# scan_clk in shift mode, whose domain covers both trees
if {$shift} {
  set entries {}
  foreach domain {clk_core clk_rx} {
    if {[dict exists $arrivals $domain]} { lappend entries {*}[dict get $arrivals $domain] }
  }
  lassign [summary $entries] count low mean high
  set skew [expr {$high - $low}]
  set sorted [lsort -real -index 0 $entries]
  if {$corner ne "slow"} {
    puts [format "%-10s %-9s %7d %7.3f %7.3f %7.3f   insertion %.3f, skew %.3f (limits apply at the slow corner)" \
      scan_clk both $count $low $mean $high $high $skew]
  } else {
    puts [format "%-10s %-9s %7d %7.3f %7.3f %7.3f   insertion %.3f (limit %.1f), skew %.3f (limit %.1f)" \
      scan_clk both $count $low $mean $high $high $insertion_limit $skew $skew_limit]
    puts "  earliest [lindex $sorted 0 2], latest [lindex $sorted end 2]"
    if {$high > $insertion_limit} {
      lappend faults [format "scan_clk insertion %.3f ns over %.1f ns" $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend faults [format "scan_clk skew %.3f ns over %.1f ns" $skew $skew_limit]
    }
  }
}
foreach root [dict keys $arrivals] {
  if {$root ni {clk_core clk_rx}} {
    lappend faults "[llength [dict get $arrivals $root]] sinks traced to $root"
  }
}

# regional arrival against the common target of the balancing step, the mean of every register
# clock pin of the domain
# SRAM clock pins stay out of both means because their planned early offset is judged below.
if {$shift} {
  set region_domain scan_clk
  set region_trees {clk_core clk_rx}
  set region_names {fw cor pb cfg ungated rx}
} else {
  set region_domain clk_core
  set region_trees {clk_core}
  set region_names {fw cor pb cfg ungated}
}
set registers {}
foreach tree $region_trees {
  if {![dict exists $arrivals $tree]} continue
  foreach entry [dict get $arrivals $tree] {
    lassign $entry arrival region name
    if {[dict exists $macro_sinks $name]} continue
    if {$tree eq "clk_rx"} {
      set region rx
    }
    lappend registers [list $arrival $region $name]
  }
}
if {$corner eq "slow"} {
  puts [format "\nregional arrival of %s against its register mean (ns, tolerance %.2f)" $region_domain $region_tolerance]
} else {
  puts [format "\nregional arrival of %s against its register mean (ns, tolerance %.2f applies at the slow corner)" \
    $region_domain $region_tolerance]
}
puts [format "%-9s %7s %7s %7s %10s  %s" region sinks mean target difference verdict]
if {![llength $registers]} {
  lappend faults "no register clock pins traced to $region_domain"
} else {
  set target [lindex [summary $registers] 2]
  foreach region $region_names {
    set part [lsearch -all -inline -index 1 -exact $registers $region]
    if {![llength $part]} {
      puts [format "%-9s %7d %7s %7.3f %10s  %s" $region 0 - $target - FAIL]
      lappend faults "$region_domain region $region has no register clock pins"
      continue
    }
    lassign [summary $part] count low mean high
    set difference [expr {$mean - $target}]
    if {$corner ne "slow"} {
      set verdict -
    } elseif {abs($difference) > $region_tolerance} {
      set verdict FAIL
      lappend faults [format "%s region %s mean %.3f ns is %+.3f ns from the target %.3f ns, outside %.2f ns" \
        $region_domain $region $mean $difference $target $region_tolerance]
    } else {
      set verdict pass
    }
    puts [format "%-9s %7d %7.3f %7.3f %+10.3f  %s" $region $count $mean $target $difference $verdict]
  }
}

# planned offset of each 1024x64 clock pin against its own capture flops, judged at the slow corner
set offset_floor 0.25
set offset_ceiling 0.40
puts "\n1024x64 clock offset against the capture flops (ns)"
puts [format "%-36s %7s %7s %8s %8s %7s" macro A_CLK flops earliest mean offset]
set offset_macros [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"]
if {[llength $offset_macros] != 8} {
  lappend faults "[llength $offset_macros] 1024x64 macros found for the clock offset, expected 8"
}
foreach macro $offset_macros {
  set macro_arrival [get_property [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"] arrival_max_rise]
  set flop_arrivals {}
  foreach out [get_pins -of_objects $macro -filter "lib_pin_name =~ A_DOUT*"] {
    set net [get_nets -quiet -of_objects $out]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set flop_clock [get_pins -quiet -of_objects [$load instance] -filter "lib_pin_name == CLK"]
      if {$flop_clock ne ""} { lappend flop_arrivals [get_property $flop_clock arrival_max_rise] }
    }
  }
  if {![llength $flop_arrivals]} {
    lappend faults "[get_full_name $macro] has no capture flop on its read port"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$flop_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
  set offset [expr {$mean - $macro_arrival}]
  puts [format "%-36s %7.3f %7d %8.3f %8.3f %7.3f" [get_full_name $macro] $macro_arrival [llength $flop_arrivals] \
    $earliest $mean $offset]
  if {$corner eq "slow" && $offset < $offset_floor} {
    lappend faults [format "%s clock offset %.3f ns under %.2f ns" [get_full_name $macro] $offset $offset_floor]
  }
  if {$corner eq "slow" && $offset > $offset_ceiling} {
    lappend faults [format "%s clock offset %.3f ns over %.2f ns" [get_full_name $macro] $offset $offset_ceiling]
  }
}

# slew at every pin of the clock nets
set sdc_text [read [open $layout_sdc]]
set sdc_limit ""
if {[regexp -line {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s.*} $sdc_text line]} {
  regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> sdc_limit
  puts "constraints limit the clock-path slew: $line"
} else {
  puts "constraints set no set_max_transition -clock_path"
}
set slews {}
foreach {name net} [array get clock_nets] {
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew 0.0
    foreach side {slew_max_rise slew_max_fall} {
      set value [get_property $pin $side]
      if {[string is double -strict $value] && $value > $slew} {
        set slew $value
      }
    }
    lappend slews [list $slew [get_full_name $pin]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $typical_slew_limit} {
    incr over
  }
}
puts [format "\nclock-path slew at %d pins: worst %.3f ns at %s, %d over %.3f ns" \
  [llength $slews] [lindex $slews 0 0] [lindex $slews 0 1] $over $typical_slew_limit]
foreach entry [lrange $slews 0 4] {
  puts [format "  %.3f %s" {*}$entry]
}
if {![llength $slews]} {
  lappend faults "no clock-path pins found"
} elseif {$corner eq "typ" && $over} {
  lappend faults [format "%d clock-path pins over %.0f ps at the typical corner" $over [expr {$typical_slew_limit * 1000}]]
}
if {$sdc_limit ne "" && [lindex $slews 0 0] > $sdc_limit} {
  lappend faults "clock-path slew [lindex $slews 0 0] over the constraints' $sdc_limit"
}

foreach fault $faults {
  puts "clock tree ($corner): FAIL, $fault"
}
if {[llength $faults]} {
  exit 1
}
if {$corner eq "fast"} {
  puts "clock tree ($corner): PASS, slew reported only, since 150 ps binds at the typical corner"
} else {
  puts "clock tree ($corner): PASS"
}
exit 0
