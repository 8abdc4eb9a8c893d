// Trigger word queue: 512-word SRAM FIFO, bypass, read capture and two-entry output stage.
module l0tp_trig_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,           // synchronized core reset, for trig_valid
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic [9:0]  level,
  output logic        holding,
  output logic        trig_valid,
  output logic [63:0] trig_data,
  input  logic        trig_ready
);

  // SRAM side
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  stored;              // words in the SRAM
  logic        read_pending;        // SRAM output valid this cycle
  logic [63:0] sram_rdata;

  // Read capture, two registers taken in turn
  logic [1:0]  capture_valid;
  logic        capture_write;       // register that takes the next read
  logic        capture_read;        // register that holds the oldest word
  logic [1:0][63:0] capture_data;

  // Output stage
  logic        tail_valid;
  logic [63:0] tail_data;

  // ROUTING OF THE INPUT WORD
  // A word goes straight to the output stage only while nothing is stored
  // or on its way out of the SRAM, so the order is kept.
  logic sram_busy;
  logic out_room;
  logic in_to_output;
  logic in_to_sram;
  logic accepted;

  assign sram_busy = (stored != 10'd0) || read_pending || (capture_valid != 2'b00);
  assign out_room = !(trig_valid && tail_valid);
  assign in_to_output = in_valid && !sram_busy && out_room;
  assign in_to_sram = in_valid && !in_to_output && (stored != 10'd512);
  assign accepted = in_to_output || in_to_sram;

  // SRAM READ
  // A read is issued only while the output stage, the capture registers and
  // the read on its way hold at most three words, so its word finds a free
  // capture register even if no word is taken meanwhile. Four places keep
  // one read a cycle going. The read also waits for a cycle without a write.
  logic [2:0] committed;
  logic       sram_read;

  assign committed = {2'd0, trig_valid} + {2'd0, tail_valid} + {2'd0, read_pending} + {2'd0, capture_valid[0]} + {2'd0, capture_valid[1]};
  assign sram_read = !in_to_sram && (stored != 10'd0) && (committed < 3'd4);

  l0tp_sram_512x64 u_sram (
    .clk    (clk),
    .enable (in_to_sram || sram_read),
    .write  (in_to_sram),
    .addr   (in_to_sram ? write_pointer : read_pointer),
    .wdata  (in_data),
    .wmask  ({64{1'b1}}),
    .rdata  (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      if (in_to_sram) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (sram_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      stored <= stored + {9'd0, in_to_sram} - {9'd0, sram_read};
      read_pending <= sram_read;
    end
  end

  // READ DATA CAPTURE
  // The SRAM output arrives late in the cycle, so it goes straight into
  // these flops with no mux in front. Each register has its own clock gate
  // in place of an enable.
  logic        capture_take;
  logic [1:0]  capture_load;
  logic [1:0]  capture_clock;

  assign capture_take = (capture_valid != 2'b00) && out_room;
  assign capture_load = read_pending ? (capture_write ? 2'b10 : 2'b01) : 2'b00;

  for (genvar i = 0; i < 2; i++) begin : g_capture
    l0tp_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_load[i]),
      .test_mode (test_mode),
      .gated_clk (capture_clock[i])
    );

    logic [63:0] data;

    always_ff @(posedge capture_clock[i]) begin
      data <= sram_rdata;
    end

    assign capture_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_write <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (capture_load[i]) begin
          capture_valid[i] <= 1'b1;
        end else if (capture_take && (capture_read == 1'(i))) begin
          capture_valid[i] <= 1'b0;
        end
      end
      if (read_pending) begin
        capture_write <= ~capture_write;
      end
      if (capture_take) begin
        capture_read <= ~capture_read;
      end
    end
  end

  // FEED INTO THE OUTPUT STAGE
  logic        feed_push;
  logic [63:0] feed_data;

  assign feed_push = capture_take || in_to_output;
  assign feed_data = (capture_valid != 2'b00) ? capture_data[capture_read] : in_data;

  // OUTPUT STAGE
  // trig_ready arrives late, so it reaches only the enables of these flops.
  // Every other decision uses registered state.
  logic head_load;

  assign head_load = !trig_valid || trig_ready;

  // trig_valid also takes the synchronized core reset asynchronously, so the
  // receiver sees it low from the reset assertion on, an edge before the
  // registered reset clears the rest of the FIFO.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      trig_valid <= 1'b0;
    end else if (!rst_n) begin
      trig_valid <= 1'b0;
    end else if (head_load) begin
      trig_valid <= tail_valid || feed_push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      trig_data <= tail_valid ? tail_data : feed_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= !trig_ready && (tail_valid || (trig_valid && feed_push));
    end
  end

  always_ff @(posedge clk) begin
    if (trig_valid && !tail_valid) begin
      tail_data <= feed_data;
    end
  end

  // LEVEL
  // Every word held anywhere in the FIFO, from registered state only
  assign level = stored + {7'd0, committed};
  assign holding = stored != 10'd0;

  // CHECKS
  a_no_loss : assert property (@(posedge clk) disable iff (!rst_n) (in_valid && (level < 10'd512)) |-> accepted);
  a_capture_room : assert property (@(posedge clk) disable iff (!rst_n) read_pending |-> !capture_valid[capture_write] || (capture_take && (capture_read == capture_write)));

endmodule
