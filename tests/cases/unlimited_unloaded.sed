s/^\( *unlimited <= \)header_unlimited;$/\1unlimited;/
