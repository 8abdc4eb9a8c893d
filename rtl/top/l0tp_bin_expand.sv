// Full 32-bit bin from its low bits and a reference bin near it.
module l0tp_bin_expand #(
  parameter int NEAR_W = 16
) (
  input  logic [NEAR_W-1:0] near,
  // Only the top two low bits of the reference decide the carry
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       reference,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       full
);

  logic [1:0]         near_quarter;
  logic [1:0]         reference_quarter;
  logic [31-NEAR_W:0] upper;

  // UPPER BITS
  // The bin lies within a quarter of the low range of the reference, so a
  // low part in the first quarter against a reference in the last one has
  // carried into the upper bits, and the reverse has borrowed from them.
  assign near_quarter = near[NEAR_W-1 -: 2];
  assign reference_quarter = reference[NEAR_W-1 -: 2];

  always_comb begin
    if ((near_quarter == 2'd0) && (reference_quarter == 2'd3)) begin
      upper = reference[31:NEAR_W] + 1'b1;
    end else if ((near_quarter == 2'd3) && (reference_quarter == 2'd0)) begin
      upper = reference[31:NEAR_W] - 1'b1;
    end else begin
      upper = reference[31:NEAR_W];
    end
  end

  assign full = {upper, near};

endmodule
