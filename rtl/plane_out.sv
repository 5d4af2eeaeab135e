module plane_out (
  input  logic        clk_root,
  input  logic        clk_pb,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic        period_last,

  input  logic        display_read,
  input  logic [9:0]  display_addr,
  input  logic        display_buffer,
  input  logic        display_shift,
  input  logic        display_lat,
  input  logic        display_lit,
  input  logic        display_row_load,
  input  logic [2:0]  display_row,

  input  logic        plane_write,
  input  logic [9:0]  plane_addr,
  input  logic [47:0] plane_data,
  input  logic        write_buffer,

  output logic [15:0] port_r,
  output logic [15:0] port_g,
  output logic [15:0] port_b,
  output logic        port_lat,
  output logic        port_oe_n,
  output logic [2:0]  port_row,
  output logic        sh_clk
);

  logic [1:0]  phase;
  logic        read_now;
  logic        write_0;
  logic        write_1;
  logic        read_0;
  logic        read_1;
  logic        enable_0;
  logic        enable_1;
  logic        memory_write_0;
  logic        memory_write_1;
  logic [9:0]  addr_0;
  logic [9:0]  addr_1;
  logic [47:0] wdata;
  logic [47:0] rdata_0;
  logic [47:0] rdata_1;
  logic [15:0] rdata_unused_0;
  logic [15:0] rdata_unused_1;
  logic [47:0] capture_0;
  logic [47:0] capture_1;
  logic [47:0] selected;
  logic        period_read;
  logic        period_buffer;
  logic        period_shift;
  logic        period_lat;
  logic        period_lit;
  logic        period_row_load;
  logic [2:0]  period_row;
  logic        port_shift;

  // sh_clk divider: a period is four cycles and ends on the falling edge
  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign period_last = (phase == 2'd3);
  assign read_now = period_last & display_read;

  // plane buffer inputs: the corner turn writes one buffer while the display reads the other
  assign write_0 = plane_write & ~write_buffer;
  assign write_1 = plane_write & write_buffer;
  assign read_0 = read_now & ~display_buffer;
  assign read_1 = read_now & display_buffer;

  always_ff @(posedge clk_pb or negedge rst_n) begin
    if (!rst_n) begin
      enable_0 <= 1'b0;
      enable_1 <= 1'b0;
      memory_write_0 <= 1'b0;
      memory_write_1 <= 1'b0;
      addr_0 <= '0;
      addr_1 <= '0;
    end else begin
      enable_0 <= write_0 | read_0;
      enable_1 <= write_1 | read_1;
      memory_write_0 <= write_0;
      memory_write_1 <= write_1;
      if (write_0) begin
        addr_0 <= plane_addr;
      end else if (read_0) begin
        addr_0 <= display_addr;
      end
      if (write_1) begin
        addr_1 <= plane_addr;
      end else if (read_1) begin
        addr_1 <= display_addr;
      end
    end
  end

  logic wdata_clk;

  clk_gate u_wdata_gate (
    .clk         (clk_pb),
    .enable      (plane_write),
    .test_enable (scan_mode),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata <= '0;
    end else begin
      wdata <= plane_data;
    end
  end

  sram_1024x64 u_buffer_0 (
    .clk    (clk_pb),
    .enable (enable_0),
    .write  (memory_write_0),
    .addr   (addr_0),
    .wdata  ({16'd0, wdata}),
    .rdata  ({rdata_unused_0, rdata_0})
  );

  sram_1024x64 u_buffer_1 (
    .clk    (clk_pb),
    .enable (enable_1),
    .write  (memory_write_1),
    .addr   (addr_1),
    .wdata  ({16'd0, wdata}),
    .rdata  ({rdata_unused_1, rdata_1})
  );

  // read capture at the macro pins, then select and re-register
  // A plane buffer is read only at the edge that ends a phase-0 cycle, so its output can change
  // only then, and the capture flops are clocked only at the edge that ends the phase-1 cycle.
  logic capture_clk_0;
  logic capture_clk_1;

  clk_gate u_capture_gate_0 (
    .clk         (clk_pb),
    .enable      (phase == 2'd1),
    .test_enable (scan_mode),
    .gclk        (capture_clk_0)
  );

  clk_gate u_capture_gate_1 (
    .clk         (clk_pb),
    .enable      (phase == 2'd1),
    .test_enable (scan_mode),
    .gclk        (capture_clk_1)
  );

  always_ff @(posedge capture_clk_0 or negedge rst_n) begin
    if (!rst_n) begin
      capture_0 <= '0;
    end else begin
      capture_0 <= rdata_0;
    end
  end

  always_ff @(posedge capture_clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      capture_1 <= '0;
    end else begin
      capture_1 <= rdata_1;
    end
  end

  logic select_clk;

  clk_gate u_select_gate (
    .clk         (clk_pb),
    .enable      (phase == 2'd2),
    .test_enable (scan_mode),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= '0;
    end else begin
      selected <= period_buffer ? capture_1 : capture_0;
    end
  end

  // control of the period in flight, one period behind the sequencer
  logic period_clk;

  clk_gate u_period_gate (
    .clk         (clk_root),
    .enable      (period_last),
    .test_enable (scan_mode),
    .gclk        (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_read <= 1'b0;
      period_buffer <= 1'b0;
      period_shift <= 1'b0;
      period_lat <= 1'b0;
      period_lit <= 1'b0;
      period_row_load <= 1'b0;
      period_row <= '0;
    end else if (period_last) begin
      period_read <= display_read;
      period_buffer <= display_buffer;
      period_shift <= display_shift;
      period_lat <= display_lat;
      period_lit <= display_lit;
      period_row_load <= display_row_load;
      period_row <= display_row;
    end
  end

  // port output clock, one edge in two, and none while the display is blanked
  // The port registers and sh_clk load only at the sh_clk edges, so a gate opened on those phases
  // halves their clock power. One gate serves them all, which keeps sh_clk and the data on one
  // branch of the tree for the output window. Every display output of the sequencer is qualified by
  // its shift state, so with period_shift and port_shift both low the ports already hold their idle
  // values and load them again, and the gate stays shut.
  logic port_clk;

  clk_gate u_port_gate (
    .clk         (clk_root),
    .enable      (phase[0] && (period_shift || port_shift)),
    .test_enable (scan_mode),
    .gclk        (port_clk)
  );

  // port registers, loaded on the edge at which sh_clk falls
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_r <= '0;
      port_g <= '0;
      port_b <= '0;
      port_lat <= 1'b0;
      port_oe_n <= 1'b1;
      port_row <= '0;
      port_shift <= 1'b0;
    end else if (period_last) begin
      port_r <= period_read ? selected[15:0] : 16'd0;
      port_g <= period_read ? selected[31:16] : 16'd0;
      port_b <= period_read ? selected[47:32] : 16'd0;
      port_lat <= period_lat;
      port_oe_n <= ~period_lit;
      port_shift <= period_shift;
      if (period_row_load) begin
        port_row <= period_row;
      end
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_clk <= 1'b0;
    end else if (phase == 2'd3) begin
      sh_clk <= 1'b0;
    end else if (phase == 2'd1) begin
      sh_clk <= port_shift;
    end
  end

endmodule
