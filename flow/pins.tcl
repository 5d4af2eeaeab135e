source $::env(FLOW_DIR)/floorplan_query.tcl

# spans of the pin groups from the macro plan, in um along the die edge
# The packet stream lies under column 0 and the packet area, the port bus under the plane buffers
# from column 1 to the east end, and clk_core with the test pins on the west edge from the middle of
# channel C up, so that the trunk starts at channel C.
set plan [macro_plan]
lassign [dict get $plan core] core_x core_y core_right core_top
lassign [dict get $plan columns] column_0 column_1
lassign [dict get $plan rows] row_p row_f0 row_f1
set width [dict get $plan width]
set height [dict get $plan height]
set spans [dict create \
  stream [list $column_0 [expr {$column_0 + $width + 16.0}]] \
  port [list [expr {$column_1 + 16.0}] [expr {$core_right - 30.0}]] \
  test [list [expr {($row_f0 + $height + $row_f1) / 2}] [expr {$row_f1 + $height - 6.0}]]]

# read the pin order into groups of edge, span and names
set groups {}
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] in {south west}} {
    lassign $line edge group
    if {![dict exists $spans $group]} { error "pin group $group has no span" }
    lappend groups [list $edge {*}[dict get $spans $group] {}]
  } else {
    set last [lindex $groups end]
    lset groups end 3 [concat [lindex $last 3] [list $line]]
  }
}
close $file

# spread each group evenly over its span, on the 0.48 um and 0.42 um track grids
set placed 0
foreach group $groups {
  lassign $group edge from to names
  set step [expr {($to - $from) / double([llength $names] - 1)}]
  set index 0
  foreach name $names {
    set offset [expr {$from + $index * $step}]
    if {$edge eq "south"} {
      set x [expr {round($offset / 0.48) * 0.48}]
      place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
    } else {
      set y [expr {round($offset / 0.42) * 0.42}]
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
