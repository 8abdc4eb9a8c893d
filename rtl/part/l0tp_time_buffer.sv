// Time buffer SRAM with its port schedule, clear after reset and scrub.
module l0tp_time_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic        scrub_enable,
  input  logic [3:0]  search_index,   // row index of the search frame
  input  logic        live_full,      // frames from the search frame up to next cover every index

  // REQUESTS
  input  logic        window_valid,
  input  logic [8:0]  window_row,
  input  logic        write_valid,
  input  logic [8:0]  write_row,
  input  logic        write_half,
  input  logic [31:0] write_data,
  output logic        write_pop,
  input  logic        scan_valid,
  input  logic [8:0]  scan_row,
  output logic        scan_grant,

  output logic [63:0] read_data,
  output logic        clear_done
);

  // PORT REGISTERS
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_addr;
  logic [31:0] memory_entry;
  logic [1:0]  memory_halves;   // bit mask of the high and low entry
  logic [63:0] memory_rdata;

  // SCRUB AND CLEAR
  // The scrub works on the row index of the frame retired last, which no
  // frame from the search frame up to next shares unless that range covers
  // all sixteen indices. Each index keeps its own row count, so every turn
  // continues where the index's last turn stopped. A turn ends after all
  // 32 rows, and the reserved slots then go back to the scan.
  logic [8:0]  clear_row;
  logic [2:0]  scan_slot;
  logic [3:0]  scrub_index;
  logic [4:0]  scrub_count [16];
  logic [4:0]  scrub_offset;
  logic [8:0]  scrub_row;
  logic        scrub_safe;
  logic        scrub_reserved;
  logic [3:0]  turn_index;
  logic [5:0]  turn_rows;

  assign scrub_index = search_index - 4'd1;
  assign scrub_safe = scrub_enable && !live_full && !turn_rows[5];
  assign scrub_reserved = phase == 2'd3 && scan_slot == 3'd7;

  always_comb begin
    scrub_offset = '0;
    for (int i = 0; i < 16; i++) begin
      if (scrub_index == 4'(i)) begin
        scrub_offset = scrub_count[i];
      end
    end
  end

  assign scrub_row = clear_done ? {scrub_index, scrub_offset} : clear_row;

  // SCHEDULE
  logic use_window;
  logic use_write;
  logic use_scan;
  logic use_scrub;

  always_comb begin
    use_window = 1'b0;
    use_write = 1'b0;
    use_scan = 1'b0;
    use_scrub = 1'b0;
    if (clear_done) begin
      case (phase)
        2'd0: begin
          if (window_valid) begin
            use_window = 1'b1;
          end else if (write_valid) begin
            use_write = 1'b1;
          end else begin
            use_scrub = scrub_safe;
          end
        end
        2'd1: begin
          if (window_valid) begin
            use_window = 1'b1;
          end else if (write_valid) begin
            use_write = 1'b1;
          end else if (scan_valid) begin
            use_scan = 1'b1;
          end else begin
            use_scrub = scrub_safe;
          end
        end
        2'd2: begin
          if (write_valid) begin
            use_write = 1'b1;
          end else begin
            use_scrub = scrub_safe;
          end
        end
        default: begin
          if (scrub_reserved && scrub_safe) begin
            use_scrub = 1'b1;
          end else if (scan_valid) begin
            use_scan = 1'b1;
          end else if (write_valid) begin
            use_write = 1'b1;
          end else begin
            use_scrub = scrub_safe;
          end
        end
      endcase
    end
  end

  assign write_pop = use_write;
  assign scan_grant = use_scan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      turn_index <= '0;
      turn_rows <= '0;
      for (int i = 0; i < 16; i++) begin
        scrub_count[i] <= '0;
      end
      scan_slot <= '0;
      clear_done <= 1'b0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      if (phase == 2'd3) begin
        scan_slot <= scan_slot + 3'd1;
      end
      if (!clear_done) begin
        clear_row <= clear_row + 9'd1;
      end
      turn_index <= scrub_index;
      if (turn_index != scrub_index) begin
        turn_rows <= '0;
      end else if (use_scrub) begin
        turn_rows <= turn_rows + 6'd1;
      end
      for (int i = 0; i < 16; i++) begin
        if (use_scrub && scrub_index == 4'(i)) begin
          scrub_count[i] <= scrub_offset + 5'd1;
        end
      end
      if (!clear_done && clear_row == 9'd511) begin
        clear_done <= 1'b1;
      end
      memory_enable <= !clear_done || use_window || use_write || use_scan || use_scrub;
      memory_write <= !clear_done || use_write || use_scrub;
    end
  end

  // A bin write sets one half of the row through the bit mask. A clear or
  // scrub writes zeros to both halves.
  always_ff @(posedge clk) begin
    memory_addr <= scrub_row;
    memory_entry <= '0;
    memory_halves <= 2'b11;
    if (use_window) begin
      memory_addr <= window_row;
    end else if (use_scan) begin
      memory_addr <= scan_row;
    end else if (use_write) begin
      memory_addr <= write_row;
      memory_entry <= write_data;
      memory_halves <= {write_half, !write_half};
    end
  end

  // MEMORY
  l0tp_sram_512x64 u_sram (
    .clk    (clk),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_addr),
    .wdata  ({memory_entry, memory_entry}),
    .wmask  ({{32{memory_halves[1]}}, {32{memory_halves[0]}}}),
    .rdata  (memory_rdata)
  );

  // The macro's clock-to-output leaves no time for logic, so every data
  // bit goes straight into its capture flop.
  always_ff @(posedge clk) begin
    read_data <= memory_rdata;
  end

endmodule
