// Experiment clock domain: time counter, timestamp offset and burst events.
module l0tp_exp_timer #(
  parameter int NEAR_W = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ts_reset,
  input  logic              burst_start,
  input  logic              burst_end,
  output logic [31:0]       time_gray,
  output logic [31:0]       offset,
  output logic [NEAR_W-1:0] event_time,
  output logic              ts_toggle,
  output logic              start_toggle,
  output logic              end_toggle
);

  logic        ts_reset_q;
  logic        burst_start_q;
  logic        burst_end_q;
  logic [31:0] count;
  logic [31:0] count_next;
  logic [NEAR_W-1:0] time_now;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_reset_q <= 1'b0;
      burst_start_q <= 1'b0;
      burst_end_q <= 1'b0;
    end else begin
      ts_reset_q <= ts_reset;
      burst_start_q <= burst_start;
      burst_end_q <= burst_end;
    end
  end

  // FREE-RUNNING COUNTER
  // The counter is never cleared by a timestamp reset, so the Gray code
  // seen by the core changes one bit a cycle except at an experiment reset.
  assign count_next = count + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      time_gray <= '0;
    end else begin
      count <= count_next;
      time_gray <= count_next ^ (count_next >> 1);
    end
  end

  // Low bits of the time since the last timestamp reset
  assign time_now = count[NEAR_W-1:0] - offset[NEAR_W-1:0];

  // EVENTS
  // Events are at least eight cycles apart, so both burst events share one
  // time register, which holds its value until the next event. The core
  // needs only its low bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      event_time <= '0;
      ts_toggle <= 1'b0;
      start_toggle <= 1'b0;
      end_toggle <= 1'b0;
    end else begin
      if (ts_reset_q) begin
        offset <= count;
        ts_toggle <= ~ts_toggle;
      end
      if (burst_start_q || burst_end_q) begin
        event_time <= time_now;
      end
      if (burst_start_q) begin
        start_toggle <= ~start_toggle;
      end
      if (burst_end_q) begin
        end_toggle <= ~end_toggle;
      end
    end
  end

endmodule
