module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // latch of sg13g2_slgcp, transparent while clk is low
  logic open;

  always_latch begin
    if (!clk) begin
      open = enable || test_enable;
    end
  end

  assign gclk = clk && open;

endmodule

module clk_pass (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // no gate, the enable left for the obligation to read
  assign gclk = clk;

endmodule

module clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  assign clk_out = select_test ? clk_test : clk_func;

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // The contents do not matter, only when A_DOUT can change. It takes any value at an edge with
  // the macro and its read enabled, a write-through included, and is arbitrary at power-up.
  logic clock;
  logic read;
  (* anyseq *) logic [63:0] value;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign read = A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN;

  always_ff @(posedge clock) begin
    if (read) begin
      A_DOUT <= value;
    end
  end

endmodule
