`timescale 1ns / 1ps

module reset_known_tb;

  localparam real CORE_PERIOD = 8.0;
  localparam real EXP_PERIOD = 24.95;
  localparam int CORE_RESET_CYCLES = 16;   // the specification's minimum lengths
  localparam int EXP_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 2000;
  localparam int LINK_START = 650;          // after the buffer clear and the start window
  localparam int FRAME_CYCLES = 64;         // exp_clk cycles a frame

  // PORTS
  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          exp_clk = 1'b0;
  logic          exp_rst_n = 1'b0;
  logic          exp_ts_reset = 1'b0;
  logic          exp_burst_start = 1'b0;
  logic          exp_burst_end = 1'b0;
  logic [11:0]   link_valid = '0;
  logic [11:0]   link_sop = '0;
  logic [11:0]   link_eop = '0;
  logic [47:0]   link_tag = '0;
  logic [383:0]  link_data = '0;
  logic          trig_valid;
  logic [63:0]   trig_data;
  logic          trig_ready = 1'b0;
  logic          trig_choke = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [8:0]    scan_in = '0;
  logic [8:0]    scan_out;

  l0tp_top dut (
    .link_valid      (link_valid),
    .link_sop        (link_sop),
    .link_eop        (link_eop),
    .link_tag        (link_tag),
    .link_data       (link_data),
    .exp_clk         (exp_clk),
    .exp_rst_n       (exp_rst_n),
    .exp_ts_reset    (exp_ts_reset),
    .exp_burst_start (exp_burst_start),
    .exp_burst_end   (exp_burst_end),
    .trig_valid      (trig_valid),
    .trig_data       (trig_data),
    .trig_ready      (trig_ready),
    .trig_choke      (trig_choke),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // The experiment clock starts at a random phase to the core clock.
  initial begin
    #($urandom_range(0, 24950) / 1000.0);
    forever #(EXP_PERIOD / 2) exp_clk = ~exp_clk;
  end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // OUTPUT CHECK
  // From the end of both resets every control output must be 0 or 1, in
  // every time step, and a word must be known while it is offered.
  bit checking = 1'b0;
  int unknown = 0;
  int samples = 0;
  int words = 0;
  realtime last_unknown;
  logic [9:0] unknown_outputs = '0;        // {trig_valid, scan_out}, each one ever unknown

  task automatic report_unknown(string where);
    unknown++;
    last_unknown = $realtime;
    for (int b = 0; b < 10; b++) begin
      if ($isunknown({trig_valid, scan_out}[b])) begin
        unknown_outputs[b] = 1'b1;
      end
    end
    if (unknown <= 10) begin
      $display("%t: %s: trig_valid %b scan_out %b trig_data %h", $time, where, trig_valid, scan_out,
               trig_data);
    end
  endtask

  always @(trig_valid or scan_out) begin
    if (checking && $isunknown({trig_valid, scan_out})) begin
      report_unknown("control output unknown");
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({trig_valid, scan_out})) begin
        report_unknown("control output unknown");
      end else if (trig_valid && $isunknown(trig_data)) begin
        report_unknown("offered word unknown");
      end
    end
  end

  int kinds [4];

  always @(posedge core_clk) begin
    if (checking && trig_valid === 1'b1 && trig_ready === 1'b1) begin
      words++;
      if (trig_data[63:60] < 4) begin
        kinds[trig_data[63:60]]++;
      end
    end
  end

  // CORE-SIDE INPUTS
  // Inputs are random but known. Each link sends at most one word in four
  // cycles, and trig_ready and trig_choke change at random.
  int core_cycle = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    trig_ready <= ($urandom_range(0, 3) != 0);
    trig_choke <= ($urandom_range(0, 63) == 0);
    scan_in <= 9'($urandom);
  end

  // EXPERIMENT TIME
  // The bench counts exp_clk cycles from its own timestamp reset to name the
  // current frame in the packets it sends.
  int exp_cycle = 0;
  int exp_time = -1;

  always @(posedge exp_clk) begin
    exp_cycle++;
    if (exp_ts_reset) begin
      exp_time <= 0;
    end else if (exp_time >= 0) begin
      exp_time <= exp_time + 1;
    end
  end

  task automatic exp_pulse(ref logic event_port);
    @(negedge exp_clk);
    event_port = 1'b1;
    @(negedge exp_clk);
    event_port = 1'b0;
  endtask

  // LINK WORDS
  task automatic link_word(input int cycle_gap, input logic [11:0] sop, input logic [11:0] eop,
                           input logic [31:0] data [12]);
    @(negedge core_clk);
    for (int l = 0; l < 12; l++) begin
      link_data[32*l +: 32] = data[l];
      link_tag[4*l +: 4] = 4'd0;
    end
    link_valid = '1;
    link_sop = sop;
    link_eop = eop;
    @(negedge core_clk);
    link_valid = '0;
    link_sop = 12'($urandom);
    link_eop = 12'($urandom);
    link_tag = {$urandom, 16'($urandom)};
    for (int l = 0; l < 12; l++) begin
      link_data[32*l +: 32] = $urandom;
    end
    repeat (cycle_gap - 2) @(negedge core_clk);
  endtask

  // Link 0 writes REF_LINKS to link 0 and enables mask 0, which has no
  // condition, so every search gives a physics word.
  task automatic send_config();
    logic [31:0] data [12];
    for (int l = 0; l < 12; l++) data[l] = 32'd0;
    link_word(4, 12'h001, 12'h000, data);
    data[0] = {4'h1, 12'h000, 16'd2};
    link_word(4, 12'h000, 12'h000, data);
    data[0] = {16'h0001, 16'h0001};
    link_word(4, 12'h000, 12'h000, data);
    data[0] = {16'h0002, 16'h0001};
    link_word(4, 12'h000, 12'h001, data);
  endtask

  // One packet a link for the given frame: two primitives at bins 5 and 40.
  task automatic send_frame(input int frame);
    logic [31:0] data [12];
    for (int l = 0; l < 12; l++) data[l] = 32'(frame * 64);
    link_word(4, 12'hfff, 12'h000, data);
    for (int l = 0; l < 12; l++) data[l] = {4'h0, 12'h000, 16'd2};
    link_word(4, 12'h000, 12'h000, data);
    for (int l = 0; l < 12; l++) data[l] = {16'(1 << l), 8'd5, 8'($urandom)};
    link_word(4, 12'h000, 12'h000, data);
    for (int l = 0; l < 12; l++) data[l] = {16'(1 << l), 8'd40, 8'($urandom)};
    link_word(4, 12'h000, 12'hfff, data);
  endtask

  // SEQUENCE
  initial begin
    int released;

    $timeformat(-9, 1, " ns", 0);

    // Both resets together at their minimum lengths, released in a random order
    fork
      begin
        repeat (EXP_RESET_CYCLES) @(posedge exp_clk);
        @(negedge exp_clk);
        exp_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES + $urandom_range(0, 3)) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    released = core_cycle;
    checking = 1'b1;
    $display("%t: both resets released, checking %0d core cycles", $time, CHECK_CYCLES);

    fork
      begin
        repeat (8) @(posedge exp_clk);
        exp_pulse(exp_ts_reset);
        repeat (40) @(posedge exp_clk);
        exp_pulse(exp_burst_start);
        wait (core_cycle >= released + CHECK_CYCLES - 800);
        exp_pulse(exp_burst_end);
      end
      begin
        wait (core_cycle >= released + LINK_START);
        send_config();
        while (core_cycle < released + CHECK_CYCLES - 900) begin
          int frame;
          frame = exp_time / FRAME_CYCLES;
          send_frame(frame);
          wait (exp_time / FRAME_CYCLES != frame);
        end
      end
      begin
        wait (core_cycle >= released + CHECK_CYCLES);
      end
    join_any
    wait (core_cycle >= released + CHECK_CYCLES);

    $display("%0d samples of trig_valid and scan_out, %0d words taken, %0d unknown", samples, words,
             unknown);
    $display("words by kind: %0d physics, %0d burst start, %0d burst end, %0d status", kinds[0], kinds[1],
             kinds[2], kinds[3]);
    if (unknown != 0) begin
      $display("unknown until %t, on trig_valid %b, scan_out %b", last_unknown, unknown_outputs[9],
               unknown_outputs[8:0]);
    end
    if (unknown != 0 || samples < CHECK_CYCLES) begin
      $error("RESET KNOWN FAIL");
    end else begin
      $display("RESET KNOWN PASS");
    end
    $finish;
  end

endmodule
