// Bin writes waiting for the time buffer port.
module l0tp_write_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push_valid,
  input  logic [8:0]  push_row,
  input  logic        push_half,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [8:0]  head_row,
  output logic        head_half,
  output logic [31:0] head_data,
  input  logic [8:0]  scan_row,
  input  logic [3:0]  scan_gen,
  output logic        scan_blocked, // a queued write is for the scan's row
  input  logic        probe_valid,
  input  logic [8:0]  probe_row,
  input  logic [3:0]  probe_gen
);

  localparam int INDEX_W = $clog2(DEPTH);

  // STORAGE
  logic [8:0]  entry_row [DEPTH];
  logic        entry_half [DEPTH];
  logic [31:0] entry_data [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0]   count;

  logic [INDEX_W-1:0] write_step;
  logic [INDEX_W-1:0] read_step;
  logic               take;

  assign take = pop && head_valid;
  assign write_step = write_index == INDEX_W'(DEPTH - 1) ? '0 : write_index + 1'b1;
  assign read_step = read_index == INDEX_W'(DEPTH - 1) ? '0 : read_index + 1'b1;
  assign head_valid = count != '0;

  // Each entry sits behind its own clock gate, open for a push into it
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [8:0]  row;
    logic        half;
    logic [31:0] data;

    l0tp_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_valid && write_index == INDEX_W'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= push_row;
      half <= push_half;
      data <= push_data;
    end

    assign entry_row[i] = row;
    assign entry_half[i] = half;
    assign entry_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push_valid) begin
        write_index <= write_step;
      end
      if (take) begin
        read_index <= read_step;
      end
      count <= count + (INDEX_W + 1)'(push_valid) - (INDEX_W + 1)'(take);
    end
  end

  always_comb begin
    head_row = '0;
    head_half = 1'b0;
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == INDEX_W'(i)) begin
        head_row = entry_row[i];
        head_half = entry_half[i];
        head_data = entry_data[i];
      end
    end
  end

  // SCAN GUARD
  // The frontier does not wait for queued writes, so the scan must not read
  // a row while a write of that row and generation is queued.
  logic [DEPTH-1:0] entry_used;
  logic [DEPTH-1:0] entry_blocks;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_used[i] = (INDEX_W + 1)'((i + DEPTH - int'(read_index)) % DEPTH) < count;
      entry_blocks[i] = entry_used[i] && entry_row[i] == scan_row && entry_data[i][3:0] == scan_gen;
    end
  end

  assign scan_blocked = entry_blocks != '0;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && !take && count == (INDEX_W + 1)'(DEPTH)))
        else $error("write queue overflow");
    end
  end

  // A read must never meet a queued write of the same frame and row.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst_n && probe_valid && entry_used[i]) begin
        assert (!(entry_row[i] == probe_row && entry_data[i][3:0] == probe_gen))
          else $error("read of row %0d before its queued write", probe_row);
      end
    end
  end

endmodule
