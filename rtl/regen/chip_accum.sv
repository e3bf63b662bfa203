// Chip sum and stream output
module chip_accum (
  input  logic clk,
  input  logic rst_n,

  input  logic valid_h,
  input  logic first_h,
  input  logic last_h,
  input  logic [1:0][1:0][24:0] product_h,

  output logic strm_valid,
  output logic [1:0][1:0][15:0] strm
);

  localparam int SUM_BITS = 30;

  logic [1:0][1:0][SUM_BITS-1:0] sum;
  logic sum_done;

  // Stage H: add the slot into the chip sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      sum_done <= 1'b0;
    end else begin
      sum_done <= valid_h & last_h;
      if (valid_h) begin
        for (int a = 0; a < 2; a++) begin
          for (int c = 0; c < 2; c++) begin
            if (first_h) begin
              sum[a][c] <= SUM_BITS'($signed(product_h[a][c]));
            end else begin
              sum[a][c] <= sum[a][c] + SUM_BITS'($signed(product_h[a][c]));
            end
          end
        end
      end
    end
  end

  // Scale and saturate into the output register
  logic [1:0][1:0][SUM_BITS-11:0] scaled;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int c = 0; c < 2; c++) begin
        scaled[a][c] = sum[a][c][SUM_BITS-1:10];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strm_valid <= 1'b0;
      strm <= '0;
    end else begin
      strm_valid <= sum_done;
      if (sum_done) begin
        for (int a = 0; a < 2; a++) begin
          for (int c = 0; c < 2; c++) begin
            if ($signed(scaled[a][c]) > 20'sd32767) begin
              strm[a][c] <= 16'h7FFF;
            end else if ($signed(scaled[a][c]) < -20'sd32768) begin
              strm[a][c] <= 16'h8000;
            end else begin
              strm[a][c] <= scaled[a][c][15:0];
            end
          end
        end
      end
    end
  end

endmodule
