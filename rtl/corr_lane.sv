module corr_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [551:0]  gamma_table,
  input  logic [7:0]    pixel,
  input  logic [1:0]    color,
  input  logic [9:0]    row_gain,
  input  logic [29:0]   column_gain,
  output logic [13:0]   value
);

  logic [4:0]  entry;
  logic [22:0] segment;
  logic [13:0] base_1;
  logic [8:0]  slope_1;
  logic [4:0]  offset_1;
  logic [1:0]  color_1;
  logic [9:0]  row_gain_1;
  logic [14:0] gamma_sum;
  logic [13:0] gamma_2;
  logic [1:0]  color_2;
  logic [9:0]  row_gain_2;
  logic [18:0] row_low_3;
  logic [18:0] row_high_3;
  logic [1:0]  color_3;
  logic [23:0] product_4;
  logic [9:0]  column_gain_3;
  logic [9:0]  gain_4;
  logic [23:0] column_low_5;
  logic [28:0] column_high_5;
  logic [16:0] scaled;

  // gamma segment lookup
  assign entry = {color, 3'b000} + {2'b00, pixel[7:5]};

  always_comb begin
    segment = '0;
    for (int index = 0; index < 24; index++) begin
      if (entry == 5'(index)) begin
        segment = gamma_table[23*index +: 23];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_1 <= '0;
      slope_1 <= '0;
      offset_1 <= '0;
      color_1 <= '0;
      row_gain_1 <= '0;
    end else begin
      base_1 <= segment[13:0];
      slope_1 <= segment[22:14];
      offset_1 <= pixel[4:0];
      color_1 <= color;
      row_gain_1 <= row_gain;
    end
  end

  // gamma with clamp
  assign gamma_sum = 15'(base_1) + 15'(slope_1) * 15'(offset_1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma_2 <= '0;
      color_2 <= '0;
      row_gain_2 <= '0;
    end else begin
      gamma_2 <= gamma_sum[14] ? 14'h3fff : gamma_sum[13:0];
      color_2 <= color_1;
      row_gain_2 <= row_gain_1;
    end
  end

  // row gain product, split by gain digit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_low_3 <= '0;
      row_high_3 <= '0;
      color_3 <= '0;
    end else begin
      row_low_3 <= 19'(gamma_2) * 19'(row_gain_2[4:0]);
      row_high_3 <= 19'(gamma_2) * 19'(row_gain_2[9:5]);
      color_3 <= color_2;
    end
  end

  // column gain of the value's color
  always_comb begin
    case (color_3)
      2'd0: column_gain_3 = column_gain[9:0];
      2'd1: column_gain_3 = column_gain[19:10];
      default: column_gain_3 = column_gain[29:20];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_4 <= '0;
      gain_4 <= '0;
    end else begin
      product_4 <= 24'(row_low_3) + {row_high_3, 5'd0};
      gain_4 <= column_gain_3;
    end
  end

  // column gain product, split the same way; the low five bits of the product never carry into the bits kept after the shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_low_5 <= '0;
      column_high_5 <= '0;
    end else begin
      column_low_5 <= 24'((29'(product_4) * 29'(gain_4[4:0])) >> 5);
      column_high_5 <= 29'(product_4) * 29'(gain_4[9:5]);
    end
  end

  // shift by 18 and clamp
  assign scaled = 17'((30'(column_low_5) + 30'(column_high_5)) >> 13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= (scaled[16:14] != 3'd0) ? 14'h3fff : scaled[13:0];
    end
  end

endmodule
