set base $::env(ECO_BASE)
set out $::env(ECO_RESULTS)
read_db $base/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# an instance by its name without escapes, with or without the register suffix
proc find_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] instances match $name" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

# the register or gate that drives a net through buffers
proc source_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq ""} { return "" }
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return $inst }
    set net [pin_net $inst A]
  }
  return ""
}

# taps in the released layout
# The sequencer's boundary decode and blank cone keep their synthesis names in the layout. Each tap
# is checked against the function that the change plan gives it.
set correct_on [find_inst u_scan_seq.correct_on]
set shift_cone [find_inst _40043_]
set correct_cone [find_inst _40038_]
set boundary_net [pin_net $shift_cone A]
if {[[[driver_of $boundary_net] getMaster] getName] ne "sg13g2_nor2_1" || [pin_net $correct_cone A1] ne [pin_net $correct_on Q]} {
  error "the sequencer's boundary decode is not as the change plan gives it"
}
set blank_net [pin_net $correct_cone B1]
if {[pin_net $shift_cone B] ne $blank_net || ![string match u_cfg_regs.blank_request* [[source_of $blank_net] getName]]} {
  error "the blank request does not reach the sequencer's cone as the change plan gives it"
}
set load_net [$block findNet _20200_]
if {$load_net eq "NULL" || [[driver_of $load_net] getName] ne "_39873_"} {
  error "the settings load enable _20200_ is not in the layout"
}

set taps [dict create \
  display_boundary $boundary_net \
  swap_pending [pin_net [find_inst u_pix_map.swap_pending] Q] \
  settings_load $load_net \
  blank_request_n $blank_net]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set taps "settings_high\[$bit\]" [pin_net [find_inst "u_cfg_regs.g_staging\[0\].entry_data\[[expr {$bit + 8}]\]"] Q]
}

# spare cells beside the sequencer's control
set anchor [place_of $correct_on]
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d+_} [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
  if {[distance [place_of $inst] $anchor] > 250} continue
  dict lappend free [[$inst getMaster] getName] $inst
}

# the mapped change, as cells on spare masters
set cells {}
set file [open $::env(ECO_CELLS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} { lappend cells $line }
}
close $file
set spare_master {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}

# flip-flops first, nearest the anchor; then each gate on the free spare nearest the cells it
# connects to that are already placed
set placed [dict create]
set net_places [dict create]
set taken {}
proc take_spare {master near} {
  upvar 1 free free
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} { error "no spare $master left" }
  set best ""
  set best_distance 1e9
  foreach inst [dict get $free $master] {
    set d [distance [place_of $inst] $near]
    if {$d < $best_distance} { set best $inst; set best_distance $d }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  lappend ::taken $best
  return $best
}

set order [concat [lsearch -all -inline -index 0 $cells sg13g2_dfrbpq_1] [lsearch -all -inline -not -index 0 $cells sg13g2_dfrbpq_1]]
foreach cell $order {
  lassign $cell master name pins
  set master [string map $spare_master $master]
  set near {}
  foreach {pin net} $pins {
    if {[dict exists $net_places $net]} { lappend near {*}[dict get $net_places $net] }
  }
  if {[llength $near]} {
    set x 0.0
    set y 0.0
    foreach place $near { set x [expr {$x + [lindex $place 0]}]; set y [expr {$y + [lindex $place 1]}] }
    set target [list [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]]
  } else {
    set target $anchor
  }
  set spare [take_spare $master $target]
  dict set placed $name $spare
  foreach {pin net} $pins { dict lappend net_places $net [place_of $spare] }
}

# shorter wires: moves onto free spares and swaps between cells of one master while the sum of the
# nets' half perimeters falls
# The first pass left the logic spread over the six groups, and the loss decision, some thirty
# spare gates deep, missed setup once routed on Metal2 and Metal3 alone. Clocks, resets and the
# long taps, which reach the change through repeaters, do not count.
set spot [dict create]
foreach group [dict values $free] { foreach inst $group { dict set spot $inst [place_of $inst] } }
dict for {name spare} $placed { dict set spot $spare [place_of $spare] }
set fixed [dict create \
  display_boundary [list [place_of [driver_of $boundary_net]]] \
  blank_request_n [list [place_of [driver_of $blank_net]]] \
  blank_any_n [list [place_of $correct_cone] [place_of $shift_cone]]]
set cell_nets [dict create]
set net_cells [dict create]
set cell_master [dict create]
foreach cell $cells {
  lassign $cell master name pins
  dict set cell_master $name [string map $spare_master $master]
  foreach {pin net} $pins {
    if {$net in {clk rst_n swap_pending settings_load} || [string match settings_high* $net]} continue
    dict lappend cell_nets $name $net
    dict lappend net_cells $net $name
  }
}

proc half_perimeter {net} {
  global placed spot fixed net_cells
  set points [expr {[dict exists $fixed $net] ? [dict get $fixed $net] : {}}]
  foreach name [lsort -unique [dict get $net_cells $net]] { lappend points [dict get $spot [dict get $placed $name]] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc wire_of {names} {
  global cell_nets
  set nets {}
  foreach name $names { if {[dict exists $cell_nets $name]} { lappend nets {*}[dict get $cell_nets $name] } }
  set total 0.0
  foreach net [lsort -unique $nets] { set total [expr {$total + [half_perimeter $net]}] }
  return $total
}

set before [wire_of [dict keys $placed]]
for {set pass 0} {$pass < 30} {incr pass} {
  set gained 0.0
  foreach name [lsort [dict keys $placed]] {
    set master [dict get $cell_master $name]
    set own [dict get $placed $name]
    set best_gain 1e-6
    set best ""
    set others [lmap other [dict keys $placed] { expr {$other ne $name && [dict get $cell_master $other] eq $master ? $other : [continue]} }]
    foreach candidate [concat [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] $others] {
      set other [expr {[dict exists $placed $candidate] ? $candidate : ""}]
      set spare [expr {$other eq "" ? $candidate : [dict get $placed $other]}]
      set touched [expr {$other eq "" ? [list $name] : [list $name $other]}]
      set old [wire_of $touched]
      dict set placed $name $spare
      if {$other ne ""} { dict set placed $other $own }
      set gain [expr {$old - [wire_of $touched]}]
      dict set placed $name $own
      if {$other ne ""} { dict set placed $other $spare }
      if {$gain > $best_gain} { set best_gain $gain; set best $candidate }
    }
    if {$best eq ""} continue
    if {[dict exists $placed $best]} {
      set spare [dict get $placed $best]
      dict set placed $best $own
      dict set placed $name $spare
    } else {
      dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
      dict lappend free $master $own
      dict set placed $name $best
    }
    set gained [expr {$gained + $best_gain}]
  }
  if {$gained < 1.0} break
}
puts [format "eco: wire of the change's own nets %.0f um after the first pass, %.0f um after %d passes of moves and swaps" \
  $before [wire_of [dict keys $placed]] [expr {$pass + 1}]]
puts "eco: [dict size $placed] cells of the change on spare cells"

# nets that can take more loads: ungated clk_core leaves, core reset and scan enable, nearest first
set fanout_limit 8
set reset_root [source_of [pin_net $correct_on RESET_B]]
proc nets_near {kind place} {
  global block fanout_limit reset_root
  set found {}
  foreach net [$block getNets] {
    set name [$net getName]
    set driver [driver_of $net]
    if {$driver eq ""} continue
    switch $kind {
      clock { if {![string match clknet_leaf_*__00691_ $name]} continue }
      reset {
        set pins [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }]
        if {[lsearch $pins RESET_B] < 0 || [source_of $net] ne $reset_root} continue
      }
      scan {
        set pins [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }]
        if {[lsearch $pins SCE] < 0} continue
      }
    }
    set room [expr {$fanout_limit - [load_count $net]}]
    if {$room > 0} { lappend found [list [distance [place_of $driver] $place] $room $net] }
  }
  return [lsort -real -index 0 $found]
}

# scan_en itself, through buffers and pairs of inverters
proc scan_enable_net {net} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en" && $inversions % 2 == 0}]
    }
    set inst [driver_of $net]
    if {$inst eq ""} { return 0 }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [pin_net $inst A]
  }
  return 0
}

# the change's own nets
set new_nets [dict create]
proc change_net {name} {
  global block new_nets taps
  if {[dict exists $taps $name]} { return [dict get $taps $name] }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block "eco_[string map {. _ \[ _ \] {} \$ _} $name]"]
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

# rewiring
# A pin that the released layout had and that moves to another net is a lost pin: the old net's
# wire to it must be cut. Pins joined here have no wire yet.
set touched [dict create]
set joined [dict create]
set lost_pins {}
proc rewire {iterm net} {
  global touched joined lost_pins
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    if {![dict exists $joined $iterm]} { lappend lost_pins [list [$old getName] $iterm [$iterm getBBox]] }
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  dict set joined $iterm 1
  dict set touched [$net getName] $net
}

set flops {}
dict for {name spare} $placed {
  $spare setDoNotTouch 0
  set cell [lsearch -inline -exact -index 1 $cells $name]
  foreach {pin net} [lindex $cell 2] {
    if {$pin in {CLK RESET_B}} continue
    rewire [$spare findITerm $pin] [change_net $net]
  }
  if {[[$spare getMaster] getName] eq "sg13g2_sdfrbpq_1"} { lappend flops [list $name $spare] }
}

# the blank cone reads the new result
set blank_any [change_net blank_any_n]
rewire [$correct_cone findITerm B1] $blank_any
rewire [$shift_cone findITerm B] $blank_any

# clocks
# The loss and the frame flag take the ungated leaf of correct_on, which their result steers. The
# count and the timeout each get a leaf of their own, a spare buffer on the net that feeds that leaf's
# buffer, so that they arrive with the leaves of the tree. A spare buffer hung on a leaf had put
# the timeout 0.16 ns after the latest sink, and a far buf_2 leaf gave a 0.19 ns edge.
set leaf [pin_net $correct_on CLK]
set leaf_driver [driver_of $leaf]
set parent [pin_net $leaf_driver A]
set direct [lsearch -all -inline -regexp -index 0 $flops {stream_lost|frame_seen}]
if {[load_count $leaf] + [llength $direct] > $fanout_limit} { error "[$leaf getName] has no room for [llength $direct] flip-flops" }
foreach flop $direct { rewire [[lindex $flop 1] findITerm CLK] $leaf }
puts "eco: [llength $direct] flip-flops on [$leaf getName]"
foreach {register label} {missed count timeout timeout} {
  set group [lmap flop $flops { expr {[string first ".$register\[" [lindex $flop 0]] >= 0 ? $flop : [continue]} }]
  if {![llength $group]} { error "no flip-flops of $register" }
  if {[load_count $parent] >= $fanout_limit} { error "[$parent getName] has no room for another leaf" }
  set buffer [take_spare sg13g2_buf_2 [place_of [lindex $group 0 1]]]
  $buffer setDoNotTouch 0
  rewire [$buffer findITerm A] $parent
  set branch [odb::dbNet_create $block eco_${label}_clock]
  $branch setSigType CLOCK
  rewire [$buffer findITerm X] $branch
  $buffer setDoNotTouch 1
  foreach flop $group { rewire [[lindex $flop 1] findITerm CLK] $branch }
  puts "eco: [llength $group] $label flip-flops on a leaf of [$parent getName] through [$buffer getName]"
}

# resets and scan enables on the nearest nets with room
foreach {kind pin} {reset RESET_B scan SCE} {
  set pool [nets_near $kind $anchor]
  if {$kind eq "scan"} { set pool [lmap entry $pool { expr {[scan_enable_net [lindex $entry 2]] ? $entry : [continue]} }] }
  foreach flop $flops {
    lassign $flop name spare
    set index [lsearch -index 1 -not -exact $pool 0]
    if {$index < 0} { error "no $kind net with room for $name" }
    lassign [lindex $pool $index] d room net
    rewire [$spare findITerm $pin] $net
    lset pool $index 1 [expr {$room - 1}]
  }
}

# scan: the new flip-flops in one run between the sequencer's correct_on and the flip-flop it feeds
set link [pin_net $correct_on Q]
set next ""
foreach iterm [$link getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
}
if {$next eq ""} { error "correct_on feeds no chain link" }
set previous $link
set here $anchor
set remaining $flops
while {[llength $remaining]} {
  set best 0
  set best_distance 1e9
  for {set index 0} {$index < [llength $remaining]} {incr index} {
    set d [distance [place_of [lindex $remaining $index 1]] $here]
    if {$d < $best_distance} { set best $index; set best_distance $d }
  }
  set spare [lindex $remaining $best 1]
  set remaining [lreplace $remaining $best $best]
  rewire [$spare findITerm SCD] $previous
  set previous [pin_net $spare Q]
  set here [place_of $spare]
}
rewire $next $previous
puts "eco: [llength $flops] flip-flops stitched after [$correct_on getName]"

# taps that reach far or gain too many loads drive the change through spare repeaters
# Each long tap passes two inverting spares (an inverter, a NOR with one input on its tie-low, or a NAND with its inputs joined)
# in the two groups on its way that make the longest stage shortest. A near tap with too many loads gets one spare buffer beside its new loads.
proc spare_groups {} {
  global block
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName]] && [string match *_tie_* [$inst getName]] == 0} {
      regexp {^(spare_g\d+)_} [$inst getName] -> group
      dict lappend groups $group $inst
    }
  }
  return $groups
}

proc group_place {members} {
  set x 0.0
  set y 0.0
  foreach inst $members { lassign [place_of $inst] px py; set x [expr {$x + $px}]; set y [expr {$y + $py}] }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc take_inverting {group_name} {
  upvar 1 free free
  foreach master {sg13g2_inv_1 sg13g2_nor2_1 sg13g2_nand2_1} {
    if {![dict exists $free $master]} continue
    foreach inst [dict get $free $master] {
      if {[string match ${group_name}_* [$inst getName]]} {
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
        return $inst
      }
    }
  }
  error "no inverting spare left in $group_name"
}

proc inverting_left {group_name} {
  upvar 1 free free
  foreach master {sg13g2_inv_1 sg13g2_nor2_1 sg13g2_nand2_1} {
    if {[dict exists $free $master] && [llength [lsearch -all -glob [lmap inst [dict get $free $master] { $inst getName }] ${group_name}_*]]} {
      return 1
    }
  }
  return 0
}

# A NOR2 repeats with its B input left on its tie-low net, so that the tie net keeps its wire.
proc drive_stage {cell input} {
  global block
  $cell setDoNotTouch 0
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$cell getMaster] getName] eq "sg13g2_nor2_1" && [[$iterm getMTerm] getName] eq "B"} continue
    rewire $iterm $input
  }
  set output [odb::dbNet_create $block "eco_[$cell getName]"]
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} { rewire $iterm $output }
  }
  $cell setDoNotTouch 1
  return $output
}

# every spare not used by the change or its clock leaves is free for repeaters
set free [dict create]
dict for {group members} [spare_groups] {
  foreach inst $members {
    if {[lsearch -exact [dict values $placed] $inst] < 0 && [lsearch -exact $taken $inst] < 0} {
      dict lappend free [[$inst getMaster] getName] $inst
    }
  }
}
set groups [spare_groups]
set repeaters 0
foreach tap [dict keys $taps] {
  if {$tap eq "blank_request_n"} continue
  set net [dict get $taps $tap]
  set loads [lmap iterm [$net getITerms] { expr {[string match spare_g* [[$iterm getInst] getName]] && ![$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {![llength $loads]} continue
  set source [place_of [driver_of $net]]
  set sink [group_place [lmap iterm $loads { $iterm getInst }]]
  set reach [expr {abs([lindex $source 0] - [lindex $sink 0]) + abs([lindex $source 1] - [lindex $sink 1])}]
  if {$reach > 500} {
    set stations {}
    set best_segment 1e9
    set candidates {}
    dict for {group members} $groups {
      set place [group_place $members]
      set to_source [expr {abs([lindex $place 0] - [lindex $source 0]) + abs([lindex $place 1] - [lindex $source 1])}]
      set to_sink [expr {abs([lindex $place 0] - [lindex $sink 0]) + abs([lindex $place 1] - [lindex $sink 1])}]
      if {$to_source + $to_sink <= 1.35 * $reach && [inverting_left $group]} { lappend candidates [list $group $place $to_source $to_sink] }
    }
    foreach first $candidates {
      foreach second $candidates {
        lassign $first group_a place_a source_a
        lassign $second group_b place_b source_b sink_b
        if {$group_a eq $group_b || $source_a >= $source_b} continue
        set middle [expr {abs([lindex $place_a 0] - [lindex $place_b 0]) + abs([lindex $place_a 1] - [lindex $place_b 1])}]
        set segment [tcl::mathfunc::max $source_a $middle $sink_b]
        if {$segment < $best_segment} { set best_segment $segment; set stations [list $group_a $group_b] }
      }
    }
    if {![llength $stations]} { error "no spare groups on the way of $tap" }
    set input $net
    foreach station $stations {
      set input [drive_stage [take_inverting $station] $input]
      incr repeaters
    }
    foreach iterm $loads { rewire $iterm $input }
    puts [format "eco: %s reaches %.0f um, repeated in %s, longest stage %.0f um" $tap $reach [join $stations ", "] $best_segment]
  } elseif {[load_count $net] > $fanout_limit} {
    set buffer [take_spare sg13g2_buf_2 $sink]
    set input [drive_stage $buffer $net]
    foreach iterm $loads { rewire $iterm $input }
    incr repeaters
    puts [format "eco: %s with %d loads, buffered by %s" $tap [expr {[llength $loads] + [load_count $net] - [llength $loads]}] [$buffer getName]]
  }
}
puts "eco: $repeaters repeaters"

foreach spare [dict values $placed] { $spare setDoNotTouch 1 }

# the edited layout and its changed nets, for routing in a session of its own
# Each pin is written with its box: the lost pins to cut the old wires back, and every pin of a
# touched net to sort the wires of the nets that gained a pin.
proc box_text {box} { return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" }

set file [open $out/eco_lost_pins.txt w]
foreach entry $lost_pins {
  lassign $entry name iterm box
  puts $file "$name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [box_text $box]"
}
close $file

set gained [dict create]
dict for {iterm one} $joined { dict set gained [[$iterm getNet] getName] 1 }
set file [open $out/eco_gained.txt w]
foreach name [dict keys $gained] { puts $file $name }
close $file

set file [open $out/eco_pins.txt w]
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    puts $file "$name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [box_text [$iterm getBBox]]"
  }
}
close $file

puts "eco: [dict size $touched] nets touched, [dict size $gained] gained pins, [llength $lost_pins] pins lost, [dict size $new_nets] new nets"
write_def $out/6_0_edit.def
