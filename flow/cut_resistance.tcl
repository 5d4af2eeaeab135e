# cut resistances as the technology LEF gives them
# The platform's RC settings put 2 ohms on each of Via1 to Via4, and the database keeps them, so
# that wires extracted in the flow had a tenth of the via resistance that the sign-off extraction
# reads from the LEF (20 ohms). On the r48 layout the worst clock-tree pin read 156 ps at the typical
# corner on the flow's extraction and 205 ps on the sign-off command's parasitics, and the hand-off
# SPEF and timing models carried the low figures. Every cut layer's resistance is set from the LEF
# before wires are extracted.
proc cut_resistance_from_lef {lef} {
  set tech [ord::get_db_tech]
  set file [open $lef]
  set layer ""
  set set 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set db_layer [$tech findLayer $layer]
      if {$db_layer eq "NULL"} { error "cut resistance: no layer $layer in the database" }
      $db_layer setResistance $ohms
      incr set
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $file
  if {$set == 0} { error "cut resistance: no cut layer resistance in $lef" }
  puts "cut resistance: $set cut layers set from [file tail $lef]"
}
cut_resistance_from_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
