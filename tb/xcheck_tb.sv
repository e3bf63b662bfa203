// Four-state check of the top's control outputs
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 8.68;
  localparam real RING_PERIOD_NS = 34.722;
  localparam integer BEATS = 24;
  localparam integer WATCHDOG_CYCLES = 4000;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg ant_valid = 1'b0;
  reg [9:0] ant_a0_i = 10'd0;
  reg [9:0] ant_a0_q = 10'd0;
  reg [9:0] ant_a1_i = 10'd0;
  reg [9:0] ant_a1_q = 10'd0;
  wire res_valid;
  wire [9:0] res_a0_i;
  wire [9:0] res_a0_q;
  wire [9:0] res_a1_i;
  wire [9:0] res_a1_q;
  reg dec_valid = 1'b0;
  reg [63:0] dec_data = 64'd0;
  wire dec_ready;
  reg est_valid = 1'b0;
  reg [31:0] est_data = 32'd0;
  wire est_ready;
  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data = 8'd0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [2:0] scan_in = 3'd0;
  wire [2:0] scan_out;

  ic_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ant_valid      (ant_valid),
    .ant_a0_i       (ant_a0_i),
    .ant_a0_q       (ant_a0_q),
    .ant_a1_i       (ant_a1_i),
    .ant_a1_q       (ant_a1_q),
    .res_valid      (res_valid),
    .res_a0_i       (res_a0_i),
    .res_a0_q       (res_a0_q),
    .res_a1_i       (res_a1_i),
    .res_a1_q       (res_a1_q),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_ready      (dec_ready),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .est_ready      (est_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(7.919);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  integer failures = 0;
  integer core_checks = 0;
  integer ring_checks = 0;
  integer core_low_edges = 0;
  integer ring_low_edges = 0;
  integer residuals = 0;
  integer ring_bytes = 0;
  integer cycle = 0;

  // Check core outputs once the reset has acted
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n && core_low_edges < 2)
      core_low_edges = core_low_edges + 1;
    if (core_low_edges >= 2) begin
      core_checks = core_checks + 1;
      if ((^{res_valid, dec_ready, est_ready}) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("X at core cycle %0d: res_valid %b dec_ready %b est_ready %b", cycle, res_valid, dec_ready,
                   est_ready);
      end
      if (res_valid === 1'b1) begin
        residuals = residuals + 1;
        if ((^{res_a0_i, res_a0_q, res_a1_i, res_a1_q}) === 1'bx)
          $display("note: residual %0d carries unknown bits %h %h %h %h", residuals, res_a0_i, res_a0_q, res_a1_i,
                   res_a1_q);
      end
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog at core cycle %0d", cycle);
      $display("XCHECK FAIL");
      $finish;
    end
  end

  // Check the ring output once the ring reset has acted
  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_low_edges < 2)
      ring_low_edges = ring_low_edges + 1;
    if (ring_low_edges >= 2) begin
      ring_checks = ring_checks + 1;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("X at ring edge %0d: ring_out_valid %b", ring_checks, ring_out_valid);
      end
      if (ring_out_valid === 1'b1)
        ring_bytes = ring_bytes + 1;
    end
  end

  // Send one ring packet and wait for it
  task send_packet(input [7:0] head, input [7:0] address);
    integer index;
    integer waited;
    begin
      $display("ring packet %h %h sent", head, address);
      for (index = 0; index < 6; index = index + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = (index == 0) ? head : (index == 1) ? address : 8'd0;
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      waited = 0;
      while (ring_out_valid !== 1'b1 && waited < 64) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
      repeat (8) @(negedge ring_clk);
    end
  endtask

  integer beat;

  initial begin
    $display("xcheck: resets asserted");
    #(2.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Hold both resets past their minimum lengths
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge core_clk);
    $display("xcheck: resets released at core cycle %0d", cycle);

    // Drive a few beats with one word on each link
    dec_valid = 1'b1;
    dec_data = 64'hC500_0000_0000_0000;
    est_valid = 1'b1;
    est_data = 32'h0000_0000;
    for (beat = 0; beat < BEATS; beat = beat + 1) begin
      ant_valid = 1'b1;
      ant_a0_i = beat[9:0];
      ant_a0_q = -beat[9:0];
      ant_a1_i = 10'h155;
      ant_a1_q = 10'h2aa;
      @(negedge core_clk);
      ant_valid = 1'b0;
      if (dec_ready === 1'b1)
        dec_valid = 1'b0;
      if (est_ready === 1'b1)
        est_valid = 1'b0;
      repeat (14) begin
        @(negedge core_clk);
        if (dec_ready === 1'b1)
          dec_valid = 1'b0;
        if (est_ready === 1'b1)
          est_valid = 1'b0;
      end
    end
    $display("xcheck: %0d beats driven", BEATS);

    // Read the top's and the first partition's ID
    send_packet(8'h40, 8'h00);
    send_packet(8'h41, 8'h00);
    repeat (60) @(negedge core_clk);

    $display("xcheck: %0d core and %0d ring edges checked, %0d residuals, %0d ring bytes", core_checks, ring_checks,
             residuals, ring_bytes);
    if (residuals == 0 || ring_bytes == 0) begin
      $display("xcheck: no residual or no ring byte came out");
      failures = failures + 1;
    end
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d unknown outputs)", failures);
    $finish;
  end

endmodule
