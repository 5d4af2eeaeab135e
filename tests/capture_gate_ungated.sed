s/^module \(frame_store\|plane_out\) (/module \1_ungated (/
s/^\( *\)clk_gate \(u_capture_gate\(_[01]\)\?\|u_period_gate\) (/\1clk_pass \2 (/
/^ *clk_gate u_port_gate (/,/);/s/(clk_root)/(port_clk_old)/
s/^\( *\)clk_gate u_port_gate (/\1logic port_clk_old;\n\n\1clk_gate u_port_gate_old (.clk(clk_root), .enable(phase[0]), .test_enable(scan_mode), .gclk(port_clk_old));\n\n\1clk_pass u_port_gate (/
