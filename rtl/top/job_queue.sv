// Job queue and dispatch of one partition
module job_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic        push_header,
  input  logic [63:0] push_word,
  output logic        full,
  input  logic        job_afull,
  output logic        job_valid,
  output logic [63:0] job_data
);

  logic [64:0] entry_word [2];
  logic        write_index;
  logic        read_index;
  logic [1:0]  count;
  logic        afull_seen;
  logic        payload_sent;
  logic        head_header;
  logic        send;

  assign full = (count == 2'd2);
  assign head_header = entry_word[read_index][64];

  // Pace the payload words
  // Payload goes at most every second cycle, because the partition combines
  // one soft word every two cycles; headers may use the cycles in between.
  assign send = (count != 2'd0) && !afull_seen && (head_header || !payload_sent);

  // Track the entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_index <= !write_index;
      end
      if (send) begin
        read_index <= !read_index;
      end
      count <= count + 2'(push) - 2'(send);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_index == 1'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [64:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {push_header, push_word};
    end

    assign entry_word[entry] = stored;
  end

  // Register the partition link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afull_seen <= 1'b0;
      payload_sent <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      afull_seen <= job_afull;
      payload_sent <= send && !head_header;
      job_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    job_data <= entry_word[read_index][63:0];
  end

endmodule
