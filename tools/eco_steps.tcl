# the layout tool's own commands in the ECO stage

proc eco_update_timing {} {
  follow_edits
}

proc eco_repair_routed {} {
  repair_routed_timing -hold_margin 0.03 -skip_layers
}
