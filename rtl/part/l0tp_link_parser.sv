// Link word register with the tag check.
module l0tp_link_parser #(
  parameter int TRACK_SLOTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [3:0]  in_tag,
  input  logic [31:0] in_data,
  output logic        head_valid,       // word with a tag in range, this cycle
  output logic        head_count_zero,  // header count field is zero
  output logic [31:0] word_data,        // held until the next word
  output logic        tag_error
);

  logic tag_in_range;

  assign tag_in_range = in_tag < 4'(TRACK_SLOTS);
  assign head_valid = enable && in_valid && tag_in_range;
  assign head_count_zero = in_data[15:0] == 16'd0;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= enable && in_valid && !tag_in_range;
    end
  end

  // WORD FIELDS
  // The word is held until the next one, so the table reads its fields in
  // the two cycles after its arrival.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      word_data <= in_data;
    end
  end

endmodule
