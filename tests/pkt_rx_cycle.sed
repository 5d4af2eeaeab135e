/^  always_ff @(posedge beat_clk or negedge rst_n) begin$/,/^ *beat_data <= s_axis_tdata;$/s/^\( *\)end else begin$/\1end else if (beat_load) begin/
s/^\(  always_ff @(posedge \)beat_clk\( or negedge rst_n) begin\)$/\1clk\2/
/^  clk_gate u_beat_gate ($/,/^  );$/c\
  logic beat_load;\
\
  assign beat_load = (s_axis_tvalid & s_axis_tready) || scan_mode;
/^  logic beat_clk;$/d
