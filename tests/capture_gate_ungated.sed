s/^module \(frame_store\|plane_out\) (/module \1_ungated (/
s/^\( *\)clk_gate \(u_capture_gate\(_[01]\)\?\) (/\1clk_pass \2 (/
