# the routed change as the database of the flow's last stages
source [file dirname [info script]]/eco_session.tcl
write_db $::env(ECO_RESULTS)/6_1_fill.odb
