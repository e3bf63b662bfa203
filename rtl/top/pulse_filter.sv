// Chip pulse filter
module pulse_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sum_valid,
  input  logic [71:0] sum_samples,
  input  logic        chip_begin,
  input  logic        select_odd,
  output logic [43:0] beat_value
);

  logic [71:0] queue_word [3];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count;
  logic        push;
  logic        pop;
  logic [1:0]  chips_seen;
  logic        shift;
  logic        shift_clk;

  logic signed [17:0] taps [4][7];
  logic               run;
  logic [1:0]         channel;

  logic               s0_valid;
  logic [1:0]         s0_channel;
  logic signed [17:0] s0_taps [7];

  logic               s1_valid;
  logic [1:0]         s1_channel;
  logic signed [18:0] s1_even_outer;
  logic signed [18:0] s1_even_middle;
  logic signed [18:0] s1_even_inner;
  logic signed [17:0] s1_centre;
  logic signed [18:0] s1_odd_outer;
  logic signed [18:0] s1_odd_middle;
  logic signed [18:0] s1_odd_inner;

  logic               s2_valid;
  logic [1:0]         s2_channel;
  logic signed [23:0] s2_even_outer;
  logic signed [26:0] s2_even_inner;
  logic signed [24:0] s2_odd_outer;
  logic signed [26:0] s2_odd_inner;

  logic signed [18:0] even_scaled;
  logic signed [18:0] odd_scaled;
  logic [10:0]        even_clamped;
  logic [10:0]        odd_clamped;
  logic [10:0]        even_result [4];
  logic [10:0]        odd_result [4];

  // Queue the chip sums
  // x(c) arrives one to three chips before the chip that first uses it,
  // depending on the partition latency, so three entries cover any latency.
  assign push = sum_valid && (queue_count != 2'd3);
  assign pop = shift && (queue_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && (queue_write == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [71:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= sum_samples;
    end

    assign queue_word[entry] = stored;
  end

  // Start shifting at chip 3
  // f(b - 6) first needs x(0) in the chip that beat 6 starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_seen <= 2'd0;
    end else if (chip_begin && (chips_seen != 2'd3)) begin
      chips_seen <= chips_seen + 2'd1;
    end
  end

  assign shift = chip_begin && (chips_seen == 2'd3);

  // Shift the delay line once a chip
  clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int tap = 0; tap < 7; tap++) begin
          taps[lane][tap] <= 18'sd0;
        end
      end else begin
        taps[lane][0] <= $signed(queue_word[queue_read][71-18*lane -: 18]);
        for (int tap = 1; tap < 7; tap++) begin
          taps[lane][tap] <= taps[lane][tap-1];
        end
      end
    end
  end

  // Step through the four channels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      channel <= 2'd0;
    end else if (chip_begin) begin
      run <= 1'b1;
      channel <= 2'd0;
    end else if (run) begin
      channel <= channel + 2'd1;
      if (channel == 2'd3) begin
        run <= 1'b0;
      end
    end
  end

  // Select the channel's taps
  // The selection has its own stage because the channel select fans out to
  // every tap, which leaves no time for the pre-adder behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= run;
    end
  end

  always_ff @(posedge clk) begin
    s0_channel <= channel;
    for (int tap = 0; tap < 7; tap++) begin
      s0_taps[tap] <= taps[channel][tap];
    end
  end

  // Fold the symmetric taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_channel <= s0_channel;
    s1_even_outer <= 19'(s0_taps[0]) + 19'(s0_taps[6]);
    s1_even_middle <= 19'(s0_taps[1]) + 19'(s0_taps[5]);
    s1_even_inner <= 19'(s0_taps[2]) + 19'(s0_taps[4]);
    s1_centre <= s0_taps[3];
    s1_odd_outer <= 19'(s0_taps[0]) + 19'(s0_taps[5]);
    s1_odd_middle <= 19'(s0_taps[1]) + 19'(s0_taps[4]);
    s1_odd_inner <= 19'(s0_taps[2]) + 19'(s0_taps[3]);
  end

  // Multiply by the coefficients
  // h = -9, 19, 12, -43, -14, 151, 256, 151, -14, -43, 12, 19, -9 as shifts and adds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_channel <= s1_channel;
    s2_even_outer <= (24'(s1_even_middle) <<< 3) + (24'(s1_even_middle) <<< 2)
                   - (24'(s1_even_outer) <<< 3) - 24'(s1_even_outer);
    s2_even_inner <= (27'(s1_centre) <<< 8) - (27'(s1_even_inner) <<< 4)
                   + (27'(s1_even_inner) <<< 1);
    s2_odd_outer <= (25'(s1_odd_outer) <<< 4) + (25'(s1_odd_outer) <<< 1) + 25'(s1_odd_outer)
                  - (25'(s1_odd_middle) <<< 5) - (25'(s1_odd_middle) <<< 3)
                  - (25'(s1_odd_middle) <<< 1) - 25'(s1_odd_middle);
    s2_odd_inner <= (27'(s1_odd_inner) <<< 7) + (27'(s1_odd_inner) <<< 4)
                  + (27'(s1_odd_inner) <<< 3) - 27'(s1_odd_inner);
  end

  // Add, scale by 1/256 and clamp
  // Clamping to 11 bits gives the same residual as the full value, because
  // the residual saturates to 10 bits after the subtraction.
  assign even_scaled = 19'((27'(s2_even_outer) + s2_even_inner) >>> 8);
  assign odd_scaled = 19'((27'(s2_odd_outer) + s2_odd_inner) >>> 8);

  always_comb begin
    if (even_scaled > 19'sd1023) begin
      even_clamped = 11'h3FF;
    end else if (even_scaled < -19'sd1024) begin
      even_clamped = 11'h400;
    end else begin
      even_clamped = even_scaled[10:0];
    end

    if (odd_scaled > 19'sd1023) begin
      odd_clamped = 11'h3FF;
    end else if (odd_scaled < -19'sd1024) begin
      odd_clamped = 11'h400;
    end else begin
      odd_clamped = odd_scaled[10:0];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_result
    logic result_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(s2_valid && (s2_channel == 2'(lane))),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    logic [10:0] even_stored;
    logic [10:0] odd_stored;

    always_ff @(posedge result_clk) begin
      even_stored <= even_clamped;
      odd_stored <= odd_clamped;
    end

    assign even_result[lane] = even_stored;
    assign odd_result[lane] = odd_stored;

    // Offer the value of the current beat
    assign beat_value[43-11*lane -: 11] = select_odd ? odd_result[lane] : even_result[lane];
  end

endmodule
