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
  logic [13:1] low_bin;          // bin bits 13:1 of r - W

  assign low_bin = srch_bin[13:1] - {12'd0, cfg_window && !srch_bin[0]};

  // SECOND READ
  // The search bin and W are held until the next search, at least four
  // cycles later, so both window edges and the half enables are formed from
  // them again in each stage.
  logic        read1_valid;
  logic        read1_window;
  logic [13:0] read1_bin;
  logic [13:0] read1_low;
  logic [13:0] read1_high;
  logic        same_row;

  assign read1_low = read1_bin - {13'd0, read1_window};
  assign read1_high = read1_bin + {13'd0, read1_window};

  assign same_row = read1_low[9:1] == read1_high[9:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
    end else begin
      read1_valid <= srch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (srch_valid) begin
      read1_window <= cfg_window;
      read1_bin <= srch_bin;
    end
  end

  assign window_valid = srch_valid || read1_valid;
  assign window_row = read1_valid ? read1_high[9:1] : low_bin[9:1];
  assign window_gen = read1_valid ? read1_high[13:10] : low_bin[13:10];
  assign window_busy = window_valid;

  // HALVES IN THE WINDOW
  // Half enables of both rows, high and low
  logic [1:0]  stage_valid;
  logic        partial_valid;
  logic [1:0]  row0_use;
  logic [1:0]  row1_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], read1_valid};
    end
  end

  assign row0_use = {2{stage_valid[1] && enable}} & {read1_low[0] || read1_window, !read1_low[0]};
  assign row1_use = {2{partial_valid && enable && !same_row}} & {read1_high[0], 1'b1};

  // ENTRY DECODE
  function automatic logic entry_hit(input logic [3:0] hits, input logic [3:0] entry_gen, input logic [3:0] gen, input logic use_half);
    return use_half && hits != 4'd0 && entry_gen == gen;
  endfunction

  // FIRST ROW PARTIAL
  logic [15:0] partial_id;
  logic [4:0]  partial_hits;
  logic        hit0_low;
  logic        hit0_high;

  assign hit0_low = entry_hit(read_data[15:12], read_data[3:0], read1_low[13:10], row0_use[0]);
  assign hit0_high = entry_hit(read_data[47:44], read_data[35:32], read1_low[13:10], row0_use[1]);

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

  assign hit1_low = entry_hit(read_data[15:12], read_data[3:0], read1_high[13:10], row1_use[0]);
  assign hit1_high = entry_hit(read_data[47:44], read_data[35:32], read1_high[13:10], row1_use[1]);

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
