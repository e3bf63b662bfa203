// Cancel scheduler
module cancel_sched (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [63:0]      in_data,
  output logic             in_take,
  input  logic [7:0]       threshold,
  input  logic [31:0][5:0] user_table,
  input  logic             user_write,
  input  logic [4:0]       user_index,
  input  logic [3:0]       count_clear,
  output logic [3:0][15:0] drop_count,
  input  logic [3:0]       job_afull,
  output logic [3:0]       job_valid,
  output logic [3:0][63:0] job_data
);

  // Rule order of the header check
  localparam int RULE_CHECK = 0;
  localparam int RULE_OWNER = 1;
  localparam int RULE_LENGTH = 2;
  localparam int RULE_THRESHOLD = 3;

  logic [5:0]   remaining;
  logic         message_forward;
  logic [1:0]   message_partition;

  logic         is_header;
  logic [5:0]   entry;
  logic [1:0]   sf;
  logic [1:0]   ovsf_high;
  logic         ovsf_ok;
  logic [5:0]   words_expected;
  logic         check_ok;
  logic         owner_ok;
  logic         length_ok;
  logic         threshold_ok;
  logic         forward;

  logic         judge_valid;
  logic         judge_clk;
  logic [63:0]  judge_word;
  logic         judge_header;
  logic         judge_forward;
  logic [1:0]   judge_partition;
  logic [2:0]   judge_local;
  logic [3:0]   judge_fail;
  logic         judge_leave;
  logic         judge_rewritten;
  logic         judge_stale;

  logic [127:0] stale;
  logic [6:0]   stale_index;
  logic [6:0]   lookup_index;
  logic         lookup_stale;
  logic         judge_failed;
  logic         stale_clear;
  logic         stale_set;
  logic [63:0]  job_header;

  logic [3:0]   queue_full;
  logic [3:0]   queue_push;

  // Decode the word at the receiver
  assign is_header = (remaining == 6'd0);
  assign entry = user_table[in_data[55:51]];
  assign sf = in_data[38:37];
  assign ovsf_high = in_data[36:35];

  always_comb begin
    case (sf)
      2'd0: ovsf_ok = (ovsf_high == 2'd0);
      2'd1: ovsf_ok = !ovsf_high[1];
      2'd2: ovsf_ok = 1'b1;
      default: ovsf_ok = 1'b0;
    endcase
  end

  // Look up the payload length
  always_comb begin
    case ({in_data[40], sf})
      3'b0_00: words_expected = 6'd38;
      3'b0_01: words_expected = 6'd19;
      3'b0_10: words_expected = 6'd10;
      3'b1_00: words_expected = 6'd10;
      3'b1_01: words_expected = 6'd5;
      3'b1_10: words_expected = 6'd3;
      default: words_expected = 6'd0;
    endcase
  end

  assign check_ok = (in_data[63:56] == ic_pkg::HEADER_CHECK) && ovsf_ok;
  assign owner_ok = entry[5];
  assign length_ok = (in_data[28:23] == words_expected);
  assign threshold_ok = (in_data[48:41] >= threshold);
  assign forward = check_ok && owner_ok && length_ok && threshold_ok;

  // Take a word when the judge stage frees
  assign judge_leave = judge_valid && (!judge_forward || !queue_full[judge_partition]);
  assign in_take = in_valid && (!judge_valid || judge_leave);

  // Frame messages by the word count alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 6'd0;
      message_forward <= 1'b0;
      message_partition <= 2'd0;
    end else if (in_take) begin
      if (is_header) begin
        remaining <= in_data[28:23];
        message_forward <= forward;
        message_partition <= entry[4:3];
      end else begin
        remaining <= remaining - 6'd1;
      end
    end
  end

  // Hold the word under judgement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
    end else if (in_take) begin
      judge_valid <= 1'b1;
    end else if (judge_leave) begin
      judge_valid <= 1'b0;
    end
  end

  clock_gate u_judge_gate (
    .clk(clk),
    .enable(in_take),
    .test_enable(scan_en),
    .gated_clk(judge_clk)
  );

  always_ff @(posedge judge_clk) begin
    judge_word <= in_data;
    judge_header <= is_header;
    judge_local <= entry[2:0];
    judge_stale <= lookup_stale;
    if (is_header) begin
      judge_forward <= forward;
      judge_partition <= entry[4:3];
      judge_fail[RULE_CHECK] <= !check_ok;
      judge_fail[RULE_OWNER] <= check_ok && !owner_ok;
      judge_fail[RULE_LENGTH] <= check_ok && owner_ok && !length_ok;
      judge_fail[RULE_THRESHOLD] <= check_ok && owner_ok && length_ok && !threshold_ok;
    end else begin
      judge_forward <= message_forward;
      judge_partition <= message_partition;
      judge_fail <= 4'd0;
    end
  end

  // Note a USER write to the judged user since its lookup
  // The user table is read as the word is taken, so a write from that cycle on
  // comes after the message and must keep the bits that it sets.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_rewritten <= 1'b0;
    end else if (in_take) begin
      judge_rewritten <= user_write && (user_index == in_data[55:51]);
    end else if (user_write && (user_index == judge_word[55:51])) begin
      judge_rewritten <= 1'b1;
    end
  end

  // Apply the stale rule
  // A forwarded failed job clears its bit whether or not it was set, which
  // keeps the lookup's 128-bit read off the path into the stale bits.
  assign stale_index = judge_word[55:49];
  assign judge_failed = !judge_word[40];
  assign stale_clear = judge_leave && judge_header && judge_forward && judge_failed && !judge_rewritten;
  assign stale_set = judge_leave && judge_header && judge_word[39]
                  && !judge_fail[RULE_CHECK] && !judge_fail[RULE_OWNER]
                  && !(judge_forward && judge_failed);

  // Read the stale bit at lookup
  // The header leaving the judge stage in this cycle comes first, so its clear or
  // set is passed on. A USER write in this cycle comes after and is not.
  assign lookup_index = in_data[55:49];

  always_comb begin
    if (stale_clear && (stale_index == lookup_index)) begin
      lookup_stale = 1'b0;
    end else if (stale_set && (stale_index == lookup_index)) begin
      lookup_stale = 1'b1;
    end else begin
      lookup_stale = stale[lookup_index];
    end
  end

  // A write to USER[u] wins over every message of that user taken in its cycle or earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= '1;
    end else begin
      if (stale_clear) begin
        stale[stale_index] <= 1'b0;
      end
      if (stale_set) begin
        stale[stale_index] <= 1'b1;
      end
      // Set the bits of a written user
      // Each user's bits are selected at a constant base: Yosys turns a
      // variable base into a shift that, written back as Verilog, selects from
      // a negative index, which Verilator reads as index zero.
      for (int user = 0; user < 32; user++) begin
        if (user_write && (user_index == 5'(user))) begin
          stale[4*user +: 4] <= 4'hF;
        end
      end
    end
  end

  // Rewrite the job header
  assign job_header = {judge_word[63:56], 2'b00, judge_local, judge_word[50:40],
                       judge_word[39] || (judge_failed && judge_stale), judge_word[38:0]};

  // Count the dropped messages
  // A clear in the same cycle as a drop leaves the count at 1.
  for (genvar rule = 0; rule < 4; rule++) begin : g_count
    logic increment;

    assign increment = judge_leave && judge_header && judge_fail[rule];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_count[rule] <= 16'd0;
      end else if (count_clear[rule]) begin
        drop_count[rule] <= 16'(increment);
      end else if (increment && (drop_count[rule] != 16'hFFFF)) begin
        drop_count[rule] <= drop_count[rule] + 16'd1;
      end
    end
  end

  // Queue the jobs of each partition
  for (genvar partition = 0; partition < 4; partition++) begin : g_queue
    assign queue_push[partition] = judge_leave && judge_forward && (judge_partition == 2'(partition));

    job_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(queue_push[partition]),
      .push_header(judge_header),
      .push_word(judge_header ? job_header : judge_word),
      .full(queue_full[partition]),
      .job_afull(job_afull[partition]),
      .job_valid(job_valid[partition]),
      .job_data(job_data[partition])
    );
  end

endmodule
