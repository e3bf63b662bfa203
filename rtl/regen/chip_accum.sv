// Chip sum and stream output
module chip_accum (
  input  logic clk,
  input  logic rst_n,

  input  logic valid_h,
  input  logic first_h,
  input  logic last_h,
  input  logic [18:0] low_h [4],
  input  logic [17:0] high_h [4],

  output logic strm_valid,
  output logic [15:0] strm [4]
);

  localparam int SUM_BITS = 30;

  logic [SUM_BITS-1:0] sum [4];
  logic [SUM_BITS-1:0] low [4];
  logic [SUM_BITS-1:0] high [4];
  logic [SUM_BITS-1:0] save [4];
  logic [SUM_BITS-1:0] carry [4];
  logic [SUM_BITS-1:0] restarted [4];
  logic [SUM_BITS-1:0] accumulated [4];
  logic sum_done;

  // Add the slot to the sum and, for the first slot, form it alone
  // One carry-save layer ahead of a single carry-propagate adder keeps the
  // stage at one adder delay. The first slot selects its own product at the
  // end, so that the wide fanout of first_h runs beside the adders.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      low[n] = SUM_BITS'($signed(low_h[n]));
      high[n] = SUM_BITS'($signed(high_h[n])) << 7;
      save[n] = sum[n] ^ low[n] ^ high[n];
      carry[n] = ((sum[n] & low[n]) | (sum[n] & high[n]) | (low[n] & high[n])) << 1;
      restarted[n] = low[n] + high[n];
      accumulated[n] = save[n] + carry[n];
    end
  end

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
          sum[n] <= first_h ? restarted[n] : accumulated[n];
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
