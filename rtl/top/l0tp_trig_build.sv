// Trigger word assembly, choke suppression and the top's word counters.
module l0tp_trig_build (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [5:0]  in_bin,
  input  logic [25:0] in_frame,
  input  logic [7:0]  in_fine,
  input  logic [3:0]  in_link,
  input  logic [25:0] in_base,
  input  logic [15:0] fired,
  input  logic        status_valid,
  input  logic [63:0] status_word,
  input  logic        trig_choke,
  output logic        word_valid,
  output logic [63:0] word,
  output logic        snap,
  input  logic        counters_clear,
  output logic [15:0] choked_count,
  output logic [15:0] triggers_count
);

  import l0tp_pkg::*;

  logic        choke_q;
  logic        physics;
  logic        queued;
  logic        choked;
  logic        burst_start;
  logic        burst_end;
  logic [31:0] timestamp;
  logic [15:0] burst_number;

  // CHOKE INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choke_q <= 1'b0;
    end else begin
      choke_q <= trig_choke;
    end
  end

  // WORD KINDS
  assign physics = in_valid & (in_kind == 2'd0) & (|fired);
  assign queued = physics & ~choke_q;
  assign choked = physics & choke_q;
  assign burst_start = in_valid & (in_kind == 2'd1);
  assign burst_end = in_valid & (in_kind == 2'd2);
  assign snap = burst_end;

  // EXTERNAL TIMESTAMP
  // The mask stage gives the bin's internal frame and the base of its mapping
  assign timestamp = {in_frame - in_base, in_bin};

  // WORD REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
      burst_number <= '0;
    end else begin
      word_valid <= queued | burst_start | burst_end | status_valid;
      if (status_valid) begin
        word <= status_word;
      end else if (burst_start) begin
        word <= {KIND_BURST_START, 12'd0, burst_number + 16'd1, timestamp};
        burst_number <= burst_number + 16'd1;
      end else if (burst_end) begin
        word <= {KIND_BURST_END, 12'd0, burst_number, timestamp};
      end else begin
        word <= {KIND_PHYSICS, fired, in_link, in_fine, timestamp};
      end
    end
  end

  // COUNTERS
  // No physics word is built from the burst end until the last status word,
  // so the counters hold their burst values while the status words read
  // them and restart after the last one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choked_count <= '0;
      triggers_count <= '0;
    end else if (counters_clear) begin
      choked_count <= '0;
      triggers_count <= '0;
    end else begin
      if (choked & (choked_count != 16'hffff)) begin
        choked_count <= choked_count + 16'd1;
      end
      if (queued & (triggers_count != 16'hffff)) begin
        triggers_count <= triggers_count + 16'd1;
      end
    end
  end

  // CHECKS
  // Checks start one cycle after reset, when the partitions' outputs are known
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // The status hold keeps search results away while status words run
  assert property (@(posedge clk) disable iff (!checking) !(status_valid & in_valid));

  // Between a burst end and its last status word no physics word is counted
  logic counters_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counters_held <= 1'b0;
    end else if (burst_end) begin
      counters_held <= 1'b1;
    end else if (counters_clear) begin
      counters_held <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (!checking) !(counters_held & physics));

endmodule
