/clk_gate u_port_gate (/,/);/s/(phase\[0\] && (period_shift || port_shift))/(phase[0] \&\& period_shift)/
