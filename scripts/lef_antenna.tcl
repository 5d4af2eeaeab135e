# sourced with the routed layout loaded and abstract_in and abstract_out set

proc area_sum {pairs} {
  set total 0.0
  foreach pair $pairs {
    set total [expr {$total + [lindex $pair 0]}]
  }
  return $total
}

# gate and diffusion area on each signal port's net
set block [ord::get_db_block]
set antenna {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set gate 0.0
  set diffusion 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set diffusion [expr {$diffusion + [area_sum [$mterm getDiffArea]]}]
      set model [$mterm getDefaultAntennaModel]
      if {[$iterm isInputSignal] && $model ne "NULL"} {
        set gate [expr {$gate + [area_sum [$model getGateArea]]}]
      }
    }
  }
  dict set antenna [$bterm getName] [list $gate $diffusion [$bterm getIoType]]
}

# the abstract's pins, their own area lines replaced
set source [open $abstract_in]
set lines [split [string trimright [read $source] \n] \n]
close $source

set written {}
set result {}
set pin ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
    set pin_lines [list $line]
    continue
  }
  if {$pin eq ""} {
    lappend result $line
    continue
  }
  if {[regexp {^\s+ANTENNA(GATEAREA|DIFFAREA|MODEL) } $line]} continue
  lappend pin_lines $line
  if {$line ne "  END $pin"} continue

  if {[dict exists $antenna $pin]} {
    lassign [dict get $antenna $pin] gate diffusion direction
    set layer ""
    foreach pin_line $pin_lines {
      if {[regexp {^\s+LAYER (\S+) ;} $pin_line -> layer]} break
    }
    if {$layer eq ""} {
      puts "FAIL: pin $pin has no layer in $abstract_in"
      exit 1
    }
    set added {}
    if {$diffusion > 0} {
      lappend added [format "    ANTENNADIFFAREA %.6f LAYER %s ;" $diffusion $layer]
    }
    if {$gate > 0 || [lsearch -regexp $pin_lines {ANTENNAMAX}] >= 0} {
      lappend added "    ANTENNAMODEL OXIDE1 ;"
    }
    if {$gate > 0} {
      lappend added [format "    ANTENNAGATEAREA %.6f LAYER %s ;" $gate $layer]
    }
    if {$gate == 0 && $diffusion == 0} {
      puts "FAIL: pin $pin reaches no gate and no diffusion"
      exit 1
    }
    # after the USE line, ahead of the metal areas and ratios
    set at [expr {[lsearch -regexp $pin_lines {^\s+USE }] + 1}]
    if {$at == 0} {
      puts "FAIL: pin $pin has no USE line in $abstract_in"
      exit 1
    }
    set pin_lines [linsert $pin_lines $at {*}$added]
    lappend written $pin
    puts [format "antenna %-18s %-6s gate %.4f diffusion %.4f um2 on %s" $pin [string tolower $direction] $gate $diffusion $layer]
  }
  lappend result {*}$pin_lines
  set pin ""
}

set missing [lmap name [dict keys $antenna] { expr {$name in $written ? [continue] : $name} }]
if {[llength $missing]} {
  puts "FAIL: signal ports not in $abstract_in: [join $missing {, }]"
  exit 1
}

set gates [lsort -real -decreasing -index 1 [lmap {name entry} $antenna { list $name [lindex $entry 0] }]]
set diffusions [lsort -real -decreasing -index 1 [lmap {name entry} $antenna { list $name [lindex $entry 1] }]]
puts [format "antenna areas on %d pins: gate up to %.4f um2 (%s), diffusion up to %.4f um2 (%s)" [llength $written] \
  [lindex $gates 0 1] [lindex $gates 0 0] [lindex $diffusions 0 1] [lindex $diffusions 0 0]]

set target [open $abstract_out w]
puts $target [join $result \n]
close $target
