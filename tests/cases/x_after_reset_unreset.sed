/^ *port_oe_n <= 1'b1;$/d
