// Chip and frame timer
module chip_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat,
  input  logic [15:0] start_chip,
  input  logic [11:0] start_frame,
  output logic        chip_edge,
  output logic        chip_begin,
  output logic [15:0] chip_count,
  output logic [11:0] frame_count,
  output logic [3:0]  chip_start,
  output logic [3:0]  frame_start
);

  logic odd_beat;
  logic started;
  logic last_chip;
  logic first_frame;
  logic frame_begin;
  logic chip_delayed;
  logic frame_delayed;

  // Mark the beats that start a chip
  assign chip_edge = beat && !odd_beat;
  assign last_chip = (chip_count == 16'(ic_pkg::CHIPS_PER_FRAME - 1));
  assign first_frame = !started && (start_chip == 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_beat <= 1'b0;
    end else if (beat) begin
      odd_beat <= !odd_beat;
    end
  end

  // Count chips and frames from the first beat, which takes the start count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      chip_count <= 16'd0;
      frame_count <= 12'd0;
    end else if (chip_edge) begin
      started <= 1'b1;
      if (!started) begin
        chip_count <= start_chip;
        frame_count <= start_frame;
      end else if (last_chip) begin
        chip_count <= 16'd0;
        frame_count <= frame_count + 12'd1;
      end else begin
        chip_count <= chip_count + 16'd1;
      end
    end
  end

  // Register the strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_begin <= 1'b0;
      frame_begin <= 1'b0;
    end else begin
      chip_begin <= chip_edge;
      frame_begin <= chip_edge && (first_frame || last_chip);
    end
  end

  // Delay the partition strobes one more cycle, so that an estimate released
  // at the chip edge reaches the partition two cycles before its chip_start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_delayed <= 1'b0;
      frame_delayed <= 1'b0;
    end else begin
      chip_delayed <= chip_begin;
      frame_delayed <= frame_begin;
    end
  end

  // Drive each partition from its own register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_start <= 4'd0;
      frame_start <= 4'd0;
    end else begin
      chip_start <= {4{chip_delayed}};
      frame_start <= {4{frame_delayed}};
    end
  end

endmodule
