// Trigger word queue: 512-word SRAM FIFO, bypass, prefetch and two-entry output stage.
module l0tp_trig_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic [9:0]  level,
  output logic        trig_valid,
  output logic [63:0] trig_data,
  input  logic        trig_ready
);

  localparam int PREFETCH = 3;

  // SRAM side
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  stored;              // words in the SRAM
  logic        read_pending;        // SRAM output valid this cycle
  logic        capture_valid;
  logic [63:0] capture_data;
  logic [63:0] sram_rdata;

  // Prefetch queue, entry 0 is the oldest
  logic [63:0] prefetch_data [PREFETCH];
  logic [1:0]  prefetch_count;

  // Output stage
  logic        tail_valid;
  logic [63:0] tail_data;
  logic        popped;              // registered trig_ready and trig_valid

  // ROUTING OF THE INPUT WORD
  logic far_empty;
  logic out_room;
  logic in_to_output;
  logic in_to_prefetch;
  logic in_to_sram;
  logic accepted;

  assign far_empty = (stored == 10'd0) && !read_pending && !capture_valid;
  assign out_room = !(trig_valid && tail_valid);
  assign in_to_output = in_valid && far_empty && (prefetch_count == 2'd0) && out_room;
  assign in_to_prefetch = in_valid && far_empty && !in_to_output && (prefetch_count != 2'd3);
  assign in_to_sram = in_valid && !in_to_output && !in_to_prefetch && (stored != 10'd512);
  assign accepted = in_to_output || in_to_prefetch || in_to_sram;

  // SRAM READ
  // The read waits for a cycle without a write. It is issued only while the
  // prefetch queue can take every word in flight, because the capture flop
  // has no enable.
  logic [1:0] in_flight;
  logic       sram_read;

  assign in_flight = {1'b0, read_pending} + {1'b0, capture_valid};
  assign sram_read = !in_to_sram && (stored != 10'd0) && ({1'b0, prefetch_count} + {1'b0, in_flight} < 3'd3);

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
      capture_valid <= 1'b0;
    end else begin
      if (in_to_sram) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (sram_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      stored <= stored + {9'd0, in_to_sram} - {9'd0, sram_read};
      read_pending <= sram_read;
      capture_valid <= read_pending;
    end
  end

  // READ DATA CAPTURE
  // The SRAM output arrives late in the cycle, so it goes straight into this
  // flop with no mux or enable in front.
  always_ff @(posedge clk) begin
    capture_data <= sram_rdata;
  end

  // FEED INTO THE OUTPUT STAGE
  logic        feed_valid;
  logic [63:0] feed_data;
  logic        feed_push;

  always_comb begin
    if (prefetch_count != 2'd0) begin
      feed_data = prefetch_data[0];
    end else if (capture_valid) begin
      feed_data = capture_data;
    end else begin
      feed_data = in_data;
    end
  end

  assign feed_valid = (prefetch_count != 2'd0) || capture_valid || in_to_output;
  assign feed_push = feed_valid && out_room;

  // PREFETCH QUEUE
  logic        prefetch_pop;
  logic        prefetch_push;
  logic [63:0] push_data;
  logic [1:0]  count_after_pop;

  assign prefetch_pop = (prefetch_count != 2'd0) && out_room;
  assign prefetch_push = (capture_valid && !((prefetch_count == 2'd0) && out_room)) || in_to_prefetch;
  assign push_data = capture_valid ? capture_data : in_data;
  assign count_after_pop = prefetch_count - {1'b0, prefetch_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= count_after_pop + {1'b0, prefetch_push};
    end
  end

  for (genvar i = 0; i < PREFETCH; i++) begin : g_prefetch
    logic [63:0] shifted;

    if (i < PREFETCH - 1) begin : g_shift
      assign shifted = prefetch_data[i + 1];
    end else begin : g_last
      assign shifted = prefetch_data[i];
    end

    always_ff @(posedge clk) begin
      if (prefetch_push && (count_after_pop == 2'(i))) begin
        prefetch_data[i] <= push_data;
      end else if (prefetch_pop) begin
        prefetch_data[i] <= shifted;
      end
    end
  end

  // OUTPUT STAGE
  // trig_ready arrives late, so it reaches only the enables of these flops
  // and the popped register. Every other decision uses registered state.
  logic head_load;

  assign head_load = !trig_valid || trig_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
  // A taken word is counted one cycle late through the popped register, so
  // the level can read one word high but never low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
      level <= '0;
    end else begin
      popped <= trig_valid && trig_ready;
      level <= level + {9'd0, accepted} - {9'd0, popped};
    end
  end

  // CHECKS
  a_no_loss : assert property (@(posedge clk) disable iff (!rst_n) (in_valid && (level < 10'd512)) |-> accepted);
  a_prefetch_room : assert property (@(posedge clk) disable iff (!rst_n) prefetch_push |-> (count_after_pop != 2'd3));
  a_output_room : assert property (@(posedge clk) disable iff (!rst_n) (trig_valid && tail_valid) |-> !feed_push);

endmodule
