set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# read the pin order into groups of edge, span and names
set groups {}
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] in {south west}} {
    lappend groups [list {*}$line {}]
  } else {
    set last [lindex $groups end]
    lset groups end 3 [concat [lindex $last 3] [list $line]]
  }
}
close $file

# spread each group evenly over its span, on the 0.48 um track grid
set placed 0
foreach group $groups {
  lassign $group edge from to names
  set step [expr {($to - $from) / double([llength $names] - 1)}]
  set index 0
  foreach name $names {
    set offset [expr {$from + $index * $step}]
    if {$edge eq "south"} {
      set x [expr {round(($core_x + $offset) / 0.48) * 0.48}]
      place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
    } else {
      set y [expr {round(($core_y + $offset) / 0.42) * 0.42}]
      place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {0.8 0.2} -force_to_die_boundary
    }
    incr index
    incr placed
  }
}

# every port must be in the pin order
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
  error "pin order holds $placed pins, the design has $ports ports"
}
