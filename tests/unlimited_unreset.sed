/^ *unlimited <= 1'b0;$/d
/^ *unlimited <= header_unlimited;$/d
/^  assign discarding = /i\
  always_ff @(posedge clk) begin\
    if (beat_valid && (state == HEADER)) begin\
      unlimited <= header_unlimited;\
    end\
  end\

