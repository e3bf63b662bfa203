// Chip sum and stream output
module chip_accum (
  input  logic clk,
  input  logic rst_n,

  input  logic valid_h,
  input  logic first_h,
  input  logic last_h,
  input  logic [24:0] product_h [4],

  output logic strm_valid,
  output logic [15:0] strm [4]
);

  localparam int SUM_BITS = 30;

  logic [SUM_BITS-1:0] sum [4];
  logic sum_done;

  // Stage H: add the slot into the chip sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        sum[n] <= '0;
      end
      sum_done <= 1'b0;
    end else begin
      sum_done <= valid_h & last_h;
      if (valid_h) begin
        for (int n = 0; n < 4; n++) begin
          if (first_h) begin
            sum[n] <= SUM_BITS'($signed(product_h[n]));
          end else begin
            sum[n] <= sum[n] + SUM_BITS'($signed(product_h[n]));
          end
        end
      end
    end
  end

  // Scale and saturate into the output register
  logic [SUM_BITS-11:0] scaled [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      scaled[n] = sum[n][SUM_BITS-1:10];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strm_valid <= 1'b0;
      for (int n = 0; n < 4; n++) begin
        strm[n] <= '0;
      end
    end else begin
      strm_valid <= sum_done;
      if (sum_done) begin
        for (int n = 0; n < 4; n++) begin
          if ($signed(scaled[n]) > 20'sd32767) begin
            strm[n] <= 16'h7FFF;
          end else if ($signed(scaled[n]) < -20'sd32768) begin
            strm[n] <= 16'h8000;
          end else begin
            strm[n] <= scaled[n][15:0];
          end
        end
      end
    end
  end

endmodule
