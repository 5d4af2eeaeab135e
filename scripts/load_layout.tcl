set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set layout_def $env(LAYOUT_DEF)
set layout_sdc $env(LAYOUT_SDC)
set corner $env(LAYOUT_CORNER)

foreach path [list $layout_def $layout_sdc] {
  if {![file exists $path]} {
    puts "FAIL: missing $path"
    exit 1
  }
}

# one corner a session, so a forwarded clock's latency never mixes corners
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  puts "FAIL: unknown corner $corner"
  exit 1
}
lassign [dict get $corners $corner] cell_lib macro_corner
read_liberty $platform/lib/$cell_lib.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$macro_corner.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$macro_corner.lib

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $layout_def

# port budgets against propagated clocks, as after the tree
set ::clock_tree_built 1
read_sdc $layout_sdc
set_propagated_clock [all_clocks]

# parasitics, from the best source at hand
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists env(LAYOUT_SPEF)] && $env(LAYOUT_SPEF) ne ""} {
  if {![file exists $env(LAYOUT_SPEF)]} {
    puts "FAIL: missing $env(LAYOUT_SPEF)"
    exit 1
  }
  read_spef $env(LAYOUT_SPEF)
  set parasitics "read from $env(LAYOUT_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile extracted /tmp/layout.spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted [[ord::get_db_block] getName].totCap
  set parasitics "extracted from the routed wires at nominal RC, for every corner (estimate)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no wires (estimate)"
}

# timing graph, built before any pin is queried
with_output_to_variable worst { report_worst_slack -max }

puts "layout $layout_def"
puts "constraints $layout_sdc"
puts "corner $corner ($cell_lib)"
puts "parasitics $parasitics"
