s/^\( *port_b <= period_read ? selected\[47:32\] : \)16'd0;$/\1(period_shift ? 16'd0 : port_b);/
