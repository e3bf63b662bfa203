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

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             accept;
  logic             head_load;
  logic             spare_load;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] spare;

  assign accept = in_valid && in_ready;
  assign count_next = count + 2'(accept) - 2'(out_take);

  // Count the two entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // Drive ready from a register
  // Ready lags the count by one edge, so the spare entry holds the word
  // accepted in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (count_next != 2'd2) && room;
    end
  end

  // Keep the oldest word in the head register
  // The head feeds the scheduler directly, so no read mux lies between the
  // entries and the header decode. A word arriving at a full head waits in
  // the spare register.
  assign head_load = (count[1] && out_take) || (accept && (count == 2'd0 || out_take));
  assign spare_load = accept && (count == 2'd1) && !out_take;

  logic head_clk;
  logic spare_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= count[1] ? spare : in_data;
  end

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= in_data;
  end

  assign out_valid = (count != 2'd0);
  assign out_data = head;

endmodule
