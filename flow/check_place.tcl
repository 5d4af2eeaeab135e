# legal placement
check_placement -verbose

# every endpoint constrained, every register clocked once, no loop
with_output_to_variable findings {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if {[string trim $findings] ne ""} {
  puts $findings
  error "check_setup is not clean"
}

# placed view for the early sign-off checks and the picture
write_def $::env(RESULTS_DIR)/3_place.def
