set corner $env(MODEL_CORNER)
set model_lib $env(MODEL_LIB)
set netlist $env(VIEW_NETLIST)
set spef $env(VIEW_SPEF)
set sdc $env(VIEW_SDC)
set wrapper $env(MODEL_WRAPPER)

# 20 ps is a third of the block's least hold slack at sign-off (60 ps, r12), so a model within it
# leaves most of that margin to the top.
set tolerance 0.020
set groups {
  stream  {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast s_axis_tuser}
  tready  {s_axis_tready}
  port    {port_* sh_clk}
  test    {scan_*}
  reset   {rst_*}
}

foreach path [list $model_lib $netlist $spef $sdc] {
  if {![file exists $path]} {
    puts "model check ($corner): FAIL, missing $path"
    exit 1
  }
}

# cell and macro libraries of the corner
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  puts "model check ($corner): FAIL, unknown corner"
  exit 1
}
lassign [dict get $corners $corner] cell_lib macro_corner
read_liberty $platform/lib/$cell_lib.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$macro_corner.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$macro_corner.lib

# constraints of the mode, one command a line
set file [open $sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file

set port_clock {}
set kept {}
foreach command [split $text \n] {
  if {[regexp {^\s*(#|$)} $command]} continue
  regexp {^\s*(\S+)} $command -> name
  if {$name in {set_input_delay set_output_delay}} {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock] ||
        ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $command -> port]} {
      puts "model check ($corner): FAIL, unread budget: $command"
      exit 1
    }
    dict set port_clock $port [list $clock [expr {$name eq "set_input_delay" ? "input" : "output"}]]
    continue
  }
  if {$name in {set_driving_cell current_design}} continue
  # A delay bound from a port (the resets) ignores the clock latency and stands in place of the
  # recovery check, which is what the model carries. Both sides leave it out.
  if {$name in {set_max_delay set_min_delay} && [regexp {\-from \S*\s*\[get_ports} $command]} continue
  lappend kept $command
}
if {![dict size $port_clock]} {
  puts "model check ($corner): FAIL, no port budgets in $sdc"
  exit 1
}

# clocks and exceptions as read, each port timed from its clock's edge at the pin
proc constrain {inside} {
  global kept port_clock
  foreach command $kept {
    if {!$inside && [regexp {get_(pins|cells|nets)} $command]} continue
    eval $command
  }
  # sh_clk is timed as a data output of clk_core, as the model gives it
  foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    set sources [lmap pin [$clock sources] { get_full_name $pin }]
    if {[llength [get_ports -quiet $sources]]} {
      delete_generated_clock $clock
    }
  }
  dict for {port entry} $port_clock {
    lassign $entry clock direction
    if {$direction eq "input"} {
      set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
    } else {
      set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
    }
  }
}

# worst setup and hold of each input, as slack and the check's own margin; earliest and latest
# change of each output
proc measure {} {
  global port_clock
  set found {}
  dict for {port entry} $port_clock {
    set direction [lindex $entry 1]
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    }
    set figures {}
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      set side [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
      if {$direction eq "input"} {
        set value [sta::time_sta_ui [$end slack]]
        set margin [sta::time_sta_ui [$end margin]]
        if {![dict exists $figures $side] || $value < [lindex [dict get $figures $side] 0]} {
          dict set figures $side [list $value $margin]
        }
      } else {
        set value [sta::time_sta_ui [$end data_arrival_time]]
        if {![dict exists $figures $side]
            || ($side eq "setup" && $value > [dict get $figures $side])
            || ($side eq "hold" && $value < [dict get $figures $side])} {
          dict set figures $side $value
        }
      }
    }
    dict set found $port $figures
  }
  return $found
}

# the model in a top of its own
set file [open $netlist]
set header ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(wire|\S+\s+\S+\s*\()} $line] && ![regexp {^\s*(input|output|module)} $line]} break
  append header $line \n
}
close $file
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;} $header]
set names [lmap declaration $declarations { string trimright [lindex $declaration end] ";" }]
if {![llength $names]} {
  puts "model check ($corner): FAIL, no ports in $netlist"
  exit 1
}
set file [open $wrapper w]
puts $file "module model_top ([join $names {, }]);"
foreach declaration $declarations {
  puts $file $declaration
}
puts $file " coquina_sfmt u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $file "endmodule"
close $file

read_liberty $model_lib
read_verilog $wrapper
link_design model_top
constrain 0
set model [measure]

# the routed block, flat, with its parasitics
read_verilog $netlist
link_design coquina_sfmt
read_spef $spef
constrain 1
set flat [measure]

# each port against its model, worst difference by group
set faults {}
set rows {}
set worst {}
set untimed {}
dict for {port entry} $port_clock {
  set direction [lindex $entry 1]
  set group ""
  dict for {name patterns} $groups {
    foreach pattern $patterns {
      if {$group eq "" && [string match $pattern $port]} {
        set group $name
      }
    }
  }
  if {$group eq ""} {
    lappend faults "$port is in no group"
    continue
  }
  set model_figures [dict get $model $port]
  set flat_figures [dict get $flat $port]
  if {![dict size $model_figures] && ![dict size $flat_figures]} {
    lappend untimed $port
    continue
  }
  foreach side {setup hold} {
    set in_model [dict exists $model_figures $side]
    set in_flat [dict exists $flat_figures $side]
    if {!$in_model && !$in_flat} continue
    if {$in_model != $in_flat} {
      lappend faults "$port $side [expr {$in_flat ? {is timed in the layout but not in the model} : {is timed in the model but not in the layout}}]"
      continue
    }
    # An input's requirement at the pin is the model's margin moved by the difference of slack,
    # since both sides share the clock edges and uncertainty.
    if {$direction eq "input"} {
      lassign [dict get $model_figures $side] model_slack model_value
      set flat_value [expr {$model_value + $model_slack - [lindex [dict get $flat_figures $side] 0]}]
      set kind $side
    } else {
      set model_value [dict get $model_figures $side]
      set flat_value [dict get $flat_figures $side]
      set kind [expr {$side eq "setup" ? "latest" : "earliest"}]
    }
    set difference [expr {$model_value - $flat_value}]
    lappend rows [list $group $port $kind $model_value $flat_value $difference]
    dict lappend worst $group [list [expr {abs($difference)}] $port $kind $difference]
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s %s differs by %+.3f ns (model %.3f, layout %.3f)" $port $kind $difference $model_value $flat_value]
    }
  }
}

puts "corner $corner"
puts "model $model_lib"
puts "layout $netlist with $spef"
puts [format "%-7s %-18s %-9s %8s %8s %8s" group port figure model layout diff]
foreach row [lsort -index 1 -dictionary $rows] {
  puts [format "%-7s %-18s %-9s %8.3f %8.3f %+8.3f" {*}$row]
}
puts ""
puts "untimed on both sides: [join [lsort -dictionary $untimed] {, }]"
dict for {group patterns} $groups {
  if {![dict exists $worst $group]} {
    lappend faults "group $group has no timed port"
    continue
  }
  set entries [dict get $worst $group]
  lassign [lindex [lsort -real -decreasing -index 0 $entries] 0] size port kind difference
  puts [format "worst ($corner) %-7s %+.3f ns at %s %s, over %d figures" $group $difference $port $kind [llength $entries]]
}

foreach fault $faults {
  puts "model check ($corner): FAIL, $fault"
}
if {[llength $faults]} {
  exit 1
}
puts [format "model check ($corner): PASS, every figure within %.0f ps" [expr {$tolerance * 1000}]]
exit 0
