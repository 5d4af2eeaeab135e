# port-bus output stages at their pins, the chains by location, then the stages' other loads apart
source $::env(FLOW_DIR)/port_cells.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/port_loads.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
