// Residual subtraction and output
module residual_sub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        filter_load,
  input  logic [43:0] filter_value,
  input  logic        read_valid,
  input  logic        read_zero,
  input  logic [19:0] read_a0,
  input  logic [19:0] read_a1,
  output logic        res_valid,
  output logic [9:0]  res_a0_i,
  output logic [9:0]  res_a0_q,
  output logic [9:0]  res_a1_i,
  output logic [9:0]  res_a1_q
);

  logic        [43:0] filter_east;
  logic signed [9:0]  sample [4];
  logic signed [10:0] filter_part [4];
  logic signed [11:0] difference [4];
  logic               difference_valid;
  logic        [9:0]  residual [4];

  // Hold the filter value of the beat
  // This register sits under the alignment memories on the way east.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_east <= 44'd0;
    end else if (filter_load) begin
      filter_east <= filter_value;
    end
  end

  // Split the channels
  assign sample[0] = read_zero ? 10'sd0 : $signed(read_a0[19:10]);
  assign sample[1] = read_zero ? 10'sd0 : $signed(read_a0[9:0]);
  assign sample[2] = read_zero ? 10'sd0 : $signed(read_a1[19:10]);
  assign sample[3] = read_zero ? 10'sd0 : $signed(read_a1[9:0]);

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign filter_part[channel] = $signed(filter_east[43-11*channel -: 11]);

    // Subtract
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        difference[channel] <= 12'sd0;
      end else begin
        difference[channel] <= 12'(sample[channel]) - 12'(filter_part[channel]);
      end
    end

    // Saturate to the output width
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        residual[channel] <= 10'd0;
      end else if (difference[channel] > 12'sd511) begin
        residual[channel] <= 10'h1FF;
      end else if (difference[channel] < -12'sd512) begin
        residual[channel] <= 10'h200;
      end else begin
        residual[channel] <= difference[channel][9:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      difference_valid <= read_valid;
      res_valid <= difference_valid;
    end
  end

  assign res_a0_i = residual[0];
  assign res_a0_q = residual[1];
  assign res_a1_i = residual[2];
  assign res_a1_q = residual[3];

endmodule
