s/^\( *assign settings_load = !packet_abort && (commit_type \)== SCAN);$/\1!= SCAN);/
