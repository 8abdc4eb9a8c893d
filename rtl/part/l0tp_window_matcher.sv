// Window reads around each search, giving the ID OR and the hit sum.
module l0tp_window_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        cfg_window,
  input  logic        srch_valid,
  input  logic [13:0] srch_bin,      // low bits: row, half and generation
  output logic        window_valid,
  output logic [8:0]  window_row,
  output logic [3:0]  window_gen,
  output logic        window_busy,
  input  logic [63:0] read_data,
  output logic        res_valid,
  output logic [15:0] res_id,
  output logic [5:0]  res_hits
);

  // FIRST READ
  logic [13:0] low_bin;
  logic [13:0] high_bin;

  assign low_bin = srch_bin - {13'd0, cfg_window};
  assign high_bin = srch_bin + {13'd0, cfg_window};

  // SECOND READ
  logic        read1_valid;
  logic        read1_window;
  logic [13:0] read1_low;
  logic [13:0] read1_high;
  logic        same_row;

  assign same_row = read1_low[9:1] == read1_high[9:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
    end else begin
      read1_valid <= srch_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_window <= cfg_window;
    read1_low <= low_bin;
    read1_high <= high_bin;
  end

  assign window_valid = srch_valid || read1_valid;
  assign window_row = read1_valid ? read1_high[9:1] : low_bin[9:1];
  assign window_gen = read1_valid ? read1_high[13:10] : low_bin[13:10];
  assign window_busy = window_valid;

  // HALVES IN THE WINDOW
  // Half enables of both rows, high and low
  logic [1:0]  stage_valid;
  logic [1:0]  row0_use [2];
  logic [1:0]  row1_use [3];
  logic [3:0]  row0_gen [2];
  logic [3:0]  row1_gen [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], read1_valid};
    end
  end

  always_ff @(posedge clk) begin
    row0_use[0] <= {2{read1_valid && enable}} & {read1_low[0] || read1_window, !read1_low[0]};
    row1_use[0] <= {2{read1_valid && enable && !same_row}} & {read1_high[0], 1'b1};
    row0_gen[0] <= read1_low[13:10];
    row1_gen[0] <= read1_high[13:10];
    row0_use[1] <= row0_use[0];
    row0_gen[1] <= row0_gen[0];
    for (int s = 1; s < 3; s++) begin
      row1_use[s] <= row1_use[s - 1];
      row1_gen[s] <= row1_gen[s - 1];
    end
  end

  // ENTRY DECODE
  function automatic logic entry_hit(input logic [3:0] hits, input logic [3:0] entry_gen, input logic [3:0] gen, input logic use_half);
    return use_half && hits != 4'd0 && entry_gen == gen;
  endfunction

  // FIRST ROW PARTIAL
  logic        partial_valid;
  logic [15:0] partial_id;
  logic [4:0]  partial_hits;
  logic        hit0_low;
  logic        hit0_high;

  assign hit0_low = entry_hit(read_data[15:12], read_data[3:0], row0_gen[1], row0_use[1][0]);
  assign hit0_high = entry_hit(read_data[47:44], read_data[35:32], row0_gen[1], row0_use[1][1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_id <= '0;
      partial_hits <= '0;
    end else begin
      partial_valid <= stage_valid[1];
      partial_id <= ({16{hit0_low}} & read_data[31:16]) | ({16{hit0_high}} & read_data[63:48]);
      partial_hits <= {1'b0, {4{hit0_low}} & read_data[15:12]} + {1'b0, {4{hit0_high}} & read_data[47:44]};
    end
  end

  // RESULT
  logic hit1_low;
  logic hit1_high;

  assign hit1_low = entry_hit(read_data[15:12], read_data[3:0], row1_gen[2], row1_use[2][0]);
  assign hit1_high = entry_hit(read_data[47:44], read_data[35:32], row1_gen[2], row1_use[2][1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_id <= '0;
      res_hits <= '0;
    end else begin
      res_valid <= partial_valid;
      res_id <= partial_id | ({16{hit1_low}} & read_data[31:16]) | ({16{hit1_high}} & read_data[63:48]);
      res_hits <= {1'b0, partial_hits} + {2'd0, {4{hit1_low}} & read_data[15:12]} + {2'd0, {4{hit1_high}} & read_data[47:44]};
    end
  end

endmodule
