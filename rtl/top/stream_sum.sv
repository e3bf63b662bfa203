// Partition stream sum
module stream_sum (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       strm_valid,
  input  logic [3:0][63:0] strm_samples,
  output logic             sum_valid,
  output logic [71:0]      sum_samples
);

  logic [3:0]       input_valid;
  logic [3:0][63:0] input_samples;

  // Register the partition outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 4'd0;
    end else begin
      input_valid <= strm_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_samples <= strm_samples;
  end

  // Add the four streams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= |input_valid;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic signed [15:0] part [4];

    assign part[0] = input_samples[0][63-16*channel -: 16];
    assign part[1] = input_samples[1][63-16*channel -: 16];
    assign part[2] = input_samples[2][63-16*channel -: 16];
    assign part[3] = input_samples[3][63-16*channel -: 16];

    always_ff @(posedge clk) begin
      sum_samples[71-18*channel -: 18] <= 18'(part[0]) + 18'(part[1]) + 18'(part[2]) + 18'(part[3]);
    end
  end

endmodule
