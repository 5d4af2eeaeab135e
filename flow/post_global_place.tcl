# port-bus output stages at their pins, the corner turn's stages in channel C, the chains by location,
# then the stages' other loads apart
source $::env(FLOW_DIR)/port_cells.tcl
source $::env(FLOW_DIR)/corner_turn_stage.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/port_loads.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
