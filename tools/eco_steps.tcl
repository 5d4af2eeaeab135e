# the layout tool's own commands in the ECO stage

proc eco_update_timing {} {
  follow_edits
}

# hold cells only at ends under the margin, where the padding of ends that already met it had taken
# 311 cells for one end at 0.019 ns
proc eco_repair_routed {} {
  repair_routed_timing -hold_margin 0.06 -hold_args {-hold_missed_only} -skip_layers
}

# timing after small edits on routed wires, for the measurements that steer an edit
proc eco_update_routed {} {
  follow_edits -detailed
}
