# legal placement
check_placement -verbose

# every endpoint constrained, every register clocked once, no loop
# Findings that name only spare cells, whose clocks are tied off, are counted and let pass.
with_output_to_variable findings {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set sections {}
foreach line [split [string trim $findings] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![string match "  *" $line]} {
    lappend sections [list $line]
  } elseif {[llength $sections]} {
    lset sections end [concat [lindex $sections end] [list [string trim $line]]]
  } else {
    lappend sections [list $line]
  }
}
set unclean 0
foreach section $sections {
  set items [lrange $section 1 end]
  if {[llength $items] && [llength [lsearch -all -not -glob $items spare_g*]] == 0} {
    puts "check_setup: [llength $items] spare cell pins, [lindex $section 0]"
    continue
  }
  puts [join $section "\n"]
  set unclean 1
}
if {$unclean} {
  error "check_setup is not clean"
}

# placed view for the early sign-off checks and the picture
write_def $::env(RESULTS_DIR)/3_place.def
