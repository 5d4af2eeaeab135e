module pb_clock_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pb_on,
  input  logic        scan_mode,
  input  logic        read_now,
  output logic        clk_pb,
  output logic        started
);

  initial started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  clk_gate u_pb_gate (
    .clk         (clk),
    .enable      (pb_on),
    .test_enable (scan_mode),
    .gclk        (clk_pb)
  );

  // The sequencer keeps clk_pb running in the cycle of a read request and the three after it, until
  // the data is selected (task pb_clock proves it on the RTL). At other times the gate may close.
  logic [2:0] read_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[1:0], read_now};
    end
  end

  always_comb begin
    if (read_now || read_history != 3'd0) assume (pb_on);
  end

endmodule

module plane_out_obligation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        pb_on,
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
  input  logic        write_buffer
);

  logic        clk_pb;
  logic        started;
  logic        period_last;
  logic [15:0] port_r, port_g, port_b;
  logic        port_lat, port_oe_n, sh_clk;
  logic [2:0]  port_row;

  pb_clock_source source (.clk, .rst_n, .pb_on, .scan_mode, .read_now(dut.read_now), .clk_pb, .started);

  plane_out_ungated dut (
    .clk_root(clk), .clk_pb, .rst_n, .scan_mode, .period_last, .display_read, .display_addr, .display_buffer,
    .display_shift, .display_lat, .display_lit, .display_row_load, .display_row, .plane_write, .plane_addr,
    .plane_data, .write_buffer, .port_r, .port_g, .port_b, .port_lat, .port_oe_n, .port_row, .sh_clk
  );

  // The capture flops come out of reset at 0 while the macro output is undefined, so the check
  // starts after the first clk_pb edge out of reset.
  logic clocked;

  always_ff @(posedge clk_pb or negedge rst_n) begin
    if (!rst_n) begin
      clocked <= 1'b0;
    end else begin
      clocked <= 1'b1;
    end
  end

  // Lemmas. A buffer is read only at the edge that follows a read request, and after it its
  // capture flops differ from its output only until the next edge.
  always_comb begin
    if (started) begin
      read_0_timed: assert (!dut.enable_0 || dut.memory_write_0 || dut.phase == 2'd0 && source.read_history[0]);
      read_1_timed: assert (!dut.enable_1 || dut.memory_write_1 || dut.phase == 2'd0 && source.read_history[0]);
      if (rst_n && clocked) begin
        capture_0_timed: assert (dut.capture_0 == dut.rdata_0 || dut.phase == 2'd1 && source.read_history[1]);
        capture_1_timed: assert (dut.capture_1 == dut.rdata_1 || dut.phase == 2'd1 && source.read_history[1]);
      end
    end
  end

  // a change of a capture flop at the coming clk_pb edge implies the gate's enable
  logic edge_next;

  assign edge_next = !clk && (pb_on || scan_mode);

  always_comb begin
`ifdef RESET_WINDOW
    if (rst_n && edge_next) begin
`else
    if (rst_n && clocked && edge_next) begin
`endif
      obligation_0: assert (dut.capture_0 == dut.rdata_0 || dut.u_capture_gate_0.enable);
      obligation_1: assert (dut.capture_1 == dut.rdata_1 || dut.u_capture_gate_1.enable);
    end
  end

endmodule

module plane_out_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        pb_on,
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
  input  logic        write_buffer
);

  logic        clk_pb;
  logic        started;
  logic        gated_last, ungated_last;
  logic [15:0] gated_r, gated_g, gated_b, ungated_r, ungated_g, ungated_b;
  logic        gated_lat, gated_oe_n, gated_sh_clk, ungated_lat, ungated_oe_n, ungated_sh_clk;
  logic [2:0]  gated_row, ungated_row;

  pb_clock_source source (.clk, .rst_n, .pb_on, .scan_mode, .read_now(gated.read_now), .clk_pb, .started);

  plane_out gated (
    .clk_root(clk), .clk_pb, .rst_n, .scan_mode, .period_last(gated_last), .display_read, .display_addr,
    .display_buffer, .display_shift, .display_lat, .display_lit, .display_row_load, .display_row, .plane_write,
    .plane_addr, .plane_data, .write_buffer, .port_r(gated_r), .port_g(gated_g), .port_b(gated_b),
    .port_lat(gated_lat), .port_oe_n(gated_oe_n), .port_row(gated_row), .sh_clk(gated_sh_clk)
  );

  plane_out_ungated ungated (
    .clk_root(clk), .clk_pb, .rst_n, .scan_mode, .period_last(ungated_last), .display_read, .display_addr,
    .display_buffer, .display_shift, .display_lat, .display_lit, .display_row_load, .display_row, .plane_write,
    .plane_addr, .plane_data, .write_buffer, .port_r(ungated_r), .port_g(ungated_g), .port_b(ungated_b),
    .port_lat(ungated_lat), .port_oe_n(ungated_oe_n), .port_row(ungated_row), .sh_clk(ungated_sh_clk)
  );

  // the same macro outputs in both
  always_comb begin
    assume (gated.u_buffer_0.rdata == ungated.u_buffer_0.rdata);
    assume (gated.u_buffer_1.rdata == ungated.u_buffer_1.rdata);
  end

  // every display output of the sequencer implies display_shift (task display_shift)
  always_comb begin
    assume (!(display_read || display_lat || display_lit || display_row_load) || display_shift);
  end

  always_comb begin
    if (started) begin
      ports_equal: assert ({gated_last, gated_r, gated_g, gated_b, gated_lat, gated_oe_n, gated_row, gated_sh_clk}
                           == {ungated_last, ungated_r, ungated_g, ungated_b, ungated_lat, ungated_oe_n, ungated_row,
                               ungated_sh_clk});
    end
  end

  // Lemmas. Every register but the capture and select flops is equal in both copies, the ungated
  // capture flops follow the macro output as in plane_out_obligation, and the gated ones equal them
  // from their first edge after reset. The ungated ports are idle while port_shift is low, as in
  // plane_out_port_obligation.
  logic clocked;
  logic loaded_0;
  logic loaded_1;

  always_ff @(posedge clk_pb or negedge rst_n) begin
    if (!rst_n) begin
      clocked <= 1'b0;
    end else begin
      clocked <= 1'b1;
    end
  end

  always_ff @(posedge gated.capture_clk_0 or negedge rst_n) begin
    if (!rst_n) begin
      loaded_0 <= 1'b0;
    end else begin
      loaded_0 <= 1'b1;
    end
  end

  always_ff @(posedge gated.capture_clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      loaded_1 <= 1'b0;
    end else begin
      loaded_1 <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      control_equal: assert ({gated.phase, gated.enable_0, gated.enable_1, gated.memory_write_0, gated.memory_write_1,
                              gated.addr_0, gated.addr_1, gated.wdata, gated.period_read, gated.period_buffer,
                              gated.period_shift, gated.period_lat, gated.period_lit, gated.period_row_load,
                              gated.period_row, gated.port_shift}
                             == {ungated.phase, ungated.enable_0, ungated.enable_1, ungated.memory_write_0,
                                 ungated.memory_write_1, ungated.addr_0, ungated.addr_1, ungated.wdata,
                                 ungated.period_read, ungated.period_buffer, ungated.period_shift, ungated.period_lat,
                                 ungated.period_lit, ungated.period_row_load, ungated.period_row, ungated.port_shift});
      read_0_timed: assert (!ungated.enable_0 || ungated.memory_write_0
                            || ungated.phase == 2'd0 && source.read_history[0]);
      read_1_timed: assert (!ungated.enable_1 || ungated.memory_write_1
                            || ungated.phase == 2'd0 && source.read_history[0]);
      if (rst_n && clocked) begin
        capture_0_timed: assert (ungated.capture_0 == ungated.rdata_0
                                 || ungated.phase == 2'd1 && source.read_history[1]);
        capture_1_timed: assert (ungated.capture_1 == ungated.rdata_1
                                 || ungated.phase == 2'd1 && source.read_history[1]);
      end
      if (rst_n && loaded_0) capture_0_equal: assert (clocked && gated.capture_0 == ungated.capture_0);
      if (rst_n && loaded_1) capture_1_equal: assert (clocked && gated.capture_1 == ungated.capture_1);
      period_flags_shift: assert (!(ungated.period_read || ungated.period_lat || ungated.period_lit
                                    || ungated.period_row_load) || ungated.period_shift);
      ports_idle: assert (ungated.port_shift
                          || {ungated_r, ungated_g, ungated_b, ungated_lat, ungated_oe_n} == {49'd0, 1'b1});
      sh_clk_shift: assert (!ungated_sh_clk || ungated.port_shift);
    end
  end

endmodule

module plane_out_port_obligation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        pb_on,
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
  input  logic        write_buffer
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // every display output of the sequencer implies display_shift (task display_shift)
  always_comb begin
    assume (!(display_read || display_lat || display_lit || display_row_load) || display_shift);
  end

  // clk_pb runs or stops at will, the ports do not depend on it
  logic clk_pb;

  clk_gate u_pb_gate (
    .clk         (clk),
    .enable      (pb_on),
    .test_enable (scan_mode),
    .gclk        (clk_pb)
  );

  logic        period_last;
  logic [15:0] port_r, port_g, port_b;
  logic        port_lat, port_oe_n, sh_clk;
  logic [2:0]  port_row;

  plane_out_ungated dut (
    .clk_root(clk), .clk_pb, .rst_n, .scan_mode, .period_last, .display_read, .display_addr, .display_buffer,
    .display_shift, .display_lat, .display_lit, .display_row_load, .display_row, .plane_write, .plane_addr,
    .plane_data, .write_buffer, .port_r, .port_g, .port_b, .port_lat, .port_oe_n, .port_row, .sh_clk
  );

  // registers behind each gate and the gate's enable, as they stood before the last edge of clk
  logic [54:0] port_state, port_before;
  logic [8:0]  period_state, period_before;
  logic        port_enable_before;
  logic        period_enable_before;
  logic        reset_free_before;

  assign port_state = {port_r, port_g, port_b, port_lat, port_oe_n, port_row, dut.port_shift, sh_clk};
  assign period_state = {dut.period_read, dut.period_buffer, dut.period_shift, dut.period_lat, dut.period_lit,
                         dut.period_row_load, dut.period_row};

  always_ff @(posedge clk) begin
    port_before <= port_state;
    period_before <= period_state;
    port_enable_before <= dut.u_port_gate.enable;
    period_enable_before <= dut.u_period_gate.enable;
    reset_free_before <= rst_n;
  end

  // Lemmas. A period flag implies period_shift, the ports hold their idle values while
  // port_shift is low, and sh_clk rises only with port_shift.
  always_comb begin
    if (started) begin
      period_flags_shift: assert (!(dut.period_read || dut.period_lat || dut.period_lit || dut.period_row_load)
                                  || dut.period_shift);
      ports_idle: assert (dut.port_shift || {port_r, port_g, port_b, port_lat, port_oe_n} == {49'd0, 1'b1});
      sh_clk_shift: assert (!sh_clk || dut.port_shift);
    end
  end

  // a register that changed at the last edge of clk had its gate's enable at that edge
  always_comb begin
    if (started && clk && rst_n && reset_free_before) begin
      port_obligation: assert (port_state == port_before || port_enable_before);
      period_obligation: assert (period_state == period_before || period_enable_before);
    end
  end

endmodule
