// Antenna alignment buffers
module align_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [39:0] write_samples,
  input  logic [8:0]  align_delay,
  output logic        filter_load,
  output logic        filter_odd,
  output logic        read_valid,
  output logic        read_zero,
  output logic [19:0] read_a0,
  output logic [19:0] read_a1
);

  // Cycles from the write edge of a beat to its read request
  localparam logic [3:0] READ_WAIT = 4'd12;

  logic [8:0]  write_address;
  logic [9:0]  filled;
  logic [3:0]  read_delay;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        request_zero;
  logic        request_odd;
  logic        access_zero;
  // The upper 12 bits of each word are written as 0 and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] read_word0;
  logic [31:0] read_word1;
  // verilator lint_on UNUSEDSIGNAL

  // Count written beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 9'd0;
      filled <= 10'd0;
    end else if (write_valid) begin
      write_address <= write_address + 9'd1;
      if (!filled[9]) begin
        filled <= filled + 10'd1;
      end
    end
  end

  // Wait for the read slot of the beat
  // The read comes two edges before the next beat's write, so a delay of 511
  // still reads its sample before the same address is written again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 4'd0;
    end else if (write_valid) begin
      read_delay <= READ_WAIT;
    end else if (read_delay != 4'd0) begin
      read_delay <= read_delay - 4'd1;
    end
  end

  // Request the delayed sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      request_zero <= 1'b1;
      request_odd <= 1'b0;
    end else begin
      read_enable <= (read_delay == 4'd1);
      if (read_delay == 4'd1) begin
        request_zero <= (filled <= {1'b0, align_delay});
        request_odd <= !write_address[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay == 4'd1) begin
      read_address <= write_address - 9'd1 - align_delay;
    end
  end

  // Follow the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_load <= 1'b0;
      filter_odd <= 1'b0;
      access_zero <= 1'b1;
      read_valid <= 1'b0;
      read_zero <= 1'b1;
    end else begin
      filter_load <= read_enable;
      filter_odd <= request_odd;
      access_zero <= request_zero;
      read_valid <= filter_load;
      read_zero <= access_zero;
    end
  end

  // Store one antenna in each memory
  sram_2p_512x32 u_align0 (
    .clk(clk),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data({12'd0, write_samples[39:20]}),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_word0)
  );

  sram_2p_512x32 u_align1 (
    .clk(clk),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data({12'd0, write_samples[19:0]}),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_word1)
  );

  assign read_a0 = read_word0[19:0];
  assign read_a1 = read_word1[19:0];

endmodule
