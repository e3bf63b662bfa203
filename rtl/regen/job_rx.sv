// Job input and descriptors
module job_rx
  import ic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic job_valid,
  input  logic [63:0] job_data,
  output logic job_afull,

  input  logic [15:0] user_chip [LOCAL_USERS],
  input  logic [3:0] user_frame [LOCAL_USERS],
  input  logic chip_tick,

  output logic [31:0] desc_valid,
  output logic [31:0] desc_passed,
  output logic [1:0] desc_sf [32],
  output logic [7:0] desc_ovsf [32],
  output logic [1:0] desc_process [32],
  output logic [4:0] desc_start [32],
  output logic [31:0] desc_first_bit,

  output logic soft_valid,
  input  logic soft_ready,
  output logic [63:0] soft_data,
  output logic [1:0] soft_bank,
  output logic [8:0] soft_row,
  output logic soft_new,
  output logic soft_first,
  output logic [2:0] soft_user,
  output logic [1:0] soft_process,

  output logic [2:0] check_user,
  input  logic [5:0] check_free,
  input  logic [4:0] check_position,
  output logic reserve_valid,
  output logic [2:0] reserve_user,
  output logic [4:0] reserve_entries,
  output logic [1:0] reserve_sf,

  output logic queue_valid,
  input  logic queue_ready,
  output logic [2:0] queue_user,
  output logic [4:0] queue_position,
  output logic [63:0] queue_data,

  output logic count_late,
  output logic count_busy,
  output logic count_queue_full
);

  localparam int BUFFER_DEPTH = 16;
  localparam logic [15:0] ON_TIME_CHIPS = 16'd38000;

  // Find headers by the word count
  logic [5:0] words_left;
  logic input_header;
  logic [2:0] input_user;
  logic on_time;

  assign input_header = (words_left == '0);
  assign input_user = job_data[53:51];
  assign on_time = (user_chip[input_user] < ON_TIME_CHIPS) & ((user_frame[input_user] + 4'd1) == job_data[22:19]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
    end else if (job_valid) begin
      words_left <= input_header ? job_data[28:23] : words_left - 6'd1;
    end
  end

  // Input buffer
  // A header is judged on time as it enters, and the result replaces its
  // reserved bit 0, so that a full buffer cannot delay the judgement.
  logic [64:0] buffer [BUFFER_DEPTH];
  logic [3:0] buffer_write;
  logic [3:0] buffer_read;
  logic [4:0] buffer_count;
  logic [64:0] input_word;
  logic pop;

  assign input_word = {input_header, job_data[63:1], input_header ? on_time : job_data[0]};

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    logic entry_clk;
    logic [64:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(job_valid & (buffer_write == 4'(i))),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= input_word;
      end
    end

    assign buffer[i] = entry;
  end

  // Form each next count for both outcomes of a pop
  // Pop arrives last, from the combiner and queue handshakes, so it only
  // selects between values that are ready before it.
  logic [4:0] count_kept;
  logic [4:0] count_popped;

  assign count_kept = buffer_count + {4'd0, job_valid};
  assign count_popped = count_kept - 5'd1;

  // Hold job_afull high through reset so that nothing is sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      job_afull <= 1'b1;
    end else begin
      if (job_valid) begin
        buffer_write <= buffer_write + 4'd1;
      end
      if (pop) begin
        buffer_read <= buffer_read + 4'd1;
        buffer_count <= count_popped;
        job_afull <= (count_popped >= 5'd8);
      end else begin
        buffer_count <= count_kept;
        job_afull <= (count_kept >= 5'd8);
      end
    end
  end

  // Keep the head's flags in registers
  // Pops are decided from these, so the wide read mux of the buffer only
  // feeds data registers.
  logic head_valid;
  logic head_header;
  logic [63:0] head_data;
  logic [BUFFER_DEPTH-1:0] header_flag;
  logic header_after;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_flag
    assign header_flag[i] = buffer[i][64];
  end

  assign header_after = header_flag[buffer_read + 4'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_header <= 1'b0;
    end else if (pop) begin
      head_valid <= (count_popped != '0);
      head_header <= (buffer_count == 5'd1) ? input_header : header_after;
    end else begin
      head_valid <= (count_kept != '0);
      head_header <= head_valid ? head_header : input_header;
    end
  end

  assign head_data = buffer[buffer_read][63:0];

  // Take a header
  typedef enum logic [2:0] {
    KIND_IDLE,
    KIND_SOFT,
    KIND_WAIT,
    KIND_QUEUE,
    KIND_DROP
  } kind_t;

  kind_t kind;
  logic take_header;
  logic header_valid;
  logic [2:0] header_user;
  logic [1:0] header_process;
  logic header_passed;
  logic [1:0] header_sf;
  logic [7:0] header_ovsf;
  logic [4:0] header_entries;
  logic [1:0] header_index;
  logic header_on_time;

  assign take_header = head_valid & head_header & ~header_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_user <= '0;
      header_process <= '0;
      header_passed <= 1'b0;
      header_sf <= '0;
      header_ovsf <= '0;
      header_entries <= '0;
      header_index <= '0;
      header_on_time <= 1'b0;
    end else begin
      header_valid <= take_header;
      if (take_header) begin
        header_user <= head_data[53:51];
        header_process <= head_data[50:49];
        header_passed <= head_data[40];
        header_sf <= head_data[38:37];
        header_ovsf <= head_data[36:29];
        header_entries <= {head_data[26:23], 1'b0};
        header_index <= head_data[20:19];
        header_on_time <= head_data[0];
      end
    end
  end

  // Judge the job
  // Busy and queue space are registered before the decision, so that the
  // descriptor and queue lookups stay apart from the updates they decide.
  logic judge_valid;
  logic judge_busy;
  logic judge_fits;
  logic [4:0] judge_position;
  logic accept;

  assign check_user = header_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
      judge_busy <= 1'b0;
      judge_fits <= 1'b0;
      judge_position <= '0;
    end else begin
      judge_valid <= header_valid;
      if (header_valid) begin
        judge_busy <= desc_valid[{header_user, header_index}];
        judge_fits <= (check_free >= {1'b0, header_entries});
        judge_position <= check_position;
      end
    end
  end

  assign accept = judge_valid & header_on_time & ~judge_busy & (~header_passed | judge_fits);

  assign reserve_valid = accept & header_passed;
  assign reserve_user = header_user;
  assign reserve_entries = header_entries;
  assign reserve_sf = header_sf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_late <= 1'b0;
      count_busy <= 1'b0;
      count_queue_full <= 1'b0;
    end else begin
      count_late <= judge_valid & ~header_on_time;
      count_busy <= judge_valid & header_on_time & judge_busy;
      count_queue_full <= judge_valid & header_on_time & ~judge_busy & header_passed & ~judge_fits;
    end
  end

  // Payload context
  logic [2:0] context_user;
  logic [1:0] context_process;
  logic [1:0] context_index;
  logic context_new;
  logic context_first;
  logic [1:0] word_bank;
  logic [3:0] word_row;
  logic [4:0] position;
  logic payload_valid;
  logic take_soft;
  logic take_queue;
  logic take_drop;

  assign payload_valid = head_valid & ~head_header;
  assign soft_valid = payload_valid & (kind == KIND_SOFT);
  assign queue_valid = payload_valid & (kind == KIND_QUEUE);
  assign take_soft = soft_valid & soft_ready;
  assign take_queue = queue_valid & queue_ready;
  assign take_drop = payload_valid & (kind == KIND_DROP);
  assign pop = take_header | take_soft | take_queue | take_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_IDLE;
      context_user <= '0;
      context_process <= '0;
      context_index <= '0;
      context_new <= 1'b0;
      context_first <= 1'b0;
      word_bank <= '0;
      word_row <= '0;
      position <= '0;
    end else if (take_header) begin
      if (head_data[40]) begin
        kind <= KIND_WAIT;
      end else begin
        kind <= KIND_SOFT;
      end
      context_user <= head_data[53:51];
      context_process <= head_data[50:49];
      context_index <= head_data[20:19];
      context_new <= head_data[39];
      context_first <= 1'b1;
      word_bank <= '0;
      word_row <= '0;
    end else begin
      if (judge_valid & header_passed) begin
        if (accept) begin
          kind <= KIND_QUEUE;
        end else begin
          kind <= KIND_DROP;
        end
        position <= judge_position;
      end
      if (take_soft | take_queue) begin
        context_first <= 1'b0;
      end
      if (take_soft) begin
        if (word_bank == 2'd2) begin
          word_bank <= '0;
          word_row <= word_row + 4'd1;
        end else begin
          word_bank <= word_bank + 2'd1;
        end
      end
      if (take_queue) begin
        position <= position + 5'd2;
      end
    end
  end

  assign soft_data = head_data;
  assign soft_bank = word_bank;
  assign soft_row = {context_user, context_process, word_row};
  assign soft_new = context_new;
  assign soft_first = context_first;
  assign soft_user = context_user;
  assign soft_process = context_process;

  assign queue_user = context_user;
  assign queue_position = position;
  assign queue_data = head_data;

  // Descriptors by user and frame modulo 4
  for (genvar u = 0; u < LOCAL_USERS; u++) begin : g_user
    logic clear;
    logic [1:0] clear_index;

    // Free frame n-2 as frame n starts, so that its slot can take n+2.
    assign clear = chip_tick & (user_chip[u] == 16'd0);
    assign clear_index = user_frame[u][1:0] + 2'd2;

    for (genvar i = 0; i < 4; i++) begin : g_frame
      localparam int D = 4 * u + i;
      logic fill;
      logic desc_clk;
      logic passed;
      logic [1:0] sf;
      logic [7:0] ovsf;
      logic [1:0] harq_process;
      logic [4:0] start;

      assign fill = accept & (header_user == 3'(u)) & (header_index == 2'(i));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          desc_valid[D] <= 1'b0;
        end else if (fill) begin
          desc_valid[D] <= 1'b1;
        end else if (clear & (clear_index == 2'(i))) begin
          desc_valid[D] <= 1'b0;
        end
      end

      clock_gate u_desc_gate (
        .clk(clk),
        .enable(fill),
        .test_enable(test_mode),
        .gated_clk(desc_clk)
      );

      always_ff @(posedge desc_clk or negedge rst_n) begin
        if (!rst_n) begin
          passed <= 1'b0;
          sf <= '0;
          ovsf <= '0;
          harq_process <= '0;
          start <= '0;
        end else begin
          passed <= header_passed;
          sf <= header_sf;
          ovsf <= header_ovsf;
          harq_process <= header_process;
          start <= judge_position;
        end
      end

      assign desc_passed[D] = passed;
      assign desc_sf[D] = sf;
      assign desc_ovsf[D] = ovsf;
      assign desc_process[D] = harq_process;
      assign desc_start[D] = start;

      // Keep bit 0 of a passed job for its restart chip
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          desc_first_bit[D] <= 1'b0;
        end else if (take_queue & context_first & (context_user == 3'(u)) & (context_index == 2'(i))) begin
          desc_first_bit[D] <= head_data[0];
        end
      end
    end
  end

endmodule
