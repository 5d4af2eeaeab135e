source [file join [file dirname [info script]] load_layout.tcl]

set faults {}

# worst setup slack of a class of paths, with its endpoint
proc worst_of {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    puts [format "%-44s %9s  no path" $label -]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-44s %9.3f  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set big_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"]
set small_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]
if {[llength $big_macros] != 8 || [llength $small_macros] != 1} {
  puts "timing classes: FAIL, [llength $big_macros] 1024x64 and [llength $small_macros] 256x32 macros found, expected 8 and 1"
  exit 1
}
proc macro_pins {cells pattern} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ $pattern"]
  }
  return $pins
}

# setup slack by path class, against the classes of the timing plan
puts "\nworst setup slack by path class (ns)"
worst_of "1024x64 read into its capture flop" -from [macro_pins $big_macros A_DOUT*]
worst_of "256x32 gain-table read" -from [macro_pins $small_macros A_DOUT*]
foreach pin {A_MEN A_WEN A_REN A_ADDR* A_DIN* A_BM*} {
  worst_of "1024x64 $pin" -to [macro_pins $big_macros $pin]
}
foreach pin {A_MEN A_WEN A_REN A_ADDR* A_DIN* A_BM*} {
  worst_of "256x32 $pin" -to [macro_pins $small_macros $pin]
}
proc data_pins {patterns} {
  set pins {}
  foreach cell [get_cells -quiet $patterns] {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  }
  return $pins
}
worst_of "lane column gain product" -to [data_pins {g_lane*.u_lane.column_*}]
worst_of "lane value" -to [data_pins {g_lane*.u_lane.value*}]
set gate_pins {}
foreach region {fw cor pb cfg} {
  lappend gate_pins {*}[get_pins -quiet -of_objects [get_cells u_clock_ctrl.u_${region}_gate.u_cell] -filter "lib_pin_name == GATE"]
}
if {[llength $gate_pins] != 4} {
  lappend faults "[llength $gate_pins] regional gate enable pins found, expected 4"
}
worst_of "regional gate enables" -to $gate_pins
worst_of "port_* register to pin" -to [get_ports {port_* sh_clk}]
worst_of "packet stream" -through [get_ports {s_axis_*}]
worst_of "every path" 

foreach fault $faults {
  puts "timing classes ($corner): FAIL, $fault"
}
exit [expr {[llength $faults] ? 1 : 0}]
