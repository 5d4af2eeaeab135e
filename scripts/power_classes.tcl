proc is_register {master} {
  return [regexp {^sg13g2_(sdf|df|dll|dlh)} $master]
}

proc is_clock_gate {master} {
  return [regexp {^sg13g2_s?lgcp} $master]
}

# registers of the port output stages, the sh_clk divider and the period in flight
proc port_register {name} {
  return [regexp {^u_plane_out\.(port_|sh_clk|phase|period_)} $name]
}

proc packet_register {name} {
  return [regexp {^u_(pkt_rx|cdc_fifo|pkt_dispatch)\.} $name]
}

# clock cells from the clock ports down to the register pins
# Each cell is marked as the trunk (no gate above it) or a gated branch, and a trunk cell that feeds
# only port registers counts with the port stages.
# The part of the tree that holds each cell goes into ::clock_part: the trunk of a clock, the
# subtree of a regional gate, or the leaf gates that hang from a trunk.
proc clock_cells {} {
  set block [ord::get_db_block]
  set classes [dict create]
  set ::clock_part [dict create]
  set ::register_part [dict create]
  set pending {}
  foreach port {clk_core clk_rx scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [list [$bterm getNet] trunk "" "$port trunk"]
    }
  }
  set children [dict create]
  set sinks [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net kind parent part
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $master]} {
        if {$pin eq "CLK" || $pin eq "GATE_N" || $pin eq "GATE"} {
          if {$parent ne ""} { dict lappend sinks $parent $name }
          dict set ::register_part $name $part
        }
        continue
      }
      if {[dict exists $classes $name]} continue
      set next_part $part
      if {[is_clock_gate $master]} {
        if {$pin ne "CLK"} continue
        set next gated
        dict set classes $name gate
        if {[regexp {^u_clock_ctrl\.u_(\w+)_gate\.} $name -> region]} {
          set next_part "$region subtree"
        } elseif {[string match "* trunk" $part]} {
          set next_part "[lindex $part 0] leaf gates"
        }
      } elseif {[regexp {^sg13g2_(buf|inv|mux2|dlygate|clkbuf)} $master]} {
        set next $kind
        dict set classes $name $kind
      } else {
        continue
      }
      if {$parent ne ""} { dict lappend children $parent $name }
      dict set ::clock_part $name [expr {[is_clock_gate $master] ? $next_part : $part}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] $next $name $next_part]
        }
      }
    }
  }

  # trunk cells whose every sink is a port register
  proc feeds_ports_only {name children sinks} {
    set found 0
    if {[dict exists $sinks $name]} {
      foreach sink [dict get $sinks $name] {
        if {![port_register $sink]} { return 0 }
        set found 1
      }
    }
    if {[dict exists $children $name]} {
      foreach child [dict get $children $name] {
        if {![feeds_ports_only $child $children $sinks]} { return 0 }
        set found 1
      }
    }
    return $found
  }
  dict for {name kind} $classes {
    if {$kind eq "trunk" && [feeds_ports_only $name $children $sinks]} {
      dict set classes $name port_clock
    }
    if {$kind eq "trunk" && ![dict exists $children $name] && [dict exists $sinks $name]} {
      dict set ::clock_part $name "[lindex [dict get $::clock_part $name] 0] ungated leaves"
    }
  }
  return $classes
}

# the port stage cells between each port register and its pin
proc port_stage_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {!([string match port_* $port] || $port eq "sh_clk") || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} break
      dict set cells [$driver getName] 1
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $cells
}

set power_class_names {
  trunk       "clock root and trunk"
  gate        "regional and leaf gates"
  gated       "clock cells behind the gates"
  port_clock  "clock cells feeding only port stages"
  port        "port stages and sh_clk divider"
  packet      "packet-path registers"
  register    "other registers"
  spare       "spare cells and their ties"
  logic       "combinational and repair cells"
}

# dynamic power per class, and leakage of all standard cells, from the annotated activity
proc power_classes {} {
  global power_class_names
  set clocks [clock_cells]
  set stages [port_stage_cells]
  with_output_to_variable report { report_power -instances [get_cells *] -digits 6 }
  set dynamic [dict create]
  set counts [dict create]
  foreach {key label} $power_class_names {
    dict set dynamic $key 0.0
    dict set counts $key 0
  }
  set leakage 0.0
  set lines 0
  set parts [dict create]
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leak total name]} continue
    if {![string is double -strict $internal]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      return -code error "power report names $name, which the layout does not hold"
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match sg13g2_fill* $master]} continue
    incr lines
    if {[string match spare_g* $name]} {
      set key spare
    } elseif {[dict exists $clocks $name]} {
      set key [dict get $clocks $name]
    } elseif {[dict exists $stages $name] || ([is_register $master] && [port_register $name])} {
      set key port
    } elseif {[is_register $master] && [packet_register $name]} {
      set key packet
    } elseif {[is_register $master]} {
      set key register
    } else {
      set key logic
    }
    dict set dynamic $key [expr {[dict get $dynamic $key] + $internal + $switching}]
    dict incr counts $key
    set leakage [expr {$leakage + $leak}]

    # the same power by part of the tree, registers by unit
    if {$key eq "spare"} {
      set part "spare cells"
    } elseif {[dict exists $::clock_part $name]} {
      set part "tree: [dict get $::clock_part $name]"
    } elseif {[is_register $master]} {
      set unit [expr {[regexp {^([A-Za-z_]+)[^.]*\.} $name -> prefix] ? $prefix : "top level"}]
      set part "registers: $unit"
    } else {
      set part "combinational and repair cells"
    }
    dict set parts $part [expr {([dict exists $parts $part] ? [dict get $parts $part] : 0.0) + $internal + $switching + $leak}]
  }
  if {$lines == 0} {
    return -code error "no instance lines in the power report"
  }
  puts "  by class (dynamic power, then leakage of all cells)"
  set sum 0.0
  foreach {key label} $power_class_names {
    puts [format "    %-38s %6d cells %9.3f mW" $label [dict get $counts $key] [expr {[dict get $dynamic $key] * 1e3}]]
    set sum [expr {$sum + [dict get $dynamic $key]}]
  }
  puts [format "    %-38s %6d cells %9.3f mW" leakage $lines [expr {$leakage * 1e3}]]
  puts [format "    %-38s %6s       %9.3f mW" "sum" "" [expr {($sum + $leakage) * 1e3}]]
  puts "  by part of the tree, registers by unit (leakage included)"
  foreach part [lsort [dict keys $parts]] {
    puts [format "    %-44s %9.3f mW" $part [expr {[dict get $parts $part] * 1e3}]]
  }
  return [expr {$sum + $leakage}]
}
