module plane_read_probe (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [63:0] A_DOUT
);

  import coquina_tb_pkg::*;

  bit     plane_buffer = '0;
  bit     reading = '0;
  longint read_cycle = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // The probe is bound to the macro model, so it also sits in the six frame banks. Only the plane
  // buffers report, found by their path, which keeps its instance names in the netlists too.
  initial begin
    string path;
    path = $sformatf("%m");
    plane_buffer = contains(path, "u_plane_out") && contains(path, "u_buffer_");
    if (plane_buffer) plane_buffers_probed++;
  end

  always @(posedge A_CLK) begin
    reading    = plane_buffer && A_MEN === 1'b1 && A_REN === 1'b1 && A_WEN === 1'b0;
    read_cycle = latency_cycle;
  end

  // the word is on A_DOUT only after the edge, so it is taken at the falling edge
  always @(negedge A_CLK) begin
    if (reading) plane_reads.push_back(plane_read'{read_cycle, A_DOUT[47:0]});
    reading = 0;
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist plane_read_probe u_read_probe (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_REN  (A_REN),
  .A_DOUT (A_DOUT)
);
