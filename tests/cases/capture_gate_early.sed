/clk_gate u_capture_gate\(_[01]\)\? (/,/);/{
  s/read_valid\[1\] && read_frame\[1\]/read_valid[0] \&\& read_frame[0]/
  s/(phase == 2'd1)/(phase == 2'd0)/
}
