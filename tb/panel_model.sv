module panel_model (
  input logic        clk_core,
  input logic        sh_clk,
  input logic        port_lat,
  input logic        port_oe_n,
  input logic [2:0]  port_row,
  input logic [15:0] port_r,
  input logic [15:0] port_g,
  input logic [15:0] port_b
);

  bit [63:0]   shift [48] = '{default: 0};
  bit [63:0]   latch [48] = '{default: 0};
  int unsigned ontime [8][48][64];
  int          lit_cycles = 0;
  logic [2:0]  lit_row = '0;
  bit          summing = '0;

  function automatic bit line_data(int line);
    int port = line / 3;
    case (line % 3)
      0:       return port_r[port] === 1'b1;
      1:       return port_g[port] === 1'b1;
      default: return port_b[port] === 1'b1;
    endcase
  endfunction

  function automatic void clear();
    for (int r = 0; r < 8; r++)
      for (int line = 0; line < 48; line++)
        for (int x = 0; x < 64; x++) ontime[r][line][x] = 0;
  endfunction

  // drivers shift on the rising edge
  always @(posedge sh_clk) begin
    for (int line = 0; line < 48; line++) shift[line] = {shift[line][62:0], line_data(line)};
  end

  // latches close on the falling edge of the strobe
  always @(negedge port_lat) begin
    for (int line = 0; line < 48; line++) latch[line] = shift[line];
  end

  // on-time per led and row address
  // the row address may change on the edge that ends a pulse, so keep the one it was lit at
  always @(posedge clk_core) begin
    if (port_oe_n === 1'b0) begin
      lit_cycles++;
      lit_row = port_row;
    end
  end

  always @(posedge port_oe_n) begin
    if (summing && lit_cycles > 0 && !$isunknown(lit_row)) begin
      for (int line = 0; line < 48; line++) begin
        for (int x = 0; x < 64; x++) begin
          if (latch[line][x]) ontime[lit_row][line][x] += lit_cycles;
        end
      end
    end
    lit_cycles = 0;
  end

endmodule
