module cfg_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             packet_abort,

  input  logic             word_valid,
  input  logic [32:0]      word,
  output logic             busy,

  input  logic             commit_ok,
  output logic             commit_pending,

  output logic [32*10-1:0] map_table,
  output logic [24*23-1:0] gamma_table,
  output logic [6:0]       brightness,
  output logic             blank_request,
  output logic             settings_load,
  output logic [7:0]       settings_high,

  output logic             gain_request,
  output logic             gain_wr_en,
  output logic [7:0]       gain_wr_addr,
  output logic [29:0]      gain_wr_data
);

  localparam logic [2:0] MAP     = 3'd2;
  localparam logic [2:0] GAMMA   = 3'd3;
  localparam logic [2:0] GAIN    = 3'd4;
  localparam logic [2:0] SCAN    = 3'd5;
  localparam logic [2:0] DISPLAY = 3'd6;
  localparam logic [2:0] NONE    = 3'd0;

  logic        header;
  logic        bad;
  logic        last;
  logic [29:0] data;
  logic [2:0]  packet_type;
  logic [7:0]  argument;
  logic [5:0]  stage_index;
  logic [29:0] staging [32];
  logic [31:0] staged;
  logic [2:0]  commit_type;
  logic        gain_active;
  logic [4:0]  gain_index;
  logic        gain_step;
  logic        gain_done;

  assign header = word[32];
  assign bad    = word[31];
  assign last   = word[30];
  assign data   = word[29:0];

  // Dispatch holds the next header while busy, so no word arrives then.
  assign busy           = (commit_type != NONE) || gain_wr_en;
  assign commit_pending = (commit_type == GAMMA) || (commit_type == GAIN) || gain_wr_en;
  assign gain_request   = (commit_type == GAIN) || gain_wr_en;

  // Map and gamma entries are staged at their table index, so a commit is a parallel copy.
  // Gain entries are staged from 0 and written out one a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_type <= NONE;
      argument    <= 8'd0;
      stage_index <= 6'd0;
    end else if (word_valid) begin
      if (header) begin
        packet_type <= data[22:20];
        argument    <= data[15:8];
        if ((data[22:20] == MAP) || (data[22:20] == GAMMA)) begin
          stage_index <= {1'b0, data[12:8]};
        end else begin
          stage_index <= 6'd0;
        end
      end else begin
        stage_index <= stage_index + 6'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_staging
    logic        entry_clk;
    logic [29:0] entry_data;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && !header && !bad && stage_index[4:0] == 5'(entry)),
      .test_enable (scan_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= 30'd0;
      end else begin
        entry_data <= data;
      end
    end

    assign staging[entry] = entry_data;
  end

  // commit
  assign gain_step = (commit_type == GAIN) && (gain_active || (commit_ok && !packet_abort));
  assign gain_done = gain_step && ({1'b0, gain_index} == stage_index - 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged      <= 32'd0;
      commit_type <= NONE;
      gain_active <= 1'b0;
      gain_index  <= 5'd0;
    end else if (packet_abort && !gain_active) begin
      staged      <= 32'd0;
      commit_type <= NONE;
    end else begin
      if (word_valid && header) begin
        staged <= 32'd0;
      end else if (word_valid && !bad) begin
        staged[stage_index[4:0]] <= 1'b1;
      end

      if (word_valid && last && !bad) begin
        commit_type <= header ? data[22:20] : packet_type;
      end else if (gain_done) begin
        commit_type <= NONE;
      end else if ((commit_type == MAP) || (commit_type == SCAN) || (commit_type == DISPLAY)) begin
        commit_type <= NONE;
      end else if ((commit_type == GAMMA) && commit_ok) begin
        commit_type <= NONE;
      end

      if (gain_done) begin
        gain_active <= 1'b0;
        gain_index  <= 5'd0;
      end else if (gain_step) begin
        gain_active <= 1'b1;
        gain_index  <= gain_index + 5'd1;
      end
    end
  end

  // gain table writes
  logic gain_clk;

  clk_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_step),
    .test_enable (scan_mode),
    .gclk        (gain_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_wr_en <= 1'b0;
    end else begin
      gain_wr_en <= gain_step;
    end
  end

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_wr_addr <= 8'd0;
      gain_wr_data <= 30'd0;
    end else begin
      gain_wr_addr <= argument + {3'd0, gain_index};
      gain_wr_data <= staging[gain_index];
    end
  end

  // tables, one gate an entry
  for (genvar entry = 0; entry < 32; entry++) begin : g_map
    logic       entry_clk;
    logic [9:0] entry_data;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (!packet_abort && commit_type == MAP && staged[entry]),
      .test_enable (scan_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= 10'(128 * (entry / 4) + 2 * (entry % 4));
      end else begin
        entry_data <= staging[entry][9:0];
      end
    end

    assign map_table[entry*10 +: 10] = entry_data;
  end

  for (genvar entry = 0; entry < 24; entry++) begin : g_gamma
    logic        entry_clk;
    logic [22:0] entry_data;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (!packet_abort && commit_type == GAMMA && commit_ok && staged[entry]),
      .test_enable (scan_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= {9'd64, 14'(2048 * (entry % 8))};
      end else begin
        entry_data <= {staging[entry][24:16], staging[entry][13:0]};
      end
    end

    assign gamma_table[entry*23 +: 23] = entry_data;
  end

  // the stream-loss timeout, loaded by the sequencer with the brightness
  assign settings_load = !packet_abort && (commit_type == SCAN);
  assign settings_high = staging[0][15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      brightness    <= 7'd64;
      blank_request <= 1'b1;
    end else if (!packet_abort) begin
      if (commit_type == SCAN) begin
        brightness <= staging[0][6:0];
      end
      if (commit_type == DISPLAY) begin
        blank_request <= argument[0];
      end
    end
  end

endmodule
