// Valid/ready link receiver
module link_rx #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             room,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic [WIDTH-1:0] word [2];
  logic             write_index;
  logic             read_index;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             accept;

  assign accept = in_valid && in_ready;
  assign count_next = count + 2'(accept) - 2'(out_take);

  // Track the two entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
    end else begin
      if (accept) begin
        write_index <= !write_index;
      end
      if (out_take) begin
        read_index <= !read_index;
      end
      count <= count_next;
    end
  end

  // Drive ready from a register
  // Ready lags the count by one edge, so the second entry holds the word
  // accepted in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (count_next != 2'd2) && room;
    end
  end

  // Capture the pins into the entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(accept && (write_index == 1'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign word[entry] = stored;
  end

  assign out_valid = (count != 2'd0);
  assign out_data = word[read_index];

endmodule
