module pin_monitor (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        armed,
  input logic        sh_clk,
  input logic        port_lat,
  input logic        port_oe_n,
  input logic [2:0]  port_row,
  input logic [15:0] port_r,
  input logic [15:0] port_g,
  input logic [15:0] port_b
);

  import coquina_tb_pkg::*;

  logic [52:0] ports;
  logic [52:0] ports_q = '0;
  logic        sh_q = '0;
  logic        reset_q = '0;
  int          high_count = 0;
  int          low_count = 0;

  assign ports = {port_r, port_g, port_b, port_lat, port_oe_n, port_row};

  // sampled mid-cycle, so every edge of clk_core is seen settled
  always @(negedge clk_core) begin
    if (armed && !rst_core_n && reset_q) begin
      if (ports !== {48'd0, 1'b0, 1'b1, 3'd0} || sh_clk !== 1'b0)
        fail($sformatf("ports not idle during core reset: %h sh_clk %b", ports, sh_clk));
    end else if (armed && rst_core_n && !reset_q) begin
      if (port_oe_n !== 1'b1 && $isunknown({ports, sh_clk}))
        fail($sformatf("port output unknown while oe asserted: %b", ports));
      if (ports !== ports_q && !(sh_q === 1'b1 && sh_clk === 1'b0))
        fail($sformatf("port output changed away from a sh_clk fall: %h -> %h", ports_q, ports));
      if (sh_clk === 1'b1 && sh_q === 1'b0 && low_count < 2)
        fail($sformatf("sh_clk low for %0d cycles", low_count));
      if (sh_clk === 1'b0 && sh_q === 1'b1 && high_count != 2)
        fail($sformatf("sh_clk high for %0d cycles", high_count));
      if (port_lat === 1'b1 && port_oe_n !== 1'b1) fail("oe asserted while lat is high");
    end
    if (sh_clk === 1'b1) begin
      high_count = sh_q === 1'b1 ? high_count + 1 : 1;
      low_count  = 0;
    end else begin
      low_count  = sh_q === 1'b0 ? low_count + 1 : 1;
      high_count = 0;
    end
    ports_q = ports;
    sh_q    = sh_clk;
    reset_q = !rst_core_n;
  end

endmodule
