set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results $::env(RESULTS_DIR)
set mode $::env(ECO_MODE)

# both corners, one mode a session
define_corners slow fast
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  read_liberty -corner $corner $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_suffix.lib
  read_liberty -corner $corner $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
}
read_db $results/$::env(ECO_IN).odb
source $platform/setRC.tcl
source $::env(PROJECT_DIR)/flow/cut_resistance.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/$::env(ECO_STEPS)
eco_update_timing

# every input that reaches logic keeps a buffer
# Timing repair removed the buffers of some scan inputs, whose chain link then started at the port.
# Such a link ends at a flop late in the tree, and sign-off found a plain buffer 0.1 ns short of
# hold there, so scan inputs get a delay cell.
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  set masters [lsearch -all -inline -not -exact $masters sg13g2_antennanp]
  if {[llength [lsearch -all -not -regexp $masters {^sg13g2_(buf|dlygate)}]] == 0} continue
  if {[lsearch [lmap iterm [$net getITerms] { [$iterm getInst] getName }] u_clock_ctrl.u_*_mux.u_cell] >= 0} continue
  set cell [expr {[string match scan_in* [$bterm getName]] ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]

  # Brackets are kept out of the names, because the DEF writes them unescaped in an instance name.
  # The timer then finds none of the cell's pins in the SPEF, and both of its nets go unannotated.
  set label [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name input_$label -net_name input_$label
  incr added

  # The new buffer takes every load, the port's antenna diode too, so the diode goes back onto the
  # port net.
  foreach load [$net getITerms] {
    foreach iterm [[[[$load getInst] findITerm X] getNet] getITerms] {
      set diode [$iterm getInst]
      if {[[$diode getMaster] getName] ne "sg13g2_antennanp"} continue
      $diode setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $diode setDoNotTouch 1
    }
  }
}
puts "eco ($mode): $added input buffers"

# scan_clk as late at the clk_rx registers as at the clk_core registers
# In shift mode scan_clk drives both trees through their root muxes, and the clk_rx tree is about
# half a nanosecond shorter than the clk_core tree at the slow corner. Every path from a clk_rx
# register to a clk_core register and every clk_rx port then needed hold cells. Buffers on scan_clk's
# arm into the clk_rx mux close the gap, and functional mode never passes through them.
if {$mode eq "shift"} {
  proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { lappend nets [$pin getNet] }
          }
        } else {
          lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    return $sinks
  }

  proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
  }

  set block [ord::get_db_block]

  # scan_clk straight from the port into the clk_core mux, as clk_core enters it, and its input
  # buffer, made strong, on the clk_rx arm alone
  # The port's buf_1 drove the clk_core mux and the 1.4 mm wire to the clk_rx mux, and its 0.3 ns
  # edge put scan_clk 0.42 ns behind clk_core at the clk_core registers (r18, 2.90 ns insertion in
  # shift mode against 2.43 ns for clk_core).
  set core_mux [$block findInst u_clock_ctrl.u_core_mux.u_cell]
  set core_arm [$core_mux findITerm A1]
  set scan_net [$core_arm getNet]
  set port_buffer ""
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq "" || [[[$port_buffer findITerm A] getNet] getName] ne "scan_clk" || [llength [$scan_net getITerms]] < 3} {
    error "scan_clk does not reach both root muxes through one input buffer"
  }
  $core_arm disconnect
  $core_arm connect [$block findNet scan_clk]
  $port_buffer setDoNotTouch 0
  replace_cell [$port_buffer getName] sg13g2_buf_8
  $port_buffer setDoNotTouch 1

  # The gap is measured on routed and extracted wires. On the router's estimate the 1.4 mm arm
  # read 0.14 ns faster, and one buffer left the clk_rx registers 0.17 ns early.
  eco_update_routed

  set core_sinks [tree_sinks [[[$block findInst u_clock_ctrl.u_core_mux.u_cell] findITerm X] getNet]]
  set rx_mux [$block findInst u_clock_ctrl.u_rx_mux.u_cell]
  set rx_sinks [tree_sinks [[$rx_mux findITerm X] getNet]]
  set arm u_clock_ctrl.u_rx_mux.u_cell/A1
  if {[lsearch [lmap clock [get_property [get_pins $arm] clocks] { get_name $clock }] scan_clk] < 0} {
    error "$arm is not on scan_clk"
  }

  # buffers one at a time, until less than half a buffer's delay is left
  set gap [expr {[mean_arrival $core_sinks] - [mean_arrival $rx_sinks]}]
  set before $gap
  set delays 0
  while {$gap > 0} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $arm -buffer_name scan_clk_rx_delay -net_name scan_clk_rx_delay
    incr delays
    eco_update_routed
    set step [expr {$gap - ([mean_arrival $core_sinks] - [mean_arrival $rx_sinks])}]
    set gap [expr {$gap - $step}]
    if {$step <= 0 || $delays >= 12} { error "scan_clk's clk_rx arm does not close the gap: [format %.3f $gap] ns after $delays buffers" }
    if {$gap < $step / 2} break
  }
  puts [format "eco (shift): %d buffers on the clk_rx arm of scan_clk, mean arrival %.3f ns behind the clk_core tree, now %.3f" \
    $delays $before $gap]
}

# clock-tree nets over the slew aim on routed wires, their drivers one size larger
# The tree stage sizes by estimated wires, and routing left some inner tree nets of clk_core at up to
# 0.29 ns at the slow corner, over the 150 ps that the clock-tree script allows at the typical corner.
if {$mode eq "func"} {
  # timing on the extracted wires first
  # The session's first update times the router's estimate. Up to r57 this step sized by that
  # estimate, on which a 1,000 um tree net read 125 ps at the slow corner for the 182 ps of its
  # extracted wires, and the macro offset below needs the routed arrivals too.
  eco_update_routed
  set balance_stage routed
  source $::env(PROJECT_DIR)/flow/clock_balance.tcl
  source $::env(PROJECT_DIR)/flow/macro_offset_eco.tcl
  set slew_aim 0.17
  set sizes {2 4 8 16}
  set block [ord::get_db_block]
  set resized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set over {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} continue
      set out [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
      set net [$out getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set worst 0.0
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        foreach side {slew_max_rise slew_max_fall} {
          set value [get_property $pin $side]
          if {[string is double -strict $value] && $value > $worst} { set worst $value }
        }
      }
      set index [lsearch $sizes $size]
      if {$worst > $slew_aim && $index >= 0 && $index < [llength $sizes] - 1} {
        lappend over [list [$inst getName] sg13g2_${kind}_[lindex $sizes [expr {$index + 1}]]]
      }
    }
    if {![llength $over]} break
    foreach entry $over {
      set inst [$block findInst [lindex $entry 0]]
      set keep [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [lindex $entry 0] [lindex $entry 1]
      $inst setDoNotTouch $keep
    }
    incr resized [llength $over]
    eco_update_routed
  }
  puts "eco ($mode): $resized clock-tree drivers one size larger for slew"

  # nets still over the aim behind the largest drivers, routed again wider
  # Sizing ends at inv_16 and buf_16. Some leaf gates of the configuration registers sit north of a
  # frame bank with a few of their registers south of it, and the router takes their tree nets round
  # the bank's west end: 1,260 to 1,880 um behind an inv_16 or buf_16, with 0.167 to 0.231 ns at the
  # slow corner on extracted wires (r65). Each such net gets twice the width and spacing on Metal2 to
  # Metal5, which about halves its wire resistance, and is routed again.
  set wide_aim 0.15
  set wide {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_16$} $master -> kind]} continue
    set net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      foreach side {slew_max_rise slew_max_fall} {
        set value [get_property $pin $side]
        if {[string is double -strict $value] && $value > $worst} { set worst $value }
      }
    }
    if {$worst > $wide_aim} { lappend wide [list $worst $net] }
  }
  if {[llength $wide]} {
    if {[$block findNonDefaultRule clock_wide] eq "NULL"} {
      create_ndr -name clock_wide -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
    }
    global_route -start_incremental
    foreach entry $wide {
      set net [lindex $entry 1]
      assign_ndr -ndr clock_wide -net [$net getName]
      odb::dbWire_destroy [$net getWire]
      puts [format "eco (%s): %s at %.3f ns routed wide" $mode [$net getName] [lindex $entry 0]]
    }
    global_route -end_incremental
    detailed_route
    eco_update_routed
  }
  puts [format "eco (%s): %d clock-tree nets behind the largest drivers over %.2f ns routed wide" $mode [llength $wide] $wide_aim]

  # nets still over the slew aim once wide, their buffer loads one size smaller
  # With eight sinks a cluster the builder's leaf drivers are larger, and a long upper net behind an
  # inv_16 carried four inv_8 inputs at 0.199 ns (typical 0.168 ns). A smaller load keeps only where
  # its own net stays within the aim.
  set lighter 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set swapped {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_16$} $master -> kind]} continue
      set net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set worst 0.0
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        foreach side {slew_max_rise slew_max_fall} {
          set value [get_property $pin $side]
          if {[string is double -strict $value] && $value > $worst} { set worst $value }
        }
      }
      if {$worst <= $slew_aim} continue
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$load getMaster] getName] -> load_kind size]} continue
        set index [lsearch $sizes $size]
        if {$index <= 0} continue
        lappend swapped [list [$load getName] [[$load getMaster] getName] sg13g2_${load_kind}_[lindex $sizes [expr {$index - 1}]] $load_kind]
      }
    }
    if {![llength $swapped]} break
    foreach entry $swapped {
      lassign $entry name old new
      set inst [$block findInst $name]
      set keep [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $name $new
      $inst setDoNotTouch $keep
    }
    eco_update_routed
    foreach entry $swapped {
      lassign $entry name old new load_kind
      set inst [$block findInst $name]
      set net [[$inst findITerm [expr {$load_kind eq "buf" ? "X" : "Y"}]] getNet]
      set worst 0.0
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        foreach side {slew_max_rise slew_max_fall} {
          set value [get_property $pin $side]
          if {[string is double -strict $value] && $value > $worst} { set worst $value }
        }
      }
      if {$worst > $slew_aim} {
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell $name $old
        $inst setDoNotTouch $keep
      } else {
        incr lighter
      }
    }
    eco_update_routed
  }
  puts [format "eco (%s): %d loads of clock-tree nets over %.2f ns one size smaller" $mode $lighter $slew_aim]
}

# nets near their Liberty slew or capacitance limits, buffered
# The enable of three frame-bank capture gates runs 1.3 mm from one nor2b_1, and sign-off read
# 2.586 ns at the gates against their limit of 2.507 ns, and a plane-buffer address flop drove
# 314.8 fF against 300 fF (r81), where this stage read them just under. Nets within a tenth of a
# limit get buffers, which are legalized alone and routed before the timing repair.
set block [ord::get_db_block]
set known [dict create]
foreach inst [$block getInsts] { dict set known [$inst getName] 1 }
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set held {}
set added_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  } else {
    incr added_cells
  }
}
if {$added_cells} { detailed_placement }
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental
if {$added_cells} {
  detailed_route
  eco_update_routed
}
puts "eco ($mode): $added_cells cells added on nets near their slew or capacitance limits"

# setup and hold of this mode on the extracted layout
# The flow repairs in functional mode only. In shift mode both trees hang from scan_clk, so paths
# between clk_rx and clk_core registers, whose hold is false in functional mode, need hold too.
eco_repair_routed

# nets that the router's checker marks over the whole block, routed again
# The router's own passes work in tiles and have left a spacing fault on a TopMetal1 wire that only
# a check of the whole block finds.
set block [ord::get_db_block]
for {set round 0} {1} {incr round} {
  set report $results/$::env(ECO_OUT)_drc.rpt
  drt::check_drc -output_file $report
  set marked {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {srcs:.*net:(\S+)} $line -> name]} { dict set marked [string map {\\ {}} $name] 1 }
  }
  close $file
  puts "eco ($mode): [dict size $marked] nets marked by the whole-block check"
  if {![dict size $marked]} break
  if {$round == 3} { error "[dict size $marked] nets are still marked by the whole-block check" }
  global_route -start_incremental
  foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route
}
# fill cells again
# The routed repair takes the fill cells out where it places new cells and leaves their return to
# the caller. Without them the n-wells of cells one or two sites apart broke NW.b (r18).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $results/$::env(ECO_OUT).odb
write_sdc -no_timestamp $results/$::env(ECO_OUT).sdc
