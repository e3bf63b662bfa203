// Antenna input pipeline
module ant_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ant_valid,
  input  logic [9:0]  ant_a0_i,
  input  logic [9:0]  ant_a0_q,
  input  logic [9:0]  ant_a1_i,
  input  logic [9:0]  ant_a1_q,
  output logic        timing_valid,
  output logic        east_valid,
  output logic [39:0] east_samples
);

  // One register at the west edge, then about one every millimetre
  localparam int STAGES = 4;

  logic [STAGES-1:0] valid;
  logic [39:0]       samples [STAGES];

  // Capture at the west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= ant_valid;
    end
  end

  always_ff @(posedge clk) begin
    samples[0] <= {ant_a0_i, ant_a0_q, ant_a1_i, ant_a1_q};
  end

  // Carry the beat east
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[stage] <= 1'b0;
      end else begin
        valid[stage] <= valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      samples[stage] <= samples[stage-1];
    end
  end

  // The chip timer takes the beat from the second stage.
  assign timing_valid = valid[1];
  assign east_valid = valid[STAGES-1];
  assign east_samples = samples[STAGES-1];

endmodule
