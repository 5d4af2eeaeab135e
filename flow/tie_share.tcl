set block [ord::get_db_block]

# shared tie cells at the macros
# The floorplan's tie repair gives every tied pin a tie cell of its own, and the SRAMs' unused data
# bits and delay controls took about 1,800 of them. Pins of one macro that are tied alike share a
# cell in groups of eight neighbours along the edge, which keeps within the fanout limit of 8. The
# shared nets are kept from the repairs, which would split them again.
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_tielo" && $master ne "sg13g2_tiehi"} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} continue
  set load [lindex $loads 0]
  if {[[[$load getInst] getMaster] getType] ne "BLOCK"} continue
  set x [[[$load getMTerm] getBBox] xMin]
  dict lappend groups "[[$load getInst] getName] $master" [list $x $inst $load]
}

set before 0
set after 0
dict for {key ties} $groups {
  set ties [lsort -integer -index 0 $ties]
  incr before [llength $ties]
  for {set first 0} {$first < [llength $ties]} {incr first 8} {
    set net [[lindex $ties $first 2] getNet]
    incr after
    foreach tie [lrange $ties [expr {$first + 1}] [expr {$first + 7}]] {
      lassign $tie x inst load
      set old [$load getNet]
      $load disconnect
      $load connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
    }
    $net setDoNotTouch 1
  }
}
puts "tie cells at macro pins: $before merged into $after"
if {$before > 0 && $after >= $before} { error "no tie cells were shared" }
