# the layout tool's own commands in the ECO stage

# extraction rules for every extraction of the session
proc eco_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc eco_update_timing {} {
  follow_edits
}

# hold cells only at ends under the margin, where the padding of ends that already met it had taken
# 311 cells for one end at 0.019 ns
# The margin is 0.02 ns over the 0.06 ns aim, since sign-off read hold 0.02 ns under this stage's own
# extraction on the release 2.0 layout (+0.028 against +0.048 ns).
proc eco_repair_routed {} {
  repair_routed_timing -hold_margin 0.08 -hold_args {-hold_missed_only} -skip_layers
}

# setup alone, to a margin, on the parasitics of the rules in force
proc eco_repair_setup {margin} {
  repair_routed_timing -setup_margin $margin -skip_hold -skip_layers
}

# timing after small edits on routed wires, for the measurements that steer an edit
proc eco_update_routed {} {
  follow_edits -detailed
}
