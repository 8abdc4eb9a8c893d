// Status words after a burst end, each counter read and cleared in turn.
module l0tp_status_seq (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            snap,
  input  logic [9:0]      fifo_level,
  input  logic            fifo_holding,
  input  logic [15:0]     choked_count,
  input  logic [15:0]     ts_reset_count,
  input  logic [15:0]     triggers_count,
  input  logic [3:0][15:0] stat_value,
  output logic [3:0]      stat_snap,
  output logic [4:0]      stat_sel,
  output logic            word_valid,
  output logic [63:0]     word,
  output logic            ts_reset_clear,
  output logic            done
);

  import l0tp_pkg::*;

  // The partition of a link word follows from its link
  typedef struct packed {
    logic       valid;
    logic       top;
    logic [3:0] link;
    logic [3:0] index;
  } status_info_t;

  logic               running;
  logic [2:0]         wait_count;
  logic               space;
  logic               issue;
  logic               top_phase;
  logic [3:0]         link_count;
  logic [3:0]         index_count;
  logic [4:0]         sel_count;
  logic [1:0]         part_count;
  status_info_t       info [5];
  status_info_t       issue_info;
  logic [1:0]         answer_part;
  logic [1:0]         word_part;
  logic [15:0]        link_value;
  logic [16:0]        sum_low;
  logic [16:0]        sum_high;
  logic [17:0]        sum_all;
  logic [15:0]        top_value;
  logic [15:0]        value;

  // SEQUENCE
  // The first select waits four cycles so that the partitions have copied
  // their counters. A word is issued only while the output FIFO has room for
  // every status word in this pipeline. While the FIFO SRAM holds words, a
  // select follows a select only after a free cycle, because a write a cycle
  // would leave its reads no port cycle, and the words waiting there would
  // stop for the whole status set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space <= 1'b0;
    end else begin
      space <= fifo_level < 10'(FIFO_DEPTH - 8);
    end
  end

  assign issue = running & (wait_count == 3'd0) & space & ~(info[0].valid & fifo_holding);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      wait_count <= '0;
      top_phase <= 1'b0;
      link_count <= '0;
      index_count <= '0;
      sel_count <= '0;
      part_count <= '0;
    end else begin
      if (snap) begin
        running <= 1'b1;
        wait_count <= 3'd4;
        top_phase <= 1'b0;
        link_count <= '0;
        index_count <= '0;
        sel_count <= '0;
        part_count <= '0;
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end else if (issue) begin
        if (top_phase) begin
          index_count <= index_count + 4'd1;
          if (index_count == 4'(TOP_COUNTERS - 1)) begin
            running <= 1'b0;
          end
        end else if (index_count == 4'(LINK_COUNTERS - 1)) begin
          index_count <= '0;
          link_count <= link_count + 4'd1;
          if (sel_count == 5'(PART_LINKS * LINK_COUNTERS - 1)) begin
            sel_count <= '0;
            part_count <= part_count + 2'd1;
          end else begin
            sel_count <= sel_count + 5'd1;
          end
          if (link_count == 4'(LINKS - 1)) begin
            top_phase <= 1'b1;
            link_count <= '0;
          end
        end else begin
          index_count <= index_count + 4'd1;
          sel_count <= sel_count + 5'd1;
        end
      end
    end
  end

  // READ AND CLEAR
  // A partition clears the counter that it is sent stat_snap for, so a link
  // counter's snap goes only to the partition that is read. The sums of
  // selects 30 and 31 take every partition's counter, and the top's own
  // counters send no snap at all.
  logic top_snap;

  assign top_snap = (index_count == 4'(TOP_REFS_DROPPED)) | (index_count == 4'(TOP_CFG_DROPPED));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_snap <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        stat_snap[p] <= issue & (top_phase ? top_snap : (part_count == 2'(p)));
      end
    end
  end

  // SELECT AND INFO PIPELINE
  // The partitions answer three cycles after the select at their ports,
  // from their own output flops, while the select's info is in the fourth
  // stage. The value of one partition and the sums are registered straight
  // from the ports then.
  always_comb begin
    issue_info.valid = issue;
    issue_info.top = top_phase;
    issue_info.link = top_phase ? 4'd0 : link_count;
    issue_info.index = index_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_sel <= '0;
      for (int s = 0; s < 5; s++) begin
        info[s] <= '0;
      end
    end else begin
      if (issue) begin
        if (!top_phase) begin
          stat_sel <= sel_count;
        end else if (index_count == 4'(TOP_REFS_DROPPED)) begin
          stat_sel <= SEL_REFS_DROPPED;
        end else begin
          stat_sel <= SEL_CFG_DROPPED;
        end
      end
      info[0] <= issue_info;
      for (int s = 1; s < 5; s++) begin
        info[s] <= info[s-1];
      end
    end
  end

  // VALUE CAPTURE
  always_ff @(posedge clk) begin
    link_value <= stat_value[answer_part];
    sum_low <= {1'b0, stat_value[0]} + {1'b0, stat_value[1]};
    sum_high <= {1'b0, stat_value[2]} + {1'b0, stat_value[3]};
  end

  assign answer_part = 2'(info[3].link / 4'd3);

  // STATUS WORD
  // The sums over the four partitions saturate at the counter width.
  assign sum_all = {1'b0, sum_low} + {1'b0, sum_high};

  always_comb begin
    case (info[4].index)
      4'(TOP_CHOKED):            top_value = choked_count;
      4'(TOP_TS_RESET_IN_BURST): top_value = ts_reset_count;
      4'(TOP_TRIGGERS):          top_value = triggers_count;
      4'(TOP_REFS_DROPPED),
      4'(TOP_CFG_DROPPED):       top_value = (sum_all[17:16] != 2'd0) ? 16'hffff : sum_all[15:0];
      default:                   top_value = '0;
    endcase
  end

  assign word_part = 2'(info[4].link / 4'd3);
  assign value = info[4].top ? top_value : link_value;
  assign word_valid = info[4].valid;
  assign word = {KIND_STATUS, info[4].top ? 4'd15 : {2'd0, word_part}, info[4].link, info[4].index, 32'd0, value};
  // Each counter is cleared as its status word is built
  assign ts_reset_clear = info[4].valid & info[4].top & (info[4].index == 4'(TOP_TS_RESET_IN_BURST));
  assign done = info[4].valid & info[4].top & (info[4].index == 4'(TOP_COUNTERS - 1));

endmodule
