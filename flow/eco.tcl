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
source $::env(PROJECT_DIR)/$::env(ECO_STEPS)
source $platform/setRC.tcl
source $::env(PROJECT_DIR)/flow/cut_resistance.tcl
eco_extraction_rules $platform/rcx_patterns.rules
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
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

  # nets still over the slew aim, their buffer loads one size smaller
  # With eight sinks a cluster the builder's leaf drivers are larger, and a long upper net behind an
  # inv_16 carried four inv_8 inputs at 0.199 ns (typical 0.168 ns). A smaller load keeps only where
  # its own net stays within the aim. Trunk buffers keep their size: trunk_v2, made a buf_8 here,
  # drove the 850 um to the pb gate at 0.363 ns, and its branch was the latest of the domain; the
  # repeaters below take up the trunk's slew.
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
        if {[string match trunk_* [$load getName]]} continue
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

  # tree cells with a slow stage, one size larger where their input net stays within the aim
  # A buf_4 leaf driver of the corner turn took 0.344 ns to its eight registers, which were then
  # the latest of the domain. A stage over stage_aim at the slow corner is made one size larger;
  # the change is taken back where it puts the driving net over the slew aim.
  set stage_aim 0.25
  set faster 0
  set swapped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} continue
    set out [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set index [lsearch $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    set in_pin [get_pins [$inst getName]/A]
    set out_pin [get_pins [$inst getName]/[expr {$kind eq "buf" ? "X" : "Y"}]]
    set stage [expr {[get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_[expr {$kind eq "buf" ? "rise" : "fall"}]]}]
    if {$stage > $stage_aim} { lappend swapped [list [$inst getName] $master sg13g2_${kind}_[lindex $sizes [expr {$index + 1}]] $stage] }
  }
  foreach entry $swapped {
    lassign $entry name old new
    set inst [$block findInst $name]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $name $new
    $inst setDoNotTouch $keep
  }
  if {[llength $swapped]} { eco_update_routed }
  foreach entry $swapped {
    lassign $entry name old new stage
    set inst [$block findInst $name]
    set net [[$inst findITerm A] getNet]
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
      incr faster
    }
  }
  if {[llength $swapped]} { eco_update_routed }
  puts [format "eco (%s): %d of %d tree cells with a stage over %.2f ns one size larger" $mode $faster [llength $swapped] $stage_aim]

  # long tree nets still over the slew aim behind the largest drivers, their far loads behind a
  # repeater
  # Without wide clock wires a cor tree net ran 735 um from an inv_16 to two inv_8 at 0.207 ns of
  # slew at the typical corner, and the trunk from trunk_v1 to trunk_v2 850 um at 0.167 ns. The loads
  # over slew_aim get a buf_16 halfway between the driver and their centre. With the loads within
  # 0.02 ns of the aim taken too, the cor gate went behind the trunk's repeater with the other two,
  # and the whole domain came 0.1 ns later (insertion 2.656 ns, r109).
  set repeat_margin 0.0
  set repeated {}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_16$} $master -> kind]} continue
    set net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set far {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew 0.0
      foreach side {slew_max_rise slew_max_fall} {
        set value [get_property $pin $side]
        if {[string is double -strict $value] && $value > $slew} { set slew $value }
      }
      set worst [expr {max($worst, $slew)}]
      if {$slew > $slew_aim - $repeat_margin} { lappend far $iterm }
    }
    if {$worst <= $slew_aim || ![llength $far]} continue
    lappend repeated [list $inst $net $far $worst]
  }
  foreach entry $repeated {
    lassign $entry inst net far worst
    lassign [$inst getLocation] dx dy
    set sx 0.0
    set sy 0.0
    foreach iterm $far {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {($dx + $sx / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / [llength $far]) / 2.0 / $dbu}]
    set released {}
    foreach object [list $net {*}[lmap iterm $far {$iterm getInst}]] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend released $object
      }
    }
    set label repeat_[string map {. _ [ _ ] {} \\ {}} [$net getName]]
    set new [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
      -load_pins_on_diff_nets -location [list $x $y] -buffer_name $label -net_name $label]
    set buffer [$block findInst [get_full_name $new]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    foreach object $released { $object setDoNotTouch 1 }
    puts [format "eco (%s): %s at %.3f ns of slew, %d of its loads behind a repeater" $mode [$net getName] $worst [llength $far]]
  }
  if {[llength $repeated]} { eco_update_routed }
  puts "eco ($mode): [llength $repeated] tree nets behind the largest drivers with a repeater"

  # clock gates whose output net is over the slew aim, each with a buf_8 beside it
  # The gates are slgcp_1 and lgcp_1 from the RTL, with no larger size. A corner-turn slot gate
  # drove 0.043 pF of wire to the builder's first inverter at 0.280 ns of slew and 0.337 ns of delay,
  # and its registers came out the latest of the domain (0.614 ns after the earliest macro clock pin,
  # a layout without wide clock wires).
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      foreach side {slew_max_rise slew_max_fall} {
        set value [get_property $pin $side]
        if {[string is double -strict $value] && $value > $worst} { set worst $value }
      }
    }
    if {$worst > $slew_aim} { lappend gated [list $inst $net $worst] }
  }
  if {[llength $gated]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $gated {
      lassign $entry inst net worst
      lassign [$inst getLocation] x y
      set label gate_drive_[string map {. _ [ _ ] {} \\ {}} [$inst getName]]
      set keep [$net isDoNotTouch]
      $net setDoNotTouch 0
      set new [insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $label -net_name $label]
      set buffer [$block findInst [get_full_name $new]]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
      }
      $net setDoNotTouch $keep
      puts [format "eco (%s): %s output at %.3f ns of slew, a buf_8 beside it" $mode [$inst getName] $worst]
    }
    eco_update_routed
  }
  puts "eco ($mode): [llength $gated] clock gates over the slew aim with a buffer beside them"

  # the balancing step and the macro offsets last, on the tree as it will stay
  # Up to r106 both ran before the slew steps above, whose sizing, wide wires and lighter loads then
  # moved the branches by up to 0.05 ns and a plane buffer's offset from 0.367 to 0.196 ns.
  set balance_stage routed
  source $::env(PROJECT_DIR)/flow/clock_balance.tcl
  source $::env(PROJECT_DIR)/flow/macro_offset_eco.tcl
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

# setup at the slow corner on the sign-off command's parasitics, which take the rules' capacitance
# times 1.12 there. On the nominal rules a corner-turn path of one-strength cells on long wires read
# +0.65 ns and sign-off read +0.075 ns, under the release row's +0.10 ns (r123); on the scaled rules
# this stage read +0.025 ns on it, and every other path over +0.14 ns.
if {$mode eq "func"} {
  eco_extraction_rules $::env(ECO_MAX_RULES)
  eco_repair_setup 0.14
  eco_extraction_rules $platform/rcx_patterns.rules
}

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
